Release 1.1: the idle-closing ECO on the released top (trials X1 to X8, release run X9)
=======================================================================================

Release 1.1 makes the idle closing time a register (``IDLE_CLOSE``) and is
built as a functional ECO on the released top: the patch
``eco/idle_close.patch`` is applied to a copy of the sources, the copy is
synthesized with the top's settings, ``eco/region.py`` finds the region by
comparing the released and patched netlists, and the stages in
``flow/fbd_top_eco1`` copy it into the released top database (release 1.0,
run S29). This record follows the trials of those stages on a copy of the
release build at 8 threads, from the first database to one (X8) that
passes every sign-off check but the record of its figures, and what each
changed. None of the trials is the release run: that is run X9 (sign-off
S32), which ``make signoff`` made from an empty build folder at commit
2eea5c9 (section "Release run" below).

Region
------

On the final patch ``eco/region.py`` proves 12,437 of 13,530 candidate net
pairs equal with z3 (the other 1,093 are refuted, each counterexample
replayed in simulation, and none is undecided) and reports, in 29 s:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Region cells (combinational, from the patched netlist)
     - 519
   * - Region inputs (released nets proved equal)
     - 432
   * - Changed endpoints
     - 42: ``u_cdc.held_rdata[0..19]`` (the read-mux entry),
       ``u_ingress.idle_count[0..12]``, and the labeler's ``state[1]``,
       ``idle_closing``, ``eol_real``, ``tail``, ``edge_cursor[0..3]`` and
       clock-gate enable (E4)
   * - New registers
     - 29: ``u_regs.idle_close[0..19]``, its clock gate,
       ``u_ingress.idle_count[13..19]`` and ``u_ingress.idle_reached``
   * - Released cells dead after the change
     - 301 (the old decode and read mux, with their repair buffers)

The first patch, whose count reset to 2, built bit 1 as a flop with
inverters, so the released ``idle_count[1]`` came out as removed and added
again; the count now resets to 0, which no output can see (a closing needs
a line after the reset, and the line reloads the count).

Trials
------

