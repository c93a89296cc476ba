Bianca-FBD verification
=======================

Bianca-FBD is checked against a reference model written from the
specification (*Bianca-FBD specification*) and the interface document
(*Bianca-FBD interface*). The model turns each case into a tape of stimulus
and expected results, and the self-checking testbench drives the tape into
``fbd_top`` and compares what comes out of the ports. Every expected eject,
register value and bank word on a tape comes from the model, so the bench
itself holds no copy of the algorithm.

This document describes the bench of release 2.1, whose RTL holds the
programmable idle closing of release 1.1 and the labeler's root map. The
bench has twelve runs, three of them for the idle closing (``slowbelt``,
``spacing`` and ``idlewrite``).

Reference model
---------------

The model (``model/fbd_model.py``) is plain Python. It works one pixel at a
time in the partitions and one run at a time in the labeler, and it has no
notion of cycles, with one exception: the idle count. For every accepted
line it reproduces exactly:

* the bank words of every column and energy (mean, shift and variance),
  including the learn line, the ``VAR_MIN`` floor and missing pixels,
* the runs that each partition emits, with the 62-run limit and its drop
  count,
* the joined edge runs and the high-pixel rule applied to them,
* blob labeling with 8-connectivity, label allocation and label drops,
* closing at the end of the next line and idle closing,
* every eject with its fields and its place in the eject order,
* ``LINE_COUNT``, ``EJECT_COUNT``, ``LABEL_DROPS``, ``ERR_SOL``,
  ``ERR_STRAY``, ``ERR_MISSING``, ``RUN_DROPS`` (limit drops only) and the
  configuration and control registers, ``IDLE_CLOSE`` included.

The idle count and the start of an idle closing are modelled cycle by cycle
(``IdleTimer``), as the specification states the rule. A written value
passes through one stage and is compared from the second cycle after the
write, as in the registered compare of the RTL. Given the cycle in which a
line ends and the cycle and value of each ``IDLE_CLOSE`` write, the model
gives the cycle, counted from the line's ``det_sol``, in which the closing
starts. The generator takes every closing time from it, so with
``IDLE_CLOSE`` at its reset value every release 1.0 case is written again
unchanged.

The model does not predict anything that depends on cycle timing. These are
merge-queue drops, the waveform of ``det_line_ready``, ``LABELER_BUSY``, the
label numbers themselves, and the contents of the top SRAMs once the labeler
has used them. The number of label drops in a line does not depend on the
order in which the labeler takes runs from the four queues, but which runs
lose their label does. When label requests from more than one partition meet
an exhausted pool, the generator therefore follows the line in six orders
(each partition first, and by arrival in both directions) until idle closing
empties the labeler, and refuses the case if any eject or counter differs
between them. Bank words after power-up are unknown to the model, and a case
that would score or read one is refused.

Run ``python3 model/test_model.py`` to check the model against hand-worked
examples. It covers a pixel's score and filter update worked from the
formulas, a variance decaying to the floor, a U-shaped blob that merges, an
object across a partition edge with high pixels on one side only, an edge
run without a high pixel between two blobs, diagonal touches across an edge,
label exhaustion with one partition short of labels, the same drop count in
every run order with all four partitions short, idle closing and a learn line
with missing beats. For the idle count it checks the register's reset value
and width, the outcome of a ``det_sol`` in each cycle from three before to
four after the start of a closing, writes below, equal to and just above
the count that the compare sees two cycles after the write (the 60,000 and
4,224 example among them), the old value still in force in the cycle of a
write and the next one, the values 0 to 2 written before and after the
line's end, a count held by a smaller value and raised again, one closing
for one silence, and a slow belt with ``IDLE_CLOSE`` raised and at its
reset value.

Test plan
---------

