Release 2.1 build (T53 to T57, root map)
========================================

Release 2.0 kept the current root of a demoted label only in records beside
the list scan: the last joined entry of each partition, the slot-63 run of
each region and a table of the eight latest demotions. Any other demoted
label was looked up in ``u_uf``, which stopped the list scan. The arch case
of ``make merge-cost`` (16 nested arches in partition 1 whose left legs one
run joins, then 16 runs under the right legs and 30 new blobs) failed on
release 2.0's RTL at both ends of the queue depths:

::

    [merge_cost] cycle 88608: line arch T, RUN_DROPS1 29
    [merge_cost] cycle 90628: eject cols 520..747 area 3352 lines 33 high 3352 pos 0x002e0000 (not expected here)
    [merge_cost] case arch: RUN_DROPS1 29, LABEL_DROPS 0, 19 ejects of 46 expected, 4 wrong: FAIL
    [merge_cost] case arch: RUN_DROPS1 16, LABEL_DROPS 0, 30 ejects of 46 expected, 3 wrong: FAIL

The first line is at depth 4 and the last at depth 16. The chain of 15
parents that the long run leaves in ``u_uf`` cost the legs of labels 9 to 15
a lookup of 25 to 37 cycles each, against the 5 cycles that the
specification states.

Root map
--------

Commit 7d7a62d replaces the records and the lookup by a map of every
label's root in registers (``rtl/label_root_map.v``, specification "Blob
labeling"). Label *L* holds its root as the bits in which it differs from
*L*, in as many bits as *L* needs, 1,793 flops in all. In the cycle after a
union every label whose root is the higher root takes the lower one, and
the flattening makes every label its own root again. The arch case and the
other three cases then passed at depths 4 and 16, and the bench's runs and
coverage passed. The new cells did not fit the band that the floorplan
allowed:

::

    cells 436937 um2, scan growth 67162 um2, placed estimate 594836 um2, logic band 194.41 um at 67.5%
    Error: floorplan.tcl, 115 the band would hold the top's cells at 67.5%, over half

The first synthesis kept the demoted vector beside the map and loaded each
entry through a multiplexer. Reading the demoted flags from the map and
giving each entry a clock gate of its own brought the top to 392,930 um2
(release 2.0: 285,654 um2) and the band to 61.1%.

Trial T53
---------

T53 ran the top against release 2.0's partition (copied, not rebuilt), with
the floorplan's stop raised for the trial, in three attempts at 8 threads.

