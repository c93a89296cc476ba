Bianca-FBD project checks
=========================

Short checks of the project's own cover the targets that the sign-off
command does not measure: a formal proof of the partition's root clock gate,
a four-state simulation of the reset, a probe of the run latency and the
SRAM enables, a count of the flops behind clock gates, and a check of each
placed level against its floorplan and scan targets. On the routed levels,
a scan shift simulation, flat timing across both levels, the three power
figures, the summed IR drop and the clock-tree slew follow. Each is a make
target and prints its progress as it runs. The exit status is the verdict,
and a check that cannot run (a missing tool, file or netlist, a compile
error, a time-out or an undecided proof) exits non-zero.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Limit
   * - ``make proof``
     - The partition root gate never closes on work in flight
     - Every property proven
   * - ``make fourstate``
     - No control output is unknown after reset
     - No X or Z
   * - ``make probe``
     - Run latency and SRAM enables at the top
     - 12 cycles, no stray enable
   * - ``make merge-cost``
     - Runs spaced at their stated labeler cost, at queue depths 4 and 16
     - No run dropped, every eject exact
   * - ``make gated-flops``
     - Share of flops clocked through a clock gate
     - At least 90%
   * - ``make part-check``, ``make top-check``
     - Placed database against the floorplan and scan targets
     - Every item passes
   * - ``make scan-shift``
     - A pattern through every scan chain of both netlists
     - Out after exactly the chain's length
   * - ``make flat-timing``
     - Setup and hold of the top with its partitions' netlists
     - No negative slack
   * - ``make power-figures``
     - Standard-cell power at partial load and idle against full load, at
       the slow corner
     - At most 40% and 15%
   * - ``make ir-sum``
     - Static IR drop of the partition and the top added
     - At most 2% at 1.25 times full-load power
   * - ``make utilization``
     - Cells and macros over the core of the routed partition
     - 53%, within one point
   * - ``make clock-slew``
     - Transition at every pin of both levels' clock trees, each mode and
       corner
     - The constraints' clock limit, 0.4 ns
   * - ``make top-tm2-spacing``
     - TopMetal2 spacing of wide lines in the top's layout (the kit's TM2.bR)
     - 5 um where a line is over 5 um wide and runs beside another for over
       50 um

The results are kept in ``build/checks/`` and ``build/checks2/`` and are not
committed.

Partition gate proof
--------------------

The proof runs SymbiYosys on ``fbd_part`` with the real ``part_ctrl``,
``part_run``, ``part_mem``, ``part_lane`` and ``clock_gate``. The four bank
wrappers are cut to free inputs, and so are the two lanes' score flags,
which removes the lane arithmetic from the model. The kit cell
``sg13g2_slgcp_1`` is replaced by a latch model written for the proof, and
the proof runs with multiple clocks, so the gated clock is modelled edge by
edge. All partition inputs come from flops on ``clk`` and change only at its
rising edge, as they do at the top.

The environment is held to the top's behaviour. Nothing is requested during
a reset, ``mem_req`` is held with its address and data until ``mem_ack`` and
falls in the next cycle, and (in the line task only) a ``pix_sol`` comes at
least 528 cycles after the last one. ``pix_valid`` and the pixel data are
free in every cycle.

The proof has three tasks.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Properties
   * - ``prove``
     - abc pdr
     - ``pix_sol`` and ``mem_req`` each raise the gate enable in their own
       cycle. While the enable is low, ``run_valid``, ``run_eol``,
       ``mem_ack`` and every bank enable are low, and no line state, pixel
       stage, write-back, open run or memory access is held. When none of
       these is held and neither ``pix_sol`` nor ``mem_req`` is high, the
       enable is low, so the gate does close.
   * - ``line``
     - smtbmc z3, k-induction
     - The enable stays high from ``pix_sol`` until 522 cycles later, which
       covers the write-back of column 511. Every line gives exactly one
       ``run_eol``, in that last cycle, before the next ``pix_sol`` can come.
       Helper properties tie the line control (registered start, read flag,
       column counter, stage flags) to the age of the line.
   * - ``cover``
     - smtbmc z3
     - A run, a memory read, a memory write and a closed gate after a memory
       access are reachable, so the environment is not empty.

Note that the in-flight state is named by its RTL signals, which the proof
script connects after flattening. If one of them is renamed, the script
stops with an error and the proof has to be updated.

Four-state reset simulation
---------------------------

