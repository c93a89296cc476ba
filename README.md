# Bianca-FBD

Bianca-FBD is the foreign-body detection unit of an inline X-ray sorter. It
scores each dual-energy pixel against a per-column background model, joins
candidate pixels into runs and runs into blobs, and tells the valve sequencer
which blobs to eject, with the belt position of each. It takes one line of
2,048 pixels every 528 cycles at 120 MHz. The design is built in IHP SG13G2
as two levels: the partition `fbd_part` (512 columns, four 512x32 two-port
banks), hardened once and placed four times, and the top `fbd_top` (ingress,
merge queues, blob labeler with four SRAMs, eject path and AHB-Lite
configuration).

![Routed top of release 2.1: four partitions over the spine, with the SRAM row at the south and the labeler and its root map filling the band above it](runs/release21_fbd_top_routed.png)

**Status: release 2.1 signed off.** `make signoff` at commit 19366af
ended in `signoff: PASS` in 1 h 51 min 15 s at 8 threads (02:40:50 to
04:32:05 UTC): SIGNOFF PASS for the partition (S37)
and the top (S38), and every own check passing (run record
`runs/release21_build.rst`). The partition's stages came from a run of the
same command at commit 77c7b8f in the same build folder, whose partition
sources and scripts are the same, so make rebuilt only the top; the top was
built from its synthesis on.
`make handoff` then wrote release 2.1's views from that build and read them
back (manifest release 2.1 at 19366af).
The bench has since gained a check of every bit that reads 0. `make signoff`
at commit 1ad340d, from an empty build folder, ended in `signoff: PASS` with
that bench on the RTL and both levels' netlists (S39, S40) and every figure
that sign-off records equal to S37 and S38 (run record
`runs/s39_bench_zero_bits.rst`). `make handoff` was not run after it.

## Release 2.1

Release 2.1 mends the labeler's run cost in every case, and changes
nothing else that the ports show.

- Labeler: the root of every label is held in a register map beside the
  list scan (`rtl/label_root_map.v`, specification "Blob labeling"): 1,793
  flops behind 255 clock gates of their own on the free clock. A union
  moves every label under its higher root to the lower one in the next
  cycle, and the flattening makes every label its own root again. A run
  that joins a blob which earlier runs of its line have joined under other
  roots, directly or through any chain of parents in `u_uf`, now costs the
  cycles that the specification states. Release 2.0 held such roots only
  for its eight latest demotions, the partition's last joined entry and the
  slot-63 runs, and looked every other demoted label up in `u_uf`: sixteen
  nested arches joined by one run dropped 29 of the runs behind them at
  `MERGE_QUEUE_DEPTH` 4 and 16 at 16 (`make merge-cost`, case arch).
- To keep the labeler in the cycle with the map, the flattening writes an
  entry a cycle after its read, every joined entry fetches its root's blob
  word and only a new root's or a union's is merged, and a union is written
  into `u_uf` a cycle later from the demotion registers. No run takes a
  cycle more.