Each case is written to ``tests/cases/NAME.hex`` and is selected with
``+test=NAME``. The sign-off command allows twelve runs, so a run can name
several cases separated by commas (``+test=partial,idle``). The bench then
runs them one after the other, with both resets asserted between two cases.
Run ``python3 model/gen_cases.py`` to write all cases again. The generator
is deterministic, so the files change only when the model or a case changes.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - A learn line and 40 back-to-back lines of a noisy belt with eleven
       bodies, some below ``MIN_AREA``, one exactly at it, two that merge
       and three across partition edges. The bench measures
       ``line_cycles`` and the activity for power.
     - Throughput, R10 (no drops at full load), R13
   * - ``partial``
     - Twelve lines in one slot of four, 2,112 cycles apart. Idle closing
       does not run between them, so a body that spans several lines stays
       one blob. It runs once after the last line.
     - R5, idle closing, partial-load activity
   * - ``idle``
     - Lines with open blobs, then 4,000 and 3,000 idle cycles. A body that
       spans the idle period is ejected as two blobs.
     - Idle closing, R12
   * - ``flush``
     - Lines with random gaps. At five random points the design is drained
       and bank words and counters are read and compared with the model.
     - R1, Burch-Dill flushing of the pixel pipeline
   * - ``regs``
     - Reset values, field masks, read-only and unlisted addresses, the
       learn request, every memory window, bank writes between
       back-to-back lines that change the next line, counter clears, and
       SRAM contents kept over a core reset. With ``MIN_AREA`` at 1, an
       edge run and 63 interior runs in partition 3, where the dropped
       63rd run is the top of a body that is ejected without it.
       ``IDLE_CLOSE`` reads 4,224 and ignores ones written above its field.
     - R1, R3, register map, the 62-run limit
   * - ``learn``
     - Learn line values, variances decaying to ``VAR_MIN``, a slow drift
       that the mean follows, a column that sticks once the floor is
       removed, and a second learn request with missing beats. Then
       pixels at and one past both thresholds of variances from 1 to
       4,294,967,295 in both energies of every partition, written
       through the bank windows. The bank words show the low test, and
       with ``MIN_AREA`` at 1 the ejects show the high test.
     - D2, D3, the threshold compares
   * - ``protocol``
     - A ``det_sol`` too early, one while not ready, stray beats, missing
       beats inside a body, and a ``det_sol`` in the first and the second
       cycle after ``det_line_ready`` falls. Then 65,600 stray beats, so
       that ``ERR_STRAY`` saturates, and a clear.
     - D5, protocol errors, counter saturation
   * - ``overload``
     - Bursts of one-pixel runs at every second column: 3 and then 4 in a
       row in all four partitions at once, 7 and then 8 in a row in each
       partition alone. Runs spread evenly at the spacing that the labeler
       just keeps up with, and below it. Then 32 clustered runs per
       partition and 255 runs per partition. No eject is expected. Then
       the bench's own core reset after run drops (see reset checks).
     - R10, R11, the absorbed burst, counters cleared by a core reset
   * - ``edges``
     - Bodies across each partition edge, high pixels on one side only,
       diagonal touches and a near miss, an edge run without a high pixel
       between two blobs, edge runs in consecutive lines with a backlog
       of runs at the line boundary, a run across a whole partition with
       a diagonal touch below it, and a body across the whole belt for 33
       lines, whose area and high count saturate.
     - R13, D1, D4, eject field saturation
   * - ``pause``
     - A blob followed by a pause of 300 cycles and one followed by 3,000
       cycles, then blobs closing on every line at full load.
     - R12
   * - ``labels``
     - A line with 63 interior runs in partition 1 is sent with ``MIN_AREA``
       at 1, so that a run past the 62-run limit would show as an eject. A
       sweep of 34 lines then reaches the root map entry of every label from
       1 to 255. In each of seven batches, one-pixel dots of the line before
       the bars, and dots ahead of the bars, hold the labels below the bars.
       Each bar goes on as a leg, and a newer blob with a lower label starts
       beside the leg. The test line joins a head blob to the first leg of
       each partition, each leg to its blob and each blob to the next leg, so
       that every label is joined as a root, demoted under one of the labels
       0 to 6, reached as demoted by the next run of its partition and freed
       by the flattening. One batch uses all 256 labels, so a label that a
       flattening fails to free leaves a bar without one. The generator takes
       the sweep's runs in arrival order, as the labeler does, and refuses
       the case unless every batch's bars take their planned labels. After
       idle closing, 168 one-pixel blobs are opened in one line (runs 12
       columns apart in every partition), and 112 new runs and a joined edge
       run then ask for labels with 88 free. ``LABEL_DROPS`` must read 25 in
       every order. ``MIN_AREA`` stays above one pixel, so the dropped runs
       change no eject. Four bodies, one across a partition edge, are then
       ejected. Three blobs are joined in one line, twice, so that a later
       run reaches the oldest blob after two unions. With ``MIN_AREA`` at 1,
       five scenes then reach demoted labels. In every region an interior run
       joins the run in slot 63, whose blob crosses the partition edge and
       has been joined to another blob earlier in the line (in region 3 the
       run ends at column 2,047 and goes on alone). Eight arches, two in each
       partition, are each joined to the blob between their legs in one line,
       one after the other, and each right leg is reached before the next
       union. An arch in partition 0 is joined in the same way after its left
       leg has been written, and twelve unions follow in that line before the
       flattening reaches the leg. The next line goes on from the flattened
       leg and puts a run of its own in the gap beside it. Two scenes then
       make a run reach a label in the scan cycle after the union that
       demoted it, while the root map still gives that label as a root. In
       partition 0 it is slot 63, the right arm of a U whose left arm the run
       has just joined under a lower label. In partition 1 it is an outer
       arch's leg, whose root is the inner arch that the run has just joined
       under a new blob. The labeler must take that label as the run's own
       root, or the blob's area is counted twice. Then bodies in all four
       partitions while the bench reads the top memory windows throughout
       each line. Next, dots of two lines hold labels 0 to 227, and a blob
       with label 228 ends in two runs. The closing walk frees the label at
       the first run and must pass over the second, so the blob is ejected
       once. Last, three blobs in partition 3 fall in label from left to
       right, with label 193 in the middle. One line writes a run with the
       left label, joins the left blob to the middle one and the middle one
       to the right one, and makes 13 more unions, so the flattening must
       give that run the right blob's label, which the left label reached
       through label 193.
     - Label exhaustion and recycling, the root map entry of every label,
       a pending demotion, window accesses against the labeler, a label
       freed during the closing walk, a label moved by two unions
   * - ``resets``
     - A fabric reset with a body on the belt, a core reset with a body
       half seen, and both resets together, each followed by a learn line
       and fresh bodies. The bench adds its own reset sweeps, a fabric
       reset while a bank write waits for the line in flight, and each
       reset with its clock stopped, as at power-up. Its register checks
       after each reset include ``IDLE_CLOSE``.
     - R3, R4, D3
   * - ``slowbelt``
     - A body over seven lines 8,000 cycles apart, with ``IDLE_CLOSE`` at
       10,000. No closing may start between the lines, and the body is
       ejected once, with its area and seven lines, by the closing exactly
       10,000 cycles after its last line. Then a body at the same spacing
       with the reset value, where a closing starts exactly 4,224 cycles
       after every line and each line is a blob of its own, ejected only
       when it reaches ``MIN_AREA``.
     - Programmable idle closing, E4
   * - ``spacing``
     - Two blobs, then a line over them exactly ``IDLE_CLOSE`` - 3 to
       ``IDLE_CLOSE`` + 4 cycles later at the reset value, and
       ``IDLE_CLOSE`` - 1 to ``IDLE_CLOSE`` + 1 at 6,000. Before
       ``IDLE_CLOSE`` the blobs go on and no closing may start. From
       ``IDLE_CLOSE`` on, the closing starts in exactly that cycle and the
       line starts new blobs. At ``IDLE_CLOSE`` + 4 the line is rejected
       and counted in ``ERR_SOL``.
     - E2, the spacing table of idle closing
   * - ``idlewrite``
     - The register's reset value, width and read-back. With a body open
       and ``IDLE_CLOSE`` at 60,000, a write of 4,224 40,000 cycles after
       the last line, writes of the running count and the count less one,
       and writes 700 above the count and of 5,000 at 3,000 cycles. The
       same columns then start a new blob. Then ``IDLE_CLOSE`` at 0, 1 and
       2 with lines 1,500 cycles apart, each line a blob of its own. Then
       the count held by a write of 100 while a line that closes 168 blobs
       is still open, and 3,000 written, from which the held count goes
       on. Last, a core reset while the count runs with a blob open, with
       ``IDLE_CLOSE`` read in the first cycle after the release. The blob
       is lost, and the next closing comes 4,224 cycles after a line.
     - E1, E2, the register, a write against the held count, a core reset
       in the idle count

