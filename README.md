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

![Routed top: four partitions over the spine, with the SRAM row at the south](runs/fbd_top_routed.png)

**Status: release 1.0, both levels signed off; release 1.1 in trial, not
signed off.** `make signoff`, run from an empty build folder at commit
700ed18, rebuilt both levels from the committed files and ended in
`signoff: PASS` (partition run S28, top run S29): SIGNOFF PASS at both levels
and every own check of the project passing, in 1 h 55 min at 8 threads. A
stricter reading of the kit's antenna rule, which sign-off does not apply,
marks no gate of either level over 200. The run record is
`runs/p27_guard_slots.rst`.

Release 1.1 makes the idle closing time a register (`IDLE_CLOSE`) and is
built as an ECO on the released top (see "Release 1.1" below). Its patch,
stages and sign-off configuration are in place, and trial X8, run by hand
on a copy of the release build with the committed stages, passed every
sign-off check but `record` (no row yet for the new level). `make signoff` from an empty build folder has
not yet been run at a commit with the ECO, so release 1.1 is not signed off.

## Targets and results

Every figure below comes from the release run, `make signoff` from an empty
build folder at commit 700ed18 (S28 for the partition, S29 for the top, with
its own checks on their exports), unless the run column names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | S28 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | S29 |
| Partition setup and hold | 0 ns | +0.169 ns slow, hold +0.080 ns slow and +0.031 ns fast | S28 |
| Top setup and hold | 0 ns | +0.195 ns slow, hold +0.169 ns slow and +0.045 ns fast | S29 |
| Flat timing across both levels | 0 ns | setup +0.169 ns, hold +0.031 ns (func); setup +1.765 ns, hold +0.031 ns (shift) | `make flat-timing` |
| Clock-pin transition, every tree pin | 0.4 ns | 0.362 ns partition, 0.226 ns top (slow corner) | `make clock-slew` |
| Data-pin transition | 1.5 ns | no pin over (sign-off's electrical check) | S28, S29 |
| Antenna, kit's rule | no violation | none (sign-off's antenna check); the stricter deck, a probe, marks no gate over 200 at either level | S28, S29, probe in the run record |
| Throughput, back-to-back lines | 528 cycles per line | 528 (`FIGURE line_cycles`) | bench `+test=workload` |
| Runs dropped in the sustained workload | 0 | 0, `det_line_ready` never low | bench `+test=workload` |
| Run latency, last pixel to merge queue | 12 cycles | 10 cycles | `make probe` |
| SRAM enables only with a pixel, run or register access | no stray enable | none | `make probe` |
| Flops behind clock gates | 90% | 98.7% (10,902 of 11,048) | `make gated-flops` |
| Full-load power, whole design | reported | 223.37 mW at slow, 272.78 mW at typical (standard cells 109.32 and 133.61 mW) | `make power-figures` |
| Idle standard-cell power, slow corner | 15% of full load | 7.1% (7.77 of 109.32 mW); 7.1% at typical | `make power-figures` |
| Partial-load standard-cell power, slow corner | 40% of full load | 30.5% (33.32 of 109.32 mW); 30.5% at typical | `make power-figures` |
| Partition IR drop, sign-off's power | 0.6% | 0.143% | S28 |
| Top IR drop, sign-off's power, partitions included | 1.0% | 0.512% | S29 |
| IR drops of both levels added | 2% at 1.25 times full load | 1.264% (1.011% at full load, sign-off's drops scaled from its whole-run power) | `make ir-sum` |
| Partition utilization | 53% within one point | 53.22% routed | `make utilization` |
| Die area, partition | 1,796,531 um² | 1,796,530 um² (1,132.80 x 1,585.92 um, 1.40 times as tall as wide) | S28 |
| Die area, top | 9,836,180 um² | 9,836,180 um² (4,605.60 x 2,135.70 um) | S29 |
| SRAMs placed | 20 | 20: four banks in each partition, four in the top | `make part-check`, `make top-check` |
| Pin sides and routing layers | ports south (partition); ingress south, fabric, belt and eject west (top); Metal5 and TopMetal1 | every pin on its edge, signal pins and routing up to Metal5 (partition) and TopMetal1 (top), supply pins on TopMetal1 and TopMetal2 | `make part-check`, `make top-check` |
| Channels between partitions | at most 40 um | 1.44 um | `make top-check` |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide | no pair closer | `make top-tm2-spacing` |
| Scan chains | every flop on a chain | 4 x 514 per partition, 16 + 5 at the top, each out after exactly its length | `make scan-shift` |
| Cells, all levels (estimate 78,000) | reported | 74,996 logic cells: 15,015 in each of four partitions (60,060) and 14,936 in the top | S28, S29 |
| Testbench, mutants, coverage | every run, 85% and 70%, 90% | every run; mutants 93.3% and 90.0% (partition), 96.7% and 100% (top); lines 100% at both levels, branches 100% (partition) and 99.8% (top) | S28, S29 |

The run records are in `runs/` (`runs/runs.rst` is the table), and the
sign-off figures of both levels are recorded in `runs/signoff.csv`. The
routed layouts are drawn in `runs/fbd_part_routed.png` and
`runs/fbd_top_routed.png`.

## Release 1.0

Release 1.0 is the layout of sign-off runs S28 (partition) and S29 (top),
built by `make signoff` from an empty build folder at commit 700ed18
(08:07 to 10:02 UTC, 1 h 55 min of wall time at 8 threads), which
ended in `signoff: PASS`. It signs off both levels and every own check of the
project. Commits after 700ed18 change documents and run records only, and no
input of a flow stage.

`make handoff` builds the views for chip integration from the signed-off
databases, without rerunning a flow stage, into `build/handoff/fbd_part` and
`build/handoff/fbd_top`: GDS, logical and physical netlists, LEF with antenna
figures on every signal pin, Liberty at the slow, typical and fast corners,
SPEF at each corner, SDC by mode and corner, and a manifest with the checksum
of every file. It reads every view back and fails if one does not load or
does not match. It ran after the release run and read every view back. The
release notes are `doc/release.rst`, and the integration notes
(`doc/integration.rst`) describe the views.

## Release 1.1 (in trial)

Release 1.0 closes every open blob once no line has been accepted for a
fixed 4,224 cycles, so below a line rate of about 28.4 kHz one object is
reported as a series of one-line blobs. Release 1.1 adds the register
`IDLE_CLOSE` (0x03C, bits [19:0], reset 4,224), whose reset value behaves
as release 1.0 to the cycle (specification, "Blob labeling", idle closing;
interface document, "Configuration and status registers").

The change is built the way a block is changed after its sign-off. The
committed RTL, bench, model, case generator and flow of release 1.0 stay as
they are, so `make` still rebuilds the release 1.0 databases.

| Step | Where | Make target |
|---|---|---|
| RTL, model, generator and bench changes, one patch applied to a copy in `build/eco1` | `eco/idle_close.patch` | `eco-source` |
| Synthesis of the patched top with the top's settings (the ECO's `files.synth`) | `flow/fbd_top/config.mk` of the copy | `eco-synth` |
| Region: the released and patched netlists compared, each equal pair proved with z3 | `eco/region.py`, `eco/db_nets.tcl` | `eco-region` |
| Netlist edit on the released top database, placement with every released cell held, clock gate with its own small tree, scan stitching, repair of the new nets, incremental route | `flow/fbd_top_eco1/edit.tcl` | `eco-edit` |
| Timing repair on the extracted wires, antenna repair with the top's margin, final views, GDS with the partitions merged | `flow/fbd_top_eco1/timing.tcl`, `antenna.tcl`, `final.tcl` | `eco-route` |
| Sign-off, same limits, corners and modes as the top, with a `[frozen]` table | `signoff/fbd_top_eco1.toml` (exceptions written by `eco/frozen_except.py`) | `make signoff` |