The simulation runs ``fbd_top`` in Icarus with the kit's SRAM models
(compiled with ``FUNCTIONAL``) and the kit's model of ``sg13g2_slgcp_1``.
Icarus cannot compile the whole cell library, so the script copies that one
cell from the kit into the build folder at run time. Every input except the
two resets is driven to a known value from time zero. The resets start
unknown, are asserted together at 20 ns, and are released at about 200 ns,
the fabric reset first.

From 20 ns after the reset is asserted, every clock cycle is checked for an
X or Z on ``det_line_ready``, ``eject_valid``, ``cfg_hreadyout``,
``cfg_hresp`` and each partition's ``run_valid``, ``run_eol`` and
``mem_ack``. The eject fields are checked whenever ``eject_valid`` is high,
and read data whenever a register or bank read completes. Reads of the run
lists and label memories are not checked, because a word that the labeler
has not yet written is rightly unknown. The traffic is a
learn line, two scored lines with objects in every quarter and across the
edge between partitions 0 and 1, a bank read, idle closing with its ejects,
a core reset in the middle of a line, a second learn line and a scored line.
That is about 8,400 core cycles. The run fails when any checked value is
unknown, or when runs, end-of-line marks, memory acknowledges and ejects
were not all seen.

Run latency and SRAM enables
----------------------------

The probe drives ``fbd_top`` in Icarus with the same models. After a learn
line it sends three scored lines back to back, while a read and a write of
one bank word of each partition wait for their grants. The scene has
interior runs, single pixels, two runs one column apart, an edge run at
each end of a partition, a run ending at column 511 and a low-only run that
must not be emitted.

For every run written into its merge queue, the latency is counted in clock
edges from the edge that samples the run's last pixel at the top pins to the
edge that writes the queue entry. The limit is 12 cycles. Each run is
matched against the scene, and the probe fails if a run of the scene is
missing, written twice or not in the scene.

In every cycle from the release of reset, the probe reads the enable pins of
all 20 macros. A bank port may be enabled only in the pixel window of a line
or for the register access that its partition has requested. For a line
with ``det_sol`` in cycle *T*, port A may read from *T* + 2 to *T* + 513 and
port B may write from *T* + 2 to *T* + 523. A register access must address
that bank and use port A for a read and port B for a write. A top SRAM may
be enabled only in a cycle, or the cycle after one, in which the labeler is
busy, a merge-queue head is waiting, a window request is pending or idle
closing runs. The enable level is checked, even where the macro's clock is
gated off, because the specification states the rule for the enable. Every
macro port must also have been enabled at least once.

Clock-gated flops
-----------------

``scripts/gated_flops.py`` reads the synthesized netlists of both levels,
by default those of the flow (``build/fbd_part/1_synth.v`` and
``build/fbd_top/1_synth.v``). It reads the cell types from the kit's Liberty
files, flattens any hierarchy, and traces the clock pin of every sequential
cell back through buffers and inverters. A flop counts as gated when the
trace ends at the output of a clock-gating cell, and as free-running when it
ends at a port. The partition is counted once for each of its four instances
in the top. The script prints each level's count and lists the free-running
flops by name, and it fails below 90% over the chip. A cell type that is in
no Liberty file, a clock that cannot be traced or a top without four
partitions also fails.

Results
-------

These figures come from the RTL and the flow's first netlists at the time of
writing. Run the targets again after any change.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - Gate proof
     - ``prove`` and ``line`` proven, four covers reached
     -
     - Pass
   * - Four-state simulation
     - 0 unknown values in 8,437 cycles, 5 ejects
     - 0
     - Pass
   * - Run latency
     - 10 cycles for all 63 runs
     - 12 cycles
     - Pass
   * - SRAM enables
     - 0 stray enables
     - 0
     - Pass
   * - Gated flops
     - 2,056 of 2,056 in the partition, 2,678 of 2,824 in the top,
       10,902 of 11,048 (98.7%) over the chip
     - 90%
     - Pass

Each check was also run on a broken copy of the design in the build folder,
and failed as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Report
   * - Gate proof, ``prove``
     - ``run_eol`` removed from the gate enable in ``part_ctrl``
     - Counterexample at step 1,047, ``run_eol`` high with the gate closed
   * - Gate proof, ``prove``
     - The stage flags removed from ``line_busy`` in ``part_ctrl``
     - Counterexample at step 1,029, pixel stages and an open run held with
       the gate closed
   * - Gate proof, ``line``
     - The same
     - Induction fails on the enable within the line, verdict UNKNOWN
   * - Four-state simulation
     - The reset value of ``run_valid`` removed in ``part_run``
     - ``run_valid`` unknown in every partition from cycle 5
   * - Probe, latency
     - Partition 0's runs delayed by three registers before ``u_mq0``
     - Latency 13 for every run of partition 0
   * - Probe, bank enables
     - Port A enabled through the stage flags in ``part_ctrl``
     - Stray enables on every bank 514 cycles after ``det_sol``
   * - Probe, top enables
     - Port A of ``u_uf`` tied enabled
     - Stray enables on ``u_uf`` from the first cycle
   * - Gated flops
     - The clock of ``u_lane0`` moved to the ``clk`` port in the flow's
       partition netlist
     - 931 free-running flops in the partition, 65.0% over the chip

