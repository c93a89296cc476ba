Bianca-FBD release notes
========================

Release 2.1
-----------

Release 2.1 mends the labeler's run cost in every case: a run that joins a
blob which earlier runs of the line have joined under other roots costs
the cycles that the specification states, however many labels were
demoted and however long the chain of parents in ``u_uf``. Release 2.0
kept that cost only where a record of its eight latest demotions, the
partition's last joined entry or a slot-63 run held the label, and looked
every other demoted label up in ``u_uf``. Its release run, ``make
signoff`` at commit 19366af, ended in
``signoff: PASS``: SIGNOFF PASS for ``fbd_part`` (S37) and ``fbd_top``
(S38), and every check of the project's own. The run is described in the
run record "Release 2.1 build" and listed in *Bianca-FBD runs*.

What changes for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ports, registers and memory windows are those of release 2.0.
- Runs spread at the spacing that the specification states are no longer
  dropped when they join blobs whose labels earlier runs of the line have
  demoted. In release 2.0, sixteen nested arches joined by one run dropped
  29 runs of the next ones at ``MERGE_QUEUE_DEPTH`` 4.
- The labeler holds the root of every label in 1,793 flops behind 255
  clock gates of their own, so the top has about 118,000 um2 more cells and
  its spine band is at about 63% (release 2.0: 44%). The outline is
  unchanged.
- The partition is rebuilt from unchanged sources and equals release
  2.0's.
- ``make handoff`` wrote both levels' views from the release run's build
  and read them back (manifest release 2.1).

Release 2.0
-----------

Release 2.0 is a new base for both levels. It keeps the function of release
1.1, now in the committed RTL, and adds what a later metal-only fix needs:
spare cells at both levels and a designed clock distribution. It also
mends two faults of release 1.1 that tests written from the specification
found. Its release run, ``make signoff`` from an empty build folder at
commit eb551f3 (1 h 50 min 16 s at 8 threads), ended in ``signoff: PASS``:
SIGNOFF PASS for ``fbd_part`` (S35) and ``fbd_top`` (S36), and every check
of the project's own. The run is described in the run record "Release 2.0
third build" and listed in *Bianca-FBD runs*. ``make handoff`` wrote the
views of both levels from that build and read them back.

What changes for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ports and registers are those of release 1.1, with ``IDLE_CLOSE`` at
  0x03C.
- An AHB transfer whose address phase is sampled at the first or second
  rising edge of ``hclk`` after ``hresetn`` rises gets the two-cycle ERROR
  response and is not performed. Release 1.1 completed it with a zero-wait
  OKAY and no effect. Repeat such a transfer. The rule to start no transfer
  before the second edge is gone.
- The labeler keeps the run cost that the specification states when a run
  joins a blob that an earlier run of the same line has joined under
  another root, where one of the labeler's root records holds the label
  (release 2.1 keeps it in every case). There, runs at the stated spacing
  are no longer dropped and objects no longer split. Release 1.1 took 10
  cycles for such a run instead of 6.
- Both levels hold spare groups for metal-only fixes. The integration notes
  list them (Spare cells), with the class of fix that they cover in the
  specification.
- The partition's clock latency falls from a mean of 2.363 ns to 1.783 ns at
  the slow corner, over a range of 0.253 ns instead of 0.565 ns. The top
  balances its registers to the partition's latency report of the same
  build, so the partition's timing views and the top must come from one
  build.
- The partition's power in sign-off's workload falls from 42.22 mW to
  41.23 mW.
- Each routed repair round of the top trims its clock tree on the extracted
  wires, so that every register and SRAM clock pin of the top is clocked
  inside the partitions' window. The four partition clock pins get the same
  buffer in front of them where the top would otherwise come late. The
  top's registers are reached at a mean of 2.954 ns at the slow corner, and
  every sink of both levels between 2.802 and 3.070 ns.

Release 1.1
-----------

