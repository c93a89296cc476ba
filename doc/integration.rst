Bianca-FBD integration notes
============================

The partition ``fbd_part`` is hardened once and placed four times in a row
over the top's spine. These notes give the sizes that you need to place it,
the budgets on its ports, how its clock enters and how it is powered. The
behaviour behind the ports is in the specification (*Bianca-FBD
specification*), and the ports themselves are listed in the interface document
(*Bianca-FBD interface*).

Partition floorplan
-------------------

Size
~~~~

The floorplan script sizes the die from the synthesized netlist, so the
figures below follow the RTL until it is frozen. The buffers of synthesis are
dropped first, because placement buffers the nets again. Every flop is
replaced by its scan twin before placement, and the clock tree, hold padding
and repair add about 18% to the placed cells. The core is then sized for 53%
utilization of cells and macros, with a 10.08 um margin at the sides and
11.34 um (three rows) at the north and south, and the die is 1.4 times as
tall as wide.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized standard cells, buffers aside
     - 234,339 um²
   * - Scan twins, extra
     - 29,843 um²
   * - Placed cells, with 18% growth
     - 311,735 um²
   * - Four banks (685.49 x 219.77 um each)
     - 602,601 um²
   * - Core for 53%
     - 1,725,161 um²
   * - Die
     - 1,132.80 x 1,585.92 um

Note that the die is smaller than the 1,150 x 1,610 um of the first
estimate, because the synthesized cells come to 312,000 um² placed rather
than the estimated 380,000 um².

Bank column and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The four banks form one column on the west edge, flush with the core. From
the south they are the energy 0 mean bank, mirrored (``MX``) so that its pins
face up, the energy 0 variance bank (``R0``) with its pins facing down, and
the same pair for energy 1. Each pair faces across a channel that holds the
energy's ``part_lane``, and the two pairs stand back to back with a 10.08 um
gap.

Every bank origin lies on the row grid, which is also the 0.42 um grid of the
horizontal tracks. The bank pins are 0.26 um squares on the bank edge, so a
bank off that grid leaves most of its pins without a track that reaches
them. Each bank therefore takes a whole number of rows (59 rows, 223.02 um).

The south band holds ``part_ctrl``, ``part_run``, ``part_mem`` and the root
clock gate beside the escape of all 254 pins. It is sized for its logic at
25% local density over the core width, which gives 75.60 um for 20,598 um² of
cells. The rest of the core height is shared between the two channels, which
come to 291.06 um each.

A lane is 145,568 um² once placed, and its channel holds about 685 x 272 um of
rows between the keep-outs. At 60% local density the lane needs more than
that, so it spills into an east mouth as tall as the channel. The mouth is as
wide as the overflow needs, which is 196.80 um for the present RTL. The east
strip beyond the mouths carries the energy 1 traffic between the band and the
upper channel.

Each lane is fenced into one rectangle, its channel and mouth, for global
placement only. Keep the fence a single rectangle, because global placement
spreads a fence over its bounding box. A mouth that reached into the bank
rows put lane cells over the banks, and legalization then moved them up to
250 um. The fence is lifted before the scan chains are stitched, so that
repair and hold buffers can sit at the bank pins. To allow the fence,
``part_lane`` stays a module of its own through synthesis.

Keep-outs
~~~~~~~~~

No row lies within 10.08 um of a bank. The keep-out leaves room for the pin
escape on the pin edges and covers the gap between the two pairs. The banks
block Metal1 to Metal4, so signals that cross a bank use Metal5.

Pins
~~~~

Every signal pin is on Metal4 on the south edge, at a 3.84 um pitch and
centred on the edge. From west to east the groups are:

#. ``scan_in``, ``scan_out``, then the run outputs ``run_*``, which leave
   from ``part_run`` in the band toward the merge queue,
#. ``rst_n``, ``scan_en``, ``pix_sol``, ``pix_learn``, ``pix_valid`` and
   ``clk``, which meet the root clock gate in the band,
#. ``mem_ack``, ``mem_rdata``, ``mem_req``, ``mem_write``, ``mem_addr`` and
   ``mem_wdata``,
#. ``pix_data[15:0]`` and the energy 0 bytes of ``ctl_k_low`` and
   ``ctl_k_high``, toward the energy 0 mouth,
#. ``ctl_var_init``, ``ctl_var_min`` and ``ctl_shift_init``, which feed
   both lanes,
#. the energy 1 bytes of ``ctl_k_low`` and ``ctl_k_high`` and
   ``pix_data[31:16]``, toward the east strip.