Limits of the checks
--------------------

The proof covers the partition alone and takes the top's line spacing and
request protocol as given. The simulations use the kit's functional SRAM
models, which hide a read and a write of one word in one cycle, so that
case is left to the wrapper assertions and the testbench. The probe reads
one scene at one load and does not measure the latency of runs that a full
merge queue delays or drops. The flop count is taken on synthesized
netlists, before scan insertion and the clock tree.

Floorplan and scan check
------------------------

``flow/check_floorplan.tcl`` reads a level's placed database in OpenROAD and
judges each item of its floorplan: utilization between 45% and 55% for the
partition (the top has no target and the figure is printed), the die 1.4
times as tall as wide for the partition, each macro fixed in its orientation
(banks ``MX`` and ``R0`` in one column on the west edge, the top SRAMs
``MX``, the partitions ``R0``), the partitions in one row with channels of at
most 40 um and the top SRAMs in the spine south of them, every macro on the
manufacturing grid, no cell within 10 um of a macro, every signal pin on its
edge and layer, the routing layers of the flow against the limits, and the
scan chains. Each chain is traced from ``scan_in`` through the flops' scan
inputs, buffers and delay cells, and through a partition from its scan input
to the scan output of the same number, to ``scan_out``, and must stay in one
clock domain and end on no synchronizer's first stage.

It also reports the spare groups: their number, their cells by kind and
their share of the standard-cell area. It fails unless every group holds its
gates and two scan flops, every spare tie cell drives at most eight inputs,
every spare flop and clock gate is reached by a clock port, and the spare
gates, buffers and tie cells are held. For every unit (the first name of a
cell's hierarchy, or the level's own logic) it prints the distance from the
unit's farthest standard cell to the nearest group, and fails where that is
over 150 um or where a cell of the labeler, configuration registers, ingress
or eject path has fewer than two groups within 150 um. It fails where a
register bank of eight flops or more in ``part_ctrl`` (partition) or in
``u_regs``, ``u_ingress`` and ``u_eject`` (top) has fewer than four groups
within 150 um, or one of them without a clock gate.

It failed as intended on doctored copies of placed databases: the
partition with ``pix_sol`` moved to the east edge (``FAIL every signal pin on
its edge (1 off)``), the top with ``u_part3`` moved 60 um east (``FAIL
channels between partitions at most 40.0 um (widest 61.44 um)``), and the
partition with the four spare groups beside ``part_ctrl`` removed
(``make part-check-case``, which CI runs): ``FAIL  register bank u_ctrl on
gclk (37 flops): 0 spare groups within 150 um, 0 with a clock gate (4
needed)``, with ``u_ctrl``, ``u_mem``, ``u_run`` and the own logic up to
269.6 um from a group. Before the larger spare flop joined the cells not to
use, it also caught a spare flop that repair had sized up (``FAIL every spare
group holds its gates and two scan flops (1 kinds short)``).

Checks on the routed levels
---------------------------

``make signoff-own`` runs the four checks that need both routed levels:
``scan-shift``, ``flat-timing``, ``power-figures`` and ``ir-sum``, with
``power-figures-case`` after the power figures, and then ``merge-cost`` on
the RTL. It runs all of them even
when one fails, and exits non-zero if any failed. By default the checks
read what the sign-off runs of both levels exported and
reported: the netlist ``layout/final.v``, the extracted wires
``parasitics/CORNER.spef`` and ``report.json`` in ``build/signoff/fbd_part/``
and ``build/signoff/fbd_top/``. To run them on other views, such as the
flow's ``6_final.v`` or the placed netlists while routing runs, set these
make variables.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``PART_FINAL_NETLIST``, ``TOP_FINAL_NETLIST``
     - ``build/signoff/fbd_part/layout/final.v``, the same for the top
   * - ``PART_CORNER_SPEF``, ``TOP_CORNER_SPEF``
     - ``build/signoff/fbd_part/parasitics/CORNER.spef``, the same for the
       top
   * - ``SIGNOFF_PART_REPORT``, ``SIGNOFF_TOP_REPORT``
     - ``build/signoff/fbd_part/report.json``, the same for the top