Each trial ran the edit stage (netlist edit, placement, clock, scan,
repair of the new nets, incremental route), extraction and the timing
stage on a copy of the release build; X4, X6 and X8 went on through the
antenna and final stages and GDS to a whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Change
     - Result
   * - X1
     - First stage: released cells held dont_touch for repair
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads`` in
       repair_design: a new net ends on a released flop's D pin, which
       dont_touch bars
   * - X2
     - Released nets held instead; resized released cells are given their
       master back
     - Setup -4.278 ns before the timing stage's repair, -1.531 ns after,
       on the labeler's clock-gate enable. The new clock gate had joined a
       flop leaf (launch at 5.28 ns against the labeler gate's 2.18 ns), and
       the chain from ``idle_flush`` to the enable ran along 1.4 mm behind
       single-strength gates (1.74 ns of slew)
   * - X3
     - The gate joins a net of released clock gates; long new nets get a
       sg13g2_buf_8 beside their driver; new loads of released nets get a
       buffer of their own
     - -2.073 ns on the read path into ``u_cdc.held_rdata[0]``: released
       decode nets now reached new read-mux gates up to 400 um away (2.43 ns
       of slew). The timing stage stopped with ``[ERROR RSZ-0074] Failed to
       build tree from global routes`` on a released net rerouted by the
       edit stage
   * - X4
     - New gates fixed beside the pins that they drive (within 200 um);
       the released nets' new-load buffers beside the driver; repair only on
       nets that a new cell drives
     - Sign-off: everything but ``slack`` (setup -0.281 ns on the labeler's
       gate enable), ``frozen`` (no exceptions yet) and ``record``. Hold
       +0.018 ns: the timing stage had buffered the labeler's blob write
       data, which the change never touched
   * - X5
     - The compare registered on the next count; gates fixed within 500 um;
       nets that only lost loads keep their wires; the top's global-route
       layer adjustments
     - -0.300 ns into ``u_ingress.idle_reached``: synthesis ran the stop
       through the increment's carry chain (``count + !reached``). Not
       carried on
   * - X6
     - The compare made for both next counts and selected after; gates
       fixed within 800 um; only released nets of the change buffered
     - Sign-off: everything but ``slack``, ``electrical`` and ``record``.
       Setup +0.078 ns; hold -0.027 ns at the fast corner on the scan link
       from the released flop ``u_mq0.g_entry[2].entry[11]`` to the first
       new count flop, whose net has a released driver and so is held from
       hold repair; 1.557 ns of slew on ``u_label.blob_wdata[3]``, a
       released net with its released wires (1.236 ns in release 1.0),
       beside the new wires
   * - X7
     - That scan link passes a new sg13g2_buf_2
     - Hold +0.032 ns after the timing stage's repair, in its own session.
       Stopped after the timing stage, because it left the blob write data
       as in X6
   * - X8
     - X7's edit; the timing stage buffers every released net over the slew
       limit, not only those with a new pin
     - Three released nets buffered. See the sign-off below

Causes and fixes
----------------

**Clock of the new gate.** The released tree puts clock-gate pins about as
late as flop pins (4.1 to 5.2 ns at the slow corner) except the labeler's
gate (2.40 ns). A new gate on a flop leaf (X2) clocked its flops at 5.28 ns.
From X3 on the gate joins the nearest released net that already clocks clock
gates, with under 8 sinks after the join (E3), and three sg13g2_buf_4 under
it take 6 to 7 flops each.

**The labeler's gate enable.** Its clock arrives 2.2 ns before the other
registers', so any logic in front of it is short of time. In release 1.0 the
decode of ``idle_count == 4222`` was folded into the labeler's logic. A 20-bit
magnitude compare there (X4, -0.281 ns at sign-off) does not fit, so the
patch registers the compare: ``idle_reached`` holds ``count >= IDLE_CLOSE``
for the count of the cycle, computed the cycle before for both next counts,
and ``idle_flush`` is a 3-input function of registers. A written value is
therefore compared from the second cycle after the write; the specification,
the interface document, the model and the generator say so, and with the
reset value the closing cycle is release 1.0's.

**Placement of new gates.** A gate placed at the mean of its neighbours sits
between them, so a chain that crosses the spine got a long wire at every
hop. Each new gate whose driven released pins lie within 800 um is now
fixed at their middle first, and the others are placed at the mean of their
neighbours with those held.

**Released nets.** A released net that gains new loads is rerouted; one
that only lost loads keeps its wires (rerouted in X2 and X3, some 1 mm nets
moved from Metal5 to 2.5 mm detours on Metal3). Repair touches only nets
driven by new cells: rebuffering a released net rerouted in an earlier
session stopped on its stale global route (RSZ-0074).

Sign-off of X6
--------------

The whole sign-off run on X6 (``signoff run``, 6 threads, 37 minutes, DRC
the longest at 2,230 s)::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 3 pins over; worst place7901/A 1.557 ns (at most 1.5)
    FAIL  slack        37 of 39 items passed
            fail hold/func/fast_1p32V_m40C: -0.026619 ns (at least 0),
            u_mq0.g_entry[2].entry[11]$_DFF_PN0_/Q to u_ingress.idle_count[13]$_DFFE_PN0P_/SCD
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL fbd_top_eco1 (not signed off): 29 passed; failed: slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top (S29)
     - X6
   * - Setup, slow corner
     - +0.195 ns (``u_label.s2_b`` to the blob SRAM enable)
     - +0.078 ns (``u_label.state[1]`` to a run-list SRAM enable)
   * - Hold, fast corner
     - +0.045 ns
     - -0.027 ns (the scan link); +0.018 ns in X4 on the blob SRAM's data
       pin
   * - Power, sign-off's workload
     - 180.88 mW
     - 181.06 mW
   * - Cells added, removed, resized, moved
     - -
     - 1,005, 301, 0, 0
   * - Nets rerouted
     - -
     - 2,389

Setup fell by 0.117 ns because ``u_label.state[1]``, whose next state is in
the region, now also drives the new labeler logic. The frozen check passed
with the 333 exceptions that ``eco/frozen_except.py`` wrote from the stage's
reports: 301 released cells swept and 32 clock-tree changes (28 new flops,
the new clock gate and its three buffers). Its first run on X4, without
exceptions, printed the same kinds of names::

    fail placement: 306 changes: _14040_ (removed), _14041_ (removed), ...
    fail clock_tree: 31 changes: u_ingress.idle_count[13]$_DFFE_PN0P_ (added), ...

The ceiling on added cells in the sign-off configuration, 1,081, is the
region's own size: 519 cells, 29 new registers, one buffer for each of the
432 region inputs and 3 clock-tree buffers make 983, and a tenth more leaves
room for repair buffers and antenna diodes.

Sign-off of X8
--------------

X8 is X7's edit stage with the timing stage of commit f6ba409 (every
released net over the slew limit buffered at its driver; three were), then
the antenna stage (33 nets gained a diode in one round, none broke the rule
after it), the final stage and the GDS, run by hand on a copy of the release
build. ``signoff run`` on it at 8 threads (36 minutes) failed only the
record check, because ``runs/signoff.csv`` has no row for the ECO level yet
(``make signoff`` runs it with ``--record``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed, 2216 s
    PASS  goals        4 of 4 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for fbd_top_eco1: run once with --record, and commit it
    SIGNOFF FAIL fbd_top_eco1 (not signed off): 31 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top (S29)
     - X8
   * - Setup, slow corner
     - +0.195 ns
     - +0.095 ns (``u_label.state[1]`` to ``u_runs_b`` ``A_MEN``)
   * - Hold, fast corner
     - +0.045 ns
     - +0.006 ns (``u_label.acc[2]`` to ``u_blobs`` ``A_DIN[3]``)
   * - Hold, slow corner
     - +0.169 ns
     - +0.164 ns
   * - Power, sign-off's workload
     - 180.88 mW
     - 181.05 mW
   * - Cells added, removed, resized, moved
     - -
     - 1,010 (ceiling 1,081), 301, 0, 0
   * - Nets rerouted
     - -
     - 2,417

On X8's sign-off exports the project's own scripts were run by hand: the
scan shift passed every chain (4 in the partition, 21 at the top; the 28 new
flops and the link buffer's chain, top chain 16, is now 708 flops long),
flat timing read func setup +0.095 ns and hold +0.006 ns and shift +1.185 ns
and +0.006 ns, the clock-pin transition 0.226 ns at the slow corner over
5,387 pins, and the TopMetal2 spacing check passed. ``make eco-own`` on
X8's exports then ran the power figures (slow idle 7.2% and partial 30.6%
of full load; the whole run 180.698 mW at typical against sign-off's
181.052 mW) and, after the fix below, the IR sum (1.264% at 1.25 times
full load); both passed.

Both margins fell. Setup fell because ``u_label.state[1]``, whose next state
is in the region, now also drives the new labeler logic. Hold fell on the
blob SRAM's data pin behind ``u_label.blob_wdata[3]``: the released net
reached 1.557 ns of slew beside the new wires (X6), the timing stage put a
sg13g2_buf_8 beside its driver, and the faster edge took the pin's hold
slack from 0.184 ns (S29) to 0.006 ns. The timing stage's hold repair
(margin 0.06 ns) found 25 endpoints, inserted 7 hold buffers and read
+0.032 ns at worst after it, but it times the nets that it adds, the new
buffer's output among them, by the library's wire-load model, and did not
delay that net.

Release run
-----------

``make signoff`` ran in a fresh clone at commit 2eea5c9, with its build
folder empty at the start and 8 threads, from 20:37:37 to 00:34:19 UTC
(3 h 56 min 42 s of wall time, ``/usr/bin/time``; 56,110 s of user time,
6.4 GB peak resident memory). It rebuilt release 1.0's partition (P33,
sign-off S30) and top (T38, sign-off S31), ran the ECO stages on T38 (X9,
sign-off S32) and every own check, and ended in ``signoff: PASS``::

    SIGNOFF PASS fbd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fbd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fbd_top_eco1: 31 passed; not applicable: rebuilt, faults, record
    signoff: fbd_part PASS
    signoff: fbd_top PASS
    signoff: fbd_top_eco1 PASS
    ...
    signoff-own: PASS
    signoff: PASS

