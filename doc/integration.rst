Bianca-FBD integration notes
============================

``fbd_top`` is the foreign-body detection block of the X-ray sorter chip, a
hard block of 4,605.60 x 2,135.70 um in IHP SG13G2. It takes one line of
2,048 dual-energy pixels every 528 cycles of its 120 MHz core clock and
issues ejects to the valve sequencer. Software configures it over AHB-Lite
on a 50 MHz fabric clock. Inside, four copies of the hardened partition
``fbd_part`` stand in a row over a spine that holds the ingress, the merge
queues, the blob labeler with its four SRAMs, the eject path and the bus
slave. The behaviour is given in the specification (*Bianca-FBD
specification*) and every port and register in the interface document
(*Bianca-FBD interface*).

Every figure in these notes is of release 2.1 and comes from its release
run: ``make signoff`` at commit 19366af, which built the top T57 over the
partition P43 and signed them off in S38 and S37. The figures were read
from that run's signed-off databases, sign-off exports and hand-off views,
by the project's own measuring targets where it has one (run record
"Release 2.1 build", section Integration figures). The partition P43 has
the same netlist and layout as release 2.0's partition, so every figure of
the partition in these notes is also release 2.0's. The runs are listed in
*Bianca-FBD runs*.

Outline and orientation
-----------------------

The block is a rectangle with its origin at the lower left corner. As drawn
(``R0``), the ingress, clock, reset and scan pins are on the south edge, and
the fabric bus, ``hclk``, ``hresetn``, belt position and eject pins are on the
west edge. The north and east edges have no signal pins. The supply straps
run from the south edge to the north edge on TopMetal2, and the chip's grid
lands on them at both of those edges. The coordinates in these notes are in
the block's own frame, before any rotation or mirroring that you apply in the
chip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 4,605.60 x 2,135.70 um (9,836,180 um²)
   * - Core (rows and macros)
     - (35.04, 98.28) to (4,570.56, 2,037.42) um
   * - Partition row, lower edge
     - y = 449.82 um
   * - SRAM row, lower edge
     - y = 98.28 um
   * - Utilization of the core, partitions and SRAMs included
     - 90.2% at the floorplan, 93.0% routed

The four partitions are placed unrotated (``R0``) with 1.44 um channels
between them, and the four top SRAMs are mirrored (``MX``) so that their pins
face north. All of the top's own cells lie in the spine between the SRAM row
and the partitions. No row lies within 10.08 um of a partition or an SRAM,
and none lies beside the partitions.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``u_part0``
     - ``fbd_part``
     - R0
     - 35.04, 449.82
     - 1,167.84, 2,035.74
   * - ``u_part1``
     - ``fbd_part``
     - R0
     - 1,169.28, 449.82
     - 2,302.08, 2,035.74
   * - ``u_part2``
     - ``fbd_part``
     - R0
     - 2,303.52, 449.82
     - 3,436.32, 2,035.74
   * - ``u_part3``
     - ``fbd_part``
     - R0
     - 3,437.76, 449.82
     - 4,570.56, 2,035.74
   * - ``u_label.u_blobs.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - MX
     - 400.32, 98.28
     - 1,184.80, 217.06
   * - ``u_label.u_uf.u_macro``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - MX
     - 1,204.96, 98.28
     - 1,624.91, 235.25
   * - ``u_label.u_runs_a.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - MX
     - 1,645.07, 98.28
     - 2,347.90, 235.25
   * - ``u_label.u_runs_b.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - MX
     - 2,368.06, 98.28
     - 3,070.89, 235.25

Sizes
~~~~~

The outline is fixed at RTL freeze. The floorplan script
(``flow/fbd_top/floorplan.tcl``) spaces the partitions from the partition's
abstract, gives the spine the rows that the outline leaves under them, and
stops if the top's cells, with their scan twins and 18% for the tree and
repair, would fill the logic band above 65%. The partitions are spaced a
whole number of their strap pitches apart, so that one grid of TopMetal2
straps lies over the straps of all four, and the step is rounded to the
0.48 um track pitch to keep every partition pin on the top's Metal4 tracks.
Partition *p* then sits *p* x 0.24 um off the strap grid, which the 10 um
straps cover. The logic band above the SRAM row holds the top's cells at
63.0% average density by the script's estimate.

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
   * - Synthesized standard cells of the top
     - 403,258 um²
   * - Scan twins, extra
     - 67,728 um²
   * - Placed cells, with 18% growth for the tree and repair
     - 555,763 um²
   * - Spine: the rows under the partitions
     - 351.54 um
   * - Logic band: the spine less the SRAM row (136.97 um) and two 10.08 um
       keep-outs
     - 194.41 um
   * - Average density of the placed cells over the band and the core width
     - 63.0%
   * - Supply zone at the north and south edges
     - 98.28 um
   * - Margin at the west and east edges
     - 35.04 um
   * - Core
     - 4,535.52 x 1,939.14 um

