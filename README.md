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

**Status: both levels pass the sign-off command.** The partition `fbd_part`
ends its whole `signoff run` in SIGNOFF PASS (run S5, on the same database
as S3). The top `fbd_top`, rebuilt from its floorplan on the routed
partition's views, ends its whole run in SIGNOFF PASS (run S8, on the layout
of T23), and every own check of the project passes on both routed levels.
`make signoff` on the same build folder reran no flow stage and ended in
`signoff: PASS` (runs S9 and S10); it has not yet run from an empty build
folder.
The limits of the checks and what is still to be done are listed under
"What is open".

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | S5 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | S8 |
| Partition setup and hold | 0 ns | +0.150 ns slow, hold +0.049 ns slow and +0.034 ns fast | S5 |
| Top setup and hold | 0 ns | +0.063 ns slow, hold +0.026 ns fast | S7, S8 |
| Flat timing across both levels | 0 ns | setup +0.064 ns, hold +0.010 ns (func); setup +0.952 ns, hold +0.010 ns (shift) | `make flat-timing`, S5 and S7 views |
| Throughput, back-to-back lines | 528 cycles per line | 528 (`FIGURE line_cycles`) | bench `+test=workload` |
| Runs dropped in the sustained workload | 0 | 0, `det_line_ready` never low | bench `+test=workload` |
| Run latency, last pixel to merge queue | 12 cycles | 10 cycles | `make probe` |
| Flops behind clock gates | 90% | 98.7% (10,902 of 11,048) | `make gated-flops` |
| Full-load power, whole chip | reported | 180.64 mW (standard cells 133.3 mW) | S7, `make power-figures` |
| Idle standard-cell power | 15% of full load | 7.1% (9.5 of 133.3 mW) | `make power-figures`, S5 and S7 views |
| Partial-load standard-cell power | 40% of full load | 30.4% (40.6 of 133.3 mW) | `make power-figures`, S5 and S7 views |
| Partition IR drop | 0.6% | 0.160% | S5 |
| Top IR drop, partitions' power included | 1.0% | 0.490% | S7 |
| IR drops of both levels added | 2% at 1.25 times full load | 0.813% (0.650% at full load) | `make ir-sum`, S5 and S7 |
| Partition utilization | 53% | 53.91% routed | `make utilization`, P18 |
| Partition shape | 1.4 times as tall as wide | 1,132.80 x 1,585.92 um | S5 |
| Channels between partitions | at most 40 um | 1.44 um | T16 |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide | no pair closer | `make top-tm2-spacing`, T23 |
| Scan chains | every flop on a chain | 4 x 514 per partition, 16 + 5 at the top, each out after its length | `make scan-shift`, S5 and S7 netlists |
| Partition cells (estimate 16,000) | 32,000 | 15,015 logic cells | S5 |
| Top own cells (estimate 14,000) | 28,000 | 14,936 logic cells | S7 |
| Testbench, mutants, coverage | every run, 85% and 70%, 90% | 12 of 12; mutants 93.3% and 90.0% (partition), 96.7% and 100% (top); lines 100% at both levels, branches 100% (partition) and 99.8% (top) | S5, S7 |

The run records are in `runs/` (`runs/runs.rst` is the table), and the
sign-off figures of both levels are recorded in `runs/signoff.csv`. The
routed layouts are drawn in `runs/fbd_part_routed.png` and
`runs/fbd_top_routed.png`.

## RTL freeze

The RTL is frozen at commit afee9e5 ("Close placed timing on the partition
and split two lane adders"). A later RTL change needs a reason from a
report, a review or a failing test, written in its commit. No RTL file has
changed since.

## What is open

- The grid stage of the top still draws its four supply bands 40 um wide,
  and a stage on the routed database splits them for the kit's TopMetal1 slit
  rule. The next rebuild from the floorplan should draw the strips in the
  grid stage and drop that stage (the two stages now repeat the same
  grid-generator calls).
- The partition's abstract carries no antenna figures, so sign-off does not
  check the antenna rule on nets that cross the partition's edge. The top
  puts a diode beside every partition input and every gate that a partition
  drives. A stricter copy of the kit's antenna deck, run once on the top's
  layout, marks seven gates in the spine at cumulative ratios of 200.3 to
  213.8 against 200 (run record of T16 to T23). Sign-off passes them, and
  diodes on those nets are left to the next routed repair.
- The partition's timing and electrical repair stages and the top's repair
  rounds each carry their own block of hold repair and rerouting, which
  belongs with the shared procedures in `flow/common/repair.tcl`. Moving it
  reruns the partition from its routed repair, so it waits for the next
  change there.
- The outline of each level (Bianca-FBD integration notes, "Outlines for the
  limits") is recorded for the limits but is not yet part of them.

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
probe, the gated-flop count, and the utilization check on a database that
must fail it).

Make targets by stage:

| Target | Stage |
|---|---|
| `part-synth`, `top-synth` | ORFS synthesis |
| `part-floorplan`, `part-scan`, `part-pdn` | floorplan, scan flops, power grid |
| `part-global-place`, `part-stitch`, `part-detail-place`, `part-place` | placement, scan stitching, placed timing and floorplan check |
| `part-cts`, `part-route`, `part-gds`, `part-abstract` | clock tree, routing and repair stages, GDS, views for the top |
| `top-floorplan` to `top-place`, `top-cts`, `top-route`, `top-eco`, `top-bands` | the same stages for the top, with the routed repair and the supply band slits |
| `proof`, `fourstate`, `probe`, `gated-flops` | the project's own checks on the RTL and synthesis |
| `utilization`, `top-tm2-spacing` | routed utilization of the partition, TopMetal2 spacing of the top |
| `signoff-own` | scan shift, flat timing, power figures and IR sum on the routed levels |
| `signoff` | every level from the committed files to GDS, the sign-off command on each, and every own check |
| `handoff`, `handoff-case` | hand-off views of both levels from the signed-off databases, read back, and the read-back's failing case |

Every stage saves a database under `build/` and runs again only when the
content of its inputs changes. `make signoff` runs `signoff run --record` on
the partition and then on the top, because the top's IR drop takes each
partition's power from the partition's own run. It takes several hours
on 8 threads and runs outside CI.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and memory windows of both levels.
- `doc/integration.rst`: partition budgets, sizes, clock insertion and power.
- `doc/verification.rst`: the test plan, the reference model and the case format.
- `doc/checks.rst`: the project's own checks.
- `doc/design_review.rst`: the review findings and what covers each.
