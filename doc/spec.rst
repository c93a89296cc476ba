Bianca-FBD specification
========================

Bianca-FBD finds foreign bodies in the dual-energy lines of an inline X-ray
sorter and tells the valve sequencer which objects to eject. It receives one
line of 2,048 pixels in 512 cycles, scores every pixel against a per-column
background model, joins candidate pixels into runs and runs into blobs, and
issues an eject for every closed blob that is large enough.

The design is built in IHP SG13G2 at 120 MHz as two levels. The partition
``fbd_part`` owns 512 columns and is hardened once and placed four times. The
top ``fbd_top`` holds the four partitions, the ingress fan-out, the merge
queues, the blob labeler, the eject path and the AHB-Lite configuration slave.
Ports and registers are listed in the interface document (*Bianca-FBD
interface*). This document gives the behaviour, the number formats, the
timing and the physical plan.

Data flow
---------

Line protocol
~~~~~~~~~~~~~

The receiver sends one beat per cycle on ``det_data[127:0]``. Beat *c* of a
line carries column *c* of each quarter, so lane *q* (bits 32q+31 to 32q)
holds global column 512q + c. The low energy (energy 0) is in the low 16
bits of a lane and the high energy (energy 1) in the high 16 bits. Pixels
are unsigned 16-bit values.

A line is announced by ``det_sol``, high for one cycle exactly two cycles
before the first beat. If ``det_sol`` is high in cycle *T*, beat *c* is
expected in cycle *T* + 2 + *c*, for *c* from 0 to 511, with ``det_valid``
high. The last beat is in cycle *T* + 513. The next ``det_sol`` may come at
*T* + 528 at the earliest, which leaves the minimum gap of 16 idle cycles
between the last beat of one line and the first beat of the next. Full load
is therefore one line every 528 cycles.

The receiver starts a line only while ``det_line_ready`` is high. Because the
receiver sits across the die and registers ``det_line_ready`` before it
decides, a ``det_sol`` is also legal in the two cycles after
``det_line_ready`` falls, and such a line is accepted. A ``det_sol`` in cycle
*T* is accepted when all of these hold:

* ``det_line_ready`` was high in cycle *T*, *T* - 1 or *T* - 2,
* no line was accepted in cycles *T* - 527 to *T* - 1 since the last core
  reset,
* the core is out of reset.

``belt_pos[31:0]`` is sampled in the cycle after an accepted ``det_sol``
(cycle *T* + 1). That value is the belt position of the line.

Protocol errors
~~~~~~~~~~~~~~~

The ingress never stops on an error. Each error is counted in a saturating
16-bit counter (see the interface document) and handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Error
     - Action
     - Counter
   * - ``det_sol`` while ``det_line_ready`` has been low for three cycles or more
     - The line is rejected. Its beats count as stray beats.
     - ``ERR_SOL``
   * - ``det_sol`` less than 528 cycles after the last accepted one
     - The line is rejected. Its beats count as stray beats, except those
       that fall inside the window of the accepted line.
     - ``ERR_SOL``
   * - ``det_valid`` high outside the 512-beat window of an accepted line
     - The beat is ignored.
     - ``ERR_STRAY``
   * - ``det_valid`` low inside the window of an accepted line
     - The column is a missing pixel. It is not scored, is never a
       candidate, ends any run and is not written back. The line keeps its
       timing.
     - ``ERR_MISSING``

Line readiness
~~~~~~~~~~~~~~

``det_line_ready`` is registered and is high when all of these hold:

* the core is out of reset,
* ``CTRL.ENABLE`` is 1,
* a learn line has been accepted since the last core reset, or one is
  requested (``CTRL.LEARN`` is 1),
* no idle closing is running (see below),
* at most one accepted line is open, or two are open and the later one was
  accepted fewer than 526 cycles ago. A line is open from its ``det_sol``
  until the labeler has finished its end-of-line work.

No line may start within 528 cycles of the last one, so the second case only
keeps ``det_line_ready`` steady at full load, where the labeler finishes the
previous line early in the next. With the two-cycle grace, at most two lines
are open at any time, which bounds the merge queues, the belt-position queue
and the edge registers. After every core
reset ``det_line_ready`` stays low until software requests a learn line,
because only software knows that the belt is empty.

Background model
~~~~~~~~~~~~~~~~

For each energy *e* and each column, the partition keeps a mean, a variance
and a filter shift in two 512x32 two-port banks.

.. list-table::
   :header-rows: 1

   * - Bank
     - Bits
     - Field
   * - mean bank (``u_bank_e0_mean``, ``u_bank_e1_mean``)
     - [23:0]
     - mean, unsigned 16.8 fixed point
   * -
     - [27:24]
     - filter shift *s*, 0 to 15
   * -
     - [31:28]
     - zero
   * - variance bank (``u_bank_e0_var``, ``u_bank_e1_var``)
     - [31:0]
     - variance, unsigned, in pixel units squared

For a pixel *p* (16 bits) of a column with mean *m* (24 bits), variance *v*
and shift *s*, the lane computes:

* the difference *d* = *p* x 256 - *m*, a signed 25-bit value,
* the magnitude *a* = floor(\|*d*\| / 256), 16 bits,
* the square *q* = *a* x *a*, 32 bits,
* the low test: 4 x *q* > *k_low* x *v*, and the high test: 4 x *q* >
  *k_high* x *v*, both on 40 bits.

*k_low* and *k_high* are unsigned 6.2 fixed-point values from ``K_LOW`` and
``K_HIGH``, one for each energy. A pixel is a **candidate** when either
energy passes its low test, and **high** when either energy passes its high
test. A high pixel is always a candidate, because ``K_HIGH`` is at least
``K_LOW`` by software convention. A pixel that is not a candidate is
**background**.

For a background pixel both energies update their column:

* *m'* = *m* + (*d* >>> *s*), arithmetic shift, so the mean stays between
  the old mean and the pixel,
