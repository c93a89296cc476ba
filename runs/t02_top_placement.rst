Top placement (runs T2 to T7)
=============================

The top was placed on a die of 4,605.6 x 2,135.7 um with the four
partitions (1,132.8 x 1,585.92 um each, from their abstract) in a row,
unrotated, 1.44 um apart, over a spine of 351.54 um of rows. The spine's
synthesis gave 14,936 logic cells and 2,824 flops at a merge-queue depth of
4, with 50 clock gates. Figures are at the slow corner with ideal clocks, 5%
derates and the setup uncertainty. Hold is given at the slow and the fast
corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS clk (ns)
     - TNS (ns)
     - Hold (ns)
     - Placer overflow
   * - T2
     - first partition abstract, placed partition
     - -31.4 (-0.83 in the spine)
     - -16,294
     - -23.5
     - 0.69%
   * - T3
     - placed against budget views of the partition
     - -0.265 (+0.04 in the spine)
     - -7.9
     - -0.21 / -0.09
     - 0.30%
   * - T4
     - scan enable timed on ``hclk`` too
     - stopped in detailed placement
     - -
     - -
     - 0.31%
   * - T5
     - scan port delays of 3.0 ns, rows aligned
     - +0.130
     - 0
     - -0.275 / -0.100
     - 0.19%
   * - T6
     - partition views from its clock-tree database
     - +0.124
     - 0
     - -0.338 / -0.678
     - 0.57%
   * - T7
     - scripts cleaned, rerun
     - +0.124
     - 0
     - -0.338 / -0.678
     - 0.57%

The first partition abstract came from the placed partition, before its
clock tree, and its timing model took the unbuffered gated clock net as an
insertion delay of 23.9 ns. Every path into or out of a partition then
failed by up to 31 ns and steered placement and repair. T3 places the top
against views that carry the port budgets of the integration notes instead,
and times against the partition's own views as a second report. T4 gave the
scan enable a second reference on ``hclk``, which made false paths between
the clocks, and was stopped. T6 takes the partition's views from its clock
tree database, where the model's clock insertion is real.

The worst setup path of T7 is ``u_label.close_label[2]`` to
``u_label.in_use[74]`` at +0.124 ns. Paths into the partitions have 2.11 ns
to spare (``u_part2/pix_sol``) and paths out of them 4.07 ns. The hold misses
are at the top SRAMs' data inputs (-0.34 ns) and at the merge-queue entries
(-0.68 ns at the fast corner), where the partition views' output timing
leaves out the partition's clock insertion until clocks are propagated. Both
are for the clock-tree stage.

The placed figures of T7, in the functional mode with ideal clocks, 5%
derates and the setup uncertainty, timed with the partition's own views:

.. list-table::
   :header-rows: 1

   * - Figure
     - T7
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

Against the budget views the worst setup slack is the same. The worst hold
misses are ``u_label.u_runs_a.u_macro/B_DIN[14]`` and the merge-queue entries
behind the partitions' run outputs (``u_mq3.g_entry[*].entry[13]``). These
figures rest on an abstract of a partition that had not closed, so they are
estimates.

The grid of these runs was sized by hand from the estimate of 250 mW that
the plan used until the first power figure. At 1.25 times that power each
rail carries about 260 mA. If the north taps supply three fifths of it, each
feeds about 52 mA into about 760 um of band on either side, which drops about
5 mV (0.43% of 1.2 V) along a 40 um band. A 10 um strap carrying 4.3 mA over
the die height, fed from both ends, adds about 2 mV (0.14%), which left about
0.4% of the top's 1.0% in hand. The sign-off drop analysis has since replaced
these estimates.

The trial global route of T5 and T6 had no overflow. The early sign-off run
on the T7 database passed lock, sdc, constrained and exceptions, after two
shift-mode bounds on the released core reset, which match no path while
``scan_mode`` bypasses the synchronizer, were removed. The floorplan check
passes, with every chain traced through the partitions. IR drop, metal
density and the buffering of top ports were not run at this stage.