The root clock gate ``u_gate`` is fixed two rows above the ``clk`` pin.

Every signal input drives a ``sg13g2_buf_4`` beside its pin and every output
leaves through one, so that the top sees one small load or one known drive
at each pin. On 68 inputs hold repair has put a delay cell
(``sg13g2_dlygate4sd3_1``) between the pin and its buffer, because their
minimum input delay is 0. A ``sg13g2_antennanp`` diode also sits beside each input pin,
because the abstract carries no antenna figures, and a long top wire into an
input would otherwise reach gates inside the partition with no diode that
either level's check counts. The top needs no diode of its own beside a
partition input. ``rst_n`` and ``scan_en`` keep the fanout buffers that
repair put on them, and ``clk`` goes straight to the root gate.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers. The top
balances its own registers to the partition's mean arrival, so a partition
budget and the top's share of the same path add up to the period less the
setup uncertainty, 8.083 ns. An input budget is the time after the clock edge
at which the top delivers the signal to the partition pin. An output budget
is the time that the top needs after the partition pin before its own
register.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Ports
     - Budget (ns)
     - Partition (ns)
     - Derivation
   * - ``pix_sol``, ``pix_learn``, ``pix_valid`` (in)
     - 3.5
     - 4.58
     - The top's marker registers sit beside ``det_sol`` at the middle of
       the south edge, up to 2.6 mm of route from the farthest partition.
       The partition must reach its root gate, whose clock is early by the
       gate and the tree below it.
   * - ``pix_data`` (in)
     - 2.5
     - 5.58
     - The lane input register is in the spine under the partition, at most
       400 um from its pins.
   * - ``ctl_*`` (in)
     - 4.0
     - 4.08
     - The configuration registers are near the west edge, up to 4 mm from
       partition 3.
   * - ``mem_req``, ``mem_write``, ``mem_addr``, ``mem_wdata`` (in)
     - 4.0
     - 4.08
     - As for ``ctl_*``.
   * - ``mem_ack``, ``mem_rdata`` (out)
     - 4.0
     - 4.08
     - The answer crosses the top back to the configuration registers.
   * - ``run_*`` (out)
     - 5.0
     - 3.08
     - The merge queue sits under the run pins. The top needs the time for
       the queue's full test and the enable of its entry's clock gate.
   * - ``rst_n`` (in)
     - 3.0
     - 5.08
     - The top's reset synchronizer drives four partitions. The partition
       needs the longer share to fan the reset out to every flop.
   * - ``scan_in``, ``scan_out``
     - 4.0
     - 4.08
     - The chains are idle in ``func``. In ``shift`` every port has 10 ns
       of the 40 ns period.

Every minimum delay is 0. The partition's configuration lists the same
budgets as ``[[timing.port]]`` entries.

Clock insertion
---------------

The partition clock enters at ``clk`` and passes the root clock gate
``u_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``) before any
register. The gate opens on ``pix_sol`` one cycle before the first beat, so
the path from the top's marker register through the partition's enable logic
to the gate's ``GATE`` pin must close in one cycle. It is checked against the
gate's own clock pin, which is early by the gate and the partition's tree.

A ``sg13g2_buf_16`` (``clkroot_gclk*``) beside the gate drives the gated
clock. The kit has the scan clock gate in one drive strength only, and on its
own it drove the trunks to the register and bank trees at 0.9 ns of slew.
Below that buffer the tree has two branches, one to the eight bank clock pins
and one to the 2,056 flops. Each leaf buffer drives at most eight sinks,
because the kit's fanout limit of 8 also binds clock nets, and buffers stand
at most 100 um apart on the trunks.

The table gives the latency from the ``clk`` port to the registers on the
routed partition, with wires extracted by the kit's rules and the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean at the flops (ns)
     - Flops (ns)
     - Bank clock pins (ns)
     - Registers on port paths (ns)
   * - slow
     - 2.37
     - 2.17 to 2.78
     - 2.16 to 2.57
     - 2.18 to 2.77
   * - typical
     - 1.53
     - 1.39 to 1.81
     - 1.38 to 1.66
     - 1.40 to 1.80
   * - fast
     - 1.06
     - 0.96 to 1.27
     - 0.95 to 1.16
     - 0.97 to 1.26

The registers on port paths are the 404 that a port reaches or that drive a
port, the reset and scan ports included. At the slow corner the latest lies
0.40 ns after the mean, within the 0.5 ns that sign-off allows a block with
macros. The latest leaf is in the energy 0 lane beside its variance bank,
where clock repair laid a 1.5 mm trunk. Its driver was a ``sg13g2_buf_4``
that clocked the leaf 0.77 ns after the mean, and the routed repair sizes it
to a ``sg13g2_buf_16``.