``CORNER`` in a SPEF path is replaced by the kit's corner name
(``slow_1p08V_125C`` or ``fast_1p32V_m40C`` for flat timing,
``slow_1p08V_125C`` or ``typ_1p20V_25C`` for the power figures). A SPEF given
as ``none`` leaves that level on pin loads, and the check says so. To write
a netlist from a database of an earlier stage, run ``write_verilog`` on it
in OpenROAD and leave out the filler cells.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_shift.py`` first traces every chain in the netlist, from
``scan_in[k]`` through the scan input (``SCD``) and ``Q`` of each flop, and
through buffers and inverters, to a scan output. At the top the trace
enters a partition at its scan input and leaves it at the scan output of
the same number, with the length of that partition chain. The trace fails
when a chain forks, loops, ends anywhere but ``scan_out[k]``, when top chain
4p + k does not pass chain k of ``u_part``\ *p*, or when a scan flop is on no
chain.

The script then simulates each level in Verilator with these models:

* zero-delay cell models that Yosys writes from the kit's typical Liberty
  file at run time,
* a latch model of ``sg13g2_slgcp_1`` (``tests/slgcp_model.v``), because the
  Liberty file gives that cell no function,
* the kit's SRAM models, compiled with ``FUNCTIONAL``.

Verilator is used rather than Icarus, because in Icarus the kit's cell
models lose bits behind a clock tree unless ``Q`` has a delay. The benches
(``tests/scan_part_tb.sv`` and ``tests/scan_top_tb.sv`` around
``tests/scan_shift_check.sv``) hold ``scan_en`` and ``scan_mode`` at 1 and
the resets released, drive ``clk`` and ``hclk`` with one 40 ns shift clock
and shift random bits into every chain at once, for the longest chain plus
256 cycles. Each scan output must show its input exactly the traced length
later. A failing chain is reported with the shift count at which the
pattern does come out, if there is one. The top is simulated with all four
partitions built from the partition netlist.

Note that the simulation has no delays, so it checks the chains' order and
length but not their hold margins, which flat timing covers in the ``shift``
mode.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.sh`` runs ``scripts/flat_timing.tcl`` in ``sta`` once
for each mode (``func``, ``shift``) and corner (``slow``, ``fast``), four
sessions at a time, with one corner loaded in each. A session reads the
kit's cell and SRAM Liberty files of its corner and both netlists, links
``fbd_top`` with the four partitions as the partition netlist, and reads the
top's SPEF and the partition's SPEF once for each instance with ``-path``.
It then reads the top's constraints of the mode
(``constraints/fbd_top.func.sdc`` or ``constraints/fbd_top.shift.sdc``)
with ``clock_tree_built`` set and the clocks propagated, so the partitions'
registers are timed against the top's clocks, derates and port budgets.
The worst setup and hold slack, the total negative slack and the number of
failing endpoints are printed for each run, and the worst paths are kept in
``build/checks2/flat/``.

The check fails on a negative slack, on a driver of a loaded net without
parasitics when both SPEF files are given, on a session that does not
finish or reports an error, and on a missing result line.

While the top has no clock tree, the sessions keep every clock ideal, and
the partitions then lose the skew of their own trees. Such a run is only an
estimate of the flat paths.

Power figures
~~~~~~~~~~~~~

The three figures are the power of the whole chip (the top and its four
partitions, standard cells and SRAMs) and of its standard cells alone,
averaged over a window of a testbench run. Each window is chosen by the line
starts at the ``det_sol`` pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Window
   * - Full load
     - ``+test=workload``
     - From the second line (the first after the learn line) to 528 cycles
       after the last, with a line every 528 cycles
   * - Partial load
     - ``+test=partial``
     - From the second line to 2,112 cycles after the last, with a line every
       2,112 cycles (one slot in four)
   * - Idle
     - ``+test=idle``
     - From 4,736 cycles after a line start, when idle closing is over, to
       the next line start, with no line and no eject
   * - Whole run
     - ``+test=workload``
     - All of the run, for the comparison with sign-off

``scripts/power_figures.py`` builds the top-level testbench around both
netlists in Verilator, with the cell models of the scan check. The wrapper
``tests/power_tb.sv`` instantiates the testbench, watches its pins, and
writes a SAIF file of the netlists from time zero, so the testbench itself
writes no file. Verilator's SAIF counts every net from time zero, so each
window is run twice, once to its opening and once to its close, and the
script subtracts the two files. The whole run must pass its testbench on
the netlists. The simulation has no delays, so one activity file serves
both corners.