The partition is not touched. `make signoff` now builds and signs off
`fbd_part`, `fbd_top` (the ECO's start) and `fbd_top_eco1`, and runs the
project's own checks on the partition and on the ECO top. `make handoff`
takes the top's views from the ECO (the partition's from release 1.0).

Trial figures, from runs on a copy of the release build (the run record is
`runs/eco1_idle_close.rst`); they are not release figures:

| Target | Limit | Measured | Run |
|---|---|---|---|
| ECO region | reported | 519 cells, 432 inputs, 42 changed endpoints, 29 new registers, 301 released cells dead | `eco-region` on the final patch |
| ECO sign-off | SIGNOFF PASS | every check but `record`, which needs a row in `runs/signoff.csv` that a `--record` run writes | X8 |
| Setup and hold, ECO top | 0 ns (release 1.0: +0.195 ns and +0.045 ns) | setup +0.095 ns (labeler state to a run-list SRAM enable), hold +0.006 ns fast and +0.164 ns slow | X8 |
| Frozen check | ports, pins, pin order, outline, placement and clock tree kept | passed, with 333 listed exceptions | X8 |
| Cells added, removed, resized, moved; nets rerouted | moved 0; added at most 1,081 | 1,010 added, 301 removed, 0 resized, 0 moved; 2,417 nets rerouted | X8 |
| Power, ECO top, sign-off's workload | reported | 181.05 mW (release 1.0: 180.88 mW) | X8 |
| DRC, LVS, antenna, equivalence, gate-level bench, mutants, coverage | pass | pass | X8 |
| Latency and SRAM-enable probe, gated flops, on the patched copy | 12 cycles, no stray enable, 90% | 10 cycles, none, 98.61% | `make eco-probe`, `make eco-gated-flops` |
| Scan shift, every chain | each out after exactly its length | 4 partition and 21 top chains pass; the new flops lengthen top chain 16 to 708 flops | `scan-shift` on X8's sign-off exports |
| Flat timing across both levels | 0 ns | func setup +0.095 ns, hold +0.006 ns; shift setup +1.185 ns, hold +0.006 ns | `flat-timing` on X8's exports |
| Clock-pin transition, ECO top | 0.4 ns | 0.226 ns (slow corner), 5,387 clock pins | `scripts/clock_slew.tcl` on X8 |
| TopMetal2 spacing, ECO top | 5 um beside a line over 5 um wide | no pair closer | `check_tm2_spacing.py` on X8's GDS |