Release 1.1 makes the idle closing time programmable. The new register
``IDLE_CLOSE`` (0x03C, bits [19:0], reset 0x0000_1080) holds the number of
``clk`` cycles after the last accepted ``det_sol`` at which the labeler
closes every open blob, when no line is open. With its reset value the
design behaves as release 1.0 to the cycle. Raise it on a slow belt: below a
line rate of about 28.4 kHz release 1.0 closes every blob between two lines,
so one object is reported as a series of one-line blobs, each usually under
``MIN_AREA`` and so never ejected. The largest value, 1,048,575 cycles,
covers line rates down to about 115 Hz.

Notes for software:

* A written value is compared from the second cycle after the write. A value
  at or below the count reached then closes at once (when no line is open),
  and a value above it when the count gets there. The count never wraps.
* Values 0 to 2 close the blobs after every line whose next line comes
  later than the labeler's end-of-line work; values below the line spacing
  split objects as release 1.0 does on a slow belt.
* ``ID`` still reads 0x4642_0001. Release 1.0 reads 0 at 0x03C and ignores
  writes there, so software can tell the releases apart by writing and
  reading ``IDLE_CLOSE``.
* No boundary case of the new bench runs showed a fault that release 1.0
  also has.

The layout is an ECO on release 1.0's top: the partition, its views and
every released cell of the top keep their places. It is the layout of run
X9 (sign-off S32), built with release 1.0's partition and top (S30, S31) by
``make signoff`` from an empty build folder at commit 2eea5c9 (20:37 to
00:34 UTC, 3 h 56 min 42 s of wall time at 8 threads), which ended in
``signoff: PASS``: SIGNOFF PASS for ``fbd_part``, ``fbd_top`` and
``fbd_top_eco1``, the frozen check included, and every check of the
project's own on the partition and on the ECO top. The run is described in
the run record "Release 1.1: the idle-closing ECO on the released top"
(section "Release run") and listed in *Bianca-FBD runs*. Later commits
change documents and run records only.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Partition, every check of the sign-off command
     - SIGNOFF PASS, 29 checks; figures equal to release 1.0's
     - S30
   * - Release 1.0's top, the ECO's start
     - SIGNOFF PASS, 30 checks; figures equal to release 1.0's
     - S31
   * - ECO top, every check of the sign-off command, frozen included
     - SIGNOFF PASS, 31 checks
     - S32
   * - Setup and hold, ECO top
     - +0.104 ns slow, +0.034 ns fast (release 1.0: +0.195 ns, +0.045 ns)
     - S32
   * - Cells added, removed, resized, moved; nets rerouted
     - 1,008 (ceiling 1,081), 301, 0, 0; 2,399
     - S32
   * - New bench runs (slow belt, spacings around ``IDLE_CLOSE``, writes
       against the running count, resets) on the final netlist
     - pass
     - S32 (gate-level runs)
   * - Scan shift, flat timing, power figures, summed IR drop, clock-tree
       transition, TopMetal2 spacing, gated flops, run latency and SRAM
       enables, on the ECO top or the patched copy
     - every check passes
     - ``make signoff`` of S30 to S32

Both timing margins fell from release 1.0's. The setup path starts at the
labeler state, which now also drives the new labeler logic; the hold path
ends on the blob SRAM's data pin behind a buffer that the ECO put on a
released net whose transition the new wires beside it had raised over the
limit. The run record explains both.

The stricter copy of the kit's antenna deck, which sign-off does not apply,
marks no gate of the ECO top's GDS (partitions merged) over 200 (a probe
after the release run, in the run record).

Power of release 1.1, from the ``make signoff`` run's power figures on the
ECO top (standard cells at the slow corner): full load 109.46 mW, partial
load 33.46 mW (30.6%, limit 40%), idle 7.89 mW (7.2%, limit 15%); whole
design at full load 223.52 mW slow and 272.95 mW typical. Sign-off's own
power run reads 181.05 mW for the whole workload at typical (release 1.0:
180.88 mW), and the project's run of the same workload 180.70 mW (-0.2%).

