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

**Status: both levels signed off on the rebuilt layout; release 1.0 waits on
one antenna item.** `make signoff` rebuilt both levels and ended in
`signoff: PASS` (partition runs S21 and S23, top run S24, flow scripts of
commit c1fbf07): SIGNOFF PASS at both levels and every own check of the
project passing. The build started from an empty folder at bf5ec92 and was
continued at c1fbf07 after the top's first sign-off (S22) had failed on two
slew pins. The run record is `runs/p23_antenna_margin.rst`. A stricter reading
of the kit's antenna rule, which sign-off does not apply, still marks one
gate inside each partition (see "What is open").

## Targets and results

Every figure below comes from the `make signoff` run of the rebuilt layout
(S21 or S23 for the partition, S24 for the top, flow scripts of c1fbf07, with
its own checks on their exports), unless the run column names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | S23 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | S24 |
| Partition setup and hold | 0 ns | +0.082 ns slow, hold +0.094 ns slow and +0.043 ns fast | S23 |
| Top setup and hold | 0 ns | +0.251 ns slow, hold +0.196 ns slow and +0.043 ns fast | S24 |
| Flat timing across both levels | 0 ns | setup +0.082 ns, hold +0.011 ns (func); setup +0.873 ns, hold +0.011 ns (shift) | `make flat-timing` |
| Clock-pin transition, every tree pin | 0.4 ns | 0.302 ns partition, 0.233 ns top (slow corner) | `make clock-slew` |
| Data-pin transition | 1.5 ns | no pin over (sign-off's electrical check) | S23, S24 |
| Antenna, kit's rule | no violation | none (sign-off's antenna check); the stricter deck, a probe, marks one gate at 223.0 inside each partition | S23, S24, probe in the run record |
| Throughput, back-to-back lines | 528 cycles per line | 528 (`FIGURE line_cycles`) | bench `+test=workload` |
| Runs dropped in the sustained workload | 0 | 0, `det_line_ready` never low | bench `+test=workload` |
| Run latency, last pixel to merge queue | 12 cycles | 10 cycles | `make probe` |
| SRAM enables only with a pixel, run or register access | no stray enable | none | `make probe` |
| Flops behind clock gates | 90% | 98.7% (10,902 of 11,048) | `make gated-flops` |
| Full-load power, whole design | reported | 223.71 mW at slow, 273.23 mW at typical (standard cells 109.65 and 134.06 mW) | `make power-figures` |
| Idle standard-cell power, slow corner | 15% of full load | 7.2% (7.90 of 109.65 mW); 7.2% at typical | `make power-figures` |
| Partial-load standard-cell power, slow corner | 40% of full load | 30.6% (33.50 of 109.65 mW); 30.5% at typical | `make power-figures` |
| Partition IR drop, sign-off's power | 0.6% | 0.123% | S23 |
| Top IR drop, sign-off's power, partitions included | 1.0% | 0.498% | S24 |
| IR drops of both levels added | 2% at 1.25 times full load | 1.197% (0.958% at full load, sign-off's drops scaled from its whole-run power) | `make ir-sum` |
| Partition utilization | 53% within one point | 53.20% routed | `make utilization` |
| Die area, partition | 1,796,531 um² | 1,796,530 um² (1,132.80 x 1,585.92 um, 1.40 times as tall as wide) | S23 |
| Die area, top | 9,836,180 um² | 9,836,180 um² (4,605.60 x 2,135.70 um) | S24 |
| SRAMs placed | 20 | 20: four banks in each partition, four in the top | `make part-check`, `make top-check` |
| Pin sides and routing layers | ports south (partition); ingress south, fabric, belt and eject west (top); Metal5 and TopMetal1 | every pin on its edge, signal pins and routing up to Metal5 (partition) and TopMetal1 (top), supply pins on TopMetal1 and TopMetal2 | `make part-check`, `make top-check` |
| Channels between partitions | at most 40 um | 1.44 um | `make top-check` |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide | no pair closer | `make top-tm2-spacing` |
| Scan chains | every flop on a chain | 4 x 514 per partition, 16 + 5 at the top, each out after exactly its length | `make scan-shift` |
| Cells, all levels (estimate 78,000) | reported | 74,996 logic cells: 15,015 in each of four partitions (60,060) and 14,936 in the top | S24 |
| Testbench, mutants, coverage | every run, 85% and 70%, 90% | every run; mutants 93.3% and 90.0% (partition), 96.7% and 100% (top); lines 100% at both levels, branches 100% (partition) and 99.8% (top) | S23, S24 |

The run records are in `runs/` (`runs/runs.rst` is the table), and the
sign-off figures of both levels are recorded in `runs/signoff.csv`. The
routed layouts are drawn in `runs/fbd_part_routed.png` and
`runs/fbd_top_routed.png`.

## Release 1.0

Release 1.0 was first prepared on the layout of S18 and S19, on which the
stricter antenna reading marked 11 gates. The rebuilt layout of S23 and S24
fixes all but one of them and is the release candidate. It was built by
`make signoff` from an empty build folder at commit bf5ec92 (02:16 to 04:00
UTC, stopped by hand after S22 had failed on two slew pins), continued at
commit c1fbf07 (04:02 to 05:07 UTC), which kept every stage whose inputs had
not changed: 2 h 48 min of wall time at 8 threads. It signs off both levels
and every own check of the project.

`make handoff` builds the views for chip integration from the signed-off
databases, without rerunning a flow stage, into `build/handoff/fbd_part` and
`build/handoff/fbd_top`: GDS, logical and physical netlists, LEF with antenna
figures on every signal pin, Liberty at the slow, typical and fast corners,
SPEF at each corner, SDC by mode and corner, and a manifest with the checksum
of every file. It reads every view back and fails if one does not load or
does not match. It ran on the candidate after S24 and read every view back.
The release notes are `doc/release.rst`, and the integration notes
(`doc/integration.rst`) describe the views. The release is marked once
the last antenna gate is fixed and `make signoff` has run from an empty
build folder at one commit.

## RTL freeze

The RTL is frozen at commit afee9e5 ("Close placed timing on the partition
and split two lane adders"). A later RTL change needs a reason from a
report, a review or a failing test, written in its commit. No RTL file has
changed since.

## What is open

- The stricter copy of the kit's antenna deck (a probe, not a project
  check) marks one gate of the rebuilt layout at 223.0 against 200, inside
  the bank `u_bank_e0_var` of each partition on `A_ADDR[5]`, over the 220
  that may stand. Its pin has the guard diode, but the rows start 10 um
  from the bank (its halo) and were full there, so legalization placed the
  diode about 40 um from the pin, and the router joined it above the Metal3
  that charges the gate. No gate of the top is marked. Sites reserved for
  the guard diodes in the first row beside each bank's pin edge would let
  each join on Metal2. Sign-off's antenna check passes.
- The rebuilt layout was made in two invocations of `make signoff`: from an
  empty build folder at bf5ec92, and at c1fbf07 after the top's sign-off
  had failed on two slew pins. No input of a stage changed between them
  except the partition's electrical stage, which reran and wrote the same
  database, and the top's repair rounds. A run from an empty build folder at
  one commit is still owed for the release.
- The partition's clock tree depends on its placement: in one rebuild its
  upper lane's branches crossed the middle banks 22 times and the port skew
  reached 0.87 ns (run S11).
- The top's antenna stage still runs after its last repair round. In the
  rebuild it found no net to repair, because each round now repairs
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
it took 2 h 33 min on 8 threads for the first release build (S18, S19), and
it runs outside CI.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and memory windows of both levels.
- `doc/integration.rst`: the integration notes for the chip: outline, pin map (generated in `doc/pin_map.rst` by `make pin-map`), routing layers, supply taps with their currents, clocks, transition limits, resets, scan, SRAM test pins, the hand-off views, and the partition's place in the top for re-hardening.
- `doc/release.rst`: the release notes.
- `doc/verification.rst`: the test plan, the reference model and the case format.
- `doc/checks.rst`: the project's own checks.
- `doc/design_review.rst`: the review findings and what covers each.