* *v'* = max(*v* + ((*q* - *v*) >>> *s*), *v_min*), with *q* - *v* taken on
  33 bits signed and *v_min* from ``VAR_MIN``,
* the shift is written back unchanged.

A candidate pixel and a missing pixel leave both banks unchanged.

The variance floor matters. Without it, a column that reads the same value
for many lines (a saturated empty belt, say) decays to a variance of 0, and
the first small drift then passes both thresholds. The column would read as
a candidate in every later line and never update again.

Learn line
~~~~~~~~~~

A learn line loads the model instead of scoring. For every present pixel it
writes *m'* = *p* x 256, *v'* = max(``VAR_INIT``, ``VAR_MIN``) and *s'* =
``SHIFT_INIT``. No pixel of a learn line is a candidate, and each partition
emits only its end-of-line mark.

A missing pixel of a learn line leaves its column unlearned, so request
another learn line if ``ERR_MISSING`` rose during it.

The first line accepted while ``CTRL.LEARN`` is 1 is a learn line, and
accepting it clears ``CTRL.LEARN`` and sets ``STATUS.LEARNED``. Request a
learn line only with the belt empty. A learn line over product would load the
product as background, and because candidates never update the model, such a
column would not recover by itself.

Runs
~~~~

Each partition turns its candidate flags into runs: maximal groups of
consecutive candidate columns of one line. A run never crosses a partition
edge. A run is described by its first and last local column (0 to 511) and
its **high count**, the number of high pixels in it.

* A run that touches local column 0 or 511 is an **edge run**. It is always
  emitted, because the high-pixel rule is applied by the top to the run
  joined across the edge.
* Any other run is an **interior run**. It is emitted only if its high count
  is at least 1. At most 62 interior runs are emitted per line, and further
  ones are dropped and counted.

A partition therefore emits at most 64 runs per line, in column order,
followed by exactly one end-of-line mark. The mark carries the number of
interior runs that the partition dropped in that line.

A queue may still be full of line *N* + 1 when line *N* + 2 is accepted.
Line *N* + 2 is accepted only after line *N* has been retired, though, so
the labeler is then taking the runs of line *N* + 1 and frees an entry long
before the mark of line *N* + 2 arrives, 512 cycles later.

Merge queues
~~~~~~~~~~~~

The top keeps one merge queue of ``MERGE_QUEUE_DEPTH`` entries for each
partition. A partition cannot be stalled inside a line, so a run that would
leave fewer than one free entry is dropped and counted. The end-of-line mark
is never dropped: a run is written only while at least two entries are free,
so the one that the mark needs is always there. This needs at most two open
lines, which line readiness guarantees.

Runs lost in a partition's path, by its 62-run limit or by a full queue, are
counted together in ``RUN_DROPS`` for that partition.

``MERGE_QUEUE_DEPTH`` is 4, the depth that brought the top's first synthesis
nearest its cell estimate. A queue then holds three runs and the end-of-line
mark. The labeler serves the queues round robin. An interior run takes 3
cycles, plus one for each run of the previous line that it joins and one for
each run of the previous line in its region that the list scan passes over
to reach it. A run written into an empty queue is taken two cycles later.

The cost is the same when a run joins a blob that an earlier run of the line
has joined under another root, directly or through a chain of such joins,
and when a run unites two roots, because the labeler holds the current root
of every label in registers beside the list scan (see "Blob labeling").

The table gives the runs absorbed in a row without loss when the partitions
emit one run every two columns, with nothing joined or passed over. One
partition alone absorbs 3 x ``MERGE_QUEUE_DEPTH`` - 5 runs.

.. list-table::
   :header-rows: 1

   * - ``MERGE_QUEUE_DEPTH``
     - All four partitions together
     - One partition alone
   * - 4
     - 3
     - 7
   * - 5
     - 4
     - 10
   * - 6
     - 5
     - 13
   * - 7
     - 7
     - 16
   * - 8
     - 8
     - 19
   * - 9
     - 9
     - 22
   * - 10
     - 10
     - 25
   * - 11
     - 11
     - 28
   * - 12
     - 13
     - 31
   * - 13
     - 14
     - 34
   * - 14
     - 15
     - 37
   * - 15
     - 16
     - 40
   * - 16
     - 17
     - 43

Runs spread evenly keep up with the labeler when their spacing in columns is
at least the sum of their costs over the active partitions, for example 16
columns when all four partitions emit runs that each pass over one run of
the previous line.

The end of a line takes about 8 cycles when it has nothing to do. Each run of
the previous line whose blob goes on adds about 5 cycles, or 1 when it
directly follows another run of the same blob, and each blob that it closes
adds about 7, with 1 for each further run of that blob. When two blobs have
joined in the line, the flattening adds about one cycle for every run of the
line. The edge runs are labeled at the end of the line too. Each edge run
held alone adds about 7 cycles and each pair joined across a partition edge
about 9, plus one for every run of the previous line that they join. The
first runs of the next line wait in their queues meanwhile, so a line that
follows a busy one should start with few runs.

Blob labeling
~~~~~~~~~~~~~

The labeler joins runs into blobs with 8-connectivity. A run of line *N*
joins a run of line *N* - 1 when the column ranges overlap or touch at a
corner: [*a*, *b*] joins [*c*, *e*] when *a* <= *e* + 1 and *c* <= *b* + 1.
Two edge runs on either side of a partition edge in the same line are one
joined run.

**Labels.** There are 256 labels. A label is in use or free, and the free
label with the lowest number is taken first. Each label in use has a parent
in ``u_uf``. A label whose parent is itself is a root, and each root owns
one entry of ``u_blobs``: area (pixel count), first and last global column,
first line and high count. When two blobs join, the root with the higher
number takes the other as its parent, and its blob entry is added into the
other's.