A step of 16 strap pitches would leave channels of 76.8 um, over the 40 um
limit, so the partitions nearly abut. The SRAM row is centred under
partitions 0 to 2 with 20.16 um between macros, which leaves a pocket of
about 360 um at the west edge for the bus slave, the handshake, the
configuration registers and the eject path.

Outlines for the limits
~~~~~~~~~~~~~~~~~~~~~~~

These are the outlines of both levels at RTL freeze, with the partition at
its 53% utilization (53.47% of cells and macros over the core on the routed
partition, by ``make utilization``). They are the figures for the outline to
join each level's limits.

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

Pin map
-------

Every signal pin is a 0.20 x 0.72 um rectangle on the die edge. On the south
edge the pins are on Metal4 at a pitch of at least 3.84 um. Each
``det_data[32q+b]`` pin lies directly under ``pix_data[b]`` of partition *q*,
and each partition's scan pins lie under its own, so that every lane meets
its input register within the 2.9 ns that its input delay leaves.
``scan_mode``, ``scan_en``, ``rst_n``, ``det_sol``, ``clk``, ``det_valid`` and
``det_line_ready`` stand together at the middle of the south edge, in that
order from the west. The top's own scan chains come out at the middle of each
quarter of the core, and the ``hclk`` chain at the west corner. On the west
edge the pins alternate between Metal3 and Metal5 at a pitch of 1.26 um,
over the spine between y = 108.36 and 383.04 um, in the order eject, belt
position, ``hresetn``, ``hclk`` and the AHB-Lite signals from the south.

Every port was signed off with a ``sg13g2_buf_4`` driving each input and
20 fF on each output, and every switching port meets a buffer beside its pin
inside the block. The port budgets are those of the top's functional
constraints, counted from the mean clock arrival at the top's registers (see
Clocks).

Each input pin's net reaches gates inside the block, but for the three
unread AHB inputs (Antenna figures), and each output is driven by a
buffer. Both levels are routed with the kit's antenna ratios held
to 80%, so every net that comes within 20% of the cumulative limit of 200 by
the router's count has a diode, and every SRAM input pin over a ratio of 75
by that count has a diode beside the SRAM; in the partition that diode takes
a slot in the first row beside the bank's pins, which placement keeps free.
Sign-off's antenna check passes. A stricter copy of the kit's deck, which
counts only a diode joined on or below the charged layer, marks no gate over
200 at either level. The hand-off abstract gives the gate area that each
input reaches and the diffusion area behind each output (see Hand-off
views), so that the chip's router and antenna check can judge the wires
that it adds to the block's pins.

The tables below are written from the final database of T57 by
``scripts/pin_map.tcl`` (``make pin-map``).

.. include:: pin_map.rst

Routing layers
--------------

The top routes its signals on Metal1 to TopMetal1, with Metal1 used only for
pin access, and the partitions route on Metal2 to Metal5. TopMetal2 carries
only the supply. The lengths below are sign-off's (S38 and S37), and the
partition's are for one copy.

.. list-table::
   :header-rows: 1

   * - Layer
     - Preferred direction
     - Top signal wire (um)
     - Partition signal wire (um)
     - Supply
   * - Metal1
     - horizontal
     - 5,571
     - 0
     - rails along the rows
   * - Metal2
     - vertical
     - 529,541
     - 314,474
     -
   * - Metal3
     - horizontal
     - 1,428,415
     - 430,117
     -
   * - Metal4
     - vertical
     - 396,826
     - 296,821
     - SRAM supply pins
   * - Metal5
     - horizontal
     - 1,270,179
     - 236,278
     - straps over every SRAM and bank
   * - TopMetal1
     - vertical
     - 14,850
     - 0
     - straps in the spine and the partitions
   * - TopMetal2
     - horizontal
     - 0
     - 0
     - the block's supply pins

The SRAMs block Metal1 to Metal4, so the ingress lanes that cross the SRAM
row use Metal5 and TopMetal1. Each partition's abstract blocks Metal1 to
TopMetal1 over its full height from x = 0.815 um to 1,122.72 um, and the top
routes no signal across a partition.

