Release 2.0 third build (T49 to T51, clock trim)
=================================================

The release run of the second build (S34) signed off the partition but not
the top: the labeler missed setup by 0.576 ns, and the top's own registers
spread 0.165 ns outside the partitions' clock window. T49 to T51 are top
trials against the partition of that release run (P41, copied, not rebuilt),
each in a folder of its own with 8 threads. None of them is the release run.

Labeler paths
-------------

S34's worst paths ran from the list word's select (``s2_b``) through the
correction of each root record for the demotion of the cycle before, the
root compare and the union into ``u_uf``, ``u_blobs`` and the demotion
registers. Commit 296b475 takes the correction off that path: a record that
still names the label just demoted gives that label, which is then the run's
own root (its lower root since the union), so the stale compare runs beside
the union compare; the list word is selected before its register; and the
union's enable drives only the memory enables. T49 placed at -0.042 ns with
ideal clocks (T48: -0.934 ns with the flow's budget views), but its routed
top ended at -1.753 ns:

::

    Startpoint: u_label.uf_q[0]$_DFF_P_
    Endpoint: u_label.u_runs_b.u_macro
    ...  0.421    3.390 ^ u_label.uf_q[0]$_DFF_P_/Q
    ...  (nand3 chain of the demoted select, 4.6 to 7.3 ns)
    ...  0.248    9.985 ^ _19272_/Y (sg13g2_o21ai_1)
    ...  16 rebuffer cells, sg13g2_buf_1, 10.2 to 12.6 ns
    ...  0.003   13.312 v u_label.u_runs_b.u_macro/B_ADDR[0]
        -1.753   slack (VIOLATED)

Both ends of the labeler's lookups pass a 256-to-1 select of the demoted or
in-use vector, by the entry's label from the list and by the parent that
``u_uf`` returns. The placed T49 already showed the first: 1.6 ns of fanout
buffering on the label bits and 3 ns of select. Commit 654e082 decodes the
entry label's nibbles to one-hot as the list word is registered and selects
each flag by an AND-OR of 16 groups of 16 (``label_flag_select``); commit
0b5a69c does the same for the parent from ``u_uf``. Neither changes a flag
or a cycle. The bench (16 runs), ``make merge-cost`` and ``make fourstate``
passed on each.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Placed, ideal clocks
     - First routed round, before repair
     - Final, func
   * - T48
     - d44b72b
     - -0.934 ns (budget views)
     - \-
     - -1.102 ns, hold +0.070 ns
   * - T49
     - 296b475
     - -0.042 ns
     - \-
     - -1.753 ns, hold +0.071 ns
   * - T50
     - 654e082
     - +0.211 ns
     - -0.379 ns
     - +0.112 ns, hold +0.062 ns
   * - T51
     - 0b5a69c
     - \-
     - -0.410 ns
     - +0.194 ns, hold +0.070 ns

T51 placed no timing report of its own (it ran from synthesis straight to
the final stage). Its final paths are spread over the labeler's clock gate
enable, ``edge_root``, the ``u_blobs`` enable and the one-hot registers, all
at +0.19 to +0.20 ns.

T50's first routed round read its worst paths from ``uf_q`` through the
parent's select and from the list word through the root table's compare, with
the SRAMs' clock 0.33 ns ahead of the launching flops, which the clock trim
below removes. T50's ECO rounds ran an earlier state of the trim.

Mutants of the new selects
--------------------------

Sign-off's mutant draw on the new RTL left two survivors besides
``free_found``: bit 228 of the in-use select stuck at 1, and one input of the
parent select's group OR stuck at 0. The labels case gained a blob of label
228 in two runs of one line, so that the closing walk must pass over a label
that it has just freed (the mutant ejects the blob twice), and a lookup
through ``u_uf`` that steps past a demoted parent (see the verification
plan).

Clock trim
----------

T49's routed top had its taps where the tree stage had not aimed them:

.. list-table::
   :header-rows: 1

   * - Group (slow corner, extracted)
     - T49, first routed round
   * - Partition pins
     - 1.038 to 1.079 ns
   * - Partitions' window (pins plus the latency report)
     - 2.728 to 3.021 ns
   * - ``clock_tap_0_gated``
     - 2.597 to 2.824 ns
   * - ``clock_tap_1_large`` (labeler)
     - 2.650 to 3.040 ns
   * - ``clock_tap_2_gated``
     - 2.943 to 3.016 ns
   * - Top, all sinks
     - 2.597 to 3.040 ns, 0.130 ns outside

On T47's routed layout, placement estimates put the partition pins 0.33 ns,
``clock_tap_0_gated`` 0.45 ns, ``clock_tap_2_gated`` 0.27 ns and the
labeler's sinks 0.30 to 0.56 ns later than the extracted wires did.
The placement estimate takes every clock wire at the kit's mean layer values,
while the tree's upper nets are routed on Metal5 and TopMetal1. A Metal5
estimate for every clock net erred the other way (0.24 to 0.57 ns early),
because the leaf nets run on the lower metals. The trim therefore works on
the extracted wires of each routed repair round (``flow/fbd_top/clock_trim.tcl``,
specification, "Top clock distribution"). Its trials ran on T49's routed top:

* A stage in front of a branch's input changed the net above it. The
  partitions' stages, placed at the partition's origin, were legalized 240 um
  from their pins, and the pin spread rose from 0.041 to 0.083 ns; a stage in
  front of the labeler's SRAM branch moved the labeler gate's output 0.073 ns
  later, and its whole tree with it. Stages now go behind a branch's output,
  at the pin.
* Timed at the stage's last output, stages behind the labeler's upper
  buffers came out 0.05 to 0.07 ns longer once routed, because the buffer
  that takes over the branch's net was weaker than the cell it replaced. A
  stage now ends in ``sg13g2_buf_16`` and is timed by the move of its
  branch's sinks, with the branch's net estimated in both readings; a branch
  holds at most 256 sinks, and a stage keeps 0.05 ns from the window's end.
* Antenna diodes on the tree's nets were read as early sinks; only register
  and SRAM clock pins count now.
* A round that found a sink 0.010 ns late inside the margin shifted the
  partitions again and added 21 stages; the partitions now move only for a
  sink after the window itself, and a stage of an earlier round whose branch
  ends late gets a shorter first cell instead.

With these, two rounds on T49's routed top put every top sink inside the
window (2.851 to 3.099 ns in 2.825 to 3.119 ns, flat range 0.294 ns, pin
spread 0.042 ns), and a third added nothing. In T50, three rounds of an
earlier state of the trim gave:

::

    insertion window: partitions 2.854 to 3.136 ns, top 2.872 to 3.131 ns
    insertion target partition pin spread                     0.029 ns, limit 0.100 ns: PASS
    insertion target flat sink range                          0.282 ns, limit 0.600 ns: PASS
    insertion target top sinks outside the partition window   0.000 ns, limit 0.000 ns: PASS
    insertion target top register mean                        3.019 ns, limit 4.000 ns: PASS

T50's final database, read back, had none of its 43 trim cells joined to the
supplies: the trim marked each stage dont_touch as it placed it, and
``global_connect`` skips such cells (ODB-0383), which LVS would have failed.
The stages are now marked after one ``global_connect`` at the end of the
trim (commit eb551f3), and on T49's routed top all 35 trim cells came out
joined and marked.

T51 ran the trim of commit eb551f3. Its first round moved the partitions by
one ``sg13g2_buf_16`` (0.096 ns) and put in 22 stages, the second shortened
one stage and added 8, and the third found nothing to do. All 45 trim cells
of its final database are joined to both supplies, and on the flow's final
databases (``make clock-targets-flow``):

::

    insertion window: partitions 2.802 to 3.070 ns, top 2.846 to 3.043 ns
    insertion target partition pin spread                     0.015 ns, limit 0.100 ns: PASS
    insertion target flat sink range                          0.268 ns, limit 0.600 ns: PASS
    insertion target top sinks outside the partition window   0.000 ns, limit 0.000 ns: PASS
    insertion target top register mean                        2.954 ns, limit 4.000 ns: PASS

Release run (P42, S35, T52, S36)
--------------------------------

``make signoff`` ran in a clone of commit eb551f3 with an empty build
folder, from 20:10:13 to 22:00:29 UTC (1 h 50 min 16 s, 8 threads), and
ended in ``signoff: PASS``. A first start at commit 15da606 was stopped in
the partition's synthesis, once T50's trim cells were found without
supplies. The partition (P42) came out equal to P41, and the top (T52) equal
to T51: setup +0.194 ns and hold +0.070 ns in the flow's final report.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/fbd_part.toml --record`` (S35)
     - SIGNOFF PASS, 29 checks; setup +0.157 ns, hold +0.061 ns, power
       41.227 mW, 17,186 cells at synthesis
   * - ``signoff run signoff/fbd_top.toml --record`` (S36)
     - SIGNOFF PASS, 30 checks; setup +0.194 ns, hold +0.070 ns, die area
       9,836,180 um2 (goal met), power 174.67 mW, 18,462 cells at
       synthesis; DRC (1,757 s), LVS, antenna, IR, gatesim (24 of 24),
       mutants, ``rtl`` and ``equiv`` pass
   * - Floorplan and spare checks, both levels, and their failing case
     - PASS; partition 31 groups, top 82 groups
   * - Utilization, partition
     - 53.47% (PASS), and the case fails as it must
   * - Partition clock latency, slow
     - range 0.253 ns (PASS), and the case fails as it must
   * - Clock slew, both levels, every mode and corner
     - PASS: partition tree 0.150 ns slow, sinks 45 ps typical; top tree
       0.298 ns slow, sinks 118 ps typical
   * - TopMetal2 spacing
     - PASS, and the case fails as it must
   * - Gated flops
     - 98.63% of 11,372 (PASS)
   * - Probe (run latency, SRAM enables)
     - worst latency 10 cycles of 12 over 63 runs (PASS)
   * - Scan shift, every chain of both levels
     - PASS, 4 chains of 530/528 in the partition, 21 chains at the top
   * - Flat timing
     - PASS: func slow setup +0.157 ns, fast hold +0.061 ns; shift setup
       +1.206 ns, hold +0.061 ns
   * - Power figures, slow corner
     - idle 5.6% and partial 29.3% of full-load standard-cell power
       (103.496 mW) (PASS)
   * - IR sum
     - 0.854% at full load, 1.068% at 1.25 times (limit 2%) (PASS)
   * - Clock targets (flat, sign-off's exports)
     - PASS: pin spread 0.015 ns, flat range 0.268 ns, every top sink inside
       the partitions' window (top 2.846 to 3.043 ns, partitions 2.802 to
       3.070 ns), mean 2.954 ns
   * - Merge cost, depths 4 and 16
     - PASS

S36's mutant draw left two survivors, ``free_found`` without its reset and
the parent select's input (label 193); the second is caught by the labels
scene of commit a4d2159, which came after the run's commit, as the mutant
run of CI at commit 37d2c25 shows (survivor ``free_found`` only). Later
commits change tests, documents and run records, and one branch of the clock
trim that this run did not take: where no stage reaches the partitions'
lateness, the trim now takes the longest stage, where it left the other
three partition pins on a net without a driver. Its first round, run again
from this run's routed top, prints the same lines.

After the run, ``make handoff`` in the same clone (22:06:10 to 22:07:50 UTC)
wrote both levels' views from that build, read them back and wrote
manifests for release 2.0, whose commit column reads eb551f3 with
``-dirty``, because the run had written ``runs/signoff.csv`` and the spare
tables in the clone. ``make spare-table``, ``make pin-map``,
``make clock-insertion`` and ``make part-latency`` gave the integration
notes' tables; the pin map came out unchanged.

A stricter copy of the kit's antenna deck, which counts only a diode joined
on or below the charged layer, ran on the release run's GDS afterwards
(22:10 to 22:20 UTC, a probe, not a project check)::

    part_antenna.lyrdb (P42, fbd_part): 0 items
    top_antenna.lyrdb (T52 with P42 merged, fbd_top): 0 items
