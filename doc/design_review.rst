Bianca-FBD design review
========================

The plan was read by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second reading later added cases D1 to D5.
Cases L1 to L3 were found by sign-off and probe runs on the layout, and each
changed the power grid or the constraints of the plan. Cases E1 to E5 come
from the reading of the plan of release 1.1, the programmable idle closing
built as an ECO on the released top (its scripts stay at that release's
commit). Cases F1 to F5 come from the reading of the plan of release 2.0,
the production base layers with spare cells and a designed clock
distribution. Cases G1 to G3 were found by tests written from the
specification after that reading. G1 and G2 changed the RTL of release 2.0,
and G3 that of release 2.1. G4 came from a reading of G3's change.
Each row gives the failing case, its severity, the fix in the specification
or the reason for none, and the test or run that covers it. Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A register access meets pixel traffic on one bank word. A read of
       column 509 issued on port A just after the last read of a line lands
       on the write-back of column 509 on port B, and the macros have no
       conflict handling.
     - High
     - Bank accesses are granted only when no pixel is in the partition's
       pipeline, no line start is pending and every write-back has drained.
       Top SRAM accesses wait for an idle labeler. Every SRAM wrapper asserts
       that its ports never address one word in one cycle.
     - ``regs`` and ``flush`` runs with the wrapper assertions on
   * - R2
     - The four partition root gates cover only about 65% of the flops, since
       the merge queues alone hold 900 to 1,800 flops.
     - High
     - The top gates each queue entry on its write, the labeler, the eject
       queue, the edge registers, the configuration registers and the AHB
       slave. Only pointers, valid bits, marker registers, line-state
       counters and synchronizers run free.
     - Gated-flop count script, from the first synthesis
   * - R3
     - SRAM contents survive a reset, so stale label state leaks labels and a
       bank word with a tiny variance never recovers.
     - Medium
     - The in-use state of every label is held in reset flops, and every
       label SRAM word is written before it is read, so no sweep is needed.
       A learn line, requested by software, is the first line after a core
       reset.
     - ``resets`` and ``learn`` runs, four-state simulation
   * - R4
     - A reset of one side in the middle of a register transfer corrupts the
       held address, data or read data.
     - Medium
     - The held registers of the handshake have no reset. The fabric side
       captures read data on the acknowledge. A core reset gives ERROR.
     - ``resets`` run, with each reset asserted in every cycle of a read and
       a write
   * - R5
     - A closing root gate freezes a partition output strobe, and the
       ungated queue then writes the same run on every edge.
     - Medium
     - The gate enable covers every output strobe, and each strobe is cleared
       by a clocked edge before the gate closes.
     - Formal proof on ``part_ctrl``, ``partial`` run
   * - R6
     - The four top SRAMs do not fit the west half of a 320 um spine.
     - High
     - One row of the four SRAMs along the south of a 400 um spine.
     - Top floorplan and its global placement
   * - R7
     - A lane does not fit a 150 um channel.
     - Medium
     - Channels of about 230 um set from the lane's synthesized area.
     - Partition global placement and its placed timing
   * - R8
     - The top grid never reaches the top SRAMs' Metal4 supply pins.
     - High
     - Horizontal Metal5 straps over each top SRAM, joined to the spine's
       TopMetal1 straps.
     - Top grid and IR-drop checks
   * - R9
     - Five taps per edge and five taps per rail in all give very different
       drops.
     - Medium
     - Five taps per rail in all (three north, two south) are assumed.
     - Top IR-drop check from those taps
   * - R10
     - Clustered runs overflow the merge queues, and a closing pause at the
       line boundary fills them.
     - High
     - The specification states the labeler's rate and the burst that the
       chosen depth absorbs. ``det_line_ready`` falls when two lines are
       open. The workload run prints the drop counters.
     - ``overload`` and ``workload`` runs
   * - R11
     - A full merge queue has no room for the end-of-line mark.
     - Medium
     - A run is written only while two entries are free, and at most two
       lines are open, so the mark always fits.
     - ``overload`` run
   * - R12
     - An eject carried the belt position of the closing line, which a pause
       can make far past the object.
     - High
     - A belt-position queue keeps each open line's position, and an eject
       takes that of the blob's last line. Idle closing ends blobs when no
       line follows.
     - ``pause`` and ``idle`` runs
   * - R13
     - The high-pixel rule applied to each half of a run across a partition
       edge shrinks or drops an object depending on where it lies.
     - Medium
     - Edge runs are always emitted, and the top applies the rule to the
       joined run.
     - ``edges`` run
   * - R14
     - The cell ceilings in the limits are twice the estimates.
     - Low
     - No change. The estimates are tracked by the cell counts of each
       synthesis.
     - Cell counts recorded at each synthesis
   * - D1
     - An edge run without a high pixel joins two blobs before the rule can
       reject it.
     - High
     - Edge runs are held back and labeled at the end of the line, after the
       rule has been applied to the joined run.
     - ``edges`` run, model test of the same scene
   * - D2
     - A column whose variance decays to zero reads as a foreign body for
       ever after the first small drift.
     - High
     - ``VAR_MIN`` is a floor applied at every write-back and by the learn
       line.
     - ``learn`` run
   * - D3
     - After a core reset in mid-traffic, the next line is learned with
       product on the belt, and those columns never recover.
     - High
     - ``det_line_ready`` stays low after a core reset until software
       requests a learn line, with the belt empty.
     - ``resets`` and ``learn`` runs
   * - D4
     - The next line's edge runs overwrite those that the boundary unions
       still need.
     - High
     - The whole end of a line, boundary unions included, completes before
       any run of the next line is labeled.
     - ``edges`` run with a backlog at the line boundary
   * - D5
     - ``det_line_ready`` can fall too late for the receiver to hold back the
       next line.
     - Medium
     - A ``det_sol`` in the two cycles after ``det_line_ready`` falls is legal
       and accepted. The merge queues and line bounds allow for it.
     - ``protocol`` run
   * - L1
     - The top's 40 um TopMetal1 supply bands have no slit, which the kit
       requires in TopMetal1 wider than 30 um (Slt.c). Sign-off run S6 marked
       all four.
     - Medium
     - Each band is drawn in the grid stage as two 17.5 um strips with a
       5 um gap, the strip count and width taken from the band height and
       the kit's rule.
     - Sign-off DRC, TopMetal2 spacing and IR-drop checks on the rebuilt top
   * - L2
     - Gates are charged by long wires before any diode is joined. The kit's
       deck, counting only diodes joined on or below the charged layer, read
       11 gates of the first release build (S19) at 200.1 to 273.6 against
       200, while sign-off and the router read them under 200. The router's margin
       option had no effect on the kit's cumulative rules, nets rerouted by
       the last repair round had no antenna round after it, and the router
       does not count the SRAMs' own Metal2 from a pin to its gate.
     - Medium
     - Both levels repair with the kit's antenna ratios held to 80%, in every
       routing stage and after every routed repair, and each SRAM input pin
       whose ratio by the router's count exceeds 75 gets a diode beside the
       SRAM, in the partition in a slot of the first row that placement
       keeps free for it.
     - Sign-off antenna check, and the stricter deck run on the rebuilt
       partition and top. On the layout of S23 and S24 it marked one gate,
       inside a partition bank at 223.0, whose pin diode had been legalized
       about 40 um from the pin in a full row. The partition now reserves the
       first row beside each bank's pin edge for these diodes, and the deck
       marks no gate of either level over 200 (P31 and T37, the release
       build)
   * - L3
     - The constraints set no transition limit, so clock and data pins are
       held only to the 2.5 ns edge of the cell tables, about 30% of the
       period, and an SRAM clock pin could be driven past the 0.595 ns to
       which it is characterized.
     - Medium
     - Clock pins are limited to 0.4 ns and data pins to 1.5 ns in both
       modes at both levels, and the trees are sized to 0.3 ns at the slow
       corner.
     - Sign-off electrical check, and ``make clock-slew`` at every clock-tree
       pin in each mode and corner
   * - E1
     - With release 1.0's equality test kept, a value written below the
       running count waits for the 20-bit count to wrap. ``IDLE_CLOSE`` =
       60,000, the belt stops after line *N* at *T*, and 4,224 is written at
       *T* + 40,002: the closing comes about 8.7 ms later, and a second object
       over the same columns joins the still-open blob.
     - High
     - The closing starts when the count is at least ``IDLE_CLOSE`` and no
       line is open, and the count stops at the value in force, so it never
       wraps. A value at or below the count closes as soon as it is compared,
       in the second cycle after the write.
     - ``idlewrite`` run (the 60,000 and 4,224 case, writes of the running
       count and the count less one, a held count raised), on the patched
       RTL and on the ECO's final netlist (sign-off's gate-level runs);
       passed in the release run's sign-off S32
   * - E2
     - Release 1.0 compares a count that restarts two cycles after
       ``det_sol`` with 4,222. Compared directly with the register, the reset
       value closes at *T* + 4,226, and compared with ``IDLE_CLOSE`` - 2,
       values 0 and 1 wrap. The release 1.0 case generator keeps 56 cycles or
       more from the threshold, so neither is seen.
     - High
     - The count is loaded with 2 at ``line_accept``, so it counts cycles
       since ``det_sol``, and values 0 to 2 close as soon as no line is open.
       With the reset value the closing comes in the same cycle as in
       release 1.0.
     - ``spacing`` run (spacings ``IDLE_CLOSE`` - 3 to ``IDLE_CLOSE`` + 4 at
       the reset value, and - 1 to + 1 at 6,000), ``slowbelt`` run, and the
       values 0 to 2 in ``idlewrite``, on the patched RTL and the ECO's
       final netlist; passed in S32
   * - E3
     - The new register's clock gate would drive its 20 flops with no tree,
       over the fanout limit of 8 and, with about 55 fF of pins and 30 to
       50 fF of wire, at 0.42 to 0.69 ns of slew at the slow corner against
       the 0.4 ns clock-pin limit.
     - High
     - The ECO stage gathers the 20 flops beside the gate and puts three
       sg13g2_buf_4 under it, each with at most 8 flops of its group. The
       gate and the new count flops join released clock nets that keep
       under 8 sinks: the gate a net that already clocks clock gates, the
       flops nets that already clock flops.
     - Sign-off's fanout and slew checks and ``make eco-clock-slew`` on the
       ECO top: S32's electrical check passed, and the release run's
       ``eco-clock-slew`` read 0.226 ns at worst of 5,387 clock pins
   * - E4
     - Copying only the cones of the registers that the patch touches misses
       ``idle_flush``, which feeds the labeler's clock-gate enable and flush
       request. The old decode of ``idle_count == 4222`` stays, and blobs
       still close 4,224 cycles after each line.
     - High
     - ``eco/region.py`` compares the released and patched netlists: every
       register, clock gate or macro input whose next-state function
       differs, back to the nets that a proof shows equal in both. The
       labeler's state, idle_closing, eol_real, edge_cursor and clock-gate
       enable are among its endpoints, and the old decode is swept.
     - Sign-off's equivalence check on the ECO top, and the ``slowbelt`` run
       on the ECO's final netlist; both passed in S32
   * - E5
     - With ``keep`` limited to ports, pins, pin order, outline and
       placement, the added clock cells and a leaf that gains sinks show
       under no kept item, and an ``except`` entry for the new gate names
       nothing.
     - Low
     - ``clock_tree`` is kept too. The ``except`` list is written by
       ``eco/frozen_except.py`` from the ECO stage's reports: the cells that
       the stage swept and the clock-tree cells that it added, which a first
       run's failure list printed by the same names. The script stops if a
       swept cell is not dead by the region's own count.
     - Sign-off's frozen check on the ECO top (S32, 7 of 7 with 333
       exceptions), and ``make eco-frozen-list``, which wrote the same list
       from the release run's reports
   * - F1
     - A spare group of 25 tied inputs (15 on its gates, 10 on two scan
       flops) from one tie-high and one tie-low cell gives a tie net of 13 to
       23 loads against the kit's fanout limit of 8, and the flow is told
       not to repair spares. Spare flops with their clock tied low are
       unclocked registers for the timing checks, about 50 at the top and 25
       in each partition. Sign-off's electrical and constraint checks fail at
       both levels, and so does ``--early`` in CI.
     - High
     - Each tie cell drives at most eight inputs (two tie-low and one
       tie-high cell a group). Spare flops hang on the level's register
       clock, so the tree builder gives each a leaf of at most eight sinks,
       take their data low and their reset high, and are stitched into the
       level's scan chains.
     - The floorplan check (tie fanout, clocking, chains), ``--early`` on
       both placed levels with the spares in (P34, T39, and CI), sign-off's
       structure, constraint, electrical and equivalence checks on the routed
       partition with spares (P35), and the scan shift run through every
       chain in ``make signoff``
   * - F2
     - The flat range target of 0.60 ns has no share for the partition.
       Release 1.0's partition flops span about 2.16 to 2.72 ns at the slow
       corner (0.56 ns), and with 0.10 ns of pin spread the range is 0.66 ns
       before any top register counts, found only after both builds.
     - Medium
     - The partition has its own range target, at most 0.40 ns at the slow
       corner over its flops and banks, read on the routed partition before
       the top is built. The top's registers fall inside the partitions'
       window.
     - ``make part-latency-flow`` on the routed partition (C3: 0.237 ns),
       and ``make clock-targets`` flat on the routed top
   * - F3
     - The top's tree stage writes a fixed partition insertion (2.37 ns
       slow, 1.06 ns fast) into the views that it balances to. A partition
       brought down to about 1.9 ns leaves the top's registers 0.47 ns late
       at slow, so the flat range and the 4.0 ns mean fail, the ``pix_sol``
       path to the root gates loses 0.47 ns of setup, and the short run paths
       into the merge queues lose about 0.2 ns of hold at fast.
     - Medium
     - The top's tree stage takes the partition's mean insertion at each
       corner from the partition's latency reports of the same build, and
       stops if one is missing.
     - The top's tree stage log, which names the figures that it read, and
       ``make clock-targets`` on the routed top
   * - F4
     - About 300 spare cells spread for 150 um coverage leave 2 or 3 groups
       (4 to 6 flops, no clock gate) beside the configuration registers. The
       only fix so far (release 1.1) needed 29 registers, a clock gate and a
       20-bit compare in that place, so spares sized from spacing alone
       cannot take a fix of the one class that the project has seen.
     - Medium
     - The specification states the class of fix that the spares cover and
       derives the count from it and from the spacing. Groups beside
       register banks hold a scan clock gate, and four groups stand within
       150 um of each bank. A change of release 1.1's size is stated as an
       all-layer change.
     - The spare report of the floorplan check (count, kinds, and the
       nearest group for every unit and bank), in CI and ``make signoff``,
       and ``make part-check-case``, which fails without the groups beside
       the partition's control
   * - F5
     - The plan named the project's 0.4 ns slow-corner limit for the tree,
       but sign-off holds every register and macro clock pin to 150 ps at the
       typical corner (about 0.23 ns at slow), and at the top the partition
       clock pins are register clock pins. A designed branch built to 0.3 ns
       at slow ends at about 0.195 ns typical and fails.
     - Medium
     - Sign-off's 150 ps at the typical corner is the binding limit on sink
       pins. Every branch ends in a buffer beside its partition pin, and
       every delay stage is followed by a buffer. The project's clock slew
       script reads the sink pins at the typical corner too.
     - Sign-off's clock check on both levels (C3: 35 ps at the partition's
       sinks) and ``make clock-slew`` at the slow and typical corners, with
       ``make clock-slew-case``
   * - G1
     - One partition sends 61 runs of two pixels 7 columns apart, and the
       next line 60 runs of five pixels, each joining two of them. Each run
       costs 6 cycles by the specification, but a run that reaches a label
       that the run before it joined under another root stopped the list
       scan for a lookup in ``u_uf`` and took 10, so 12 runs were dropped
       at ``MERGE_QUEUE_DEPTH`` 4 (3 at 16) and the object came out as 13
       ejects.
     - High
     - The labeler holds the current root of every label in a register map
       beside the list scan (specification, Blob labeling), so such a run, a
       chain of them and a union of two roots cost the stated cycles, with no
       lookup in ``u_uf``.
     - ``make merge-cost`` at depths 4 and 16 (the case above, a chain, a
       union and the arches of G3), the bench's ``labels`` run
   * - G2
     - ``hresetn`` rises 1 ns after an ``hclk`` edge, and a master that the
       same reset held starts a read at the next edge. The slave is held by
       its synchronized reset for two more edges, so the read completed with
       a zero-wait OKAY and data 0, and a write sampled at the second edge
       completed with OKAY and no effect.
     - Medium
     - An address phase sampled at either of the two edges after the
       release gets the two-cycle ERROR response from two flops without
       reset, which settle at the first edges with the bus idle. The
       interface document states the response and when the outputs settle
       in reset.
     - The bench's ``resets`` run (the read at the first edge with a write
       behind it, a read at the second edge, and the check in every cycle
       of a reset), and its in-reset check from all-ones and random starts
   * - G3
     - Sixteen nested arches in one partition hold labels 15 down to 0, and
       one run joins every left leg, which leaves a chain of 15 parents in
       ``u_uf``. The 16 runs under the right legs each cost 5 cycles by the
       specification, but release 2.0 kept the roots of only the eight most
       recent demotions beside the list scan, so the legs of labels 9 to 15
       waited 25 to 37 cycles for a lookup through the chain:
       ``RUN_DROPS1`` read 29 at ``MERGE_QUEUE_DEPTH`` 4 (16 at 16), and the
       new blobs behind them were lost.
     - High
     - The register map of G1 holds every label's root, whatever the number
       of demotions in the line and the length of the chain, and the
       flattening reads it too.
     - ``make merge-cost`` (the arch case) at depths 4 and 16
   * - G4
     - The root map of G3 adds about 118,000 um2 of cells to the top, whose
       outline is fixed at RTL freeze. The plan held the spine's band to a
       placed estimate under 50%, and the map takes it to 61% to 63%, so
       the floorplan stage stopped.
     - Medium
     - The floorplan stage stops above 65% (specification, Top). The band
       was judged at global route before the limit moved: trial T53 routed
       globally without overflow at 61.1%. Placed far from the labeler, the
       map's nets to the in-use flags then crossed the band over the SRAM
       row and overflowed it (T55), so the demoted flags stay beside the
       in-use flags and only the map's one-hot, union and root nets leave
       it.
     - The floorplan stage's report in every top build; global route of
       the release run (no overflow)