- Top: about 118,000 um2 more cells (synthesis 403,258 um2 in T57 with the
  demoted vector, release 2.0's T52 285,654 um2). The floorplan's band
  estimate rose from 44.3% (T52) to 63.0% (T57), and the floorplan stage
  now stops above 65%. The outline is unchanged.
- Bench: the labels case sweeps every label from 1 to 255 through the map
  (joined as a root, demoted, reached as demoted and freed), and the merge
  cost check has the arch case.
- The partition's sources are unchanged, and it was rebuilt with the same
  figures as release 2.0 (S37 against S35).

Figures of the release run against release 2.0, each from the run named.
The bench's twelve runs ran on the RTL and on both levels' netlists in S37
and S38.

| Target | Limit | Release 2.0 (S35, S36) | Release 2.1 release run | Run |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | S37 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | S38 |
| Partition setup and hold | 0 ns | +0.157 ns, +0.061 ns | +0.157 ns, +0.061 ns (netlist and DEF equal to release 2.0's) | S37 |
| Top setup and hold | 0 ns | +0.194 ns, +0.070 ns | +0.104 ns, +0.070 ns | S38 |
| Flat timing across both levels | 0 ns | setup +0.157 ns, hold +0.061 ns (func); setup +1.206 ns, hold +0.061 ns (shift) | setup +0.104 ns, hold +0.061 ns (func); setup +0.690 ns, hold +0.061 ns (shift) | `flat-timing` in `make signoff` |
| Top die area | 9,836,180 um2 | 9,836,180 um2 | 9,836,180 um2 (4,605.60 x 2,135.70 um) | S38 |
| Labeler run cost (merge queues) | the specification's cost, no drop at the stated spacing | the stated cost only where a root record held the label; case arch: 29 runs dropped at depth 4, 16 at depth 16 | the stated cost in every case; cases main, chain, union and arch drop no run at depths 4 and 16 | `make merge-cost` |
| AHB transfer at the `hresetn` release | served, or the two-cycle ERROR | two-cycle ERROR at the first and second edge | two-cycle ERROR at the first and second edge | bench run `resets` |
| Partition clock latency range, slow | 0.40 ns | 0.253 ns (mean 1.783 ns) | 0.253 ns (mean 1.783 ns) | `make part-latency-flow` |
| Clock-pin transition | 0.4 ns tree, 150 ps typical at sinks | partition 0.150 ns and 45 ps, top 0.298 ns and 118 ps | partition 0.150 ns and 45 ps, top 0.348 ns and 106 ps | `make clock-slew` |
| Partition pin spread at the top | 0.10 ns | 0.015 ns | 0.009 ns | `clock-targets` in `make signoff` |
| Flat clock range, both levels | 0.60 ns | 0.268 ns (top 2.846 to 3.043 ns in 2.802 to 3.070 ns) | 0.262 ns, every top register inside the partitions' window (2.920 to 3.132 ns in 2.872 to 3.134 ns) | `clock-targets` in `make signoff` |
| Mean arrival at the top's registers | 4.0 ns | 2.954 ns | 3.012 ns | `clock-targets` in `make signoff` |
| Partition utilization | 53% within one point | 53.47% | 53.47%, spares included | `make utilization` |
| Spare cells | one group within 150 um of every cell, four with a clock gate beside each register bank | partition 31 groups, top 82 groups | partition 31 groups, top 92 groups, every unit and bank served | `make part-check`, `make top-check` |
| Idle and partial-load standard-cell power, slow | 15% and 40% of full load | 5.6% and 29.3% of 103.496 mW | 7.5% and 30.7% of 105.513 mW | `power-figures` in `make signoff` |
| IR drops of both levels added | 2% at 1.25 times full load | 1.068% | 1.063% | `ir-sum` in `make signoff` |
| Flops behind clock gates | 90% | 98.63% (11,216 of 11,372) | 98.79% (12,734 of 12,890) | `make gated-flops` |
| Run latency, last pixel to merge queue | 12 cycles | 10 cycles (63 runs) | 10 cycles (63 runs) | `make probe` |
| Scan chains | every flop on a chain | every chain out after exactly its length | every chain of both levels out after exactly its length; the top's four clk chains hold 1,186, 1,186, 1,186 and 1,184 flops (release 2.0: 801) | `scan-shift` in `make signoff` |
| Cells, all levels (estimate 78,000) | reported | 87,206 in sign-off's synthesis count: 17,186 in each partition, 18,462 in the top | 92,392 in sign-off's synthesis count (buffers included): 17,186 in each partition, 23,648 in the top | S37, S38 |

## Release 2.0

Release 2.0 is a new base for both levels, so that a later fix can be made
in the metal layers alone, and it mends two faults of release 1.1.

- RTL: the idle closing of release 1.1 (`IDLE_CLOSE`, 0x03C) is in the
  committed RTL, model, case generator and bench, unchanged in behaviour.
- Labeler: a run that joins a blob which an earlier run of the same line
  has joined under another root costs the cycles that the specification
  states whenever a record of current roots beside the list scan holds its
  label (the last joined entry of each partition, the slot-63 run of each
  region and a table of eight recent demotions); otherwise a lookup in
  `u_uf` remained, which release 2.1 removes. Release 1.1 stopped the list
  scan for a lookup and took 10 cycles instead of 6, so runs at the stated
  spacing were dropped and objects split (`make merge-cost`). The records are read as
  they stand, beside the union's compare, and the demoted and in-use flags
  are selected by labels decoded to one-hot as the memories' read data is
  registered, which keeps the labeler within the cycle at the slow corner.
- AHB: an address phase sampled at the first or second `hclk` edge after
  `hresetn` rises gets the two-cycle ERROR response, where release 1.1
  completed it with OKAY and no effect (bench run `resets`).
- Spare cells: a stage between global placement and scan stitching places
  groups of spare gates, a buffer, two scan flops and, beside register
  banks, a scan clock gate, with their own tie cells (at most eight inputs
  each), flops clocked from the level's tree and stitched into its chains
  (specification, "Spare cells"; tables in the integration notes).
- Clock distribution: the partition's tree runs from the root gate over
  three trunks to tap trees balanced by delay stages at their roots, and the
  top drives the four partition clock pins from a balanced trunk with branch
  points computed from the pins, and taps the same trunk for its own
  registers, delayed into the partitions' window by a few delay stages
  (specification, "Partition clock tree" and "Top clock distribution").
  Each routed repair round trims the top's tree on the extracted wires: it
  delays the branches that come early into the partitions' window by a
  stage behind their gate or buffer, and moves the partition pins alike
  when a top register comes late. The routed repair rounds route the
  trunk's nets again whole each time.
- Flow: the routed repair stages time the nets that they add by placement
  estimates instead of the wire-load model (EST-0027), and hold is repaired
  to +0.05 ns and more.

## Release 1.1 targets and results

Every figure below comes from the release 1.1 run, `make signoff` from an
empty build folder at commit 2eea5c9: sign-off runs S30 (partition), S31
(release 1.0's top, the ECO's start) and S32 (the ECO top, `fbd_top_eco1`,
which is the top of release 1.1), and the own checks that the same run made
on the partition and on the ECO top, unless the run column names another.
The `eco-` make targets named here are those of commit 2eea5c9.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | S30 |
| Release 1.0 top, the ECO's start | SIGNOFF PASS | SIGNOFF PASS, 30 checks; every figure equal to S29's | S31 |
| Top sign-off (ECO top), with the frozen check | SIGNOFF PASS | SIGNOFF PASS, 31 checks; frozen 7 of 7 with 333 listed exceptions | S32 |
| Partition setup and hold | 0 ns | +0.169 ns slow, hold +0.080 ns slow and +0.031 ns fast | S30 |
| Top setup and hold | 0 ns | +0.104 ns slow, hold +0.160 ns slow and +0.034 ns fast (release 1.0: +0.195 ns and +0.045 ns; the run record says why both fell) | S32 |
| Flat timing across both levels | 0 ns | setup +0.104 ns, hold +0.031 ns (func); setup +1.189 ns, hold +0.031 ns (shift) | `flat-timing` in `make eco-own` |
| Clock-pin transition, every tree pin | 0.4 ns | 0.362 ns partition, 0.226 ns top (slow corner, 5,387 clock pins) | `make clock-slew`, `make eco-clock-slew` |
| Data-pin transition | 1.5 ns | no pin over (sign-off's electrical check) | S30, S32 |
| Antenna, kit's rule | no violation | none (sign-off's antenna check); the stricter deck, a probe, marks no gate over 200 on the ECO top's GDS with the partitions merged (nor on release 1.0's) | S30, S32; probe in the run records |
| Throughput, back-to-back lines | 528 cycles per line | 528 (`FIGURE line_cycles`) | bench `+test=workload`, S32 |
| Runs dropped in the sustained workload | 0 | 0, `det_line_ready` never low | bench `+test=workload`, S32 |
| Run latency, last pixel to merge queue | 12 cycles | 10 cycles (63 runs) | `make eco-probe` on the patched copy |
| SRAM enables only with a pixel, run or register access | no stray enable | none | `make eco-probe` on the patched copy |
| Flops behind clock gates | 90% | 98.61% (10,922 of 11,076) | `make eco-gated-flops` |
| Full-load power, whole design | reported | 223.52 mW at slow, 272.95 mW at typical (standard cells 109.46 and 133.78 mW) | `power-figures` in `make eco-own` |
| Idle standard-cell power, slow corner | 15% of full load | 7.2% (7.89 of 109.46 mW); 7.2% at typical | `power-figures` in `make eco-own` |
| Partial-load standard-cell power, slow corner | 40% of full load | 30.6% (33.46 of 109.46 mW); 30.5% at typical | `power-figures` in `make eco-own` |
| Partition IR drop, sign-off's power | 0.6% | 0.143% | S30 |
| Top IR drop, sign-off's power, partitions included | 1.0% | 0.512% | S32 |
| IR drops of both levels added | 2% at 1.25 times full load | 1.264% (1.011% at full load, sign-off's drops scaled from its whole-run power) | `ir-sum` in `make eco-own` |
| Partition utilization | 53% within one point | 53.22% routed | `make utilization` |
| Die area, partition | 1,796,531 um² | 1,796,530 um² (1,132.80 x 1,585.92 um, 1.40 times as tall as wide) | S30 |
| Die area, top | 9,836,180 um² | 9,836,180 um² (4,605.60 x 2,135.70 um) | S32 |
| SRAMs placed | 20 | 20: four banks in each partition, four in the top; the ECO moved no cell | `make part-check`, `make top-check`; S32 frozen check |
| Pin sides and routing layers | ports south (partition); ingress south, fabric, belt and eject west (top); Metal5 and TopMetal1 | every pin on its edge, signal pins and routing up to Metal5 (partition) and TopMetal1 (top), supply pins on TopMetal1 and TopMetal2; the ECO kept ports, pins and pin order | `make part-check`, `make top-check`; S32 frozen check |
| Channels between partitions | at most 40 um | 1.44 um | `make top-check` |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide | no pair closer | `make eco-tm2-spacing` |
| Scan chains | every flop on a chain | 4 x 514 per partition, 16 + 5 at the top (top chain 16 now 708 flops with the ECO's 28 flops), each out after exactly its length | `scan-shift` in `make eco-own` |
| Cells, all levels (estimate 78,000) | reported | 75,249 logic cells: 15,015 in each of four partitions (60,060) and 15,189 in the top | S30, S32 |
| Testbench, mutants, coverage | every run, 85% and 70%, 90% | every run; mutants 93.3% and 90.0% (partition), 96.7% and 100% (top); lines 100% at both levels, branches 100% (partition) and 99.8% (top) | S30, S32 |

The run records are in `runs/` (`runs/runs.rst` is the table), and
`runs/signoff.csv` holds the figures that release 2.1's release run
recorded (S37, S38). The routed layouts are drawn in
`runs/fbd_part_routed.png`, `runs/fbd_top_routed.png` (release 1.0),
`runs/fbd_top_eco1_routed.png` (release 1.1), `runs/p39_fbd_part_routed.png`
(the partition of releases 2.0 and 2.1), `runs/release2_fbd_top_routed.png`
(release 2.0, with its clock tree in `runs/release2_fbd_top_clock_tree.png`)
and `runs/release21_fbd_top_routed.png` (release 2.1), and `runs/fbd_top_eco1_marked.png`
marks the cells that the ECO of release 1.1 added (red) and removed (blue).

## Release 1.0 and release 1.1

Release 1.0 is the layout of sign-off runs S28 (partition) and S29 (top),
built by `make signoff` from an empty build folder at commit 700ed18
(1 h 55 min at 8 threads), which ended in `signoff: PASS`. Release 1.1 made
the idle closing time a register (`IDLE_CLOSE`, 0x03C) and was built as an
all-layer ECO on release 1.0's top, because release 1.0 held no spare cells:
the committed sources stayed those of release 1.0, and a patch, an ECO stage
on the released top database and a sign-off level of its own
(`fbd_top_eco1`, with a `[frozen]` table) made the change. Its release run,
`make signoff` from an empty build folder at commit 2eea5c9 (3 h 56 min at
8 threads), rebuilt release 1.0's levels (S30, S31), built the ECO top (X9,
sign-off S32) and ended in `signoff: PASS`. The ECO added 1,008 cells,
removed 301 and rerouted 2,399 nets, and its setup margin fell from
+0.195 ns to +0.104 ns (run record `runs/eco1_idle_close.rst`).

Each release is rebuilt from its own commit, in a clone with an empty build
folder:

    git checkout 700ed18    # release 1.0
    git checkout 2eea5c9    # release 1.1: release 1.0's levels, then the ECO top
    make signoff
    make handoff

At 2eea5c9, `make handoff` takes the top's views from the ECO top and the
partition's from release 1.0. The ECO's patch, stage scripts and sign-off
configuration stay at that commit and left the tree with release 2.0.

## RTL freeze

The RTL was first frozen at commit afee9e5 ("Close placed timing on the
partition and split two lane adders"). Release 2.0 merges the programmable
idle closing of release 1.1 into the committed RTL, model, generator and
bench, and the RTL is frozen again at that commit ("Merge the release 1.1
idle closing into the committed sources"). A later RTL change needs a reason
from a report, a review or a failing test, written in its commit. Release
2.0 has six such changes: the AHB slave's refusal of transfers at the
`hresetn` release (c7e1553) and the labeler's root records (d105c5f,
d44b72b), each from a failing test, and three that keep the labeler within
the cycle, each from a timing report (296b475, 654e082, 0b5a69c). Release
2.1 has five: the root map (7d7a62d), from the failing arch case of
`make merge-cost`, then its gates on the free clock (6aed0e4) from a
clock tree report, and three from the trials' timing and congestion
reports (834394c, 77c7b8f, 19366af).

## What is open

- The floorplan's band is at 63.0% of its placed estimate against the
  stage's stop at 65%, raised from 50% for the root map (design review
  G4); the placer puts the map east of the SRAM row, and the map's nets to
  the labeler cross the band over that row.
- The clock trim judges each stage on placement estimates of the nets that
  it changes, which erred by up to 0.07 ns against the next round's
  extraction; the window's margins (0.02 ns, and 0.05 ns at the late end
  for a stage) cover that. A branch later than the window can only be
  reported, and the tree stage still aims the taps from placement
  estimates.
- Bench: the top's mutant `free_found` never reset survives (no port shows
  it); `LABEL_DROPS`'s reset is tested only by the all-ones start. The
  labels run reaches the in-use select with a freed label at 228 only, the
  bit that sign-off's mutant draw hit; the other bits of the in-use select
  and of the root map's select are not each shown to be reached. The
  bench's simulation exits with 0 after `BENCH FAIL`, and sign-off reads
  its log.
  The case generator's end-of-line estimate leaves out edge runs and the
  flattening, which its 300 cycles of margin cover for closing but not for
  queue overflow.