Hand-off views of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` takes the top's views from the ECO top (``fbd_top_eco1``
and its sign-off S32) and the partition's from release 1.0's partition
(rebuilt in S30, equal to S28). The top's views keep the name ``fbd_top``;
the manifest names the ECO's stages (``eco-final``, ``eco-gds``) and the
folder they came from. It ran after the release run, in the same build, at
commit f28042b (2eea5c9 with the sign-off row of the ECO top added): 16 views
of each level written, each read back, in 2 min 54 s.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

- The hold margin at the fast corner is +0.034 ns, below release 1.0's
  +0.045 ns, and the setup margin +0.104 ns, below +0.195 ns.
- The ECO's routes added 306 mm of wire (+11.8%); how the growth splits
  between the new nets and the rerouted released nets was not traced.
- The bench cannot tell at its ports a compare that takes a written
  ``IDLE_CLOSE`` one cycle early (verification plan, idle closing).

Release 1.0
-----------

Release 1.0 hands over ``fbd_top``, the foreign-body detection block, with
its four copies of the hardened partition ``fbd_part``, in IHP SG13G2 at
120 MHz. Its layout is that of runs S28 (partition) and S29 (top), built by
``make signoff`` from an empty build folder at commit 700ed18 (08:07 to
10:02 UTC, 1 h 55 min of wall time at 8 threads). The sign-off command gave
SIGNOFF PASS to both levels, and every check of the project's own passed on
the same build. The runs are described in the run record "Guard slots, the
top's repair rounds and the release build" and listed in *Bianca-FBD runs*.
Release 1.1 changes no input of release 1.0's flow stages.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Partition, every check of the sign-off command
     - SIGNOFF PASS, 29 checks
     - S28
   * - Top, every check of the sign-off command
     - SIGNOFF PASS, 30 checks
     - S29
   * - Setup and hold, partition
     - +0.169 ns slow, +0.031 ns fast
     - S28
   * - Setup and hold, top
     - +0.195 ns slow, +0.045 ns fast
     - S29
   * - Scan shift, flat timing, power figures, summed IR drop, routed
       utilization, clock-tree transition, TopMetal2 spacing, gated flops,
       run latency and SRAM enables
     - every check passes
     - ``make signoff`` of S28 and S29

The stricter copy of the kit's antenna deck, which sign-off does not apply,
marks no gate of either level over 200 (probe on the release GDS, run record
above).

The RTL is unchanged since its freeze at commit afee9e5.

Hand-off views
~~~~~~~~~~~~~~

Build the views with ``make handoff`` after ``make signoff``. The target
runs no flow stage. It writes ``build/handoff/fbd_part`` and
``build/handoff/fbd_top``, each with the GDS, the logical and physical
netlists, the LEF abstract with antenna figures on every signal pin, the
Liberty models at the slow, typical and fast corners, the SPEF of each
corner, the SDC of each mode and corner and a manifest of checksums, and it
reads every view back before it writes the manifest. The integration notes
describe each file (Hand-off views). It ran after release 1.0's run and read
every view back.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Load
     - Whole design, slow (mW)
     - Standard cells, slow (mW)
     - Standard cells against full load, slow
     - Whole design, typical (mW)
   * - Full
     - 223.37
     - 109.32
     -
     - 272.78
   * - Partial
     - 61.86 (estimate)
     - 33.32
     - 30.5% (limit 40%)
     - 75.49 (estimate)
   * - Idle
     - 7.80
     - 7.77
     - 7.1% (limit 15%)
     - 9.53

The figures come from the ``make power-figures`` run of the release build
on the netlists and wires of S28 and S29, with the activity of the testbench
runs ``+test=workload``, ``+test=partial`` and ``+test=idle``. The
partial-load whole-design figures are estimates, because they take the
SRAMs' energy per clock edge from full load. Sign-off's own power run reads
180.88 mW for the whole workload run at typical, and the project's run of
the same workload 180.53 mW (-0.2%).

What is open
~~~~~~~~~~~~

- The partition's hold margin is +0.031 ns at the fast corner, below the
  +0.034 ns of S5, on a scan data input that the routed repair had timed by
  wire-load estimates.
- The routed repair stages time the nets that they add by the library's
  wire-load model, so a round's own reading is optimistic.
- The top's global route stage stopped once with GRT-0232 in a trial at
  6 threads (T33); the cause was not traced.
- The hand-off views were read back in OpenROAD and KLayout, and no
  chip-level LVS or antenna check has been run with them.
