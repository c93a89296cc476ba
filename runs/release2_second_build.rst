Release 2.0 second build (P40, T44, T45)
========================================

P40 and T44 rebuilt the release 2.0 trial on a new machine from an empty
build folder (8 threads): the partition at commit 52828ae and, from its
electrical stage on, with the repair driver fix below (commit f9b72d1), and
the top at commit f9b72d1, whose RTL has the AHB release window mended but
not yet the labeler, and from its first routed repair round with the trunk
reroute below (commit 8b28570). T45 is the top at commit 8b28570, with the
mended labeler, placed against P40's views in a folder of its own. None of
them is the release run.

Repair driver stop
------------------

The partition's electrical stage stopped at its first driver over a limit:

::

    Error: electrical_eco.tcl, 73 invalid character "_"
    in expression "...] ne "NULL" && ${stem}_$step ni $dont_use_cells"

The dont-use test that commit ba4b11c added to ``repair_drivers`` left the
cell name unquoted inside ``expr``, and no build had run it. With the name
quoted the stage ran, and P40 ended at setup +0.157 ns and hold +0.061 ns
(P39: +0.167 ns and +0.061 ns), with the same clock latency as P39 (slow
mean 1.783 ns, range 0.253 ns). The stage now sizes no spare flop to the
dont-use ``sg13g2_sdfrbp_2``; it buffers that net instead, and the 0.010 ns
of setup that P39 had more is the difference between the two repairs.

Trunk nets in the second routed round
-------------------------------------

T44's second routed repair round stopped as T43's had, now on the prefixed
trunk nets:

::

    Error: clknet_clock_branch_0 8 pin not visited #guides = 35
    Error: clknet_clock_repeater_0 1 pin not visited #guides = 6
    Error: clknet_clock_repeater_1 2 pin not visited #guides = 20
    Error: checkConnectivity break, net clknet_clock_repeater_0
    Objs not visited:
    frPathSeg: begin (1410240 437640 ) end ( 1410240 446460 ) layerNum 8
    frPathSeg: begin (1065600 446460 ) end ( 1410240 446460 ) layerNum 10
    ...
    [ERROR DRT-0206] checkConnectivity error.

The round had rerouted 70 nets, none of them a trunk net, and its detailed
route had reached 0 violations before the connectivity check. On
``clknet_clock_repeater_0`` the driver's stub and a 344 um Metal5 piece had
lost the rest of the net: the incremental router had ripped up parts of the
kept double-width wires and, with no new guides for those nets, did not
rejoin them. The first round had left the same nets untouched from the full
detailed route and passed. The top's repair rounds and antenna stage now
destroy the wires of every net with a non-default rule before each
incremental route (nine nets, ``unroute_ndr_nets``), so the trunk is routed
whole each time with fresh guides. From the first round again, all three
rounds and the antenna stage ended with 0 violations and no connectivity
error, and the final stage, GDS and TopMetal2 spacing check (PASS) followed.

T44 on the old labeler
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T44
   * - Setup and hold, func, flow's final report
     - +0.161 ns, +0.062 ns
   * - Wire length after detailed route
     - 2,592,665 um
   * - Partition pin spread, routed (``make clock-targets-flow``)
     - 0.018 ns (target 0.100 ns)
   * - Flat sink range, routed
     - 0.445 ns (target 0.600 ns)
   * - Mean arrival at the top's registers, routed
     - 2.902 ns (target 4.0 ns)
   * - Top sinks outside the partitions' window (2.738 to 3.009 ns)
     - 0.099 ns (target 0): FAIL, top flops 2.638 to 3.083 ns

The top's own flops spread over 0.445 ns, wider than the partitions' window
of 0.271 ns: each tap group is aimed at the window's middle, but the groups
themselves are wider (``u_mq0`` 2.682 to 2.841 ns, ``u_mq1`` 2.944 to
3.082 ns). The tree stage's placement estimate in T43 gave the same 0.445 ns.
The target is listed as open.

A sign-off run of T44 against the committed RTL (which by then held the
mended labeler) passed every check that it finished but ``rtl``, which
found the labeler's registers different from the RTL, as it must for a
layout of the old labeler. Its DRC was not waited for.

T45 on the mended labeler
-------------------------

The mended labeler adds 263 flops and about 2,200 cells to the top's
synthesis (17,351 logic cells against 15,189). Placed, its longest paths ran
through the new root records into ``u_uf`` and ``u_blobs``, with a chain of
16 ``rebuffer`` cells on one of them (-0.552 ns with ideal clocks). After the
tree and the global route's repair the top stood at -0.148 ns (old labeler,
T44: +0.060 ns), all on labeler paths into ``u_blobs`` and the new root
registers. The first routed round read -0.596 ns on extracted wires, on the
path from ``s2_region`` through the region records, the root compare and the
blob fetch to the ``u_blobs`` memory enable, whose clock arrives 0.39 ns
before the launching flop's.

The floorplan check of T45 failed on the eject bank: a sixth spare group,
laid without a clock gate because the bank's centre at the spare stage was
farther, came within 150 um once the bank's flops had moved. The check now
counts the groups with a clock gate within reach, which the specification
asks for (four).

Parasitics hash
---------------