- A software write to `u_uf` or the run lists between two runs of an open
  line is not seen by the labeler's root map.
- The AHB slave's two refusal flops have no reset, so at power-up with
  `hclk` stopped through the whole reset, `cfg_hreadyout` and `cfg_hresp`
  are undefined until the first edges (interface document).
- The partition's setup margin is +0.157 ns (S35), under release 1.0's
  +0.169 ns; the electrical stage now buffers a spare flop's scan net
  instead of sizing the flop to a dont-use cell.
- The partition takes 31 spare groups where the spacing alone needs about 22
  to 24, and the spare flops are stitched into the chains by location,
  which gave six scan nets of 300 um and more across the banks.
- The partition's electrical stage prints a setup reading of about -6 ns
  before its first round, and +0.18 ns after it; the cause was not traced.
- `size_clock_buffers` finds a net by its name and skips names with escaped
  brackets (STA-0361), so some gated trees at the top are not sized.
- The router has a layer range only for all clock nets together, so the top
  trunk's short vertical runs are on Metal4, not TopMetal1.
- `flow/common/kit.tcl` sets eight threads, whatever `openroad -threads`
  gives.
- `make tap-currents` labels each tap's current "at full load", but sign-off's
  IR analysis runs at the power of the whole workload run; the integration
  notes' last column runs the script with its scale set to 1.25 times the
  power figures' full-load ratio (run record of the release 2.1 build,
  Integration figures).