Route no chip signal over the block. Below TopMetal2 the block uses every
layer, and on TopMetal2 its straps run from edge to edge at a pitch of
37.8 um, alternating between the rails, with gaps of 27.8 um. A chip wire in
such a gap would have to keep 5 um from the 10 um straps wherever it runs
beside them for over 50 um (the kit's TM2.bR), and the block's extraction,
timing and spacing check saw no such wire. ``make top-tm2-spacing`` passes on
the layout of T57.

Supply
------

The block has one supply, ``VDD`` at 1.2 V, and ground ``VSS``. Its only
supply pins are the TopMetal2 straps in the last table of the pin map, 60 of
each net, 10 um wide at a 75.60 um pitch for each net. Each strap lies over
a TopMetal1 strap of the same net, in a partition or in the spine, and is
joined to it along its length by TopVia2. In the spine, Metal1 rails
0.44 um wide along the rows join TopMetal1 straps 2.2 um wide on the
partitions' strap grid, and over each SRAM horizontal Metal5 straps 3 um
wide at a 20 um pitch cross the macro's Metal4 supply pins and join those
TopMetal1 straps. The SRAMs' ``VDDARRAY!`` is joined to ``VDD`` inside the
block.

Along the north and south edges, between the core and the die edge, each
rail has a TopMetal1 band 40 um tall under the TopMetal2 straps, joined to
every strap of its rail that crosses it. The kit requires a slit in
TopMetal1 wider than 30 um (rule Slt.c), so the grid stage draws each band as
two strips of 17.5 um with a 5 um gap, and both strips carry TopVia2 to the
straps above.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - x (um)
     - y (um)
     - S38 analysis (mA)
     - 1.25 times full load (mA)
   * - VDD
     - north
     - 783.32
     - 2,134.70
     - 34.05
     - 64.52
   * - VDD
     - north
     - 2,295.32
     - 2,134.70
     - 36.82
     - 69.77
   * - VDD
     - north
     - 3,807.32
     - 2,134.70
     - 35.35
     - 66.98
   * - VDD
     - south
     - 1,161.32
     - 1.00
     - 21.24
     - 40.25
   * - VDD
     - south
     - 3,429.32
     - 1.00
     - 20.21
     - 38.30
   * - VSS
     - north
     - 745.52
     - 2,134.70
     - 24.64
     - 46.69
   * - VSS
     - north
     - 2,333.12
     - 2,134.70
     - 29.45
     - 55.80
   * - VSS
     - north
     - 3,845.12
     - 2,134.70
     - 24.96
     - 47.30
   * - VSS
     - south
     - 1,123.52
     - 1.00
     - 35.66
     - 67.57
   * - VSS
     - south
     - 3,467.12
     - 1.00
     - 32.96
     - 62.46

The analysis column is the current of sign-off's IR analysis, at the power
of its whole workload run (``make tap-currents``); the last column scales it
by 1.516, the ratio of the full-load window to the whole run at the slow
corner in the project's power figures (``make power-figures``), and by 1.25.
At 1.25 times full load each rail carries 279.8 mA, and no tap more than
69.8 mA. Size the chip's straps to the taps for these currents.

Static drop
~~~~~~~~~~~

The limit is 2% of the supply on each rail at 1.25 times full-load power,
measured from the taps. Because the drops of the two levels add, it is shared
out as 0.6% in the partition and 1.0% in the top. The analysis holds each tap
at exactly 1.2 V, so the drop in the chip's grid up to the taps comes on top
of these figures. Sign-off takes each level's drop at the power of its whole
workload run, and ``make ir-sum`` scales it to the full-load window by the
ratio from the project's power figures (1.550, the larger of the partition's
and the whole design's) before it adds the levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst rail
     - Limit
     - Run
   * - Partition, sign-off's power
     - 0.106%
     - 0.6%
     - S37
   * - Top with the partitions' power, sign-off's power
     - 0.443%
     - 1.0%
     - S38
   * - Both levels added, full load
     - 0.851%
     -
     - ``make ir-sum`` on S37 and S38
   * - Both levels added, 1.25 times full load
     - 1.063%
     - 2%
     - ``make ir-sum`` on S37 and S38

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Setup and hold uncertainty
   * - ``clk`` (core)
     - ``clk``, south edge, x = 2,306.88 um
     - 120 MHz (8.333 ns)
     - 250 ps and 50 ps
   * - ``hclk`` (fabric, asynchronous to ``clk``)
     - ``hclk``, west edge, y = 269.64 um
     - 50 MHz (20 ns)
     - 600 ps and 50 ps
   * - scan shift
     - ``clk`` and ``hclk``
     - 25 MHz (40 ns)
     - 250 ps and 50 ps

The only paths between the two clocks pass the request and acknowledge
handshake described in the specification (Clocking and gating), so the chip
needs no phase relation between ``clk`` and ``hclk``.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the clock arrival after the clock pin at the registers of
both levels, timed flat in the functional mode with the wires that sign-off
extracted (S38 for the top, S37 for each partition). An arrival is the mean
of the early and late arrival of a register's rising edge, as sign-off takes
it. ``scripts/clock_insertion.tcl`` (``make clock-insertion``) measured
them, one session a corner.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Pins
     - Slow, mean (range) (ns)
     - Fast, mean (range) (ns)
   * - ``clk``, top registers, the merge queues' included
     - 4,742
     - 3.012 (2.920 to 3.132)
     - 1.297 (1.237 to 1.378)
   * - ``clk``, merge queues ``u_mq0`` to ``u_mq3``
     - 4 x 134
     - 3.018 to 3.099
     - 1.311 to 1.319
   * - ``clk``, top SRAMs
     - 7
     - 2.952 (2.935 to 2.968)
     - 1.251 (1.242 to 1.261)
   * - ``clk``, partition pins (root clock gates)
     - 4
     - 1.209 to 1.218
     - 0.515 to 0.524
   * - ``clk``, partition flops
     - 4 x 2,118
     - 2.965 to 2.974 (2.923 to 3.134)
     - 1.303 to 1.312 (1.278 to 1.385)
   * - ``clk``, partition banks
     - 4 x 8
     - 2.926 to 2.935 (2.872 to 2.990)
     - 1.276 to 1.285 (1.251 to 1.310)
   * - ``hclk``, registers
     - 108
     - 0.842 (0.794 to 0.873)
     - 0.366 (0.342 to 0.380)

For groups of several instances the mean is given as the range of their
means. Over every register on ``clk`` the arrival lies between 2.872 and
3.134 ns at the slow corner and between 1.237 and 1.385 ns at the fast one.
The partition flops include the spare flops.

The top drives the four partition pins from a balanced trunk and taps the
same trunk for its own registers, which delay stages after each tap and,
on the routed layout, behind early clock gates and buffers bring into the
partitions' window (specification, "Top clock distribution"). Leaf buffers
take at most 8 sinks.

Every port budget of the block counts from the mean arrival at the top's
registers (3.012 ns slow, 1.297 ns fast), not from the ``clk`` pin. An input
delay of 5.4 ns on ``det_data`` therefore means 5.4 ns after the clock edge
reaches the block's registers. Balance the chip's tree so that the block's
``clk`` pin is reached that much ahead of the chip registers which face the
block's ports, or time the ports with these figures as the block's clock
latency. The same holds for ``hclk`` with 0.842 ns and 0.366 ns.

Transition limits
~~~~~~~~~~~~~~~~~

Both levels are closed with every clock pin at most 0.4 ns of transition and
every data pin at most 1.5 ns, in both modes and at every corner, as derived
in the specification (Transition limits). The SRAM pins keep the tighter
0.595 ns of their own views. The trees are sized to 0.3 ns at the slow
corner, and ``make clock-slew`` reads every pin of both trees on the final
layouts. The worst pins are at 0.150 ns in the partition
(``clkdelay_8/A``) and at 0.348 ns in the top (``clock_root/A``, the
buffer that the ``clk`` pin drives), both at the slow corner. Drive ``clk``
and ``hclk`` with at most 0.4 ns of transition at the pin, and the inputs
no slower than the ``sg13g2_buf_4`` with which they were timed.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer, so that a domain leaves reset on the second rising
edge of its clock after the pin rises. What each reset does alone and what
every port does during and after it are given in the specification
(Resets).

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum low time
     - Alone
   * - ``rst_n``
     - ``clk``
     - 80 ns
     - Resets the core and its configuration. ``det_line_ready`` and
       ``eject_valid`` stay low until software enables lines and requests a
       learn line. AHB accesses get ERROR while the fabric side sees the
       core in reset.
   * - ``hresetn``
     - ``hclk``
     - 80 ns
     - Resets the AHB-Lite slave and the fabric side of the handshake. The
       core keeps running with its configuration.

The reset pins are bounded only by a maximum delay of one ``clk`` period
from the pin to the synchronizer, with no hold check, so the chip can drive
them from any clock or none. While ``scan_mode`` is high the synchronizers
are bypassed and each pin drives its flops directly.

Scan
----

Every flop of both levels is a scan flop, and every clock gate opens on
``scan_en``. The top's flops are sorted by the clock pin that reaches them and
stitched by location after global placement. Each chain stays in one clock
domain, so no chain needs a lockup latch, and a synchronizer's first stage is
always followed by its own second stage, so no chain ends on it. The lengths
were traced on the sign-off netlists (S37 and S38) by ``make scan-shift``,
which also shifted a pattern through every chain.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
     - Clock
     - Flops
   * - ``scan_in[4p+k]``, ``scan_out[4p+k]``
     - chain *k* of partition *p*, *k* = 0 to 3
     - ``clk``
     - 530, 530, 530, 528
   * - ``scan_in[16]`` to ``scan_in[19]``, ``scan_out`` alike
     - the top's own, from west to east
     - ``clk``
     - 1,186, 1,186, 1,186, 1,184
   * - ``scan_in[20]``, ``scan_out[20]``
     - the top's own
     - ``hclk``
     - 108

The shift mode runs ``clk`` and ``hclk`` at 25 MHz, with every port at 10 ns
each way in its own clock's 40 ns period. Drive both clock pins from one
shift clock. Scan shift is the only test mode that is signed off. Capture,
with ``scan_en`` low and ``scan_mode`` high, has not been timed.

To shift:

#. Hold ``rst_n`` and ``hresetn`` high and raise ``scan_mode``. The reset
   synchronizers are then bypassed, and because both pins and both
   synchronizers are high, no flop sees a reset edge.
#. Raise ``scan_en``. Every flop now takes its scan input, and every clock
   gate passes its clock.
#. Clock both pins at up to 25 MHz. Chain *n* shows the bit shifted into
   ``scan_in[n]`` at ``scan_out[n]`` exactly its length later.
#. Lower ``scan_en``, then ``scan_mode``, and reset both domains for at least
   80 ns before functional use, because shifting leaves every register in
   an arbitrary state.

Spare cells
-----------

Both levels hold spare groups in their base layers for a later metal-only
fix (specification, Spare cells). Every group holds a NAND2, a NOR2, two
inverters, an AND-OR (``sg13g2_a21o_1``), an XOR2, a 2:1 mux, a
``sg13g2_buf_4`` and two scan flops with reset (``sg13g2_sdfrbp_1``). A group
within 150 um of a register bank also holds a scan clock gate
(``sg13g2_slgcp_1``). Each partition holds 31 groups and the top 92, and
every standard cell of a level lies within 150 um of a group.

Every spare instance is named ``spare_<group>_<kind>``, with the kinds
``nand2``, ``nor2``, ``inv_0``, ``inv_1``, ``andor``, ``xor2``, ``mux2``,
``buf4``, ``flop_0``, ``flop_1`` and ``clock_gate``, and the tie cells
``tielow_0``, ``tielow_1`` and ``tiehigh_0``. In the chip's netlist a
partition's spares appear under its instance, as in
``u_part2/spare_g05_xor2``. The inputs of the gates, the flops' ``D`` and
``RESET_B`` and the clock gate's ``GATE`` and ``SCE`` are tied by the
group's own tie cells, whose nets are named after them, so the clock gate's
output stays low. The gates' outputs are left open.

To take a spare in a metal-only fix:

#. Clear the hold on the spare cell and on its tie net before you reconnect
   them. The flow sets ``dont_touch`` on the spare gates, buffers and tie
   cells and on the tie nets, and OpenROAD refuses to reconnect a held
   instance (ODB-0370).
#. Take a flop's clock as it is. Each spare flop's ``CLK`` already hangs on a
   leaf of its level's clock tree of at most eight sinks, behind the root
   gate in a partition and on the plain ``clk`` tree at the top, and its
   ``SCE`` is on ``scan_en``. Connect its ``D`` and, if needed, its
   ``RESET_B``.
#. Join the scan chain again around a flop that you take, from the flop
   before it to the flop after it, so that the chain's length drops by one.
   Each flop shifts to the scan output named in the tables. With the spare
   flops the chains hold 530, 530, 530 and 528 flops in each partition, and
   1,186, 1,186, 1,186 and 1,184 on the top's four own ``clk`` chains and
   108 on its ``hclk`` chain (Scan).
#. Take a clock gate's ``CLK`` as it is (a leaf of the register clock),
   join its ``SCE`` to the nearest ``scan_en`` net, as every clock gate is
   test-enabled, and connect its ``GATE`` and ``GCLK``.

The tables below are written by ``scripts/spare_table.tcl``
(``make spare-table``) from the final databases P43 and T57, as their first
lines say. Each group's position is the centre of its cells.

.. include:: spares_fbd_part.rst

.. include:: spares_fbd_top.rst

SRAM test pins
--------------

No test pin of an SRAM reaches a port of the block. On every SRAM of both
levels, each ``*_BIST_*`` input is tied low and ``A_DLY`` and ``B_DLY`` are
tied high. On the two-port macros the bit masks are tied high, and the write
enable of the read port and the read enable of the write port are tied low.
The single-port ``u_blobs`` takes its bit mask from the labeler's write mask.
The tie cells stand beside the macro. In the top each tied pin has one of
its own: 254 on each run list, 142 on ``u_uf`` and 142 on ``u_blobs``. In
the partition the 256 tied pins of each bank share 61 tie cells, at most
eight pins to a cell. The macro arrays are on no scan chain. Test the SRAMs
through the memory windows of the interface document (Memory windows), which
reach every word of every SRAM.

Hand-off views
--------------

Both levels are handed to chip integration as views written from their
signed-off databases, ``build/fbd_top`` and ``build/fbd_part``, and their
sign-off exports in ``build/signoff/fbd_top`` and ``build/signoff/fbd_part``. You build them
with ``make handoff``, which runs no flow stage. It stops with a message if a
signed-off file is missing, if the sign-off run was made on another final
database, or if sign-off's extracted wires differ from the flow's in anything
but the date and the hierarchy divider. The views are build outputs in
``build/handoff/fbd_part`` and ``build/handoff/fbd_top`` and are never
committed. Release 2.1's were written from its release run (manifest
release 2.1).