The number of lines, tape words and expected ejects of each case is printed
by the generator.

Exact cases
~~~~~~~~~~~

Every case except ``overload`` is exact, so its ejects and counters must
match one for one. The generator keeps such a case within the timing that
the model cannot see and refuses it otherwise:

* No run may find its merge queue full. The generator serves the four
  queues round robin at the run cost of the specification (3 cycles for a
  run, one more for each run of the previous line that it joins or that the
  list scan passes over), and refuses a line in which a queue would hold
  three runs. This keeps one queue entry spare. ``regs`` sends 64 runs from
  partition 3 in one line, and ``labels`` sends runs 12 and 18 columns
  apart from every partition.
* The generator takes the end of the line before as 16 cycles, plus 5 for
  each run of that line and 7 for each blob that it closes. This is at or
  above the end-of-line costs that the specification gives (merge queues)
  for the fixed part, for the runs whose blob goes on and for the blobs
  closed, but the generator leaves out the edge runs and the flattening.
  The 300 cycles of slack below cover them in the closing window. The queue
  check has no such margin, so a queue can still overflow behind a line
  with many edge runs or unions. That would show in the ``RUN_DROPS``
  counters, which every exact case reads against the model.
* The model applies a ``MIN_AREA`` write at once, while the labeler compares
  with it when it closes a blob at the end of a line. A case must therefore
  wait for ``QUIET`` before it changes ``MIN_AREA`` behind a line that
  closes blobs. The generator does not check this.
