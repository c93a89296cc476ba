Release 1.1: the idle-closing ECO on the released top (trials X1 to X7)
=======================================================================

Release 1.1 makes the idle closing time a register (``IDLE_CLOSE``) and is
built as a functional ECO on the released top: the patch
``eco/idle_close.patch`` is applied to a copy of the sources, the copy is
synthesized with the top's settings, ``eco/region.py`` finds the region by
comparing the released and patched netlists, and the stages in
``flow/fbd_top_eco1`` copy it into the released top database (release 1.0,
run S29). This record follows the trials of those stages on a copy of the
release build at 8 threads, from the first database to one that signs off
but for one hold path, and what each changed.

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
stage on a copy of the release build; X4, X6 and X7 went on through the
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
     - Setup met (+0.083 ns before the timing stage). Sign-off: hold
       -0.027 ns at the fast corner on the scan link from the released flop
       ``u_mq0.g_entry[2].entry[11]`` to the first new count flop, whose net
       has a released driver and so is held from hold repair
   * - X7
     - That link passes a new sg13g2_buf_2
     - See below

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