Folder contents
~~~~~~~~~~~~~~~

Each folder holds the same set of files, named after its level (``LEVEL``
is ``fbd_part`` or ``fbd_top``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Final layout. The top's stream has the partition's own layout merged
       in place of its abstract.
   * - ``LEVEL.v``
     - Logical netlist, without fill cells, as the final stage wrote it.
   * - ``LEVEL.pg.v``
     - Physical netlist for the chip's LVS, with every instance (fill,
       antenna diodes, SRAMs and partitions included), ``VDD`` and ``VSS``
       as ports and every supply pin connected.
   * - ``LEVEL.lef``
     - Abstract with the outline, the signal pins on their edges and
       layers, ``VDD`` and ``VSS`` pins, one obstruction for each occupied
       layer, and antenna figures on every signal pin.
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing models from the routed layout and its extracted wires.
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Extracted wires, exactly as sign-off exported them.
   * - ``LEVEL_CORNER.func.sdc``, ``LEVEL_CORNER.shift.sdc``
     - Constraints of each mode at each corner, as sign-off read them.
   * - ``MANIFEST.csv``
     - Every other file of the folder with the script and make stage that
       made it, the file it came from, the commit and its sha256.

The corners are those of sign-off.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Wire capacitance
   * - ``slow``
     - slow_1p08V_125C
     - slow_1p08V_125C
     - 1.12 times the kit's extraction
   * - ``typ``
     - typ_1p20V_25C
     - typ_1p20V_25C
     - the kit's extraction
   * - ``fast``
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - 0.88 times the kit's extraction

