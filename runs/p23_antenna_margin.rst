Antenna margin and the release rebuild (runs P23 to P26, T30 to T32, S20 to S24)
================================================================================

The stricter copy of the kit's antenna deck (the recipe of the sign-off
command's ``help closing``, which counts a diode only once it is joined on or
below the charged layer) had marked 11 gates of the release 1.0 layout
(T28 with P22) between 200.1 and 273.6 against the limit of 200. This record
follows that reading to its three causes, the fixes in the flow, and the
rebuild of both levels from an empty build folder.

Causes
------

Each marked gate was traced to its net in the routed databases with the
router's own check (``check_antennas -net NET -verbose``):

- **The margin did nothing.** The kit's antenna rules are cumulative area
  ratios on the metals (200) and partial ratios on the cuts (20).
  ``repair_antennas -ratio_margin`` scales only partial and side ratios
  (``checkViolation`` of the router's antenna checker), so the 20% margin of
  the top's routing stages had no effect. The proof came from the first
  rebuild below: the partition's global route with ``-ratio_margin 20``
  found the same 88 violations and inserted the same 110 diodes as with no
  margin, and its detailed route was written byte for byte as before.
- **Nets rerouted after the last repair had no margin round.** Two of the
  spine gates (``hold14294`` behind ``det_data[63]`` and ``_13879_`` on
  ``_08997_``) sat on nets that the last repair round rerouted. The router
  counts 196.5 and 199.3 there, the strict deck 201.2 and 200.1, and the
  antenna stage after the round acted only on nets over 200.
- **The router does not count an SRAM's own wiring.** The gate at 273.6 is
  inside the blob labeler's union-find SRAM, on ``B_ADDR[7]``. The router
  counts 190.8 on that net, exactly the strict deck's Metal5 share (186.85)
  and the lower metals of the top's wire; the deck adds the SRAM's Metal2
  from the pin to its gate, 82.8 of ratio. The partition's banks show the
  same with 72.8 (gates at 219.6 and 221.4, where the router counts 146.8
  and 148.6).

Changes
-------

- ``set_antenna_margin`` (``flow/common/kit.tcl``) scales every partial and
  cumulative ratio of the technology's antenna rules for the repair sessions
  and puts the kit's values back before a database is written. Both levels
  now route, repair and check with the rules at 80% (commit 3797230). On the
  partition's routed database the margin finds 17 nets where the kit's rule
  finds 1.
- The antenna stages of both levels are one shared procedure
  (``repair_antenna_rounds``), which repairs until the check passes within
  the margin, at most three rounds, each rerouting only the nets that gained
  a diode.
- ``guard_sram_inputs`` puts a diode in the row beside each SRAM input pin
  whose ratio by the router's count exceeds 75, in every antenna round and at
  the start of each of the top's repair rounds (commit bf5ec92).
- The long-wire buffering of the top's repair rounds is the shared procedure
  ``buffer_slow_drivers``, and the partition's timing and electrical stages
  use it too (commit f2c92f3), for the reason given under P24.

Runs
----

**P23** (commit cbcbba6, ``make signoff`` from an empty build folder at
00:31 UTC) routed the partition with ``-ratio_margin 20``. Its global route
repaired the same 88 violations with the same 110 diodes as P22, and its
detailed route was written byte for byte as P22's (``5_route.odb``). It was
stopped by hand during the partition's sign-off, once the margin was seen to
do nothing.

**P24** (commit 3797230, from an empty folder at 01:12) routed with the
rules held to 80%::

    [INFO GRT-0012] Found 101 antenna violations.
    [INFO GRT-0015] Inserted 112 diodes.
    12 diode(s) added after detailed routing

Its sign-off **S20** failed on one endpoint::

    FAIL slack  setup/func/slow_1p08V_125C: -0.049513 ns, u_lane0/k_high_q[1]
                to u_lane0/high_part0_s4[33]; 1 of 4329 endpoints miss

The path starts on a register that drives 155 fF at 0.51 ns of slew and
ends in a ``sg13g2_xnor2_1`` that drives 34 fF at 0.47 ns into the capture
register, whose setup time grows to 0.47 ns with that slew. The kit has
``xnor2`` in one strength, so neither setup repair nor the electrical stage's
sizing could mend it (-0.064 ns there). The same path had passed at
+0.043 ns in S18. The partition's timing and electrical stages now buffer
every output on their tight paths whose slew exceeds 0.4 ns, with the
procedure that the top's rounds use at 0.6 ns. The probe on P24's GDS marked
two gates inside the banks at 219.6 and 221.4, which led to the SRAM pin
guard. The make run went on to the top on P24's views (**T30**), which
stopped in its second repair round when its script was changed under it,
and gave no sign-off.

**P25** (commit f2c92f3, from an empty folder in a second checkout at 01:59)
was stopped by hand at its first antenna stage, once a trial had shown that
the diodes at seven bank pins of P24 left no gate over 200 under the
stricter deck.

**P26** and **T31** (commit bf5ec92, from an empty folder at 02:16) are the
release layouts. The partition's first antenna stage guarded 68 bank pins,
and its three antenna stages rerouted 86 nets that gained a diode. Its
sign-off
**S21** passed::

    SIGNOFF PASS fbd_part: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The top's first repair round guarded 156 SRAM pins. Its sign-off **S22**
failed on one check::

    FAIL electrical  slew/func/slow_1p08V_125C: 2 pins over; worst
                     place10088/A 1.952 ns (at most 1.5), place10079/A 1.925 ns

Both pins end the buffer chains of ``ctl_var_min[20]`` and ``[23]``, which
run along the partitions. All three repair rounds listed them on the
extracted wires, and each time ``repair_design`` reported them repaired and
changed nothing, as it had in the partition's electrical stage. Once it had
run, the check no longer listed them, so a call after it found nothing.
The partition's driver repair moved unchanged into
``flow/common/drivers.tcl``, and each top round now gathers the drivers over
a limit before ``repair_design`` and sizes them two steps after it (commits
970d87a and c1fbf07). A trial third round on T31 sized both
``sg13g2_buf_4`` drivers to ``sg13g2_buf_16``, where one step had left
1.60 ns.

``make signoff`` was run again on the same build folder at c1fbf07 (04:02
UTC). The partition's electrical stage reran, because its driver repair now
comes from the shared file, and wrote the same database, so no later stage
of the partition and no stage of the top before its repair rounds saw a
changed input. The partition's sign-off **S23** passed on the same
databases as S21. The top's rounds (**T32**) sized the two chain drivers to
``sg13g2_buf_16`` in the first round, and its antenna stage found nothing to
repair. Its sign-off **S24** passed::

    SIGNOFF PASS fbd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: fbd_part PASS
    signoff: fbd_top PASS

Every own check of the project passed in the same invocation::

    PASS  utilization 53.20% against 53% +/- 1 points
    PASS  fbd_part func slow: 3008 clock pins, worst 0.302 ns at clkbuf_1_1_1_gclk/A
    PASS  fbd_top func slow: 5363 clock pins, worst 0.233 ns at clkbuf_regs_1_clk/A
    PASS: no TopMetal2 line within 5.0 um of a wide line over more than 50.0 um
    [scan] PASS: 4 partition chains and 21 top chains
    [flat] func slow setup worst 0.082 ns
    [flat] func fast hold worst 0.011 ns
    [power] slow partial 33.498 mW is 30.6% of full load 109.648 mW (limit 40%): pass
    [ir] part + top: 0.958% at full load, 1.197% at 1.25 times (limit 2.00%)
    signoff-own: PASS
    signoff: PASS

The worst flat hold is the top's ingress register
``u_ingress.g_lane[3].learn_copy`` at the fast corner, where the flat
session counts the input delay from another register than sign-off does, as
traced in the closure record (sign-off +0.043 ns on the top).

The first invocation ran from 02:16 to 04:00 UTC (stopped by hand during
its own checks, after S22 had failed), and the second from 04:02 to
05:07 UTC (1 h 4 min). The two took 2 h 48 min of wall time at 8
threads, and each stage of the layouts was made by the scripts of c1fbf07.

Antenna probe of the release
----------------------------

The stricter deck (recipe at the top of this record, 3 to 4 minutes for the
partition and 9 minutes for the top) was run on the GDS of each rebuilt
level. It is a probe, not a check of the project:

.. list-table::
   :header-rows: 1

   * - Layout
     - Gates over 200
     - Worst
   * - T28 with P22 (first release build)
     - 11
     - 273.6, inside a top SRAM
   * - P24 alone
     - 2
     - 221.4, inside a bank
   * - P24 with the seven bank pins of the trial guarded
     - 0
     - -
   * - P26 alone
     - 1
     - 223.0, inside ``u_bank_e0_var`` on ``A_ADDR[5]``
   * - T32 with P26
     - 1 (the gate of P26, once for the partition cell)
     - 223.0

Every gate of the top is now under 200, the SRAM gates of the spine
included. The one gate left is on a bank pin that has its guard diode, but
the rows start 10.08 um from the bank (its halo) and were full below the
pin, so legalization placed the diode about 40 um from the pin, and the
router joined it above the Metal3 that charges the gate (Metal3 150.3 and Metal2 71.8 of ratio, no diode). A guard diode
protects the gate only where the router joins it on or below the charged
layer, which a site beside the pin makes likely and nothing in the flow
enforces.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (S18, S19)
     - After (S21 or S23, S24)
   * - Gates over 200 under the stricter deck
     - 11 (worst 273.6)
     - 1 (223.0, inside a bank)
   * - Diodes in the partition, in the top's own cells
     - 364, 1,600
     - 452, 1,859
   * - Partition setup, slow
     - +0.043 ns
     - +0.082 ns
   * - Partition hold, slow and fast
     - +0.067 ns, +0.029 ns
     - +0.094 ns, +0.043 ns
   * - Partition routed utilization
     - 53.09%
     - 53.20%
   * - Top setup, slow
     - +0.002 ns
     - +0.251 ns
   * - Top hold, slow and fast
     - +0.114 ns, +0.040 ns
     - +0.196 ns, +0.043 ns
   * - Power (sign-off's run), partition and top
     - 42.24 mW, 181.21 mW
     - 42.28 mW, 181.27 mW
   * - IR drop, partition and top
     - 0.131%, 0.496%
     - 0.123%, 0.498%
   * - Summed IR drop at 1.25 times full load
     - 1.210%
     - 1.197%
   * - Worst clock-pin transition, slow
     - 0.314 ns, 0.225 ns
     - 0.302 ns, 0.233 ns
   * - Flat timing, setup and hold
     - +0.002 ns, +0.014 ns
     - +0.082 ns, +0.011 ns

Every margin is now at least that of S5 and S8 (setup +0.150 and +0.063 ns,
hold +0.034 and +0.026 ns) except the partition's setup, +0.082 ns, which
is again the lane path from ``u_lane0/k_high_q[1]`` through its fanout
chain. The top's setup came back once its antenna stage no longer changed a
net after the last timing repair.

What is still open
------------------

- One gate inside each partition's bank ``u_bank_e0_var`` stands at 223.0
  under the stricter deck. Sites reserved for the guard diodes in the first
  row beside each bank's pin edge, before placement, would let the router
  join each on Metal2. This reruns both levels.
- The release build came from two invocations of ``make signoff``. A run
  from an empty build folder at one commit, with ``make handoff`` after it,
  is owed.
- The partition's clock tree still depends on its placement (S11).
- Flat hold at the fast corner is +0.011 ns on a top ingress path, where
  the flat session's input-delay reference differs from sign-off's.
