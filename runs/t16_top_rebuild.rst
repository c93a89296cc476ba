Top rebuild on the routed partition (runs T16 to T23, sign-off S6 and S7)
=========================================================================

The routed repair of T15 had closed the top's timing, but its database held
the partition abstract of the partition's clock-tree stage, so the top was
rebuilt from its floorplan with the views of the signed-off partition (P18,
identical to P17). Every stage ran from ``make top-route`` at 8 threads.

Clock tree and routing (T16)
----------------------------

The tree was balanced against the partition's mean insertion of 2.37 ns
(slow) and 1.06 ns (fast). At the clock-tree stage the mean arrival at each
merge queue's registers lay within 0.16 ns of that at the partition's flops
which it faces:

.. code-block:: text

   u_part0 flops, pin plus insertion, slow: mean 4.803 ns
   u_mq0 registers, slow: mean 4.958 ns, 4.596 to 5.384 ns over 134 pins
   top registers, slow: mean 5.019 ns, 4.536 to 5.384 ns over 2718 pins

Global routing placed 1,450 diodes at the partitions' inputs and at the gates
that the partitions drive, and ended with no overflow (17.3% of the
resources used, 3.08 m of wire). Detailed routing took 20 minutes and left
no router violation and two nets over the antenna ratio.

Routed repair (T17 to T19) and sign-off S6
------------------------------------------

The first run of the three repair rounds stopped in its third round, in
setup repair of the paths from ``scan_en`` into the partitions, on a fanout
net whose global route no longer reached its pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'fanout13688/X' and net 'net13687' ... found route to 1 pins, expected 5

The flow times ``scan_en`` at the core period, which no mode applies to it
(the functional mode holds it at 0 and shift runs at 40 ns). The rounds now
hold it for the setup work and free it again for hold repair, so that the
shift paths still get hold delay. T17 to T19 are the three rounds rerun that
way. The whole sign-off of T19 (S6) passed every check but two::

    OPEN  slack  fail setup/func/slow_1p08V_125C: -0.12075 ns (at least 0),
          det_sol to u_ingress.accept_ok$_DFF_PN0_/D; 1 of 6716 endpoints miss
    OPEN  drc    fail rule/Slt.c.TM1: 4 of 'Max. TopMetal1 width without
          requiring a slit = 30.00' at (2302.80, 28.28) in fbd_top, ...

The other checks that had failed on T11 (antenna, electrical, macros, lvs
with the signed-off partition GDS, levels and record) passed. The top's IR
drop, with each partition counted at its own run's 42.19 mW, was 0.459%
against 1.0%, and power 180.66 mW.

Cause and fix
-------------

The ``det_sol`` miss was not seen by the repair rounds. The port budgets
count from the register nearest the mean clock arrival as the constraints
find it, and the rounds read the constraints before the extracted wires, so
their reference register was 0.3 ns earlier than sign-off's. The same path
read +0.183 ns in the rounds and -0.121 ns in sign-off. The rounds now read
the wires first, as the final timing report already did (T20 to T22).

The four DRC markers are the 40 um TopMetal1 supply bands along the north
and south edges, which the power-grid stage draws without a slit. A routed
stage (``flow/fbd_top/band_slits.tcl``, T23) splits each band into two
17.5 um strips with a 5 um gap, removes the 240 vias to the TopMetal2 straps
and lets the grid generator join the strips again (480 vias). The outlines
of the rails stay the same, so no signal wire moves. Those outlines are
8.28 to 48.28 um (VSS) and 53.28 to 93.28 um (VDD) at the south edge, and
2,042.42 to 2,082.42 um (VSS) and 2,087.42 to 2,127.42 um (VDD) at the north
edge. The grid stage itself still draws whole bands, which the next rebuild
from the floorplan should change, and then the routed stage can go.

Results
-------

Slack is the functional mode over both corners on the extracted wires of
each layout, from ``flow/common/placed_timing.tcl`` (wires read before the
constraints, ``scan_en`` held as the mode holds it).

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
   * - T16
     - detailed route
     - -1.832
     - -172.7
     - -0.018
   * - T17
     - round 1, constraints before wires
     - -0.148
     - -0.235
     - +0.028
   * - T18
     - round 2
     - -0.137
     - -0.139
     - +0.046
   * - T19
     - round 3 and final (S6)
     - -0.137
     - -0.138
     - +0.046
   * - T20
     - round 1, wires before constraints
     - -0.063
     - -0.063
     - +0.013
   * - T21
     - round 2
     - +0.063
     - 0
     - +0.010
   * - T22
     - round 3, nothing left to repair
     - +0.063
     - 0
     - +0.010
   * - T23
     - band slits and final (S7)
     - +0.063
     - 0
     - +0.010

The shift mode of T23 reads +0.952 ns setup and +0.010 ns hold in the same
report.

Sign-off S7 and S8
------------------

S7 is the whole sign-off of T23 with ``--record``. Every check passed, and
the only failures were the rows of ``signoff/pending`` under which nothing
failed any more::

    slack   setup/func/slow_1p08V_125C: 0.063076 ns, u_cdc.core_address[10]
            to u_cdc.busy; hold/func/fast_1p32V_m40C: 0.026013 ns, det_data[35]
            to u_ingress.g_lane[1].lane_data[3]
    ir      0.490% (limit 1.0%), each fbd_part counted with the 42.19 mW of
            its own run; power 180.64 mW
    drc     no marker; lvs, antenna, electrical, macros, levels pass

The top's drop rose from 0.459% to 0.490% with the narrower bands. With the
pending list emptied, S8 ran the whole sign-off again on the same layout,
with the same figures, and ended::

    SIGNOFF PASS fbd_top: 30 passed; not applicable: frozen, rebuilt,
    faults, record

``make signoff`` then ran on the same build folder. It found every flow stage
of both levels up to date by the content of its inputs, so it reran no
stage, and in 46 minutes it ran the partition's whole sign-off (S9), the
top's (S10) and every own check::

    SIGNOFF PASS fbd_part: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record
    SIGNOFF PASS fbd_top: 30 passed; not applicable: frozen, rebuilt,
    faults, record
    [gated-flops] chip: 10902/11048 gated (98.68%), ... limit 90%
    [probe] 63 runs measured, worst latency 10 cycles, limit 12
    [scan] PASS: 4 partition chains and 21 top chains
    [power] partial 40.587 mW is 30.4% of full load 133.292 mW (limit 40%): pass
    [power] idle 9.474 mW is 7.1% of full load 133.292 mW (limit 15%): pass
    [ir] part + top: 0.650% at full load, 0.813% at 1.25 times (limit 2.00%)
    signoff: PASS

It has not yet run from an empty build folder, which rebuilds both levels
from synthesis and takes several hours.

Antenna ratios across the partition's edge
------------------------------------------

Sign-off notes that it does not check the antenna rule at the partition's
inputs, because the abstract has no ``ANTENNAGATEAREA``. A stricter copy of
the kit's antenna deck, which counts no diode that only a higher metal
joins, was run once on the top's merged GDS of T23 (10 minutes). It marked
seven gates in the spine (14 gate shapes, between y = 98 um and 378 um),
with cumulative ratios from 200.3 to 213.8 against 200 on Metal3 and
Metal4. Sign-off's antenna and DRC checks pass on the same layout. This run is a probe,
not a check of the project, and it is not part of ``make signoff``.