The top sees the partition's insertion delay in the partition's Liberty
views. Build the top's tree so that its registers on partition port paths
meet the same mean arrival, because the ungated merge logic must match the
gated partition.

Partition views
---------------

Build the views for the top with ``make part-abstract``. They are written
from the routed partition (``6_final.odb``) with its extracted wires, each
corner's view from that corner's scaled extraction.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``build/fbd_part/fbd_part.lef``
     - Outline, pins and obstructions
   * - ``build/fbd_part/fbd_part_slow.lib``
     - Timing model at 1.08 V and 125 C
   * - ``build/fbd_part/fbd_part_typ.lib``
     - Timing model at 1.2 V and 25 C
   * - ``build/fbd_part/fbd_part_fast.lib``
     - Timing model at 1.32 V and -40 C (banks at -55 C, the kit's fast view)

Each Liberty view is written in a session of its own with one corner loaded,
because with several corners loaded every view gets the slow corner's
clock-to-output. The views are written from the functional constraints
without their driving cells, because the model would otherwise count the
driver of the ``clk`` port into every arc. The scan enable is left free, so
that one view also carries the scan paths for the top's shift mode.

Note that the views give the ``clk`` pin a clock tree path from 2.12 to
2.74 ns at the slow corner (1.36 to 1.79 ns typical, 0.94 to 1.26 ns fast),
which is not the mean at the flops. Balance the top to the means in the
table above. The timing models also list ``VDD`` and ``VSS`` as plain
input pins without arcs.

The supply pins in the LEF are the TopMetal1 straps of ``VDD`` and ``VSS``
over the full height of the block. Metal1 to TopMetal1 are obstructed over
the whole block between its 10.08 um side margins, so the top routes no
signal across a partition. The signal pins are the Metal4 pins on the south
edge.

Power
-----

The partition grid is Metal1 rails joined to vertical TopMetal1 straps, which
are the partition's supply pins. The straps are 2.2 um wide at a 75.6 um
pitch for each net, with VSS 37.8 um from VDD. Over each bank, horizontal
Metal5 straps 3 um wide at a 20 um pitch cross the bank's upright Metal4
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and join the TopMetal1
straps. At this pitch at least two VDD straps pass over the 47 um periphery
supply in either orientation. ``VDDARRAY!`` is joined to ``VDD``.

At the top, lay a TopMetal2 strap of the same net over each partition strap
and join it along its length. The drop limit of 2% per rail is shared out as
0.6% in the partition and 1.0% in the top, because the drops of the two levels
add.

Scan
----

Every flop becomes a scan twin (``sg13g2_sdfrbpq_1`` for the present netlist)
after the floorplan and before the grid, because the kit's scan replacement
fails once the grid exists. The scan enable joins every ``SCE`` pin at once.
After global placement the flops are stitched into four chains on ``clk``.
Each chain takes one vertical strip of the partition and snakes up and down
an even number of columns, so that it starts and ends at the south edge. The
last flop of chain *k* drives ``scan_out[k]`` through the port buffer. At the
present netlist each chain holds 514 flops.

Routing
-------

Signals route on Metal2 to Metal5, with Metal1 used for pin access only. Global
routing keeps back 65% of Metal2, which carries most pin access, 50% of
Metal3 and 15% of Metal4 and Metal5. Setup and hold are repaired on the
global route's wires. Antenna diodes are added where the global route breaks
the rule. The rows are filled with plain fill cells before detailed routing,
because the kit's decap cells break M1.b.

After detailed routing the repair stages below run on the routed database,
each on wires extracted with the kit's rules and sign-off's capacitance
scaling, and each rerouting only the nets that it changed. Unchanged cells
are held while new and resized ones are legalized.

#. Antenna repair, in a session of its own, because the check inside the
   routing session returned 0 beside a reported violation. Each antenna
   stage repeats its repair, up to three rounds, until the rule holds.
#. Timing repair. The antenna diodes are lifted off their nets while repair
   runs, because repair counts them as loads and buffers their nets for
   fanout.
#. Antenna repair.
#. Slew and load repair. Repair on extracted wires reported the remaining
   slew and capacitance misses as repaired and changed nothing, so this
   stage names each driver over a limit and sizes it up one step, or puts a
   ``sg13g2_buf_8`` beside it where the kit has no stronger cell. It also
   sizes up every clock buffer whose slew is over 0.3 ns at the slow corner,
   and the drive 1 cells on each path under 0.08 ns of setup slack, keeping
   a size only where the path gains. The stage then extracts its rerouted
   result and repeats the repair once for any miss, because legalization
   moves resized registers in the packed rows at the bank pins and the
   nets to them grow.
#. Antenna repair.

``make part-route`` runs the routing stages, writes ``6_final.odb``, its DEF,
netlist and SDC, extracts the wires and streams ``6_final.gds``. The layout
is streamed with KLayout from the DEF, with every LEF path given whole,
because KLayout looks for a technology file's LEF paths in the DEF's folder
and otherwise streams the layout without its vias, with only a warning.

Results
-------

The table gives the figures in the functional mode with 5% derates and the
setup uncertainty. Clocks are ideal at placement and propagated after the
tree. Wires are estimated from placement up to global routing and extracted
on the routed partition. Cells count every instance but fill, the four banks
included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Clock tree
     - Global route
     - Routed
   * - Cells in all
     - 19,518
     - 20,318
     - 21,007
     - 21,104
   * - Utilization
     - 51.9%
     - 53.4%
     - 53.8%
     - 53.9%
   * - Worst setup slack, slow
     - -0.008 ns
     - +0.050 ns
     - +0.037 ns
     - +0.150 ns
   * - Worst setup slack, fast
     - +2.80 ns
     - +2.68 ns
     - +2.59 ns
     - +2.52 ns
   * - Worst hold slack, slow
     - -0.68 ns
     - +0.065 ns
     - +0.160 ns
     - +0.049 ns
   * - Worst hold slack, fast
     - -0.28 ns
     - -0.017 ns
     - +0.022 ns
     - +0.034 ns
   * - Global route overflow
     -
     -
     - 0
     -
   * - Router violations and antenna violations
     -
     -
     -
     - 0 and 0

The synthesized netlist holds 15,015 logic cells and 2,056 flops. At
placement the hold misses are all on the banks' ``B_DIN`` pins, whose hold
time is up to 1 ns at the slow corner against an ideal clock, and the tree
stage pads them with delay cells.

On the routed partition the worst setup path at the slow corner ends on
``u_lane0/high_part0_s4[34]`` with +0.150 ns. No pin is over its slew or
capacitance limit. The flow's own fanout report lists 11 drivers over 8,
every one of them only because antenna diodes count as loads there.

Top floorplan
-------------

The four partitions stand in a row, unrotated, over a spine that holds the
top's own logic and its four SRAMs. Supply bands run along the north and
south edges. The floorplan script reads the partition's size and supply
straps from its abstract and the top's cell area from the synthesized
netlist, so the figures below follow both until they are frozen.

Size
~~~~

The partitions are spaced a whole number of their strap pitches apart, so
that one grid of TopMetal2 straps lies over the straps of all four. The step
is rounded to the 0.48 um track pitch to keep every partition pin on the
top's Metal4 tracks. Partition *p* then sits *p* x 0.24 um off the strap
grid, which the 10 um TopMetal2 straps cover with room to spare. At the
present width the partitions nearly abut. A step of 16 pitches would leave
channels of 76.8 um, over the 40 um limit.

The SRAM row takes the south of the spine. Above it, a band across the core
holds the top's cells at 40% average density, because the labeler and the
pins of all four SRAMs crowd its west half. A keep-out separates the band
from the SRAM row and another from the partitions.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Partition, from its abstract
     - 1,132.80 x 1,585.92 um
   * - Partition strap pitch, each net
     - 75.60 um
   * - Partition step (15 strap pitches, on the track grid)
     - 1,134.24 um
   * - Channel between partitions
     - 1.44 um
   * - Synthesized standard cells
     - 255,379 um²
   * - Scan twins, extra
     - 40,991 um²
   * - Placed cells, with 18% growth
     - 349,716 um²
   * - Logic band at 40% over the core width
     - 192.77 um
   * - Spine: SRAM row (136.97 um), band and two 10.08 um keep-outs, in rows
     - 351.54 um
   * - Supply zone at the north and south edges
     - 98.28 um
   * - Margin at the west and east edges
     - 35.04 um
   * - Core
     - 4,535.52 x 1,939.14 um
   * - Die
     - 4,605.60 x 2,135.70 um

Each supply zone holds two 40 um bands with 5 um between them and on either
side, rounded up to whole rows.

SRAM row
~~~~~~~~

The four SRAMs stand on the south edge of the core in one row, mirrored
(``MX``) so that their pins face the labeler to the north. The row is
centred under partitions 0 to 2 with 20.16 um between macros. This leaves a
pocket of about 360 um at the west edge for the AHB slave, the handshake,
the configuration registers and the eject path.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - x (um)
   * - ``u_label.u_blobs.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 400.32
   * - ``u_label.u_uf.u_macro``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 1,204.96
   * - ``u_label.u_runs_a.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1,645.07
   * - ``u_label.u_runs_b.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2,368.06

Every SRAM sits at y = 98.28 um. The SRAMs block Metal1 to Metal4, so the
ingress lanes that cross the row use Metal5 and TopMetal1.

Keep-outs and rows
~~~~~~~~~~~~~~~~~~

No row lies within 10.08 um of a partition or an SRAM, and no row lies beside
the partitions, so all of the top's cells are placed in the spine. The
channels between the partitions stay empty.

Pins
~~~~

South-edge pins are on Metal4 and west-edge pins alternate between Metal3
and Metal5. Pins closer than four tracks are pushed east.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Place
   * - ``det_data[32q+31:32q]``
     - South edge, each bit directly under bit *b* of ``pix_data`` on
       partition *q*
   * - ``scan_in[4p+k]``, ``scan_out[4p+k]``
     - South edge, under ``scan_in[k]`` and ``scan_out[k]`` of partition *p*
   * - ``scan_mode``, ``scan_en``, ``rst_n``, ``det_sol``, ``clk``,
       ``det_valid``, ``det_line_ready``
     - Middle of the south edge, in this order from the west, 3.84 um apart
   * - ``scan_in[16+k]``, ``scan_out[16+k]``
     - South edge, at the middle of the *k*-th quarter of the core
   * - ``scan_in[20]``, ``scan_out[20]``
     - South edge, west corner, beside the fabric logic
   * - ``eject_*``, ``belt_pos``, ``hresetn``, ``hclk``, ``cfg_*``
     - West edge over the spine, in this order from the south, 1.26 um apart

Top power grid
--------------

The top is powered only through its TopMetal2 straps, which are its supply
pins. Both rails' straps run from the south edge to the north edge, so a tap
can land on any of them.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Layer
     - Width
     - Place
   * - TopMetal2 straps
     - 10 um
     - Vertical, one over every partition strap and every spine strap of
       the same net, joined to them along their length by TopVia2
   * - TopMetal1 straps
     - 2.2 um
     - Vertical, in the spine, on the partitions' strap grid
   * - TopMetal1 bands
     - 40 um
     - Horizontal, one for each rail near each edge, joined to that rail's
       straps by TopVia2, with the other rail's straps passing over
   * - Metal5 straps
     - 3 um
     - Horizontal over each SRAM at a 20 um pitch, crossing its Metal4
       ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and joined to the spine's
       TopMetal1 straps
   * - Metal1 rails
     - 0.44 um
     - Along the rows of the spine

``VDDARRAY!`` is joined to ``VDD``. In the south zone the VSS band is the
outer one (8.28 to 48.28 um) and the VDD band the inner one (53.28 to
93.28 um). In the north zone the VSS band is the inner one (2,042.42 to
2,082.42 um) and the VDD band the outer one (2,087.42 to 2,127.42 um).

The bands and straps are sized from the estimate of 250 mW that the plan
uses until the first power figure. At 1.25 times that power each rail carries
about 260 mA. If the north taps supply three fifths of it, each feeds about
52 mA into about 760 um of band on either side, which drops about 5 mV
(0.43% of 1.2 V) along a 40 um band. A 10 um strap carrying 4.3 mA over the
die height, fed from both ends, adds about 2 mV (0.14%). The top's share of
the limit is 1.0%, so the grid keeps about 0.4% in hand. These are estimates
by hand, and the sign-off drop analysis replaces them.

TopMetal2 is a horizontal layer in the kit, so the grid script turns it
upright while the grid generator runs and back afterwards. The generator
also carries a TopMetal1 strap that falls in a channel from edge to edge of
the die, across the other rail's bands, so the script blocks TopMetal1 in the
channels and the zones while the grid is built. The bands are laid after the
grid and joined to the straps in a second pass over the existing wiring.

The kit wants a slit in TopMetal1 wider than 30 um (Slt.c.TM1), and the grid
stage draws each band 40 um wide without one. A stage on the routed
database (``flow/fbd_top/band_slits.tcl``) splits each band into two 17.5 um
strips with a 5 um gap, inside the band's outline, and joins them to the
TopMetal2 straps again. The next rebuild from the floorplan should draw the
strips in the grid stage and drop that stage.

TopMetal2 lines wider than 5 um must keep 5 um from a neighbour that runs
beside them for over 50 um. The straps of the two rails are 27.8 um apart,
and the grid script measures every pair of TopMetal2 lines and stops on a
breach.

Five taps feed each rail, three on the north edge and two on the south edge,
each on the strap nearest its mark at 1/6, 1/2 and 5/6 of the width (north)
and 1/4 and 3/4 (south). The sign-off configuration lists them as the
supply sources.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - x (um)
     - y (um)
   * - VDD
     - north
     - 783.32, 2,295.32, 3,807.32
     - 2,134.70
   * - VDD
     - south
     - 1,161.32, 3,429.32
     - 1.00
   * - VSS
     - north
     - 745.52, 2,333.12, 3,845.12
     - 2,134.70
   * - VSS
     - south
     - 1,123.52, 3,467.12
     - 1.00

Top scan
--------

Every flop of the top becomes its scan twin after the floorplan and before
the grid. After global placement the flops are sorted by the clock port that
reaches them and stitched by location: four chains on ``clk`` from west to
east on bits 16 to 19, and one chain on ``hclk`` on bit 20. A synchronizer's
first stage is always followed by its own second stage, so no chain ends on
it. The partitions' chains pass through the top from ``scan_in[4p+k]`` to
``scan_out[4p+k]``.

In the functional constraints the top's scan ports take 3.0 ns each way.
This leaves 1.0 ns of wire between a port and the partition pin beside it,
whose own budget is 4.0 ns.

Partition views in the top flow
-------------------------------

The top is placed and repaired against budget views of the partition, so
that a partition that has not closed yet does not steer the top's placement
and repair. Each budget view keeps the pins, pin loads and output slews of
the partition's own view and replaces its timing. An input must arrive by its
budget from the table of port budgets, an output leaves the partition at the
period less the setup uncertainty less the top's budget, no hold time is
asked, and the clock has no insertion delay. The placed timing report gives
the top against the budget views and against the partition's own views.

``PART_VIEWS`` names the folder of the partition's own views. It defaults to
the partition's build folder, and the sign-off configuration takes the same
folder as ``part_views``.

Top clock tree
--------------

The partition's registers are clocked 2.37 ns (slow), 1.52 ns (typical) and
1.06 ns (fast) after its ``clk`` pin on the routed partition, behind its root
clock gate. The top's own registers, and above all the merge queues that capture
``run_*``, must be clocked that much after the partition pins. The tree
builder reads the insertion delay of a hardened block from the clock tree
path of its Liberty view. The partition's views state 2.12 to 2.74 ns there
at the slow corner, which is not the mean at its flops, so the clock tree
stage writes copies of the views in ``build/fbd_top/cts_views`` that state the
mean instead. Only the clock tree path differs, because every timing arc of
the views already counts from the ``clk`` pin and includes the partition's
own tree.

The builder splits the root of ``clk`` into a tree for the partition pins and
the top's clock gates and one for the ungated registers, and delays the
second and the gated branches with chains of buffers until their mean
arrival matches the partition pins plus the insertion delay. Leaf buffers
take at most 8 sinks, because the kit's fanout limit of 8 binds clock nets
too, and trunk buffers stand at most 100 um apart. The tree uses
``sg13g2_buf_4`` and ``sg13g2_buf_8`` with a ``sg13g2_buf_16`` root, which
halves the number of ``sg13g2_buf_16`` in the tree against a list that
includes it.

The table gives the arrivals on the placed tree, with wires estimated from
placement. A partition's figure is the arrival at its ``clk`` pin plus the
mean insertion delay. The estimate of wire capacitance is scaled by 1.2 at
the slow corner and 0.95 at the fast one from the stage of detailed
placement on, because the extracted wires of the first routed top came to
about 1.2 times the placement estimate at the slow corner, where sign-off
scales the kit's extraction by 1.12.

.. list-table::
   :header-rows: 1

   * - Registers
     - Slow, mean (ns)
     - Fast, mean (ns)
   * - ``u_part0`` to ``u_part3`` flops
     - 4.94 to 5.17
     - 2.21 to 2.30
   * - ``u_mq0`` to ``u_mq3``
     - 5.02 to 5.20
     - 2.23 to 2.30
   * - All registers of the top (2,718)
     - 5.08 (4.72 to 5.46)
     - 2.26 (2.09 to 2.42)
   * - Top SRAM clock pins
     - 5.05 (4.82 to 5.17)
     - 2.26 (2.16 to 2.31)

Each merge queue is thus clocked within 0.15 ns of the mean arrival at the
flops of the partition that feeds it, at both corners. The long insertion
delay is the price of the partition's gated tree. About 200 delay buffers
carry it on the top's side.

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the top's mean arrival, and setup and
hold are repaired at both corners. Most hold delay cells go on the paths
from ``belt_pos`` and ``det_data`` to their first registers, whose minimum
input delay of 0 counts from the mean arrival while some of those registers
are clocked later, and on scan paths between neighbouring flops. The top
SRAMs ask up to 0.85 ns of hold on their address and data inputs at the slow
corner, so their input paths are padded too, and some of those paths also
carry the labeler's longest setup paths.

Top routing
-----------

Before global routing an ``sg13g2_antennanp`` diode is placed beside every
partition input pin and beside every top gate that a partition output drives.
The partition's abstract has no antenna figures, so the router's check can't
see the gates behind a partition pin. This adds 1,434 diodes.

Global routing keeps back 65% of Metal2, which carries most pin access. The
horizontal layers keep back only 25% on Metal3 and 10% on Metal5, because the
labeler's nets run along the 2.6 mm logic band and these are the spine's only
horizontal layers. At 50% on Metal3 the band overflowed in 290 places, and at
30% on Metal3 and 15% on Metal5, 15 places beside the spine straps were still
one track short. Signals route on Metal1 to TopMetal1, and TopMetal2 carries
only the supply. The rows are filled with plain fill cells before detailed
routing, because the kit's decap cells break M1.b.

Every switching port of the top drives or is driven through a buffer beside
it, which detailed placement inserts, because sign-off asks for one between
each port and the logic or partition pin behind it.

Routed repair
~~~~~~~~~~~~~

After detailed routing the top is repaired on its own layout in three
rounds (``make top-eco``). Each round reads the layout of the round before
and its wires extracted as sign-off extracts them, and reroutes only the nets
that it changed. A round does the following, in this order:

#. adds diodes on the nets over the antenna ratio, checked before anything
   else in the session, because later in a routing session the check
   returned 0 beside a reported violation,
#. repairs slew, load and fanout, and buffers an SRAM output over its 64 fF
   limit beside the pin,
#. shortens the hold delay cells on paths with under 0.5 ns of setup slack,
   each to the shortest cell that leaves 0.05 ns of hold slack at both
   corners,
#. buffers the long wires behind weak gates on failing setup paths, beside
   the driver, because the kit has most complex gates in one drive strength
   and setup repair does not buffer a net with one load,
#. repairs setup, then hold with 0.5 ns of setup slack kept on every path
   that it delays,
#. legalizes the new and resized cells with every other cell held, and
   reroutes the nets whose pins or cells changed.

Note that a session with both corners loaded places the port budgets'
reference register about 0.36 ns earlier at the slow corner than sign-off,
which loads one corner at a time, so port paths read better in the flow
than at sign-off. The estimates on changed nets also fell short of the
extracted delays by up to 0.5 ns, so only the round after a change shows its
true effect.

The routed layout is streamed with KLayout against the kit's cells and SRAMs,
with the partition as an empty cell. A second step puts the partition's own
layout in its place and keeps the top's copy of every kit cell, so that no
shape is drawn twice.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

``make top-tm2-spacing`` measures the final layout against the kit's TM2.bR
rule: a TopMetal2 line must keep 5 um from every line that is wider than
5 um where the two run side by side for more than 50 um. The straps and
bands are included. It also runs the check on a small layout with two 10 um
lines 3 um apart, on which it must fail.

Top results
-----------

The top has been run through detailed placement, with the partition's
abstract taken from its database after clock tree synthesis. The table gives
the placed figures in the functional mode with ideal clocks, 5% derates and
the setup uncertainty, timed with the partition's own views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells, buffers and ties aside
     - 14,936
   * - Flops, all scan
     - 2,824
   * - Clock gates
     - 50
   * - Buffers and ties, placed
     - 4,103 and 1,458
   * - Cell area, placed
     - 342,550 um²
   * - Utilization of the spine rows
     - 29.6%
   * - Worst setup slack on ``clk``, slow corner (target -0.42 ns)
     - +0.12 ns
   * - Worst setup slack on ``hclk``, slow corner
     - +7.70 ns
   * - Worst slack into and out of the partitions, slow corner
     - +2.11 ns (``u_part2/pix_sol``), +4.07 ns (``scan_out[10]``)
   * - Worst hold slack, before the tree and hold repair
     - -0.34 ns (slow), -0.68 ns (fast)
   * - Chains on ``clk`` and ``hclk``
     - 680, 680, 680, 678 and 106 flops

The worst ``clk`` path runs from ``u_label.close_label[2]`` through the label
decoder to ``u_label.in_use[74]``. Against the budget views the worst setup
slack is the same. The hold misses are on the SRAM data inputs
(``u_label.u_runs_a.u_macro/B_DIN[14]`` is the worst) and on the merge-queue
entries behind the partitions' run outputs (``u_mq3.g_entry[*].entry[13]``).
With ideal clocks the partition's run outputs appear early against the
merge-queue registers, because the views' output arcs include the
partition's clock insertion while the spine's registers are clocked at the
root. Both misses are left to the clock tree, which must match the
partition's insertion delay, and to hold repair after it.

These figures rest on an abstract of a partition that has not closed, so they
are estimates. The top is timed flat once both levels are routed.

The routed top has been written with the views of the routed partition. The
table gives the functional mode at each stage, with 5% derates and the setup
uncertainty, clocks propagated from the tree on. Up to detailed routing the
flow leaves ``scan_en`` free and times it into the partitions, which sign-off
holds constant, so the setup figure of those stages is that of the worst
other path. Global routing had no overflow, and detailed routing ended with
no router violations and one net over the antenna ratio.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Setup, slow (ns)
     - TNS (ns)
     - Hold, slow and fast (ns)
   * - Clock tree, repaired
     - placement estimate
     - -0.40
     - -
     - +0.05, +0.05
   * - Global route, repaired
     - global routes
     - -0.01
     - -
     - +0.05, -0.01
   * - Detailed route
     - extracted
     - -1.22
     - -82.8
     - +0.09, -0.03
   * - Routed repair, round 1
     - extracted
     - +0.04
     - 0
     - +0.08, +0.01
   * - Routed repair, round 2 (sign-off)
     - extracted
     - -0.23
     - -0.46
     - +0.04
   * - Routed repair, round 3 (sign-off)
     - extracted
     - +0.031
     - 0
     - +0.12, +0.041

On the routed layout the worst setup paths ran from the union-find read
register ``uf_q`` to the write ports of ``u_uf``, ``u_runs_a`` and
``u_runs_b``, the labeler's deepest cone. The first round of routed repair
closed them. Its hold repair put a delay cell on the ``det_sol`` net, which
the second round's extraction showed 0.23 ns over setup at sign-off, and the
third round shortened it. The sign-off checks of timing, electrical rules,
antennas and routing pass on the final layout, with 0.031 ns of setup slack
(``u_label.u_uf.u_macro/B_DIN[4]``) and 0.041 ns of hold slack. The layout
holds 24,736 cells besides fill, 1,586 of them antenna diodes, with the
partitions and SRAMs.

The top's floorplan copies the partition's abstract into the top's database,
and the top's tree balances to the insertion delay in the partition's views.
Rebuild the top from its floorplan when the partition's LEF changes, and from
its clock tree when only its timing views change. The layout above was
routed with the abstract from the partition's clock-tree stage, whose
obstructions begin 10.08 um from the west edge against 0.815 um on the routed
partition, so the top was then rebuilt from its floorplan with the routed
partition's views.

On the rebuilt top the repair rounds read the extracted wires before the
constraints, because the port budgets count from the register nearest the
mean clock arrival as the constraints find it. Read the other way round, the
reference of ``det_sol`` was 0.3 ns earlier than sign-off's, and a path from
``det_sol`` to ``u_ingress.accept_ok`` that passed in the rounds missed by
0.121 ns at sign-off. The rounds also hold ``scan_en`` while they repair
setup, and free it for hold repair. The final layout has 0.063 ns of setup
slack and 0.026 ns of hold slack in its sign-off run S7 (the run record of T16 to T23
gives each round).

Outlines for the limits
-----------------------

These are the outlines of the routed databases at RTL freeze, taken from
the partition's 53% utilization (53.9% of cells and macros over the core on
the routed partition). They are the figures for the outline to join each
level's limits.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um²)
     - Core (um, lower left to upper right)
     - Core area (um²)
   * - ``fbd_part``
     - 1,132.80 x 1,585.92
     - 1,796,530
     - (10.08, 11.34) to (1,122.72, 1,572.48)
     - 1,736,987
   * - ``fbd_top``
     - 4,605.60 x 2,135.70
     - 9,836,180
     - (35.04, 98.28) to (4,570.56, 2,037.42)
     - 8,795,008