Each window's activity is then read into ``sta`` at two corners, in a
session of its own for each: slow (``slow_1p08V_125C``, 1.08 V, 125 C),
where the limits stand, and typical (``typ_1p20V_25C``, 1.2 V, 25 C). A
session reads the kit's cell and SRAM Liberty files of its corner, both
netlists, the SPEF of its corner for each level (the partition's once for
each instance) and the functional constraints of the top, which give the
clocks, the output loads and the input drivers. The SPEF paths must hold
``CORNER``, so that no session reads the wires of another corner. The
sessions run four at a time, each on one thread. ``report_power`` gives the
groups. The whole-design figure is the total less the pad group, and the
standard-cell figure is that less the macro group (the 20 SRAMs).

The ratios of partial load and idle to full load are judged on the
standard cells at the slow corner. The typical ratios are printed beside
them and are not judged.

``sta`` weighs the SRAMs' clock energy, which the kit's Liberty files give
for each state of the enables, as if every enable were independent of the
others and of the clock. At full load the enables are high in almost every
cycle and the figure holds. At partial load it comes out more than ten
times lower than the clock edges suggest. The script therefore also
estimates each SRAM from its full-load power less leakage, scaled by the
rate of edges at its clock pins in the window, plus its leakage. This works
because the banks' clocks are gated with their work, so the energy of an
edge stays close to that at full load. The whole-design figures with this
estimate are marked as estimates.

The check fails when:

* at the slow corner, partial load is above 40% or idle above 15% of full
  load on the standard cells,
* a session does not finish, reads another corner or leaves a loaded net
  without parasitics,
* fewer than 95% of the pins get their activity from the simulation,
* a window does not hold the load that it stands for,
* the whole run's total power, macros included, differs by more than 10%
  from ``power_mw`` in the top's sign-off report, or the power of
  ``u_part0`` in the whole run from ``power_mw`` in the partition's report,
  at the corner of sign-off's power run,
* either report, or the corner of its power run, is missing.

The corner of each sign-off power run is read from the session script that
the run leaves in its ``power/`` folder. Both levels' runs read
``typ_1p20V_25C``. The whole run at the other corner is printed with its
difference and is not judged. Sign-off counts every partition copy with the
power of ``u_part0`` in the partition's own run, so the top's two totals are
not expected to agree exactly. ``--no-signoff`` leaves out only the
comparisons and prints that it did.

The script writes ``figures.rst`` into its work folder. It holds the
figures at both corners, the Liberty and SPEF files of each corner, the
netlists, the bench commands behind each activity file, the comparison with
sign-off and the commit of the checkout, with any changed file named. It
also writes ``figures.json``, with the whole design and each partition by
corner and window, from which the summed IR drop takes its full-load ratios.

``make power-figures-case`` reads the activity of the last ``make
power-figures`` run, with the full-load file in place of the idle one, in a
folder of its own. It passes only when the check exits non-zero with the
slow idle ratio marked ``FAIL``.

Note that ``sta`` cannot read a SAIF name that holds a slash, and the
flattened partition netlist has many. The script quotes such instance
names with the slash escaped, which is how ``sta`` stores an escaped Verilog
name, and drops such nets, which are wires and never pins.

Summed IR drop
~~~~~~~~~~~~~~

``scripts/ir_sum.py`` reads ``ir_drop_pct`` of each level from its sign-off
report. Sign-off takes its power over the whole workload run, which includes
the reset, the configuration and the learn line, so its drop is below the
drop at full load. The script scales each level's drop by the ratio of the
full-load window to the whole run, both taken from the project's power
figures (``figures.json`` of ``make power-figures``) at the corner where the
ratio is larger. The partition takes the ratio of ``u_part0``, and the top
the larger of that and the whole design's, because its drop carries the
partitions' currents as well as its own. The drops of the two levels add and
follow the current, so the sum at full load times 1.25 must be at most 2%. A
missing report or power figure, a report of another design, or a run without
the ``ir`` check fails.

Routed utilization
~~~~~~~~~~~~~~~~~~

``scripts/utilization.tcl`` reads the partition's ``6_final.odb`` and adds
the area of every cell and macro except the fill cells, which only close
the rows after routing. The sum over the core area must lie within one
point of the 53% that sized the partition. ``make utilization-case`` runs
the same script on the partition's floorplan database, which holds no scan
flops, clock tree or repair buffers, and expects it to fail (48.2%). CI
runs that case.