- The clock network power was measured in the top clock trial (T42) by
  `scripts/clock_power.tcl` with release 1.1's activity file, which leaves
  the new tree's buffers without activity, so its figure is an upper bound;
  the script has no make target yet.
- The bench cannot tell at its ports a compare that takes a written
  `IDLE_CLOSE` one cycle early, because the interface document does not fix
  the core cycle of an AHB write; the model's own tests hold the two-cycle
  rule (verification plan, idle closing).
- The top's antenna stage still runs after its last repair round, and the
  hand-off views were read back in OpenROAD and KLayout only, with no
  chip-level LVS or antenna check.
- Release 1.1's own open items (the ECO top's margins and wire growth) stay
  with that release and its run record.

## Using the repository

You need these installed tools: the `signoff` command (the project's
sign-off, which judges everything that it measures), OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, SymbiYosys with
Yices and Z3, KLayout with its Python module (`PYTHON_EXE`), Python 3 and the
IHP SG13G2 PDK under `PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs the model's own tests, checks that the committed bench cases equal
the generator's output, runs the testbench, its mutants and coverage at both
levels through `signoff run --only lock,design,bench,mutants,coverage`,
places the partition, synthesizes the top and places it against views
written from the placed partition (each level with the floorplan and
spare-cell check), runs `signoff run --early` on the partition and on the
top that it placed, with the views that it wrote, and runs the
project's own checks (the gate-enable proof, the four-state simulation, the
latency and SRAM-enable probe, the gated-flop count, and the utilization,
clock-slew and spare-cell checks on databases that must fail them, and the
merge cost check). A clean checkout with an empty build folder passed it in
14 min 45 s (commit 552a562), and in 21 min 24 s at commit 89148b9.

Make targets by stage:

| Target | Stage |
|---|---|
| `part-synth`, `top-synth` | ORFS synthesis |
| `part-floorplan`, `part-scan`, `part-pdn` | floorplan, scan flops, power grid |
| `part-global-place`, `part-spares`, `part-stitch`, `part-detail-place`, `part-place` | placement, spare groups, scan stitching, placed timing and floorplan check |
| `part-cts`, `part-route`, `part-gds`, `part-abstract` | clock tree, routing and repair stages, GDS, views for the top |
| `part-latency-flow` | the routed partition's clock latency at each corner, which the top's clock tree stage reads |
| `top-floorplan` to `top-place` (with `top-spares`), `top-cts`, `top-route`, `top-eco`, `top-antenna` | the same stages for the top, with the designed clock distribution, the routed repair rounds with their clock trim and the antenna repair on the routed database |
| `proof`, `fourstate`, `probe`, `merge-cost`, `gated-flops` | the project's own checks on the RTL and synthesis |
| `part-check`, `top-check`, `part-check-case` | floorplan, scan and spare-cell checks of the placed levels, and the case without the spare groups beside the partition's control, which must fail |
| `utilization`, `clock-slew`, `top-tm2-spacing` | routed utilization of the partition, transition at every clock-tree pin of both levels and at every register and macro clock pin at the typical corner, TopMetal2 spacing of the top |
| `clock-targets`, `clock-targets-flow`, `clock-targets-case` | the clock distribution targets, flat over both levels, on sign-off's exports or the flow's own final databases, and the case that must fail |
| `signoff-own` | scan shift, flat timing, power figures at the slow and typical corners, IR sum and clock targets on the routed levels |
| `spare-table`, `top-clock-picture` | the generated tables of spare groups of the integration notes, and the picture of the top's clock tree |
| `pin-map`, `clock-insertion`, `tap-currents`, `part-latency` | the generated pin map of the integration notes, the flat clock insertion at the slow and fast corners, the current of each supply tap from the top's sign-off IR analysis, and the clock latency inside the partition at each corner from sign-off's exports |
| `signoff` | both levels from the committed files to GDS, the sign-off command on each, and every own check |
| `handoff`, `handoff-case` | hand-off views of both levels from the signed-off databases, read back, and the read-back's failing case |

Every stage saves a database under `build/` and runs again only when the
content of its inputs changes. `make signoff` runs `signoff run --record` on
the partition and then on the top, because the top's IR drop takes each
partition's power from the partition's own run, and it runs outside CI.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and memory windows of both levels.
- `doc/integration.rst`: the integration notes for the chip: outline, pin map (generated in `doc/pin_map.rst` by `make pin-map`), routing layers, supply taps with their currents, clocks, transition limits, resets, scan, SRAM test pins, the hand-off views, and the partition's place in the top for re-hardening.
- `doc/release.rst`: the release notes.
- `doc/verification.rst`: the test plan, the reference model and the case format.
- `doc/checks.rst`: the project's own checks.
- `doc/design_review.rst`: the review findings and what covers each.