The ``record`` check is not applicable in a ``--record`` run, which writes
the figures to ``runs/signoff.csv`` instead of comparing them; the row of
``fbd_top_eco1`` is committed from this run. The figures of S30 and S31
equal those of S28 and S29 (same setup, hold, power, wire length and
cells), so the ECO started from release 1.0's top.

Times of the run, from the files it wrote: partition routed and final
21:16, top final 22:13, patched top synthesized 22:54, region 22:55 (the
same 519 cells, 301 dead), edit stage 23:19 (548 cells added, 28 of them
flops and one clock gate; 18 long nets buffered; the detailed router's
first pass 10,632 violations, then 2,202, ending at 0), timing stage 23:24
(hold repair found 23 endpoints and inserted 7 buffers), antenna stage
23:29 (no net breaks the rule after it), GDS 23:29, ECO sign-off to about
00:17 (DRC the longest, 2,775 s), own checks to 00:34.

The sign-off command on the ECO top::

    PASS  size         2 of 2 items passed, 5 s
    PASS  antenna      1 of 1 items passed, 58 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  electrical   19 of 19 items passed, 101 s
    PASS  slack        39 of 39 items passed, 103 s
    PASS  frozen       7 of 7 items passed, 176 s
            note: placement: frozen.except allows 301 changes
            note: clock_tree: frozen.except allows 32 changes
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  gatesim      24 of 24 items passed, 320 s
    PASS  power        4 of 4 items passed, 636 s
    PASS  ir           2 of 2 items passed, 876 s
    PASS  mutants      2 of 2 items passed, 923 s
            note: survivor 24 (all): .../eco1/rtl/top_label.v:759: u_label.free_found is never reset
    PASS  lvs          13 of 13 items passed, 1114 s
    PASS  drc          3 of 3 items passed, 2775 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.10365 hold_slack_ns=0.034478 timed_endpoints=18228 ...
    SIGNOFF PASS fbd_top_eco1: 31 passed; not applicable: rebuilt, faults, record