Partition views
~~~~~~~~~~~~~~~

The partition's abstract and its three Liberty files are copies of the views
that the top was built and signed off with. The hand-off copy of the
abstract adds the antenna figures, and the build's own copy stays unchanged.
The physical netlist lists 81,127 instances.

Top views
~~~~~~~~~

The top's abstract is written from its routed database. Its ``VDD`` and
``VSS`` pins are the 60 TopMetal2 straps of each rail (10 um wide, from the
south edge to the north edge), with their ends at both edges, where the
chip grid lands on the five taps of each rail. The obstructions cover every
layer from Metal1 to TopMetal2 over the extent of the top's shapes, pins
included, so the chip routes nothing over the top.

The top's Liberty files are written one OpenROAD session per corner, from
the functional constraints without their driving cells, with ``scan_en``
left free so that the shift paths are modelled too, and with a source
latency of 0. The partitions are timed with their own views. The physical
netlist lists 88,045 instances.

Antenna figures
~~~~~~~~~~~~~~~

The figures are summed over the routed layouts, from the kit's LEF figures of
each cell pin on the port's net inside the level, as the hand-off abstracts
carry them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Input gate area (um²)
     - Input diode area (um²)
     - Output diffusion area (um²)
   * - ``fbd_part``
     - 0.1092 to 0.7254 (187 inputs)
     - 2.0154 to 4.0308 on every input
     - 1.4136 (``sg13g2_buf_4``, 67 outputs)
   * - ``fbd_top``
     - 0 to 2.9016 (245 inputs)
     - 2.0154 to 10.0770 on 115 inputs
     - 0.7086 (151 outputs)

