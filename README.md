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

**Status: both levels signed off, release 1.0 prepared.** `make signoff`,
started from an empty build folder, rebuilt both levels from the committed
scripts and ended in `signoff: PASS` (partition run S18, top run S19, flow
scripts of commit c3ef34b): SIGNOFF PASS at both levels and every own check
of the project passing. The run record is `runs/p19_closure_rebuild.rst`. A
stricter reading of the kit's antenna rule, which sign-off does not apply,
still marks 11 gates of the layout, so the release will be rebuilt once
they are fixed (see "What is open").

## Targets and results

Every figure below comes from the `make signoff` run of release 1.0 (S18 and
S19, with its own checks on their exports), unless the run column names
another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | S18 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | S19 |
| Partition setup and hold | 0 ns | +0.043 ns slow, hold +0.067 ns slow and +0.029 ns fast | S18 |
| Top setup and hold | 0 ns | +0.002 ns slow, hold +0.114 ns slow and +0.040 ns fast | S19 |
| Flat timing across both levels | 0 ns | setup +0.002 ns, hold +0.014 ns (func); setup +1.823 ns, hold +0.014 ns (shift) | `make flat-timing` |
| Clock-pin transition, every tree pin | 0.4 ns | 0.314 ns partition, 0.225 ns top (slow corner) | `make clock-slew` |
| Data-pin transition | 1.5 ns | no pin over (sign-off's electrical check) | S18, S19 |
| Throughput, back-to-back lines | 528 cycles per line | 528 (`FIGURE line_cycles`) | bench `+test=workload` |
| Runs dropped in the sustained workload | 0 | 0, `det_line_ready` never low | bench `+test=workload` |
| Run latency, last pixel to merge queue | 12 cycles | 10 cycles | `make probe` |
| SRAM enables only with a pixel, run or register access | no stray enable | none | `make probe` |
| Flops behind clock gates | 90% | 98.7% (10,902 of 11,048) | `make gated-flops` |
| Full-load power, whole design | reported | 223.63 mW at slow, 273.13 mW at typical (standard cells 109.57 and 133.96 mW) | `make power-figures` |
| Idle standard-cell power, slow corner | 15% of full load | 7.2% (7.94 of 109.57 mW); 7.3% at typical | `make power-figures` |
| Partial-load standard-cell power, slow corner | 40% of full load | 30.6% (33.51 of 109.57 mW); 30.6% at typical | `make power-figures` |
| Partition IR drop, sign-off's power | 0.6% | 0.131% | S18 |
| Top IR drop, sign-off's power, partitions included | 1.0% | 0.496% | S19 |
| IR drops of both levels added | 2% at 1.25 times full load | 1.210% (0.968% at full load, sign-off's drops scaled from its whole-run power) | `make ir-sum` |
| Partition utilization | 53% within one point | 53.09% routed | `make utilization` |
| Die area, partition | 1,796,531 um² | 1,796,530 um² (1,132.80 x 1,585.92 um, 1.40 times as tall as wide) | S18 |
| Die area, top | 9,836,180 um² | 9,836,180 um² (4,605.60 x 2,135.70 um) | S19 |
| SRAMs placed | 20 | 20: four banks in each partition, four in the top | `make part-check`, `make top-check` |
| Pin sides and routing layers | ports south (partition); ingress south, fabric, belt and eject west (top); Metal5 and TopMetal1 | every pin on its edge, signal pins and routing up to Metal5 (partition) and TopMetal1 (top), supply pins on TopMetal1 and TopMetal2 | `make part-check`, `make top-check` |
| Channels between partitions | at most 40 um | 1.44 um | `make top-check` |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide | no pair closer | `make top-tm2-spacing` |
| Scan chains | every flop on a chain | 4 x 514 per partition, 16 + 5 at the top, each out after exactly its length | `make scan-shift` |
| Cells, all levels (estimate 78,000) | reported | 74,996 logic cells: 15,015 in each of four partitions (60,060) and 14,936 in the top | S19 |
| Testbench, mutants, coverage | every run, 85% and 70%, 90% | every run; mutants 93.3% and 90.0% (partition), 96.7% and 100% (top); lines 100% at both levels, branches 100% (partition) and 99.8% (top) | S18, S19 |

The run records are in `runs/` (`runs/runs.rst` is the table), and the
sign-off figures of both levels are recorded in `runs/signoff.csv`. The
routed layouts are drawn in `runs/fbd_part_routed.png` and
`runs/fbd_top_routed.png`.

## Release 1.0

Release 1.0 is prepared on the `make signoff` run from an empty build
folder whose flow scripts are those of commit c3ef34b. The run took 2 h 33
min of wall time at 8 threads in two invocations: 21:21 to 23:03 UTC at
commit 24ca199, stopped by hand after the top's first sign-off (S17) had
failed on its antenna check, and 23:05 to 23:56 UTC at c3ef34b, which added
the top's antenna stage. The second kept every stage whose inputs had not
changed. The run signs off both levels (SIGNOFF PASS in S18 and S19) and
every own check of the project.

`make handoff` then builds the views for chip integration from the
signed-off databases, without rerunning a flow stage, into
`build/handoff/fbd_part` and `build/handoff/fbd_top`: GDS, logical and
physical netlists, LEF with antenna figures on every signal pin, Liberty at
the slow, typical and fast corners, SPEF at each corner, SDC by mode and
corner, and a manifest with the checksum of every file. It reads every view
back and fails if one does not load or does not match. The release notes
are `doc/release.rst`, and the integration notes (`doc/integration.rst`)
describe the views. What is still open is listed below, and the release is
rebuilt once the antenna item is closed.

## RTL freeze

The RTL is frozen at commit afee9e5 ("Close placed timing on the partition
and split two lane adders"). A later RTL change needs a reason from a
report, a review or a failing test, written in its commit. No RTL file has
changed since.

## What is open

- The stricter copy of the kit's antenna deck (a probe, not a project
  check) marks 11 gates of the released layout between 200.1 and 273.6
  against 200, three of them above the 220 that may stand: inside an SRAM of
  the spine, in each partition, and behind one input pin. Sign-off's
  antenna check passes. The fix needs margin in the partition's routing,
  diodes at the SRAM input pins, and diodes at the input pins with their
  ingress timing repaired (a trial with the last cost 0.24 ns of setup).
  Until then the closure of the layout's antenna item is not complete, and
  the release is rebuilt once it is.
- The top's antenna stage runs after its last timing repair, and its diode
  on one fanout net left the top's setup at +0.002 ns (+0.149 ns before
  it). The stage belongs before the last repair round.
- Three margins are below those of the previous sign-off (partition setup
  +0.043 against +0.150 ns, partition hold +0.029 against +0.034 ns, top
  setup +0.002 against +0.063 ns). The run record gives the cause of each.
- The partition's clock tree depends on its placement: in one rebuild its
  upper lane's branches crossed the middle banks 22 times and the port skew
  reached 0.87 ns (run S11).
- The partition's antenna repair stage and the top's carry the same loop,
  which belongs with the shared procedures. Moving it reruns the partition.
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
| `pin-map`, `clock-insertion`, `tap-currents` | the generated pin map of the integration notes, the flat clock insertion at the slow and fast corners, and the current of each supply tap from the top's sign-off IR analysis |
| `signoff` | every level from the committed files to GDS, the sign-off command on each, and every own check |
| `handoff`, `handoff-case` | hand-off views of both levels from the signed-off databases, read back, and the read-back's failing case |

Every stage saves a database under `build/` and runs again only when the
content of its inputs changes. `make signoff` runs `signoff run --record` on
the partition and then on the top, because the top's IR drop takes each
partition's power from the partition's own run. From an empty build folder
it took 2 h 33 min on 8 threads in the release run, and it runs outside CI.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and memory windows of both levels.
- `doc/integration.rst`: the integration notes for the chip: outline, pin map (generated in `doc/pin_map.rst` by `make pin-map`), routing layers, supply taps with their currents, clocks, transition limits, resets, scan, SRAM test pins, the hand-off views, and the partition's place in the top for re-hardening.
- `doc/release.rst`: the release notes.
- `doc/verification.rst`: the test plan, the reference model and the case format.
- `doc/checks.rst`: the project's own checks.
- `doc/design_review.rst`: the review findings and what covers each.