Clock-path slew
~~~~~~~~~~~~~~~

Both modes' constraints of both levels limit the clock path with
``set_max_transition -clock_path``. ``scripts/clock_slew.tcl`` reads one
level's final database with its extracted wires at one corner, with that
corner's views alone, and the constraints of one mode. It takes every pin of
every clock net (the clock ports, the buffers, gates and muxes of the tree,
and the clock pins of flops, SRAMs and partitions), reads the worst rising
or falling transition at each, and fails where one is over the limit that
the constraints set. A constraint file without the limit, a design without a
clock net or a pin without a transition also fails. ``make clock-slew`` runs
it for both levels, both modes and the slow, typical and fast corners (the
typical corner on the nominal extraction), four at a time, and keeps a report
of each in ``build/checks/clock_slew/``. ``make clock-slew-case`` runs it on
the placed partition, whose clock nets have no tree yet, and expects it to
fail. CI runs that case.

Results on the routed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the ``make signoff`` run of the release (from an
empty build folder at commit 700ed18), on the views that its sign-off runs
exported, S28 for the partition and S29 for the top (``layout/final.v``, ``parasitics/*.spef`` and
``report.json`` of each level), and on its final databases.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - Scan shift, partition
     - 4 chains of 514 flops, each out after exactly 514 shifts
     - Traced length
     - Pass
   * - Scan shift, top
     - 16 chains of 514 through the partitions, 680, 680, 680, 678 and 106
       (``hclk``) of the top's own, each out after exactly its length
     - Traced length
     - Pass
   * - Flat timing, ``func``, slow
     - Setup +0.169 ns, hold +0.080 ns
     - 0
     - Pass
   * - Flat timing, ``func``, fast
     - Setup +1.773 ns, hold +0.031 ns
     - 0
     - Pass
   * - Flat timing, ``shift``, slow and fast
     - Setup +1.765 ns and +5.824 ns, hold +0.080 ns and +0.031 ns
     - 0
     - Pass
   * - Power, standard cells, slow corner
     - Partial load 30.5% and idle 7.1% of full load, as listed under
       "Power results"
     - 40%, 15%
     - Pass
   * - Power against the sign-off runs, typical corner
     - Whole run 180.53 mW against 180.88 mW (-0.2%), ``u_part0`` 42.11 mW
       against 42.22 mW (-0.3%)
     - 10%
     - Pass
   * - Summed IR drop
     - Partition 0.143% and top 0.512% at sign-off's power, 0.221% and
       0.790% at full load (1.543 times), 1.011% together at full load and
       1.264% at 1.25 times
     - 2% at 1.25 times
     - Pass
   * - Routed utilization
     - 53.22% of the partition's core
     - 53%, within one point
     - Pass
   * - Clock-tree transition, every pin, both modes, three corners
     - Worst 0.362 ns in the partition (``wire10621/A``) and
       0.226 ns in the top (``delaybuf_59_clk/A``), both at the slow corner
     - 0.4 ns
     - Pass
   * - TopMetal2 spacing
     - No line within 5 um of a wide line over more than 50 um
     - 5 um
     - Pass

Setup binds at both analyses on the same path inside the partition, from
``u_lane0/k_high_q[0]`` to ``u_lane0/high_part0_s4[35]`` (+0.169 ns flat and
at sign-off). Hold binds at both analyses inside the partition too, on the
scan data input of ``u_run.start[6]`` at the fast corner (+0.031 ns flat and
at sign-off).

On the earlier views of S5 and S7, flat timing read the hold from
``det_data[35]`` to ``u_ingress.g_lane[1].lane_data[3]`` at +0.010 ns against
+0.026 ns at sign-off. The flat session reads that hold path 0.016 ns tighter than
sign-off does because the input delays count from another register. The
constraints take the register whose clock arrival is nearest the mean over
all registers. Sign-off reads each partition as its timing view, so the mean
covers the top's 2,718 flops (2.126 ns at the fast corner) and the reference
is ``u_label.acc[61]``, clocked at 2.019 ns early. The flat session also
counts the partitions' 8,224 flops and the SRAMs, so the mean falls to
2.108 ns and the reference is a partition flop clocked at 2.003 ns. The
ingress data therefore starts 0.016 ns earlier, and every other delay on the
path agrees within 0.1 ps. With the reference pinned to sign-off's register,
the flat session reads the same +0.026 ns.

Each check was also run on a broken input in the build folder, and failed
as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Report
   * - Scan shift
     - ``SCE`` of ``u_lane1/below_s3[10]`` tied low in a copy of the
       partition netlist
     - ``FAIL chain 1: 129 of 256 bits wrong at 514 shifts; the pattern
       comes out after no shift count``
   * - Flat timing
     - 24 ``sg13g2_dlygate4sd3_1`` cells on ``pix_sol`` inside a copy of the
       partition netlist
     - ``FAIL: func slow setup worst -9.003 ns, total -104.436 ns, 12
       endpoints`` (``u_part2/u_mem.issue``)
   * - Power figures
     - ``GATE`` of the partition's root clock gate tied high in a copy of
       the partition netlist, with the placed top (typical corner only,
       before the slow corner was added)
     - ``partial 88.261 mW is 81.9% of full load 107.789 mW (limit 40%):
       FAIL`` and ``idle 85.978 mW is 79.8% of full load 107.789 mW (limit
       15%): FAIL``
   * - Power figures
     - The full-load activity in place of the idle one
       (``make power-figures-case``, S9 and S10 views)
     - ``slow idle 109.056 mW is 100.0% of full load 109.056 mW (limit 15%):
       FAIL``
   * - Summed IR drop
     - Reports of 0.55% for the partition and 1.20% for the top, with the
       power figures of S9 and S10
     - ``FAIL: 3.375% over the limit of 2.00%``
   * - Routed utilization
     - The partition's floorplan database (``make utilization-case``)
     - ``FAIL  utilization 48.18% against 53% +/- 1 points``
   * - Clock-path slew
     - The placed partition before its tree (``make clock-slew-case``)
     - ``FAIL  fbd_part func slow: 2067 clock pins, worst 90.991 ns at
       u_bank_e1_var.u_macro/A_CLK, limit 0.400 ns, 2065 over`` (release
       run)

Power results
~~~~~~~~~~~~~

Every figure below comes from the ``make power-figures`` run of the
``make signoff`` of the release (commit 700ed18), on the views that its
sign-off runs S28 (partition) and S29 (top) exported: ``final.v`` and the SPEF of the
corner for each level. The activity of each load is the
testbench run named in the last column, simulated on both netlists. The
standard-cell ratios at the slow corner are the judged figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Load
     - Whole design (mW)
     - Standard cells (mW)
     - Whole design against full load
     - Standard cells against full load
     - Run
   * - Slow
     - Full
     - 223.37
     - 109.32
     -
     -
     - Power run on the S28 and S29 views, ``+test=workload``,
       40 lines every 528 cycles
   * - Slow
     - Partial
     - 61.86 (estimate), 35.42 from ``sta``
     - 33.32
     - 27.7% (estimate)
     - 30.5% (limit 40%), pass
     - Power run on the S28 and S29 views, ``+test=partial``,
       12 lines every 2,112 cycles
   * - Slow
     - Idle
     - 7.80
     - 7.77
     - 3.5%
     - 7.1% (limit 15%), pass
     - Power run on the S28 and S29 views, ``+test=idle``,
       1,107 cycles without a line
   * - Typical
     - Full
     - 272.78
     - 133.61
     -
     -
     - Power run on the S28 and S29 views, ``+test=workload``,
       as at slow
   * - Typical
     - Partial
     - 75.49 (estimate), 43.22 from ``sta``
     - 40.69
     - 27.7% (estimate)
     - 30.5%, not judged
     - Power run on the S28 and S29 views, ``+test=partial``,
       as at slow
   * - Typical
     - Idle
     - 9.53
     - 9.52
     - 3.5%
     - 7.1%, not judged
     - Power run on the S28 and S29 views, ``+test=idle``, as at
       slow

At full load the SRAMs draw 114.06 mW at slow and 139.17 mW at typical. At
partial load ``sta`` gives them 2.10 mW and 2.53 mW, and the estimate by
clock edges 28.54 mW and 34.80 mW, which the whole-design estimates use. At
idle they draw only leakage, 0.034 mW at slow.

The ratios hardly move between the corners, because the lower supply scales
the switching energy of every cell by about the same factor, and leakage,
although nearly five times higher at 125 C, stays at 0.14 mW over the chip. At
idle, most of the 7.80 mW at slow is clock power, nearly all in the top,
whose tree runs on the free clock.

The whole workload run agrees with sign-off's own power runs of S29 and S28,
which both read ``typ_1p20V_25C``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Release power run
     - Sign-off at typical
     - Difference
     - Result
   * - Whole design, whole run
     - Typical
     - 180.53 mW
     - 180.88 mW (S29)
     - -0.2%
     - Pass (limit 10%)
   * - Whole design, whole run
     - Slow
     - 147.87 mW
     - 180.88 mW (S29)
     - -18.3%
     - Not judged, other corner
   * - ``u_part0``, whole run
     - Typical
     - 42.11 mW
     - 42.22 mW (S28)
     - -0.3%
     - Pass (limit 10%)
   * - ``u_part0``, whole run
     - Slow
     - 34.51 mW
     - 42.22 mW (S28)
     - -18.3%
     - Not judged, other corner

Note that sign-off weighs the SRAMs in the same way as ``sta`` does here,
so this agreement confirms the views and the activity but not the SRAMs'
share.
Note also that sign-off's figure is the average over the whole workload
run, with its learn line and the tail after the last line, and not the
full-load figure. The full-load window draws 272.78 mW at typical, 1.51
times as much, which the summed IR drop takes into account.

Limits of the routed-level checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan simulation has no delays and takes every flop from the same clock
edge, so it shows order and length but not shift timing. Flat timing times
the paths across each partition edge from end to end, in place of the
partition's port budgets, which the sign-off command checks at each
level. The power windows follow the testbench's cases, so the idle window
is about 1,100 cycles long and the partial window holds 12 lines. The
activity comes from a simulation without delays, so glitches are not
counted at either corner. The SRAMs' figures at partial load, from ``sta``
and by clock edges, are reported but not judged, and the whole-design
figure by clock edges is an estimate that takes the SRAMs' energy per edge
from full load. The IR check adds each level's
worst drop, wherever it lies, so the sum is an upper bound.

Every sign-off run empties its folder first, so run ``make signoff-own``
only after the sign-off runs of both levels have finished.

Clock distribution checks
-------------------------

Three checks measure the clock distribution of release 2.0 on the routed
layout. Each runs its timing in a session of one corner, with the clocks
propagated and the extracted wires read.

``make clock-slew`` (``scripts/clock_slew.tcl``) reads the transition at
every pin of both trees, in each mode at each corner, against the project's
0.4 ns, and at the typical corner it also reads every register and macro
clock pin against sign-off's 150 ps. At the top the partition clock pins
count as register clock pins. ``make clock-slew-case`` runs it on the placed
partition, whose clock nets have no tree yet, and passes only if it fails
there at the slow corner and on the sink limit at the typical corner.

``make part-latency-flow`` (``scripts/part_latency.tcl``) reads the routed
partition's own netlist and extracted wires at the slow, typical and fast
corners and writes ``build/fbd_part/reports/latency_<corner>.txt``. Each
report gives the mean, earliest and latest latency over every flop and bank
clock pin, and the slow corner fails where that range exceeds 0.40 ns. The
top's clock tree stage reads the mean from these reports and stops if one is
missing. ``make part-latency-flow-case`` runs the slow corner against a limit
of 0.05 ns and passes only if it fails. On release 1.1's routed partition the
report failed at a range of 0.565 ns.

``make clock-targets`` (``scripts/clock_insertion.tcl``) times both levels
flat at the slow corner from sign-off's exports and judges the targets of
the clock distribution: a spread of at most 0.10 ns among the four partition
clock pins, a range of at most 0.60 ns over every register and SRAM clock pin
of both levels, the top's registers inside the partitions' window, and a
mean arrival of at most 4.0 ns at the top's registers. ``make
clock-targets-flow`` runs it on the flow's own final databases before
sign-off. ``make clock-targets-case`` copies the final top netlist with the
end buffer of partition 1 made a delay cell and passes only if the pin spread
fails. On release 1.0's layouts the check missed all four targets.

Release 1.1 was an ECO on the released top, with checks of its own (frozen
exception list, marked picture). They stay with its commit, 2eea5c9, and
ran in its release run.

Whole sign-off
--------------

``make signoff`` builds both levels from the committed files to GDS, runs
``signoff run --record`` on the partition and then on the top (the top's IR
drop takes each partition's power from the partition's own run), and then
runs the floorplan and spare checks of both levels and their failing case,
``utilization`` and its case, the partition latency report and its case,
``clock-slew`` and its case, the TopMetal2 spacing, the gated-flop count, the
latency and SRAM-enable probe, ``signoff-own`` (scan shift, flat timing,
power figures, IR sum and clock targets) and ``clock-targets-case``. It goes
on past a failure, prints each verdict, and exits non-zero unless both levels
end in SIGNOFF PASS and every own check passes. It runs outside CI.