(Lines of the other passing checks are left out here; the surviving
mutant is one of those listed in the verification plan, "Mutants and
coverage".) The gate-level runs (``gatesim``) include the new bench runs ``slowbelt``, ``spacing``,
``idlewrite`` and ``resets`` on the ECO's final netlist, each with the
committed cases from four initial register states (all ones and three
random seeds), and every one of these logs ends in ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top (S29, and S31 of this run)
     - Trial X8
     - Release 1.1 (X9, S32)
   * - Setup, slow corner
     - +0.195 ns
     - +0.095 ns
     - +0.104 ns (``u_label.state[1]`` to ``u_runs_b`` ``A_MEN``)
   * - Hold, fast corner
     - +0.045 ns
     - +0.006 ns
     - +0.034 ns (``u_label.acc[2]`` to ``u_blobs`` ``A_DIN[3]``)
   * - Hold, slow corner
     - +0.169 ns
     - +0.164 ns
     - +0.160 ns
   * - Setup, shift mode, slow corner
     - +1.765 ns
     - +1.185 ns
     - +1.189 ns
   * - Power, sign-off's workload
     - 180.88 mW
     - 181.05 mW
     - 181.05 mW
   * - IR drop, top with partitions
     - 0.512%
     - -
     - 0.512%
   * - Cells added (ceiling 1,081), removed, resized, moved
     - -
     - 1,010, 301, 0, 0
     - 1,008, 301, 0, 0
   * - Nets rerouted
     - -
     - 2,417
     - 2,399
   * - Wire length
     - 2,588,865 um
     - -
     - 2,895,348 um (+11.8%)
   * - Logic cells, top
     - 14,936
     - -
     - 15,189
   * - Placed utilization of the core
     - 90.27%
     - -
     - 90.39%

X9 and X8 differ: X8 ran X7's edit stage (commit 1a4d2d0) and the timing
stage of f6ba409 by hand on a copy, while X9 ran the committed stages of
2eea5c9 in order. X9's hold repair found 23 endpoints against X8's 25, and
its hold margin at the fast corner came out +0.034 ns against +0.006 ns.
Which difference between the two made this was not traced.

Both margins are below release 1.0's, for the reasons found on X8 above:
setup, because ``u_label.state[1]``, whose next state is in the region, now
also drives the new labeler logic; hold, on the blob SRAM's data pin behind
the sg13g2_buf_8 that the timing stage put at the driver of the released
net ``u_label.blob_wdata[3]`` (``eco1_released_buffer_15122`` in the path),
whose faster edge took that pin's slack from S29's 0.184 ns. The timing
stage's hold repair times the nets that it adds by the library's wire-load
model and did not delay that buffer's output.

The wire length grew by 306 mm (Metal5 +168 mm, Metal3 +72 mm, Metal4
+56 mm) and the wire capacitance at the slow corner from 563 pF to 648 pF,
with the new cells' nets and 2,399 rerouted nets, released ones among
them; the sign-off power grew by 0.17 mW and the IR drop by 0.0003 points.
How the growth splits between new and rerouted nets was not traced.

The project's own checks on the ECO top in this run (``eco-own`` and the
targets before it, on S32's exports and the patched copy):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - PASS: 4 partition chains of 514 and 21 top chains, each out after
       exactly its length
   * - Flat timing, both levels
     - PASS: func setup +0.104 ns, hold +0.031 ns (fast) and +0.080 ns
       (slow); shift setup +1.189 ns, hold +0.031 ns
   * - Clock-pin transition, ECO top
     - PASS: 0.226 ns at the slow corner, worst of 5,387 clock pins
   * - TopMetal2 spacing, ECO top
     - PASS; the check failed on its case of lines 3 um apart, as it must
   * - Power figures, slow corner
     - PASS: idle 7.891 mW, 7.2% of full load 109.464 mW (limit 15%);
       partial 33.456 mW, 30.6% (limit 40%); whole design at full load
       223.522 mW
   * - Power figures, typical corner
     - idle 7.2%, partial 30.5%, whole design 272.950 mW at full load; the
       whole run 180.698 mW against sign-off's 181.051 mW (-0.2%, limit 10%)
   * - Power check's case (idle activity equal to full load)
     - failed, as it must
   * - IR sum
     - PASS: 1.011% at full load, 1.264% at 1.25 times (limit 2%);
       fbd_top_eco1 0.512% from its sign-off report
   * - Gated flops, patched copy
     - PASS: 98.61% (10,922 of 11,076), limit 90%
   * - Latency and SRAM-enable probe, patched copy
     - PASS: 63 runs, worst latency 10 cycles (limit 12), no stray SRAM
       enable

After the run, in the same clone: ``make eco-frozen-list`` wrote the 333
exceptions again from the run's reports (301 swept cells, all dead by the
region, and 32 clock-tree changes) and found them equal to the committed
list; ``make eco-picture`` drew ``runs/fbd_top_eco1_marked.png`` (1,067
cells added, 59 of them antenna diodes, which sign-off's count of 1,008
leaves out, and 301 removed, red and blue); ``make handoff`` built and
read back the views (see the README). ``runs/fbd_top_eco1_routed.png`` is
the same layout drawn by the flow's own picture.