* The model gives the first and the last cycle in which the idle closing
  after a line can start. Its line is taken to end between two cycles after
  its last merge-queue write (cycle 526 after ``det_sol``) and 300 cycles
  after the labeler estimate above. A line that follows the last accepted
  line from 56 cycles before that window to 344 cycles after it, or by an
  unknown time, must give the same ejects and counters whether idle closing
  ran before it or not. Earlier lines are taken to come before idle closing
  and later ones after it. At the reset value of ``IDLE_CLOSE`` the band is
  4,168 to 4,568 cycles.
* A line with an exact start (flag [7]) comes a given number of cycles after
  the previous ``det_sol``, which must be that of an accepted line. The
  generator places it against the closing window from the model and
  refuses it inside the window. A line in the cycles after the start of a
  closing is rejected only in the specification's fourth cycle and with at
  least two blobs open, so that the closing walk lasts longer than the
  two-cycle grace of ``det_line_ready``.
* An ``IDLE_CLOSE`` write after the last accepted line must give a single
  outcome over every cycle in which the core can perform it: a closing in
  the second cycle after the write, one in a fixed cycle after the write's
  data phase, or one in a fixed cycle after ``det_sol``.
* A core reset in mid-traffic comes after a line whose closing and the one
  before it issue no eject, because those could still be queued.
* ``STATUS`` is read in full only after ``QUIET``. While a line may be open,
  only ``LEARNED`` and a low ``LINE_READY`` are checked.

A tape compares each read under the mask that the model gives. The mask
leaves out the bits above the fields of the configuration registers and
counters, the bits above ``[25:0]`` of a run list entry and ``[8:0]`` of a
``u_uf`` entry, and ``[31:30]`` of a blob entry's high word. ``IDLE_CLOSE``
is read in full.

The bench itself checks every read that ends with OKAY, from a tape or from
its own sequences, for the bits that the interface document specifies to
read 0 (sections Configuration and status registers, and Memory windows).
These are the bits outside a register's listed fields, every bit of an
unlisted address and bits 31 to 16 of a ``u_uf`` read. The other window
bits outside the fields keep what a window write gives them, so they are
not checked. At the end of each case the bench prints how many reads it
checked.

Reset checks
~~~~~~~~~~~~

After the tape of ``resets`` the bench runs its own reset sequences, which
need no model because each ends in an object of known size or in known
register values. One more follows the tape of ``overload``, whose lines
already drop runs in every partition.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Sequence
     - Expected outcome
   * - Core reset alone, from memories filled with random words, and
       both resets, each at a random point of random lines and reads
     - The first access after the release gets OKAY, or ERROR only within
       2 ``clk`` and 4 ``hclk`` cycles of it. Registers read their reset
       values, and a new object is ejected exactly.
   * - Fabric reset while the core labels an object
     - The object is ejected unchanged, and the configuration is kept.
   * - Fabric reset while a bank write waits for the line in flight
     - The write is abandoned, the next read returns ``ID``, and the word
       holds either its old value or the written one. Its column is
       missing from the line, so the line itself leaves it alone.
   * - ``det_sol`` and an AHB read in the first cycle after each reset
     - The line is counted in ``ERR_SOL`` and ``ERR_STRAY`` after a core
       reset and accepted after a fabric reset. After a fabric reset the
       read is taken at the first rising edge of ``hclk`` and gets the
       two-cycle ERROR, and the next read returns ``ID``.
   * - Each reset in every 6 ns step of a register read and write
     - Every outcome that the interface document allows for a transfer
       that meets a reset, and nothing else.
   * - Core reset with ``clk`` stopped, ``det_sol`` at the second and
       third rising edges after the release
     - ``ERR_SOL`` reads 1, because the core leaves reset on the second
       edge and sees only the third.
   * - Fabric reset with ``hclk`` stopped, a write address phase driven
       before the first rising edge
     - The write is taken at the first edge and gets the two-cycle ERROR,
       so ``cfg_hready`` is low at the second edge and the phase is
       cancelled there. ``VAR_INIT`` keeps its value.
   * - Core reset alone for 80 ns at the end of ``overload``, after a learn
       line, two lines of one-pixel runs in every second column (one with a
       missing beat), a ``det_sol`` too early and a closing line, with
       ``MIN_AREA`` at 1
     - Before the reset every counter but ``LABEL_DROPS`` reads above 0,
       each ``RUN_DROPS`` about 490. After it ``LINE_COUNT`` and every
       counter read 0 and the configuration reads its reset values.
   * - Fabric reset of at least 80 ns with ``hclk`` running, released 1 ns
       after a rising edge, with a read of ``ID`` taken at the first edge
       and a write of 0x1010 to ``K_LOW`` held behind it. Then the same
       reset with the first edge idle and a read at the second.
     - Both reads get the two-cycle ERROR. The write is taken at the third
       edge, gets OKAY, and ``K_LOW`` then reads 0x1010.