**Root map.** Beside ``u_uf``, the labeler holds the current root of every
label in registers (``u_roots``). In the cycle after a union, every label
whose root is the higher root, that root included, takes the lower root, and
the flattening makes every label its own root again. A run therefore finds
the root of each run of the previous line that it joins as the list scan
reads it, however long the chain of parents in ``u_uf`` behind it. Because a
demoted label's root is always a lower label, label *L* needs only as many
bits as *L* itself, which gives 1,793 flops for the 256 labels. A union is
taken into the map a cycle late, so in that cycle a root found equal to the
label that the union demoted is the run's own root, and it starts no union.

**Run lists.** ``u_runs_a`` and ``u_runs_b`` hold the runs of the current
and the previous line, and swap roles at each line switch. Each list is split
into four regions of 64 slots, one per partition. Slot 0 holds the run that
starts at local column 0, slots 1 to 62 hold interior runs in column order,
and slot 63 holds the run that ends at local column 511 when it does not
also start at 0. Each entry holds the run's first column, last column and
label.

**Run phase.** The labeler takes runs from the four queues, round robin over
the queues whose head is a run. An edge run is held in the edge registers. An
interior run is labeled at once:

1. Find every run of the previous line in the same region that it joins, and
   the root of each.
2. If there is none, take a new label. If none is free, drop the run and
   count it in ``LABEL_DROPS``. Otherwise start a blob with the run.
3. If there are roots, join them, and add the run to the surviving root's
   blob.
4. Write the run into the current list with its label.

**End of line.** When all four queue heads are end-of-line marks, the
labeler takes them and finishes the line in this order, before it takes any
run of the next line:

1. *Edge runs.* The held edge runs form joined runs in column order. A joined
   run whose summed high count is 0 is discarded. Each kept joined run is
   labeled like an interior run, with two additions: its parts also join the
   previous line's edge runs diagonally across each partition edge, and all
   its parts get one label. At most one new label is taken for it. Its parts
   go into slots 0 and 63 of their regions.
2. *Flattening.* If any join happened in the line, every run of the current
   list is given the root of its label, and every label that is no longer a
   root is freed.
3. *Closing.* The labeler walks the previous list in region and slot order.
   A label that is no longer a root is freed. A root that received no run in
   this line is closed: its blob is ejected if its area is at least
   ``MIN_AREA``, and its label is freed.
4. *Line switch.* The lists swap, the previous line's belt position is
   retired, and the line is no longer open.

After the end of line *N*, the labels in use are exactly the roots of the
blobs that received a run in line *N*. During line *N*, the labels in use are
those plus every label taken in line *N*, because no label is freed before
the end of the line. A new label can therefore be refused only when the open
blobs and the blobs started in the line reach 256. Which run is refused then
depends on the order in which the labeler takes runs from the four queues,
which follows their timing.

**Idle closing.** Open blobs close at the end of the next line, so with no
next line they would never close. When no line is open and no line has been
accepted for the idle closing time, the labeler runs the end of an empty
line: an idle closing. Every open blob is closed and the previous list is
emptied. A line that arrives later starts new blobs.

Release 1.0 has a fixed idle closing time of 4,224 cycles (eight line
times). The time is well above the 2,112-cycle line spacing of partial load,
so an object keeps one blob there; but below a line rate of about 28.4 kHz
the lines of a slow belt are further apart than that, every blob is closed
between two lines, and one object is reported as a series of one-line blobs.
Release 1.1 takes the time from the register ``IDLE_CLOSE`` (see the
interface document), whose reset value is 4,224, so that a design that never
writes it behaves as release 1.0 to the cycle.

The rule, cycle by cycle, with *I* = 4,224 in release 1.0 and *I* =
``IDLE_CLOSE`` in release 1.1:

* The idle count is the number of cycles since the last accepted
  ``det_sol``. For a ``det_sol`` accepted in cycle *T*, the count is 2 in
  cycle *T* + 2 (one cycle after ``line_accept``) and grows by one in every
  later cycle in which it is below *I*; in cycles *T* and *T* + 1 it goes on
  as before. Once it reaches *I* it stops, so it never wraps. In release
  1.1 it goes on from where it stopped once a larger value written to
  ``IDLE_CLOSE`` is compared (see below), and stays where it is if a smaller
  one is. A core reset
  clears the count. Because a closing needs a line accepted since the reset
  (below), the count's value before that line has no effect.
* An idle closing starts in cycle *C* when, in that cycle, the count is at
  least *I*, no line is open (``LINES_OPEN`` is 0; a line counts there from
  cycle *T* + 2), no ``line_accept`` is high (no ``det_sol`` was accepted in
  cycle *C* - 1), the labeler is idle
  with its merge queues empty, and the previous line was a real line (the
  last line switch was not itself an idle closing, and a line has been
  accepted since the core reset). Without such a line the condition stays
  true and nothing runs, so one silence gives one closing. A memory window
  access to a top SRAM keeps the labeler busy for a few cycles
  (``LABELER_BUSY`` reads 1 meanwhile), so it can delay a closing by as
  much.
* ``det_line_ready`` falls in cycle *C* + 2 and stays low until the closing
  has walked the previous list. It is high again from the cycle after the
  walk's end, if the other conditions of line readiness hold.

So for a line whose ``det_sol`` comes *S* cycles after the last accepted one,
with no line open by cycle *T* + *I*:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Spacing *S*
     - Outcome
   * - *S* <= *I* - 1
     - The line is accepted before a closing can start (its ``line_accept``
       in cycle *T* + *I* holds the closing off), and blobs go on across
       it.
   * - *S* = *I*
     - The ``det_sol`` falls in the cycle *C* in which the closing starts.
       The line is accepted, the closing runs first, and the line starts
       new blobs.
   * - *S* = *I* + 1 to *I* + 3
     - The closing has started, and ``det_line_ready`` is still high or in
       its two-cycle grace, so the line is accepted. Its runs wait in the
       merge queues until the walk ends, and start new blobs.
   * - *S* >= *I* + 4, while the walk runs
     - ``det_line_ready`` has been low for three cycles or more, so the
       ``det_sol`` is rejected and counted in ``ERR_SOL``.
   * - after the walk
     - As for any line: accepted while ``det_line_ready`` allows it; it
       starts new blobs.