Trial X6 before it failed hold on one scan link (-0.027 ns) and the slew
limit on one released net beside the new wires (1.557 ns); the stages now
buffer both. Both margins of X8 fell from release 1.0's, as the run record
explains.

## RTL freeze

The RTL is frozen at commit afee9e5 ("Close placed timing on the partition
and split two lane adders"). A later RTL change needs a reason from a
report, a review or a failing test, written in its commit. No RTL file has
changed since. Release 1.1 changes `top_regs`, `top_ingress` and `fbd_top`
only through `eco/idle_close.patch`, for the reason given in its section
above.

## What is open

- Release 1.1 is not signed off. Its sign-off needs `make signoff` from an
  empty build folder at one commit, which builds release 1.0's levels, the
  ECO and the three sign-off runs (about 3 hours at 8 threads). Trial X6
  missed hold by 0.027 ns on one scan link, which the edit stage now buffers
  (commit 1a4d2d0), and the slew limit on one released net, which the timing
  stage now buffers (commit f6ba409); trial X8 with both passed every check
  but `record`.
- Release 1.1's margins fell from release 1.0's: setup +0.095 ns against
  +0.195 ns, and hold +0.006 ns at the fast corner against +0.045 ns, on the
  blob SRAM's data pin behind the buffer that the timing stage put on the
  released net `u_label.blob_wdata[3]` (run record). The timing stage's hold
  repair times the nets that it adds by the wire-load model and did not
  delay that buffer's output.
- `runs/signoff.csv` has no row for `fbd_top_eco1` yet, so sign-off's record
  check fails until a run with `--record` (as `make signoff` makes) is
  committed.
- The routed picture of trial X8 (`runs/fbd_top_eco1_routed.png`) does not
  mark the ECO's cells, because the drawing script marks no cell set.
- The ECO's own checks (scan shift, flat timing, clock-pin transition,
  TopMetal2 spacing, power figures, IR sum, gated flops, latency probe) are
  wired into `make signoff`. On trial X8 the scan shift, flat timing,
  clock-pin transition and TopMetal2 spacing were run by hand and passed,
  and the probe and gated-flop count passed on the patched copy; the three
  power figures at slow and typical and the IR sum have not run on the ECO
  top.
- The bench cannot tell at its ports a compare that takes a written
  `IDLE_CLOSE` one cycle early, because the interface document does not fix
  the core cycle of an AHB write; the model's own tests hold the two-cycle
  rule (verification plan, idle closing).