An input carries ``ANTENNAGATEAREA``, the sum of the gate areas that its
net reaches. It also carries ``ANTENNADIFFAREA`` where an antenna diode
sits on its net, so that a chip-level check can count that diode. An output
carries the ``ANTENNADIFFAREA`` of its driver. A top net that reaches a
partition pin counts that pin's own figure, but no top port drives a
partition pin directly, because every port has its own buffer. The three
unread inputs (``cfg_haddr[0]``, ``cfg_haddr[1]`` and ``cfg_htrans[0]``)
have a gate area of 0.

Constraints
~~~~~~~~~~~

Sign-off times each corner in a session of its own, and its port delays
count from the register nearest the mean clock arrival at that corner. The
register differs between corners, so each corner has its own constraint
file. Timed at the fast corner with the slow corner's file, the top's port
paths move by up to 8 ps: the hold slack at ``eject_pos[12]`` falls from
+0.183 to +0.175 ns, and the worst setup slack from +1.749 to +1.740 ns.
Use the file of the corner that you time.

Sign-off writes its constraints with loads in fF and no ``set_units``
line. The hand-off files give the loads in pF, the kit's unit, and times in
ns.

Read-back
~~~~~~~~~

``make handoff`` reads every view back before it writes the manifest, and
fails if one does not load or does not match:

#. KLayout reads the GDS. The level's cell must span exactly the outline of
   its abstract, every cell below it must have a layout (the kit's empty
   SRAM bit cells aside), and the top must hold the merged partition.
#. OpenROAD links the physical netlist against the kit's cells, the SRAM
   abstracts and the partition's hand-off abstract. Each master must have
   as many instances as in the signed-off database, and every supply pin
   must be on ``VDD`` or ``VSS``.
#. For each mode and corner, OpenROAD links the logical netlist, reads the
   constraints and the wires and compares setup and hold slack with
   sign-off's figures, within 2 ps. It then checks that every port is a LEF
   pin and a Liberty pin of the same direction, and that the LEF and
   Liberty have no other pins than the ports and the two supplies.