The same holds for a ``det_sol`` in each cycle from three before to three
after the start of a closing: one that comes in *C* - 3 to *C* - 1 is
accepted and prevents the closing, one in *C* to *C* + 3 is accepted after
it has started.

In release 1.1 every value of ``IDLE_CLOSE`` has an outcome:

* 0, 1 and 2: the count is never below them, so a closing starts as soon as
  no line is open and the other conditions hold, right after the line's
  end-of-line work. Every blob is then closed after its line whenever the
  next line comes later than that.
* Other values below the line spacing in use close blobs between lines, as
  release 1.0 does on a slow belt: one object is reported as a series of
  one-line blobs, and blobs under ``MIN_AREA`` are not ejected. This is the
  user's choice, not a fault. At full load the next line is accepted before
  the labeler has finished the previous one, so no line is ever closed
  there, whatever the value.
* A written value is compared with the count from the second cycle after
  the cycle in which the write is performed, because the comparison is
  registered, and the earlier value stays in force until then. A value at
  or below the count in that second cycle starts a closing in the first
  cycle from then on in which the other conditions hold. A value above it
  starts one when the count reaches it.
* The largest value, 1,048,575 cycles (8.7 ms at 120 MHz), covers line
  rates down to about 115 Hz.

Ejects
~~~~~~

A closed blob of area ``MIN_AREA`` or more is sent to the eject port with
the belt position of its own last line, which is the line before the one that
closed it. A queue of belt positions, one entry for each open line and one
for the line before them, holds those positions. Each eject is a one-cycle
``eject_valid`` strobe with these fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``eject_pos[31:0]``
     - ``belt_pos`` sampled for the blob's last line
   * - ``eject_col_first[10:0]``, ``eject_col_last[10:0]``
     - first and last global column of the blob
   * - ``eject_area[15:0]``
     - pixel count, saturating at 65,535
   * - ``eject_lines[11:0]``
     - number of lines from the first to the last, modulo 4,096
   * - ``eject_high[11:0]``
     - high pixel count, saturating at 4,095

Ejects of one closing leave in the order of the closing walk, which is the
order of each closed blob's leftmost run in its last line. The labeler
closes at most one blob every two cycles, so each eject goes straight to the
port register and no eject queue is needed.

Clocking and gating
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk`` (core)
     - ``clk``
     - 8.333 ns
     - 250 ps
     - 50 ps
   * - ``hclk`` (fabric, asynchronous to ``clk``)
     - ``hclk``
     - 20 ns
     - 600 ps
     - 50 ps
   * - scan shift
     - ``clk`` and ``hclk``
     - 40 ns
     - 250 ps
     - 50 ps

The only path between the clock domains is the request and acknowledge
handshake of ``top_cdc``. Its request and acknowledge pass through
two-stage synchronizers. The held address, write data and read data are
stable while the far side samples them, so those paths are bounded by a
maximum delay of one ``clk`` period and have no hold check.

Each partition clock runs behind one root clock gate at the partition's
``clk`` port. The gate opens on ``pix_sol`` (the top's registered
``det_sol``), one cycle before the first beat reaches the partition input
register, and on a memory request. It stays open while any pixel,
write-back, run, output strobe or memory access is in flight. Every partition
output valid is a one-cycle strobe cleared by a clocked edge before the gate
closes. In the top, each merge-queue entry is gated on its write, the labeler
on run and end-of-line activity, and the eject register, the belt-position
queue, the configuration registers and the AHB slave on their own activity. Only queue
pointers and valid bits, the marker input registers, line-state counters and
the synchronizers run on the free clock. At least 90% of all flops are behind
a clock gate. Every gate is a ``clock_gate`` wrapper around ``sg13g2_slgcp_1``
with its test enable on ``scan_en``.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The root gate ``u_gate.u_cell`` is the only gate in front of every partition
register and bank. It stays in the band two rows above the ``clk`` pin, where
the floorplan places it, because its enable arrives from the markers at that
pin. A ``sg13g2_buf_16`` beside it drives the trunks, since the scan clock
gate exists in one drive strength only.

The banks fill the west side of the core from the band to the north edge, and
they block Metal1 to Metal4. The gate's sinks therefore fall into three
regions: the band, the energy 0 channel with its mouth, and the energy 1
channel with its mouth. The flow splits the sinks by height (at the middle of
the lowest bank and midway between the two middle banks) and lays one trunk
from the root buffer to a tap at the centroid of each region. The lane trunks
run east along the band and climb the strip 20 um east of the banks. The
band trunk is about 170 um long, the energy 0 trunk 1,120 um and the energy 1
trunk 1,840 um.