1. The map's flops on the labeler's gate, each loaded through a
   multiplexer: the placed top met setup with ideal clocks (+0.005 ns,
   0.94% of the placer's tiles overflowed), but the labeler's tree grew to
   2,878 sinks and reached them at up to 4.42 ns against the partitions'
   window of 3.04 to 3.32 ns. Setup read -3.355 ns after the tree stage,
   and the attempt was stopped.
2. One clock gate for each map entry, behind the labeler's gate: the tree
   builder put the 255 gates on one macro tree with the labeler's SRAM
   clock pins, which came 5.4 ns after the root (release 2.0: 2.6 ns).
   Setup read -2.290 ns after the tree stage, and the attempt was stopped.
3. The map's gates on the free clock (commit 6aed0e4), each a gated sink
   of its quadrant's tap like the merge queues' entry gates:

   ::

       slow corner: partitions' window 3.037 to 3.317 ns, top sinks 2.929 to 3.461 ns, flat range 0.532 ns
       mean clock arrival at the top's registers, slow corner: 3.173 ns

   Global routing had no overflow, with setup +0.055 ns and hold -0.041 ns
   after its repair (release 2.0's release run: +0.066 ns and +0.016 ns).
   The floorplan's stop went to 65% on that result. Detailed routing ended
   with no violation, but the routed top missed setup:

   ::

       u_label.u_runs_b.u_macro/B_MEN (RM_IHPSG13_2P_256x32_c2_bm_bist)   10.74   11.26   -0.51 (VIOLATED)
       u_label.u_blobs.u_macro/A_MEN (RM_IHPSG13_1P_256x64_c2_bm_bist)   10.72   11.06   -0.34 (VIOLATED)
       u_label.u_uf.u_macro/B_DIN[6] (RM_IHPSG13_2P_256x16_c2_bm_bist)   11.69   11.90   -0.21 (VIOLATED)
       u_label.root_label[6]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   10.97   11.11   -0.14 (VIOLATED)

Each path started at an entry one-hot register, whose 144 loads took seven
buffers and 1.5 ns, ran through the map's select (2.8 ns) and then through
a compare of the 8-bit root into a memory enable: the flattening's list
write compared the root with the label, the blob fetch waited for the root
compare of a new root or a union, and the union wrote ``u_uf`` from the
compare. Commit 834394c selects the demoted flag from the map's demoted
vector as the in-use flag is, fetches the root's blob word for every joined
entry and merges only that of a new root or a union, writes a union into
``u_uf`` a cycle later from the demotion registers, and selects half of the
root's bits by the high nibble first, which halves the load of the low
nibble's lines. No run takes a cycle more (``make merge-cost``).

Trials T54 and T55
------------------

T54 (commit 834394c) met the tree stage at -0.868 ns after its repair, but
its global route ended with 161 tracks of overflow (GRT-0116). The gcells
one track short lay on two cut lines across the band, at x = 1,800 um and
at 3,010 to 3,050 um, and the demand had risen from T53's 504,217 to
531,332:

::

    Metal3          543884        201401           37.03%             1 /  0 /  5
    Metal5          701303        201568           28.74%             1 /  1 / 22
    TopMetal1          75039          4503            6.00%             0 /  4 / 134
    Total          2057111        531332           25.83%             2 /  5 / 161
    [ERROR GRT-0116] Global routing finished with congestion.

T54 had added a 256:1 select of the demoted vector for the flattening's
write. Commit 77c7b8f took it out again and wrote a flattened entry a cycle
after its read instead, which keeps the root compare off the list's write
enable. T55 met the tree stage at -0.298 ns, but its global route ended
with 317 tracks of overflow (Metal5 99, TopMetal1 202) at x = 2,894 to
3,082 um, the east end of the SRAM row. A count of the placed cells in
500 um bins showed the cause: the placer had put the whole root map at
x = 2,500 to 4,900 um, east of the SRAM row where the band is tallest, and
the labeler's other cells at 1,000 to 2,500 um. The map's 256 demoted bits,
which the flattening reads to free labels, crossed the band over the SRAM
row to the in-use flags. A global route of T55's tree database with the
layer adjustments of Metal3, Metal5 and TopMetal1 lowered to 0.2, 0.05 and
0.05 still left 145 (not committed). Commit 19366af sets a demoted flag
for each union beside the in-use flags, as release 2.0 did, so that only
the map's one-hot, union and root nets leave it.

Trial T56 and the release run
-----------------------------

T56 (commit 19366af) placed the band at 63.0% and met the tree stage at
-0.431 ns after its repair. Its global route had no overflow at the lowest
demand of the four trials (497,624), with setup -0.001 ns and hold
+0.030 ns after the repair, and the routed rounds trimmed the top's tree
into the partitions' window:

::

    trim: partition pins 1.209 to 1.217 ns, latest top sink 3.133 ns, -0.027 ns after the window
    trim: window 2.919 to 3.139 ns within the margin

The routed top met setup by +0.104 ns and hold by +0.070 ns. Its worst
setup paths end at the enables of the root map's clock gates, from the
demotion registers through each entry's compare:

::

    u_label.u_roots.g_entry[90].u_gate.u_cell/GATE (sg13g2_slgcp_1)   10.27   10.17    0.10 (MET)
    u_label.merge_pending$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.75   10.60    0.15 (MET)

The release run was ``make signoff`` at commit 19366af in the clone's build
folder, from 02:40:50 to 04:32:05 UTC (1 h 51 min 15 s at 8 threads), and
it ended in ``signoff: PASS``. The same command at commit 77c7b8f had built
the partition in that folder and was stopped once its top was seen to
overflow in T55; the partition's sources and scripts are the same at both
commits, so make took its stages as they stood, ran the partition's
sign-off again and built the top from its synthesis. The partition's final
netlist and DEF are the same files as release 2.0's (P42), byte for byte.

::

    SIGNOFF PASS fbd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fbd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    insertion target flat sink range                          0.262 ns, limit 0.600 ns: PASS
    [ir] part + top: 0.851% at full load, 1.063% at 1.25 times (limit 2.00%)
    signoff: PASS

S38 read setup +0.104 ns and hold +0.070 ns, 177.20 mW in sign-off's
workload (release 2.0: 174.67 mW), no DRC item (2,228 s) and a static drop
of 0.443%. The mutant draw left one survivor, ``free_found`` never reset,
as before. Every own check passed: flat timing +0.104 ns and +0.061 ns
(func), +0.690 ns and +0.061 ns (shift); top registers at a mean of
3.012 ns; idle and partial-load power 7.5% and 30.7% of 105.513 mW; flops
behind gates 98.79%; every scan chain out after its length (the top's four
clk chains 1,186, 1,186, 1,186 and 1,184 flops); ``make merge-cost`` with
the arch case at both depths.

After the run, ``make handoff`` in the same clone wrote both levels' views
and read them back (manifest release 2.1 at 19366af, 04:32:54 to 04:35:11 UTC),
and ``make pin-map spare-table`` wrote the pin map (unchanged) and the
spare tables (the top's 92 groups). Not done: the integration notes'
other figures of the top (clock insertion, scan chains, routing lengths,
tap currents, static drop, instance counts), which remain release 2.0's
and name its run.

.. list-table::
   :header-rows: 1

   * - Run
     - Top cells
     - Band
     - After tree stage
     - After global route
     - Routed
   * - Release 2.0 (T52)
     - 285,654 um2
     - 44.3%
     - -0.972 ns
     - +0.066 ns
     - +0.194 ns
   * - T53, attempt 3
     - 392,930 um2
     - 61.1%
     - -1.205 ns
     - +0.055 ns
     - -0.514 ns
   * - T56
     - 403,258 um2
     - 63.0%
     - -0.431 ns
     - -0.001 ns
     - +0.104 ns
