Guard slots, the top's repair rounds and the release build (P27 to P31, T33 to T37)
=====================================================================================

The rebuild of the previous record (P26 with T32, sign-off S23 and S24) left
one gate over the 220 that may stand under the stricter copy of the kit's
antenna deck (the recipe of the sign-off command's ``help closing``): 223.0
inside ``u_bank_e0_var`` of each partition, on ``A_ADDR[5]`` (Metal3 150.3
and Metal2 71.8). This record follows that gate to its cause, the fix in the
partition's placement, and the build of release 1.0 by one ``make signoff``
from an empty build folder.

Cause
-----

The pin had its guard diode (``guard_sram_inputs``, a diode beside each SRAM
input pin over a router ratio of 75), but the rows stop 10.08 um from each
bank (its halo), and placement had filled the first rows beside the pin
edge. The diode went in at the edge and was legalized into the nearest free
site. In P26 the 68 guard diodes stood 11 to 45 um from their pins in y and
up to 43 um in x; the diode of ``A_ADDR[5]`` stood 41.6 um below its pin,
and the router joined it to the net above the Metal3 that charges the gate.

Change (commit b14ebe8)
-----------------------

- ``reserve_guard_slots`` (``flow/common/repair.tcl``), called by the
  partition's global placement, lays locked ``sg13g2_fill_4`` cells
  (``guard_slot_<n>``) on the free sites of the first row beside each bank's
  input-pin edge, over the span of its pins: 353 slots a bank, 1,412 in all,
  10.81 um (mirrored banks) and 11.34 um from the bank edge. Placement,
  clock tree and repair keep out of them; ``remove_fillers`` leaves locked
  cells in place.
- ``guard_sram_inputs`` puts each diode in the free slot nearest its pin
  (within 50 um), and falls back to the old placement only where no slot is
  left. The top reserves no slots, so its SRAM pins keep the old placement;
  the probe marked no top gate in T32.
- The slots left over stay in the layout as fill.
- Folded in with the rerun: one ``check_antennas`` per net serves every
  SRAM pin on it (``net_antenna_ratios``), the fill is laid by one helper
  (``lay_fill``), ``buffer_slow_drivers`` and ``repair_drivers`` share
  ``buffer_beside``, and the partition's timing stage repairs hold to a
  margin of 0.05 ns (it was 0.03 ns).

Trials
------

Both trials ran the partition's stages from global placement on a copy of
P26's build folder, at 8 threads.

**P27** (the change above with the hold margin at 0.03 ns) reserved 1,412
slots; its first antenna stage guarded 74 of 1,232 bank input pins, each
diode in a slot 12.9 to 16.2 um from its pin, and no later round found
another. A partial sign-off run (``--only slack,clocks,electrical,antenna,power``)
passed::

    PASS  antenna      1 of 1 items passed, 14 s
    PASS  electrical   19 of 19 items passed, 42 s
    PASS  slack        42 of 42 items passed, 42 s
    PASS  power        3 of 3 items passed, 72 s
    PASS  clocks       10 of 10 items passed, 78 s
    figures: power_mw=42.228 period_ns=8.333 setup_slack_ns=0.15354 hold_slack_ns=0.031499

**P28** (commit b14ebe8's scripts but for one comment) guarded the same 74
pins in slots 12.9 to 16.2 um away; its final database has 415 diodes (P26:
452), every guard diode within 20 um of its pin, and 1,338 slots left as
fill. The flow's final report read setup +0.169 ns and hold +0.031 ns. The
hold figure is the scan data input of ``u_run.start[6]`` at the fast corner
in both trials: the timing stage had left every endpoint at 0.05 ns or more
by its own reading; on the extracted wires after the antenna reroutes, the
worst hold read +0.024 ns at the start of the electrical stage, and that
pin +0.031 ns at the end. The bank data
inputs ended at +0.05 ns in P28 and +0.04 ns in P27.

The stricter deck on the GDS of each trial::

    P26: 10 items, 2 gate polygons, worst 223.0
    P27: 0 items, 0 gate polygons
    P28: 0 items, 0 gate polygons

The top
-------

**T33** ran the top's stages on P27's views at 6 threads (a trial of the
shared procedures on the top) and stopped in its global route stage, in
``repair_antennas``' incremental route after 136 diodes::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its first global route had no overflow (17.47% usage, T31 17.37%). The same
stage passed at 8 threads on P28's views (T34, 17.27%, 133 diodes then 8).
The cause was not traced; it stays listed as a weakness of the top's global
route stage.

**T34** (commit b14ebe8, on P28's views, 8 threads) ended with the blob
table's memory enable at -0.517 ns in the flow's final report::

    u_label.u_blobs.u_macro/A_MEN (RM_IHPSG13_1P_256x64_c2_bm_bist)   12.32   12.83   -0.52 (VIOLATED)

The path held a ``sg13g2_buf_1`` (``load_slew14672``) driving 0.189 pF at
1.20 ns of slew, added by ``repair_design`` in the last repair round. The
same endpoint, timed the same way on each round's extracted input, read
-1.211 ns before the first round, -0.681 after it, -1.105 after the second
and -0.517 at the end: the second round had added a ``sg13g2_buf_1`` fanout
buffer (``fanout14651``) that drove 0.273 pF at 1.40 ns of slew. A net that a
round adds has no extracted wires, and the round times it by the library's
wire-load model (EST-0027), about 0.01 pF for eight loads, so
``repair_design`` sized its buffers for almost no wire. Reading the SPEF
after ``estimate_parasitics -placement``, so that new nets would be
estimated from placement, stopped ``repair_design`` with EST-0104
(inconsistent parasitics state). The rounds now keep ``sg13g2_buf_1`` and
``sg13g2_buf_2`` out of their repair (commit d2e0d70).

**T35** (commit d2e0d70) ended at -0.058 ns on the same enable, through two
``sg13g2_nand3_1`` at 0.74 and 0.77 ns of slew. That path already read
-0.043 ns when the last round started, but the rounds buffered slow drivers
on the 500 worst paths with one path to each endpoint, and the enable's
worst path (-0.341 ns, another start point) hid it; ``find_timing_paths``
with ten paths to each endpoint did not list it either. The rounds now take
every standard-cell output over 0.6 ns of slew whose worst path has less
than 0.15 ns of slack (11 pins on T35's last input, 2 s; commit 700ed18).

**T36** (commit 700ed18's scripts, on P28's views) buffered 34, 5 and 0 such
drivers in its three rounds and ended at setup +0.195 ns and hold +0.045 ns
in the flow's final report. A partial sign-off run
(``--only slack,clocks,electrical,antenna``) passed::

    PASS  antenna      1 of 1 items passed, 19 s
    PASS  electrical   19 of 19 items passed, 53 s
    PASS  slack        39 of 39 items passed, 53 s
    PASS  clocks       16 of 16 items passed, 92 s
    figures: period_ns=8.333 setup_slack_ns=0.19463 hold_slack_ns=0.04479

Release attempts
----------------

``make signoff`` from an empty build folder was started three times. The
first, at b14ebe8 (06:45 UTC), built the partition (**P29**, the same layout
as P28) and signed it off (**S25**)::

    SIGNOFF PASS fbd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It was stopped by hand at 07:40 in the top's placement, because T34, on the
same views, had shown that the top would fail. The second, at d2e0d70
(07:40), was stopped at 08:06 during the partition's stages, once T35 had
failed. The third, at 700ed18 (08:07), is the release run below.

Release run
-----------

``make signoff`` from an empty build folder at commit 700ed18 ran from
08:07 to 10:02 UTC (1 h 55 min at 8 threads). Its partition (**P31**) and
top (**T37**) are the layouts of P28 and T36: the same stage logs, final
reports and sign-off figures, since every stage repeats exactly at a fixed
thread count. The partition's sign-off **S28** and the top's **S29**
passed, and so did every own check::

    SIGNOFF PASS fbd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fbd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: fbd_part PASS
    signoff: fbd_top PASS
    PASS  utilization 53.22% against 53% +/- 1 points
    PASS  fbd_part func slow: 2999 clock pins, worst 0.362 ns at wire10621/A, limit 0.400 ns, 0 over
    PASS  fbd_top func slow: 5351 clock pins, worst 0.226 ns at delaybuf_59_clk/A, limit 0.400 ns, 0 over
    PASS: no TopMetal2 line within 5.0 um of a wide line over more than 50.0 um
    [gated-flops] chip: 10902/11048 gated (98.68%), partitions counted 4 times, limit 90%
    [scan] PASS: 4 partition chains and 21 top chains
    [flat] func slow setup worst 0.169 ns
    [flat] func fast hold worst 0.031 ns
    [power] slow partial 33.317 mW is 30.5% of full load 109.315 mW (limit 40%): pass
    [power] slow idle 7.766 mW is 7.1% of full load 109.315 mW (limit 15%): pass
    [power] whole design, whole run at typ_1p20V_25C 180.530 mW against sign-off's 180.883 mW at typ_1p20V_25C: -0.2% (limit 10%): pass
    [ir] part + top: 1.011% at full load, 1.264% at 1.25 times (limit 2.00%)
    signoff-own: PASS
    signoff: PASS
    real	115m8.907s

The top's antenna stage after its last round found no net over the rule or
its margin.

The stricter deck on the release GDS (a probe, not a project check)::

    part.lyrdb (P31, fbd_part): 0 items, 0 gate polygons
    top.lyrdb (T37 with P31 merged, fbd_top): 0 items, 0 gate polygons

Against S5 and S8
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S5, S8
     - S23, S24
     - S28, S29 (release)
   * - Partition setup, slow (ns)
     - +0.150
     - +0.082
     - +0.169
   * - Partition hold (ns)
     - +0.034
     - +0.043
     - +0.031
   * - Top setup, slow (ns)
     - +0.063
     - +0.251
     - +0.195
   * - Top hold (ns)
     - +0.026
     - +0.043
     - +0.045
   * - Gates over 200 under the stricter deck
     - -
     - 1 (223.0, inside a bank)
     - 0
   * - Diodes in the partition
     - -
     - 452
     - 415

The partition's hold margin is the only figure under S5's: +0.031 ns at the
fast corner on the scan data input of ``u_run.start[6]``, for the reason
given under P28. It is listed as open in the README.

Hand-off
--------

``make handoff`` ran on the release build folder after the run (10:06 UTC)
and ended with::

    manifest: 16 files of build/handoff/fbd_part at 700ed1847fc27b97df48e1608389ddc34c2a6661-dirty
    handoff: build/handoff/fbd_part and build/handoff/fbd_top written and read back

The manifest marks the checkout dirty because ``signoff run --record`` had
rewritten ``runs/signoff.csv`` in it; no flow file differed from 700ed18.
``make pin-map``, ``make clock-insertion``, ``make tap-currents`` and
``make part-latency`` on the release build gave the same figures as on
T36 and P28, and ``doc/pin_map.rst`` came out unchanged from the one
written on T32.