Below each tap the tree builder grows its own tree, with at most eight sinks
on a leaf (the kit's fanout limit) and buffers 250 um apart, so that every
level of the tree has its own buffer. The banks' clock pins get a tree of
their own below the same tap. The builder balances no tap against another,
so the flow then measures the mean slow-corner arrival under each root of
the tap trees and delays every root that is more than 0.10 ns earlier than
the latest. A delay stage is a ``sg13g2_dlygate4sd3_1`` (about 0.8 ns with its
buffer), a ``sg13g2_dlygate4sd1_1`` (about 0.45 ns) or nothing, each followed by
a ``sg13g2_buf_16``, placed at the root it delays. The band and the bank trees
take most of the delay, since they are the shortest.

The trunk buffers are spaced by the transition that a stage may leave at the
next buffer's input. The trunk pins are no register or bank clock pins, so
the sink limit below does not bind them, and a stage is held to 0.20 ns at
the slow corner, half of the tree's own limit. A ``sg13g2_buf_16`` at the slow
corner gives an output transition of about 0.022 ns plus 0.375 ns/pF of load,
and its input loads 0.016 pF. The flow estimates clock wires at 2.49 ohm/um
and 0.145 fF/um, which is the lower metals' figure and so the worst a trunk
can be routed on. A stage of length *L* loads its driver with
0.145 fF/um × *L* + 0.016 pF and has an Elmore delay of
*r* *L* (*c* *L* / 2 + 0.016 pF). Its transition at the far end is taken as the
root sum of squares of the driver's transition and 2.2 times that delay.

.. list-table::
   :header-rows: 1

   * - Stage length
     - Load
     - Driver transition
     - Wire delay
     - Far-end transition
   * - 300 um
     - 59 fF
     - 0.044 ns
     - 0.028 ns
     - 0.076 ns
   * - 450 um
     - 81 fF
     - 0.052 ns
     - 0.054 ns
     - 0.131 ns
   * - 600 um
     - 103 fF
     - 0.061 ns
     - 0.089 ns
     - 0.204 ns
   * - 750 um
     - 125 fF
     - 0.069 ns
     - 0.131 ns
     - 0.296 ns

The trunks are therefore cut into the fewest equal stages of at most 600 um.
A longer stage is also faster per millimetre, because a buffer's own delay
(about 0.09 ns) is most of a short stage. The tree below the taps keeps to
250 um between buffers, where a stage ends near 0.06 ns before its loads, so
that a leaf driving eight flops stays well under the sink limit.

The partition's latency is read on the routed partition by
``make part-latency-flow``, one corner per session, and the top's clock tree
stage takes the mean from its reports. The range over every flop and bank
clock pin must be at most 0.40 ns at the slow corner, and the report fails
otherwise.

Transition limits
~~~~~~~~~~~~~~~~~

Every clock pin is held to 0.4 ns of transition and every data pin to
1.5 ns, in both modes at both levels. Sign-off holds every register and
macro clock pin to 150 ps at the typical corner, which is about 0.23 ns at the
slow corner from the kit's buffer tables, so that limit binds the leaves of
each tree. The project's clock slew check reads both: every tree pin at each
corner against 0.4 ns, and every register and macro clock pin at the typical
corner against 0.150 ns. The SRAM clock pins are characterized
up to 0.595 ns at the slow corner. A limit of 0.4 ns keeps a third of that
in hand and stays under 5% of the core period. The clock trees are sized to
0.3 ns, three quarters of the limit, at the slow corner once each tree is
built and again in the routed repairs, so that the routed wires stay under
the limit.

The standard cells are characterized up to 2.51 ns, and their last table
step runs from 1.26 ns. Before these limits, the worst routed data pins were
at 2.29 ns in the partition (reset fanout) and 1.75 ns in the top. A limit of
1.5 ns keeps every data transition near the 1.26 ns point and under 18% of
the core period. The SRAM data pins keep the 0.595 ns limit of their own
Liberty views.

Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~

The top drives the four partition clock pins from a balanced tree of its
own, and taps the same tree for its own registers and SRAMs. The partition
clock pins lie on the partitions' south edges at 1,134.24 um steps (x of
280.80, 1,415.04, 2,549.28 and 3,683.52 um, y of 453.60 um), and the ``clk``
pin is at the middle of the south edge, between partitions 1 and 2. The tree
stage finds the pins by query and places every trunk buffer in the highest
row of the spine, 15.12 um under the pins.

.. list-table::
   :header-rows: 1

   * - Trunk cell
     - Position (x)
     - Drives
   * - ``clock_root``
     - midway between pins 1 and 2 (1,982.16 um)
     - both repeaters
   * - ``clock_repeater_0``, ``clock_repeater_1``
     - midway between the root and each branch (1,415.04 and 2,549.28 um)
     - one branch buffer
   * - ``clock_branch_0``, ``clock_branch_1``
     - midway between pins 0 and 1 and between pins 2 and 3 (847.92 and
       3,116.40 um)
     - two end buffers and the top taps of both quadrants
   * - ``clock_end_0`` to ``clock_end_3``
     - under each partition pin
     - one partition clock pin

Every path from the ``clk`` pin to a partition pin passes the root, a
repeater, a branch and an end buffer, all ``sg13g2_buf_16``, over three
wires of half a partition step (567.12 um) each. The four paths are equal in
cells, wire length and load, so the spread among the partition pins comes
only from legalization offsets and routing detours. The trunk nets carry a
non-default rule of twice the width and spacing of Metal5 (0.40 um and
0.42 um), which halves the wire's resistance. The router has no layer range
for one net, only one for every clock net that drives no register, and the
global route holds those nets to Metal4 to TopMetal1, because the ``clk``
pin itself is on Metal4 under the TopMetal1 supply bands of the south edge.
Every horizontal trunk wire therefore runs on Metal5, and the short vertical
runs between rows and to the pins take Metal4.

The buffer spacing follows from the wire and the transition limits. At the
slow corner, a ``sg13g2_buf_16`` driving one half-step wire and one buffer
ends at about 0.16 ns of transition, the root with two such wires at about
0.20 ns, and a branch with two wires and its six or seven loads at about
0.24 ns. A whole step per buffer would double the wire behind every buffer
and bring the far pins near the project's limit of 0.4 ns, while half a step
keeps every trunk pin well under it and makes every segment the same. Each
end buffer drives only its partition pin over 15 um, so the partition pins,
which are register clock pins for sign-off's limit of 150 ps at the typical
corner (about 0.23 ns at the slow corner), see a sharp edge. The trees below
the taps are sized to 0.2 ns at the slow corner, and a net that the tree
builder leaves with more than 8 loads is split into equal groups, each
behind a buffer of its own.

Beside each end buffer the branch wire also drives the taps of that
quadrant, the span of one partition between the branch and root points. A
tap feeds one group of the top's sinks, built below it by the tree builder
with leaves of at most 8 sinks and buffers every 250 um:

* the free flops of the quadrant (queue pointers, marker inputs and
  synchronizers),
* the clock gates of the quadrant, each with the tree behind it,
* a gate with more than 256 sinks, which gets a tap of its own. Only the
  labeler's gate (1,380 flops and the SRAM clock pins) is that large, and its
  tree spans 2.6 mm of the spine. The root map's 255 gates are gated sinks
  of the quadrant taps like the merge queues' gates, because the tree
  builder would put gates behind the labeler's gate on one tree with its
  SRAM clock pins.

The groups reach their sinks at different depths (about 0.5 ns after the tap
for free flops, 0.9 ns behind a small gate and 1.9 ns behind the labeler's
gate at the slow corner), so each tap is delayed on its own. The SRAM pins
behind the labeler's gate get their own buffer beside the gate, because the
tree builder puts them on a short tree about 0.9 ns ahead of the gate's
flops. The stage reads the partition's latency reports of the same build
(``build/fbd_part/reports/latency_{slow,typ,fast}.txt``, the line of all
sinks) and stops if one is missing. It then adds delay stages after each tap
and after the SRAM buffer until the middle of that group's earliest and
latest arrival lies nearest the middle of the partitions' window at the slow
corner, that is the partition pins' mean arrival plus the middle of the
partition's earliest and latest sink. That middle lies within 0.1 ns of the
partition's mean insertion and equals the mean at its port registers, and
aiming the groups at it keeps the labeler's wide tree inside the window.
Each stage is a delay cell followed by a ``sg13g2_buf_8``, so no delay cell
drives a wire or a sink. A stage gives about 0.71, 0.42 or 0.35 ns at the
slow corner with ``sg13g2_dlygate4sd3_1``, ``sd2`` or ``sd1``, and a stage
of two buffers about 0.25 ns. The longest stages go in while more than one
of them is missing, and the last one or two are the pair that ends nearest
the target, which leaves each group within about 0.1 ns of it. The taps,
stages and trunk are fixed in place and kept from repair.

The placement estimates that the tree stage works from are pessimistic for
the tree's upper nets, which are routed on Metal5 and TopMetal1, and more so
for long ones. Once routed, the taps land 0.1 to 0.45 ns earlier than aimed,
by different amounts, and the labeler's branches spread. Each routed repair
round therefore trims the tree on its extracted wires before it repairs
timing:

#. A stage of an earlier round whose branch now ends after the partitions'
   window gets a shorter first cell. Only that cell and its two short nets
   change.
#. If the top's latest sink still comes after the window, each partition
   clock pin gets the same single ``sg13g2_buf_16`` in front of it, which
   moves the window about 0.1 ns later.
#. Each branch whose earliest sink comes before the window gets a stage
   behind its output, chosen from a buffer or a small buffer or delay cell
   followed by a ``sg13g2_buf_16``. A branch is a tap's first stage, a clock
   gate or a buffer that drives other clock cells, and it is judged whole if
   it fits the window and holds at most 256 sinks, and otherwise branch by
   branch below it. Each candidate is timed in place, by how far it moves the
   middle of the branch's earliest and latest sink.

The window is narrowed by 0.02 ns at both ends, and a stage keeps 0.05 ns
from its late end, because a stage behind the root of 800 of the labeler's
flops came out 0.07 ns longer once routed than its estimate. A stage goes
behind an output, never in front of an input, so that the net above it, and
the other branches on that net, keep their routes. The nets whose pins
change are routed again with the round.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Each
is asserted asynchronously and released through a ``reset_sync``, so the
domain leaves reset on the second rising edge of its clock after the pin
rises. The top releases all four partitions in the same cycle. In scan
modes, ``scan_mode`` bypasses the reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 80 ns
     - Every core register returns to its reset value, configuration
       included. Lines in flight, queued runs, open blobs and queued ejects
       are lost. ``det_line_ready`` and ``eject_valid`` are low during the
       reset and after it until software enables lines and requests a learn
       line. The bank and label SRAMs keep their contents, which are not
       read before they are written again. AHB accesses get an ERROR response
       from the time the fabric side sees the core reset until it sees the
       release, at most 2 ``clk`` and 3 ``hclk`` cycles after ``rst_n`` rises.
   * - ``hresetn`` alone
     - 80 ns
     - The AHB slave and the fabric side of the handshake reset. The core
       keeps running with its configuration. A register access in flight
       when ``hresetn`` falls is performed once, with its own address and
       data, or not at all. An address phase sampled at the first or second
       rising edge of ``hclk`` after ``hresetn`` rises gets the two-cycle
       ERROR response, and the first one after that completes normally.
   * - both
     - 80 ns
     - Both of the above.

The minimum length lets each side see the other's reset through its
synchronizers: 80 ns is four ``hclk`` periods and nine ``clk`` periods. No
port accepts a transfer while the logic behind it is in reset.

The handshake recovers from a reset of either side alone. The fabric side
drops its request at a fabric reset, and the core side clears its
acknowledge at a core reset. A new request is raised only after the fabric
side sees the acknowledge low.

Pipeline and latency
--------------------

Cycles below are counted at the top pins, with ``det_sol`` in cycle *T* and
beat *c* in cycle *T* + 2 + *c*.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle of beat *c*
   * - Top input register
     - *T* + 3 + *c*
   * - Partition input register, with the bank words of column *c* read two
       cycles earlier in their own registers (*k* x *v* follows in two stages
       and is ready for the compare)
     - *T* + 4 + *c*
   * - Difference and magnitude
     - *T* + 5 + *c*
   * - Square, two stages
     - *T* + 7 + *c*
   * - Threshold compares
     - *T* + 8 + *c*
   * - Candidate and high flags of both lanes combined
     - *T* + 9 + *c*
   * - Run end known, for a run ending at *c* (one column later)
     - *T* + 10 + *c*
   * - Run output register of the partition
     - *T* + 11 + *c*
   * - Merge-queue write
     - *T* + 12 + *c*