The bench drives the bus as a master that ``hresetn`` also holds. It drives
``IDLE`` from the moment ``hresetn`` falls and may start a transfer at the
first rising edge of ``hclk`` after it rises. Two checks follow the AHB-Lite
section of the interface document in every run:

* Every transfer that the slave takes at the first or second rising edge
  after ``hresetn`` rises must end with the two-cycle ERROR: ``cfg_hreadyout``
  low and ``cfg_hresp`` high in the first cycle, both high in the second. The
  reset sweeps and the first reads after a fabric reset meet this case about
  130 times in ``resets``.
* In every cycle of a fabric reset with the bus idle, ``cfg_hreadyout`` must
  be high from the first rising edge of ``hclk`` and ``cfg_hresp`` low from
  the second. The two flops that refuse transfers at the release have no
  reset, so from a start of all ones the response is still ERROR after the
  first edge. The check is therefore run from all ones and from random
  starts as well (see mutants and coverage).

Merge cost check
----------------

``make merge-cost`` holds the labeler to the run cost of the specification
(merge queues) in Icarus, with ``MERGE_QUEUE_DEPTH`` at 4 and at 16, the ends
of the accepted range. The bench (``tests/merge_cost_tb.v``) learns the
belt, sets ``MIN_AREA`` to 1 and ``IDLE_CLOSE`` to 0xFFFFF, and sends lines
3,000 cycles apart with runs in partition 1 alone (the arch case adds
holders in partition 3 and sends its arch lines 1,500 cycles apart). Each
case ends with an empty line that closes its blobs. A case passes when ``RUN_DROPS1`` and
``LABEL_DROPS`` stay 0 and every eject matches in order.

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 28

   * - Case
     - Runs under test
     - Cost and spacing
     - Expected ejects
   * - main
     - 60 runs, each joining two one-blob runs of the line before, the
       first of which the previous run has already joined under a root
     - 6 cycles, 7 columns
     - One blob, columns 516 to 937, area 422, 2 lines
   * - chain
     - 45 runs over four lines, where a run reaches a label that two
       earlier runs of its line have put two parents away from its root
     - 6 cycles, 6 columns
     - 15 one-pixel blobs after the second line, then 15 blobs of area 41
       over 4 lines
   * - union
     - 31 runs, each joining two roots that nothing in the line has joined
     - 7 cycles, 7 columns
     - 31 blobs of area 7 over 2 lines
   * - arch
     - 16 nested arches in partition 1 take labels 15 down to 0 as 15
       holder blobs in partition 3 end one by one. One run of line T joins
       every left leg and demotes the arches in a chain of 15 parents; then
       16 runs under the right legs, and 30 new two-pixel blobs
     - 19 cycles for the long run; 5 cycles, 6 columns under the legs;
       3 cycles, 4 columns for the new blobs
     - The arches as one blob, columns 520 to 747, area 3,356, 33 lines;
       30 blobs of area 2; each holder j at columns 1796 + 6j and
       1797 + 6j, area 60 - 4j, 30 - 2j lines