- The ECO's edit stage keeps the wires of released nets that only lost
  loads, which left 10,362 violations for the detailed router's first pass
  and made the stage's route take 33 minutes (X6). It ends clean.
- The partition's hold margin is +0.031 ns at the fast corner, on the scan
  data input of `u_run.start[6]`, below the +0.034 ns of S5. The timing
  stage repairs hold to 0.05 ns, but it times the nets that it adds by the
  library's wire-load model, and on the extracted wires after the antenna
  reroutes that follow, the worst hold read +0.024 ns (electrical stage).
- The routed repair stages of both levels time the nets that they add by
  the library's wire-load model (EST-0027), which gives them almost no wire,
  so a round's own reading of its repair is optimistic. The top's rounds
  keep the two weakest buffers out and buffer every slow driver under the
  setup margin; the estimate itself is unchanged.
- The top's global route stage stopped once with GRT-0232 (congestion too
  high) in the antenna repair's incremental route, in a trial at 6 threads
  on a partition's views (T33); at 8 threads it passed. The cause was not
  traced.
- The partition's clock tree depends on its placement: in one rebuild its
  upper lane's branches crossed the middle banks 22 times and the port skew
  reached 0.87 ns (run S11).
- The top's antenna stage still runs after its last repair round. In the
  release run it found no net to repair, because each round repairs
  antennas with the margin ahead of its timing repair.
- The hand-off views were read back in OpenROAD and KLayout only, and no
  chip-level LVS or antenna check has been run with them.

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
places the partition (with the floorplan check) and synthesizes the top, runs
`signoff run --early` on both levels, and runs the project's own checks (the
gate-enable proof, the four-state simulation, the latency and SRAM-enable
probe, the gated-flop count, and the utilization and clock-slew checks on
databases that must fail them).

Make targets by stage:

| Target | Stage |
|---|---|
| `part-synth`, `top-synth` | ORFS synthesis |
| `part-floorplan`, `part-scan`, `part-pdn` | floorplan, scan flops, power grid |
| `part-global-place`, `part-stitch`, `part-detail-place`, `part-place` | placement, scan stitching, placed timing and floorplan check |
| `part-cts`, `part-route`, `part-gds`, `part-abstract` | clock tree, routing and repair stages, GDS, views for the top |
| `top-floorplan` to `top-place`, `top-cts`, `top-route`, `top-eco`, `top-antenna` | the same stages for the top, with the routed repair rounds and the antenna repair on the routed database |
| `proof`, `fourstate`, `probe`, `gated-flops` | the project's own checks on the RTL and synthesis |
| `utilization`, `clock-slew`, `top-tm2-spacing` | routed utilization of the partition, transition at every clock-tree pin of both levels, TopMetal2 spacing of the top |
| `signoff-own` | scan shift, flat timing, power figures at the slow and typical corners and IR sum on the routed levels |
| `pin-map`, `clock-insertion`, `tap-currents`, `part-latency` | the generated pin map of the integration notes, the flat clock insertion at the slow and fast corners, the current of each supply tap from the top's sign-off IR analysis, and the clock latency inside the partition at each corner |
| `signoff` | every level from the committed files to GDS, the sign-off command on each, and every own check |
| `handoff`, `handoff-case` | hand-off views of both levels from the signed-off databases, read back, and the read-back's failing case |

Every stage saves a database under `build/` and runs again only when the
content of its inputs changes. `make signoff` runs `signoff run --record` on
the partition and then on the top, because the top's IR drop takes each
partition's power from the partition's own run. From an empty build folder
it took 1 h 55 min on 8 threads for the release (S28, S29), and it runs
outside CI.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and memory windows of both levels.
- `doc/integration.rst`: the integration notes for the chip: outline, pin map (generated in `doc/pin_map.rst` by `make pin-map`), routing layers, supply taps with their currents, clocks, transition limits, resets, scan, SRAM test pins, the hand-off views, and the partition's place in the top for re-hardening.
- `doc/release.rst`: the release notes.
- `doc/verification.rst`: the test plan, the reference model and the case format.
- `doc/checks.rst`: the project's own checks.
- `doc/design_review.rst`: the review findings and what covers each.