So a run's last pixel reaches its merge queue 10 cycles after it is at the
pins (limit 12). The write-back of column *c* takes place at most ten cycles
after its read, and column *c* is not read again for at least 526 cycles, so
a bank port never reads and writes one word in one cycle.

Memory access
-------------

Software reaches every SRAM word through the memory windows. A partition bank
access is granted only when no pixel of a line is in that partition's
pipeline, no line is about to start and every write-back has drained. An
access is therefore ordered after the line in flight and before the next one.
At full load it takes place in the gap between two lines. A top SRAM access
is granted only while the labeler is idle. Writing the run lists or the label
memories while lines are open corrupts the labeling, so do so only for test.

Each ``sram_*`` wrapper asserts in simulation that its two ports never
address one word in one cycle, because the kit's model hides such a
collision. SRAM enables are asserted only in cycles with a pixel (a column
of an accepted line), a run, an end-of-line step or a register access.

Scan
----

Every flop is a scan flop. The modes are ``func`` and ``shift``. In
``shift``, ``scan_en`` and ``scan_mode`` are 1. Each chain stays in one
clock domain. Each partition has four chains on ``clk``. The top has four
chains of its own on ``clk`` and one on ``hclk``, and brings every chain to
its pins: ``scan_in[4p+k]`` and ``scan_out[4p+k]`` are chain *k* of
partition *p*, bits 16 to 19 are the top's ``clk`` chains and bit 20 its
``hclk`` chain.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle about 1,150 um wide and 1,610 um tall (1.4
times as tall as wide), sized for 53% utilization on the routed design. All
ports are on the south edge. The four banks form one column on the west
side. Each energy's two banks face each other across a channel of about
230 um: the mean bank is mirrored with its pins up and the variance bank
above it has its pins down. That energy's ``part_lane`` is placed in the
channel, because the read data, square, compare and write-back form one loop
through both banks. Energy 0 is nearer the south edge. A band of about
160 um along the south edge holds the input registers, ``part_ctrl``,
``part_run``, ``part_mem`` and the root clock gate. Signals use Metal1 to
Metal5, and the macros block Metal1 to Metal4. The grid is Metal1 rails
joined to vertical TopMetal1 straps, which are the partition's power pins,
with horizontal Metal5 straps over each bank crossing its Metal4 supply
pins.

Top
~~~

The top is 4,605.60 um wide and 2,135.70 um tall, an outline fixed at RTL
freeze. The four partitions sit in a row, unrotated, with channels of at most
40 um, above a spine of 351.54 um, the whole rows that the outline leaves
under them. Over the SRAM row the spine's band holds the top's cells, with
the growth of scan, tree and repair counted, at about 61% (the floorplan
stage reports the figure and stops above 65%). The labeler's root map fills
the band along its length. The four top SRAMs form one
row along the south side of the spine
under partitions 0 to 2, pins facing north, with the labeler north of them
toward the west edge. Each merge queue sits under its partition's ports. The
ingress pins are on the south edge with lane *q* under partition *q*;
``det_sol``, ``det_valid``, ``det_line_ready``, ``clk`` and ``rst_n`` are at
the middle of the south edge. The AHB, ``hclk``, ``hresetn``, belt-position
and eject ports are on the west edge. Top signals use Metal1 to TopMetal1 and
power uses TopMetal2. Five TopMetal2 taps feed each rail, three on the north
edge and two on the south edge.

Along the north and south edges each rail has a 40 um TopMetal1 band under
the TopMetal2 straps. The kit requires a slit in TopMetal1 wider than 30 um
(rule Slt.c), so each band is drawn as the fewest equal strips under that
width, two strips of 17.5 um with a 5 um gap, and both strips join every
strap above them.

Both levels route with an antenna margin of 20%: the repair sessions hold
every ratio of the kit's antenna rules to 80% of its value, so a net whose
cumulative ratio comes within 20% of the limit of 200 gets a diode beside
each gate that it drives. The router's own margin option scales only partial
ratios, and the kit's rules on the metals are cumulative, so the margin is
set on the rules themselves. An SRAM input pin whose ratio by the router's
count exceeds 75 also gets a diode beside the SRAM, because the kit's deck
adds the SRAM's own Metal2 from the pin to its gate (up to 82.8 of ratio),
which the router does not count. In the partition these diodes go into
slots reserved before placement: locked fill cells hold the first row
beside each bank's input-pin edge, about 11 um from the bank, and a diode
replaces the slot nearest its pin, 13 to 16 um from it, so that the router
joins it on the lowest metals. The kit's deck, counting only a diode that is
joined on or below the charged layer, read gates at up to 273.6 on the
layout routed before these rules, and 223.0 on a bank pin whose diode had
been legalized 42 um away in a full row; a diode beside the gate is joined
on the lowest metal.

Spare cells
-----------

Release 2.0 places spare cells in the base layers of both levels, so that a
later fix of the class below can be made in the metal layers alone. The
spare stage runs after global placement and before the scan chains are
stitched. It finds the units and register banks by their instance names and
the cells by their placed positions, and chooses the group sites from them.