The bench reads ``RUN_DROPS1`` after every line and prints one result line
for each case and depth. It counts the arch scene's own pixels and fails the
case if they differ from area 3,356 over 33 lines. The union case fails once
its spacing is one column below its cost. Before the labeler held every
label's root, the arch case failed at both depths: ``RUN_DROPS1`` read 29 at
depth 4 (the arches' eject had area 3,352, and 3 of the 30 new blobs came
out) and 16 at depth 16 (14 of the 30).

Case tape format
----------------

A tape is read with ``$readmemh`` into an array of 32-bit words, one word a
line, with ``//`` comment lines. A record starts with a header word that
holds the opcode in bits 31 to 24 and an argument in bits 23 to 0. Every case
stays under 1,000,000 words.

.. list-table::
   :header-rows: 1
   :widths: 6 9 25 30 30

   * - Op
     - Name
     - Argument
     - Words that follow
     - Bench action
   * - 0x01
     - LINE
     - Flags: [0] wait for ``det_line_ready`` before ``det_sol``, [1] a
       missing-beat mask follows, [2] ignore the 528-cycle spacing, [3]
       ignore ``det_line_ready``, [4] grace start, [5] grace start one
       cycle later, [6] read the top memory windows during the line, [7]
       exact start
     - Gap, belt position, 16 mask words if [1] (bit c%32 of word c/32 set
       means beat c is missing), then 2,048 pixel words (beat c, lane q at
       index 4c+q, value {energy 1, energy 0})
     - Wait at least the gap in idle cycles after the last beat of the
       previous line and, unless [2], 528 cycles after its ``det_sol``.
       With [7], drive ``det_sol`` exactly the gap in cycles after the
       previous ``det_sol`` instead, and fail if that cycle has passed.
       Drive ``det_sol``, ``belt_pos`` in the next cycle, then 512 beats
       with ``det_valid`` low on missing beats.
   * - 0x02
     - IDLE
     - Cycles
     -
     - Idle cycles with every ``det_*`` input low
   * - 0x03
     - WRITE
     - Address [15:0]
     - Data
     - AHB write, expect OKAY
   * - 0x04
     - READ
     - Address [15:0]
     - Expected, mask
     - AHB read, expect OKAY and equal values under the mask
   * - 0x05
     - QUIET
     - Maximum cycles
     -
     - Poll ``STATUS`` until ``LINES_OPEN`` and ``LABELER_BUSY`` are 0,
       then wait 64 cycles. Fail on timeout.
   * - 0x06
     - EJECT
     - 0
     - Position, {col_last, col_first}, {area, 4'b0, lines}, high
     - Expected eject. All are queued at the start in tape order, and every
       eject on the port must match the next one.
   * - 0x07
     - SYNC
     - 0
     -
     - Wait until every earlier EJECT has been seen on the port
   * - 0x08
     - RESET
     - [0] ``rst_n``, [1] ``hresetn``, [2] first read, [23:8] its address
     - Low time in ns, expected value if [2]
     - Assert the chosen resets for that time, then release. With [2],
       read the address in the first ``hclk`` cycle after the release and
       expect the value with OKAY, or ERROR only within 2 ``clk`` and 4
       ``hclk`` cycles of the release.
   * - 0x09
     - STRAY
     - Cycles
     -
     - Drive ``det_valid`` high with random data
   * - 0x0A
     - RANGE
     - Address [15:0]
     - Lowest, highest
     - AHB read, expect OKAY and a value from lowest to highest, unsigned
   * - 0x0B
     - TOTAL
     - Address [15:0], count [23:16]
     - Lowest, highest
     - Read count registers from the address in steps of 4, expect OKAY
       and a sum from lowest to highest
   * - 0x0C
     - CLOSE
     - Flags: [1:0] anchor (0 the last ``det_sol``, 1 the last write, 2 the
       last write's data phase), [2] no closing, [3] wait
     - Low, high (signed cycles from the anchor)
     - Expect the next idle closing to start from the anchor plus low to
       the anchor plus high. For the last write, low counts from its data
       phase and high from its end. With [2], expect no closing to start
       there. With [3], wait until this is decided.
   * - 0x0D
     - SINCE
     - Address [15:0]
     - Offset (signed)
     - AHB write, expect OKAY. The data is the number of ``clk`` cycles
       from the last ``det_sol`` to the write's data phase, plus the offset.
   * - 0x0F
     - END
     - 0
     -
     - Wait for every expected eject and closing, then print BENCH PASS if
       nothing failed

A grace start (flag [4]) tests the two cycles in which a ``det_sol`` is
still accepted after ``det_line_ready`` falls. The bench waits for
``det_line_ready`` as with flag [0], starts an AHB write of 0 to ``CTRL``,
watches ``det_line_ready`` in every cycle, and drives ``det_sol`` in the
first cycle in which it is low, or in the cycle after that with flag [5].
To drive ``det_sol`` in the same cycle, the bench must sample
``det_line_ready`` after the rising edge and drive ``det_sol`` before the
next one. The model expects the line to be accepted and ``ENABLE`` to read 0
afterwards. The tape then writes ``CTRL`` again.

With flag [6] the bench reads random words of ``u_runs_a``, ``u_runs_b``,
``u_uf`` and ``u_blobs`` back to back from the line start until 400 cycles
after its last beat. Each read must get OKAY, and its value is not checked,
because the labeler owns the contents. The exact ejects of the case show
that no run was lost or mislabeled while a window access waited for the
labeler.

The ejects of one closing come in the order of the leftmost run of each
closed blob in its last line, in global column order. The model writes the
EJECT records in that order.

The bench sees the start of an idle closing on the ports, because
``det_line_ready`` falls exactly two cycles after it. A CLOSE record
therefore needs ``det_line_ready`` high until the closing, and it judges
the first fall after its window opens, even one that came before the record
was read. Cycles are counted at the rising edges of ``clk``. An AHB write
reaches the core at a cycle that the bench can bound but not fix. Its
window starts at the cycle in which the bench drives the write data and
ends at the cycle in which it sees the transfer end. A write of a value at
or below the running count starts a closing in the second cycle after the
write, so it is checked against that window moved two cycles later (about
12 cycles wide). A value above the count is checked against one exact
cycle. The SINCE record writes the count itself, which is the only way for
the bench to write a value near a count that moves every cycle.

Note that the width of that window hides a compare that acts one cycle
early. The interface document does not give the cycle in which a write is
performed, so no test of the ports can fix it. The model tests check the
two-cycle offset, and the bench checks that the closing falls inside the
window.

In ``overload`` the tape holds no EJECT record, because every blob there is
one pixel wide and below ``MIN_AREA``, so any eject fails the run.
``LABEL_DROPS`` and ``EJECT_COUNT`` read 0 in the burst sections. Bursts are
sent 2,500 cycles apart, so that the previous line has been closed, and
alternate lines move them by 32 columns, so that no run joins one of the line
before. The counters follow from the absorbed bursts and the spacing rule
that the specification states for a queue depth of 4:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Section
     - Bursts or runs
     - Expected ``RUN_DROPS``
   * - 3 in a row, all four partitions
     - 21
     - 0 in every partition
   * - 4 in a row, all four partitions
     - 21
     - 0 to 21 in each, 21 to 84 summed
   * - 7 in a row, one partition alone
     - 6 per partition
     - 0 in every partition
   * - 8 in a row, one partition alone
     - 6 per partition
     - exactly 6 in every partition
   * - Runs 16 columns apart, then 16 apart between those of the line before
     - 25 and 25 per partition
     - 0 in every partition
   * - Runs 12 columns apart after an empty line
     - 26 per partition
     - 0 in every partition
   * - Runs 12 columns apart between those of the line before
     - 25 per partition
     - 1 to 25 in each
   * - 32 clustered runs per partition, six lines
     -
     - 1 to 192 in each
   * - 255 runs per partition, six lines
     -
     - 1,158 to 1,530 in each

With all four partitions active, a run costs 3 cycles over an empty previous
line and 4 when it passes over one run of the line before, so 12 and 16
columns are the spacings at which the labeler just keeps up. A spacing of 12
over a line of runs is clearly below the rate, and each partition must lose
some runs there, because the labeler serves the queues round robin. The
spread sections keep to 50 runs per partition over two lines, so that labels
never run out. In the last section the lower bound is the number of runs
past the 62-run limit and the upper bound is every run that the partitions
found.

Mutants and coverage
--------------------

The bench is judged by the sign-off command, which you run from the
project's root:

.. code-block:: sh

   signoff run signoff/fbd_top.toml --only lock,design,bench,mutants -j 4
   signoff run signoff/fbd_part.toml --only lock,design,bench,mutants -j 4
   signoff run signoff/fbd_top.toml --only coverage -j 4

In CI at commit 89148b9 the twelve runs took 22.4 s of simulation together
(sign-off's figure ``rtl_simulation_s``), of which the three idle-closing
runs took 6.0 s. Repeated bench runs on the same machine gave 16 to 22 s.
The partition has no bench of its own, so its mutants are judged by the
same runs through the top, with every instance of ``fbd_part`` mutated.
The partition is the same in both releases, and its figures below are those
of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - ``fbd_top``
     - 29 of 30
     - 20 of 20
     - ``free_found`` without its reset
   * - ``fbd_part``
     - 28 of 30
     - 18 of 20
     - the root clock gate's clock inverted, ``served`` stuck at 1 in
       ``busy``, ``issue`` and ``served`` without their resets

Every run also passes from all ones and from random starts, which the
mutant check tries first, so its runs start from all ones. A register that
has lost its reset then reads all ones wherever a run reads it before
writing it. The core reset at the end of ``overload`` catches a lost counter
reset from any start, because every ``RUN_DROPS`` has counted when the
reset comes. You can repeat the starts of gate-level simulation on the RTL
with the bench that sign-off builds, by adding ``+verilator+rand+reset+1``
(all ones) or ``+verilator+rand+reset+2 +verilator+seed+N`` (random) to a
run's command line.

No test of the ports can catch these survivors:

* ``free_found`` in ``top_label`` is loaded on every edge of the labeler's
  clock and is first used when a run's scan ends, several edges after the
  labeler starts, so its reset value is never read.
* With the cell's clock inverted, the whole partition moves to the falling
  edge of ``clk``. In a simulation without delays this only shortens the
  partition's latency by one cycle, which no port shows. The timing checks
  on the netlist would fail instead.
* ``busy`` in ``part_mem`` only opens the partition's root clock gate, so
  holding it high costs power and changes no output.
* ``issue`` and ``served`` are loaded on every edge, and the partition's
  reset is released two edges after the pin. Without their own reset they
  are cleared by the first edge, while the rest of ``part_mem`` is still in
  reset and before any request can cross the handshake.

Coverage reaches 100% of the lines (1,035 of 1,035) and 99.8% of the
branches (469 of 470). The branch that is never taken is the ``scan_mode``
bypass in ``reset_sync``. The bench checks the functional mode and holds
``scan_mode`` at 0 in every run, so the bypass is left to the scan shift
simulation. No code is excluded from coverage.

The drawn mutants do not touch the idle count or ``IDLE_CLOSE``. The
twelve runs were therefore also checked against faults planted one at a
time in the new logic. Every fault below but the first fails at least one
run. The release 1.0 runs that fail are ``regs`` and ``resets``, which read
``IDLE_CLOSE``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Runs that fail
   * - Compare not registered, so a written value is compared from the
       cycle after the write
     - None. The closing comes one cycle earlier, still inside the window
       in which the bench bounds the write.
   * - Count compared for equality with ``IDLE_CLOSE``
     - ``idlewrite``
   * - Count loaded with 0, so the closing comes two cycles late
     - ``slowbelt``, ``spacing``, ``idlewrite``
   * - Count loaded with 0 and compared with ``IDLE_CLOSE`` - 2
     - ``idlewrite`` (values 0 and 1 wrap)
   * - Closing when the count is above ``IDLE_CLOSE``, not at it
     - ``slowbelt``, ``spacing``, ``idlewrite``
   * - Closing not held off by ``line_accept``
     - ``spacing`` (``IDLE_CLOSE`` - 1)
   * - Register read back on 16 bits
     - ``idlewrite``
   * - Reset value 4,225
     - ``regs``, ``resets``, ``spacing``, ``idlewrite``
   * - Writes to ``IDLE_CLOSE`` lost
     - ``resets``, ``slowbelt``, ``spacing``, ``idlewrite``
   * - ``IDLE_CLOSE`` read as 0
     - ``regs``, ``resets``, ``idlewrite``
   * - Count running on past ``IDLE_CLOSE`` instead of stopping
     - ``idlewrite`` (the held count)

The drawn mutants need not touch the bits that read 0, so the runs were
also checked against a 1 planted in one such bit at a time, each in a copy
of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Runs that fail
   * - ``STATUS`` bit 3 reads 1
     - all twelve
   * - ``CTRL`` bit 2 reads 1
     - ``learn,protocol``, ``overload``, ``regs``, ``resets``
   * - ``K_LOW`` bit 16 reads 1
     - ``overload``, ``regs``, ``resets``
   * - ``u_uf`` read bit 16 is 1
     - ``labels``, ``regs``