The slack read back must equal sign-off's own within 2 ps at every corner.

``make handoff-case`` runs the read-back on a copy of the partition's
abstract without the pin ``run_valid`` and on a copy of its physical netlist
without one antenna diode, and passes only if both fail for that reason.

Limits of the views
~~~~~~~~~~~~~~~~~~~

Note the following when you integrate the views:

* The Liberty files list ``VDD`` and ``VSS`` as plain input pins with no
  capacitance, because OpenROAD writes its timing models without
  ``pg_pin`` groups. Leave them unconnected in a logical netlist.
* The hand-off was read back in OpenROAD and KLayout only. The chip's own
  LVS and antenna check on these views have not been run.

The partition inside the top
----------------------------

A re-hardened ``fbd_part`` must fit the top as it stands. The top reads the
partition only through its views. ``make part-abstract`` writes them from the routed
partition and its extracted wires: the LEF abstract, and one Liberty view for
each of the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40
C, with the banks at the kit's -55 C) corners. ``PART_VIEWS`` names the folder
that the top reads, and the sign-off configuration takes the same folder as
``part_views``. Each Liberty view is written in a session of its own with one
corner loaded, because with several corners loaded every view gets the slow
corner's clock-to-output. The views are written from the functional
constraints without their driving cells, because the model would otherwise
count the driver of the ``clk`` port into every arc, and with the scan enable
free, so that one view also carries the scan paths for the top's shift mode.

Rebuild the top from its floorplan when the partition's LEF changes, because
the floorplan copies the abstract into the top's database, and from its clock
tree when only the timing views change, because the tree balances to the
insertion delay that they state. Until the partition closes, the top is
placed and repaired against budget views (``flow/fbd_top/budget_views.tcl``),
which keep the partition's pins, pin loads and output slews and replace its
timing with the port budgets below, so that an open partition does not steer
the top.

What the top relies on
~~~~~~~~~~~~~~~~~~~~~~

A re-hardened partition fits the top unchanged only when it keeps these:

* the outline, 1,132.80 x 1,585.92 um, and with it the top's partition step
  of 1,134.24 um,
* every signal pin on Metal4 on the south edge, at its present x, because
  the top's ``det_data`` and scan pins lie under the partition's
  ``pix_data`` and scan pins,
* the supply pins as TopMetal1 straps over the full height, 2.2 um wide at a
  75.6 um pitch for each net, the first one VSS and VDD 37.8 um east of it,
  because the top lays its TopMetal2 straps over them,
* Metal1 to TopMetal1 blocked over the partition, so that the top routes no
  signal across it,
* the port budgets and the mean clock insertion below,
* a static drop of at most 0.6% per rail at full load.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The floorplan script (``flow/fbd_part/floorplan.tcl``) sizes the die from
the synthesized netlist. The buffers of synthesis are dropped first, because
placement buffers the nets again. The clock tree, hold padding and repair add
about 18% to the placed cells. The core is sized for 53% utilization of cells
and macros, with a 10.08 um margin at the sides and 11.34 um (three rows) at
the north and south, and the die is 1.4 times as tall as wide.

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

The die is smaller than the 1,150 x 1,610 um of the first estimate, because
the synthesized cells come to 312,000 um² placed rather than 380,000 um².

The four banks form one column on the west edge, flush with the core. From
the south they are the energy 0 mean bank, mirrored (``MX``) so that its pins
face up, the energy 0 variance bank (``R0``) with its pins down, and the same
pair for energy 1. Each pair faces across a channel that holds that energy's
``part_lane``, and the two pairs stand back to back 10.08 um apart. Every
bank origin is on the row grid, which is also the 0.42 um grid of the
horizontal tracks, because the bank pins are 0.26 um squares on the bank
edge and a bank off that grid leaves most of them without a track. Each bank
therefore takes a whole number of rows (59 rows, 223.02 um). No row
lies within 10.08 um of a bank, and signals that cross a bank use Metal5.

The south band holds ``part_ctrl``, ``part_run``, ``part_mem`` and the root
clock gate beside the escape of all 254 pins, sized at 25% local density
(75.60 um for 20,598 um² of cells). The rest of the core height is shared by
the two channels, 291.06 um each. A lane is 145,568 um² placed, and its
channel holds about 685 x 272 um of rows between the keep-outs. At 60% local
density the lane needs more than that, so it spills into an east mouth as tall
as the channel, 196.80 um wide. The east strip beyond the mouths carries the
energy 1 traffic between the band and the upper channel. Each lane is fenced
into one rectangle, its channel and mouth, for global placement only, and the
fence is lifted before the scan chains are stitched. Keep the fence a single
rectangle, because global placement spreads a fence over its bounding box. To
allow the fence, ``part_lane`` stays a module of its own through synthesis.

Partition pins
~~~~~~~~~~~~~~

The signal pins are at a 3.84 um pitch, centred on the south edge. From west
to east the groups are:

#. ``scan_in``, ``scan_out``, then ``run_*``, which leave from ``part_run``
   toward the merge queue,
#. ``rst_n``, ``scan_en``, ``pix_sol``, ``pix_learn``, ``pix_valid`` and
   ``clk``, which meet the root clock gate,
#. ``mem_ack``, ``mem_rdata``, ``mem_req``, ``mem_write``, ``mem_addr`` and
   ``mem_wdata``,
#. ``pix_data[15:0]`` and the energy 0 bytes of ``ctl_k_low`` and
   ``ctl_k_high``, toward the energy 0 mouth,
#. ``ctl_var_init``, ``ctl_var_min`` and ``ctl_shift_init``, which feed both
   lanes,
#. the energy 1 bytes of ``ctl_k_low`` and ``ctl_k_high`` and
   ``pix_data[31:16]``, toward the east strip.

The root clock gate ``u_gate`` is fixed two rows above the ``clk`` pin, and
``clk`` goes straight to it. Every output leaves through a
``sg13g2_buf_4``, and each of the other inputs drives one cell, so that the
top sees one small load or one known drive at each pin: a ``sg13g2_buf_4``
on 105 inputs, and on 79 a ``sg13g2_dlygate4sd3_1`` that hold repair put
there, which drives the buffer on 6 of them and the input register itself
on 73. ``rst_n`` drives a ``sg13g2_buf_2`` and ``scan_en`` a
``sg13g2_buf_8``, each the root of its fan-out. A ``sg13g2_antennanp``
diode sits beside each input pin, because the abstract carries no antenna
figures.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers. The top
balances its own registers to the partition's mean arrival, so a partition
budget and the top's share of the same path add up to the period less the
setup uncertainty, 8.083 ns. An input budget is the time after the clock
edge at which the top delivers the signal to the partition pin. An output
budget is the time that the top needs after the partition pin before its own
register. Every minimum delay is 0, and the partition's sign-off
configuration lists the same budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Ports
     - Top (ns)
     - Partition (ns)
     - Reason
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

The top's own scan ports take 3.0 ns each way in the functional mode, which
leaves 1.0 ns of wire between a top port and the partition pin beside it.

Clock insertion
~~~~~~~~~~~~~~~

The partition clock enters at ``clk`` and passes the root clock gate
``u_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``) before any
register. The gate opens on ``pix_sol`` one cycle before the first beat, so
the path from the top's marker register through the partition's enable logic
to the gate's ``GATE`` pin must close in one cycle against the gate's own
clock pin. A ``sg13g2_buf_16`` beside the gate drives the gated clock,
because the kit has the scan clock gate in one drive strength only. Below it
three trunks lead to tap trees, which delay stages at their roots balance
(specification, "Partition clock tree"). Each leaf buffer drives at most
eight sinks, because the kit's fanout limit of 8 also binds clock nets.

The table gives the latency from the ``clk`` pin on the routed partition
(P43), with the wires extracted by its sign-off run S37, as
``scripts/part_latency.tcl`` (``make part-latency``) measures it, one session
a corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean at the flops (ns)
     - Flops (ns)
     - Bank clock pins (ns)
     - Registers on port paths (ns)
   * - slow
     - 1.783
     - 1.741 to 1.942
     - 1.690 to 1.799
     - 1.746 to 1.942
   * - typical
     - 1.155
     - 1.125 to 1.259
     - 1.092 to 1.162
     - 1.131 to 1.259
   * - fast
     - 0.797
     - 0.772 to 0.870
     - 0.746 to 0.796
     - 0.777 to 0.870

The flops include the spare flops. The registers on port paths are the 404
that a port reaches or that drive a port, the reset and scan ports included.
At the slow corner the latest lies 0.16 ns after the mean, within the 0.5 ns
that sign-off allows a block with macros.

The top's clock tree stage reads the partition's latency report of the same
build (the line of all sinks at each corner) and aims the top's registers at
the partition pins plus the middle of that range. The partition's Liberty
views state the ``clk`` pin's clock tree path from the routed partition, so
take the views and the top from one build. The views also list ``VDD`` and
``VSS`` as plain input pins without arcs.

Partition power and scan
~~~~~~~~~~~~~~~~~~~~~~~~

The partition's grid is Metal1 rails joined to the vertical TopMetal1
straps. Over each bank, horizontal Metal5 straps 3 um wide at a 20 um pitch
cross the bank's upright Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``) and join the TopMetal1 straps. At this pitch at least two VDD
straps pass over the 47 um periphery supply of a bank in either orientation.

Every flop becomes a scan twin (``sg13g2_sdfrbpq_1``) after the floorplan and
before the grid, because the kit's scan replacement fails once the grid
exists. After global placement the flops are stitched into four chains on
``clk``. Each chain takes one vertical strip of the partition and snakes up
and down an even number of columns, so that it starts and ends at the south
edge, and its last flop drives ``scan_out[k]`` through the port buffer.