Every group holds the cells below. A group within 150 um of a register bank
also holds a scan clock gate. Every logic input is tied by the group's own
tie cells, each driving at most eight inputs, and every output is left
open. The flops take their data low and their reset high, hang on the
level's register clock (the net behind the root gate in the partition, the
``clk`` port net at the top) so that the tree builder gives each one a leaf
of at most eight sinks, take ``scan_en`` from the buffered net beside them,
and are stitched into the level's chains. The clock gate takes its clock
from the same net, so that the timing checks see a clocked gate rather than
an unclocked latch, and its enable and test enable low, so that it stays
closed in every mode and starts no path. On ``scan_en``, the gate's test
enable had a gating check of its own up to 2 mm from the pin at the top, for
a gate that drives nothing. A fix that takes the gate joins its test enable
to ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Number
   * - ``sg13g2_nand2_1``
     - two-input NAND
     - 1
   * - ``sg13g2_nor2_1``
     - two-input NOR
     - 1
   * - ``sg13g2_inv_1``
     - inverter
     - 2
   * - ``sg13g2_a21o_1``
     - AND-OR
     - 1
   * - ``sg13g2_xor2_1``
     - two-input XOR
     - 1
   * - ``sg13g2_mux2_1``
     - 2:1 mux
     - 1
   * - ``sg13g2_buf_4``
     - buffer of drive 4
     - 1
   * - ``sg13g2_sdfrbp_1``
     - scan flop with reset
     - 2
   * - ``sg13g2_slgcp_1``
     - scan clock gate, beside a register bank only
     - 1
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - tie cells
     - 2 and 1

Class of fix
~~~~~~~~~~~~

The spares cover the fixes in the table. Distances are from a cell's centre
to a group's centre.

.. list-table::
   :header-rows: 1

   * - Fix
     - Where
     - Spares within 150 um
   * - A few gates and up to two flops
     - beside every standard cell of both levels
     - one group
   * - Up to four flops and their gates
     - beside every cell of the labeler, the configuration registers, the
       ingress and the eject path
     - two groups
   * - A new field of up to eight bits with its clock gate and decode, such
       as a configuration field
     - beside each register bank: every clock-gated bank of eight flops or
       more in ``u_regs``, ``u_ingress`` and ``u_eject``, and the bank of
       ``part_ctrl``
     - four groups, each with a clock gate

A change of the size of release 1.1 (29 registers, a clock gate and a 20-bit
compare in one place) is not covered and stays an all-layer change. It needs
15 groups of flops and about 40 gates within reach of one place, and no
register bank has more than seven groups within 150 um.

Count and spacing
~~~~~~~~~~~~~~~~~

The spacing of 150 um is the plan's, and the floorplan check holds each
placed level to it. The stage plans with a smaller reach, because
legalization, repair and the tie cells that repair puts at pins move cells
and groups after the stage. Each signal pin of the level and of its macros
also counts, at the row nearest to it, where repair puts port buffers and
tie cells.

In the partition the stage plans with 140 um, since cells there moved by up
to about 10 um. Each lane fills a channel of about 290 um between its banks
and the channel's east mouth, about 900 um in all. A channel taller than one
disc of 140 um needs two rows of groups, and a row of groups 73 um from the
channel's edge covers about 240 um of its length, so a channel needs at
least eight groups and the band at least four. The control's bank adds up to four, of
which the band's own groups give one or two. The stage, which chooses the
sites greedily from the placed cells, took 31 groups: seven in the band
(four with a clock gate beside ``part_ctrl``) and the others in the two
channels. They hold 7,717 um², 2.6% of the placed partition's standard-cell
area and 0.44 points of its utilization. Release 1.0 routed at 53.22%, 0.78
points under the target's upper bound, so the spares leave 0.34 points for
the repair that they and the new clock tree bring. The first routed trial
(run P35) read 54.01%, 0.01 point over, because its repair after the clock
tree added about 5,900 um² more than release 1.0's.

At the top, the stage plans with 130 um and counts every row of the spine as
well as the cells, because legalization in the crowded labeler moved groups
by up to about 20 um and repair puts repeaters on long wires through the
empty east end. The spine's rows form a band about 340 um tall over
4,500 um. Two rows of groups, each covering half the band, need a group
about every 200 um along each row, about 46 in all. The labeler, the
configuration registers, the ingress and the eject path span most of the
spine and need two groups at every cell, which nearly doubles that count, and
each of their register banks needs four with a clock gate. The stage took 82
groups, 34 of them with a clock gate, holding 21,134 um², 5.8% of the top's
standard-cell area. Every register bank then has four to seven groups within
150 um.

The spare gates, buffers and tie cells and the tie nets are held
(``dont_touch``), so repair, sizing and buffer removal leave them alone. The
flops and the clock gates cannot be held, because the tree builder moves
their clock pins to a leaf and stops on a held instance. They stay intact
because the flow lists ``sg13g2_sdfrbp_2`` as a cell not to use, and only the
spare groups use ``sg13g2_sdfrbp_1`` (repair had sized a spare flop that ends
a chain up to drive the scan output), because ``sg13g2_slgcp_1`` has no other
size, and because no repair removes a flop or a clock gate. Every spare
instance is named ``spare_<group>_<kind>``, so the final netlists list them
by name. The integration notes give the table of groups.

Because the spare gates' outputs have no net, sign-off's structure check
finds no constant output among them, and the sign-off configurations list no
exception for the spares. The spare flops shift nothing into any output
while ``scan_en`` is low, so the equivalence check passes with them in.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (estimate)
     - Flops (estimate)
   * - ``fbd_part``
     - 16,000
     - 1,700
   * - ``fbd_top`` (own cells)
     - 14,000
     - 2,800
   * - All levels
     - 78,000
     - 9,600

RTL freeze
----------

The RTL is frozen at the commit "Close placed timing on the partition and
split two lane adders" (afee9e5), the last change to ``rtl/``. Both levels
had then been placed with their timing met, the partition had passed a whole
sign-off run but for one setup path of 55 ps, and the testbench reached 100%
of lines and 99.8% of branches with every mutant bar met. From here on, a
change to the RTL needs a reason from a report, a review or a failing test,
and its commit states that reason.

Release 2.0 makes the programmable idle closing of release 1.1 part of the
committed RTL (``top_regs``, ``top_ingress`` and ``fbd_top``), with its model,
case generator and bench, and the RTL is frozen again at the commit "Merge
the release 1.1 idle closing into the committed sources". The behaviour is
release 1.1's, and the partition's RTL is unchanged.