The stricter copy of the kit's antenna deck (the recipe of the sign-off
command's ``help closing``, as in the run record "Antenna margin and the
release rebuild"), run by hand after the release run on
``build/fbd_top_eco1/6_final.gds`` with the partitions merged, in 20
minutes (a probe, not a project check)::

    eco_top.lyrdb (X9 with P33 merged, fbd_top): 0 items, 0 gate polygons

What failed on the way
----------------------

- In X5 the run of one edit session was stopped by ending its shell script
  only; its OpenROAD process ran on and wrote into the folder of the next
  trial. X5's figures are not used, and the next trials ran in folders of
  their own.
- Keeping the wires of nets that only lost loads raised the detailed
  router's first count from 6,203 (X2) to 10,362 violations (X6), and the
  edit stage's detailed route from 4 to 33 minutes. It ended at 0.
- The timing stage still reports -0.86 ns of setup: those are paths of
  ``scan_en`` at the core period, which no mode applies (the functional mode
  holds it at 0, the shift mode runs at 40 ns); its repair of setup runs with
  ``scan_en`` held at 0.
- The trials ran the stage scripts by hand; the whole make chain of the
  ECO first ran end to end in the release run X9.
- On X8's exports, ``make eco-own`` failed its IR sum: ``scripts/ir_sum.py``
  looked for the top's figures under the name ``fbd_top`` and found none in
  the ECO's report. It now takes the top's name (commit e677b33), and
  ``eco-own`` passes ``fbd_top_eco1``; with the old default it still fails
  on the ECO's report, as a check must on a bad input.
- ``make eco-picture`` with the ECO folder overridden to a trial's folder
  followed the stage dependencies and ran that trial's edit and timing
  stages again for 30 minutes before it was stopped; X8's final views were
  not touched, and the rerun edit stage wrote the same 333 frozen
  exceptions. The picture of the release run was drawn in the release
  build, where every stage was current.
- The first launch of the release run, at commit c04c8b8, was stopped in
  the partition's flow after 32 minutes to take the IR sum fix. The second,
  P32 at commit e677b33, signed off the partition (SIGNOFF PASS, 29 checks)
  and was ended in the top's detailed route by a shutdown of the machine,
  which also lost its build folder, so none of its figures are used. X9,
  at 2eea5c9 (which adds only ``make eco-frozen-list``, outside ``make
  signoff``), started again from an empty folder.