A copy of the partition's build folder under a new checkout ran its repair
chain again: extraction reran (its scripts were newer than the copy) and
wrote the same wires under a new ``*DATE`` line, which changed the hash of
the first routed repair stage. The stage hashes now skip that line.

A retiming that failed (T46)
----------------------------

T45's worst paths started at ``demote_pending``, the register of the union
of the cycle before, which corrects every root record for the demotion that
the records take one cycle late. T46 moved the records, the root table and
the held ``u_uf`` root in the union's own cycle, from ``union_high`` and
``union_low``, so that a lookup would read registers alone. The bench (12
runs), ``make merge-cost``, 42 random scenes against T45's RTL (same ejects
and counters) and the top's mutants (survivor ``free_found`` only) passed.
The layout did not: after the tree the top stood at -2.715 ns, on the table's
root registers, whose update now hangs behind the union's compare (for
example ``u_label.u_roots.roots[43]``, -2.72 ns). The run was stopped at the
tree stage and the change was not kept. The records need the union's
registered copy; what can go is the work between it and the lookup.

Release run (P41, S33, T47, S34)
--------------------------------

``make signoff`` ran in a clone of commit f8a5c01 with an empty build
folder, from 15:40:34 to 18:01:21 UTC (2 h 20 min 47 s, 8 threads), and
ended in ``signoff: FAIL``. While it ran, ``make spare-table pin-map``
wrote the clone's generated tables again from its databases after the top's
final stage, which the power figures script notes as changes in the working
tree; they change no stage input. The partition (P41) came out equal to
P40, and the top (T47) equal to T45 (-0.576 ns).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/fbd_part.toml --record`` (S33)
     - SIGNOFF PASS, 29 checks; setup +0.157 ns, hold +0.061 ns, power
       41.227 mW, 17,186 cells at synthesis
   * - ``signoff run signoff/fbd_top.toml --record`` (S34)
     - SIGNOFF FAIL, 28 checks pass; ``slack``: -0.57576 ns,
       ``u_label.demote_pending`` to ``u_label.u_uf.u_macro/B_DIN[1]``, 71
       of 7,481 endpoints, -18.67 ns in all; ``goals``: die area 9.958e6
       um2 against 9.8362e6 um2. DRC (1,889 s), LVS, antenna, IR, gatesim
       (24 of 24), mutants, ``rtl`` and ``equiv`` pass. Hold +0.070 ns,
       power 174.19 mW, 19,376 cells at synthesis.
   * - Floorplan and spare checks, both levels, and their failing case
     - PASS
   * - Utilization, partition
     - 53.47% (PASS), and the case fails as it must
   * - Partition clock latency, slow
     - range 0.253 ns (PASS), and the case fails as it must
   * - Clock slew, both levels, every mode and corner
     - PASS: partition tree 0.150 ns slow, sinks 45 ps typical; top tree
       0.277 ns slow, sinks 134 ps typical
   * - TopMetal2 spacing
     - PASS, and the case fails as it must
   * - Gated flops
     - 98.62% of 11,341 (PASS)
   * - Probe (run latency, SRAM enables)
     - worst latency 10 cycles of 12, no stray enable (PASS)
   * - Scan shift, every chain of both levels
     - PASS, 4 x 530/528 in the partition, 21 chains at the top
   * - Flat timing
     - FAIL: func slow setup -0.576 ns (71 endpoints); hold +0.061 ns fast;
       shift +1.293 ns setup
   * - Power figures, slow corner
     - idle 5.3% and partial 29.1% of full-load standard-cell power
       (103.116 mW) (PASS)
   * - IR sum
     - 0.826% at full load, 1.033% at 1.25 times (limit 2%) (PASS)
   * - Clock targets (flat, sign-off's exports)
     - FAIL: pin spread 0.057 ns (PASS), flat range 0.610 ns against 0.600
       ns, top sinks 0.165 ns outside the partitions' window (2.692 to
       3.003 ns, top 2.558 to 3.168 ns), mean 2.857 ns (PASS)
   * - Merge cost, depths 4 and 16
     - PASS

The top's sign-off and the own checks fail on the labeler's setup, the die
outline and the top tree's spread. The outline is mended after this run
(T48 below); the other two stay open.

The fixed outline (T48)
-----------------------

T48 placed and routed the top of commit 2dbafd2, which keeps the outline of
4,605.60 x 2,135.70 um, with the mended labeler, against P40's views. The
spine fell from 378.00 um (T47) to 351.54 um, and the band over the SRAM row
holds the top's cells at 45.1% of its area by the floorplan's estimate
(40% before). The route had no overflow and every routed round ended with
0 violations, but the labeler's paths lost another 0.5 ns in the denser
band:

.. list-table::
   :header-rows: 1

   * - Figure
     - T47 (grown die)
     - T48 (fixed outline)
   * - Die
     - 4,605.60 x 2,162.16 um
     - 4,605.60 x 2,135.70 um
   * - Setup after the tree and global route's repair
     - -0.148 ns (T45)
     - -0.703 ns
   * - Setup, func, flow's final report
     - -0.576 ns, -18.67 ns in all
     - -1.102 ns, -80.00 ns in all
   * - Hold
     - +0.070 ns
     - +0.070 ns

The worst endpoints are the same kind (``demote_label``, ``demote_root``,
``edge_root``, ``u_uf`` write pins). The outline is a goal of the limits and
stays; the labeler's paths are what must change.
