Top routed repair (runs T12 to T15)
===================================

T11 (``t08_top_route``) is the first routed top, built on partition views taken after the
partition's clock tree. Sign-off timed it on its own extraction and failed
setup at the top SRAMs' write ports:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.4197 ns (at least 0), u_label.uf_q[1]$_DFF_P_/Q
        to u_label.u_runs_a.u_macro/B_ADDR[0]; 343 of 6716 endpoints miss, by 199.4 ns in all
   fail nets: 2 nets break an antenna rule: net10976 on Metal3 at place10975/A (ratio 248.96, at most 200.00)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_label.u_uf.u_macro/A_DOUT[6] 75.32 fF (at most 64)
   fail port_buffers: 158 ports meet logic with no buffer or pad between

Cause
-----

The failing paths run from the union-find read register ``uf_q`` through the
demoted-label lookup and the list-write multiplexers to the write ports of
``u_runs_a``, ``u_runs_b`` and ``u_uf``. The logic is the labeler's deepest
cone, and it met with 0.12 ns to spare at placement, with ideal clocks. On
the routed layout three effects took that and more:

#. Wires. The extracted slow-corner capacitance came to about 1.2 times the
   flow's placement estimate (median of 165 sampled nets), and three gates of
   the path that the kit has in one drive strength only (``nand3``,
   ``a22oi``, ``nand3b``) each drove 50 to 80 fF at about 1 ns of slew.
#. Hold padding. The SRAMs ask up to 0.85 ns of hold on address and data at
   the slow corner. Hold repair after the tree put a 0.84 ns delay cell
   (``hold13633``) on ``B_ADDR[0]`` itself, on the shared part of the long
   path and the short one, although the pin then had 1.13 ns of hold slack
   at the slow corner and 0.34 ns at the fast one.
#. Clock skew. ``u_runs_a`` was clocked at 4.95 ns and ``uf_q[1]`` at
   5.37 ns, both below the labeler's clock gate.

The path's cells lie along 1.1 mm of the logic band east of the SRAMs, but
it has no register at the write port to move: the address is combinational
from ``uf_q``. It is therefore not a placement fault of the write-port
registers, and the fix is made by repair on the routed layout.

Fix
---

T12 reruns the top from detailed placement with the routed partition's views
(mean insertion 2.37 ns slow, 1.06 ns fast). Detailed placement buffers
every switching port, and from there on the placement estimate of wire
capacitance is scaled by 1.2 at the slow corner and 0.95 at the fast one.
The routed repair then runs in rounds (T13 to T15), each on the extracted
wires of the layout before it. A round adds diodes on the nets over the
antenna ratio, repairs slew, load and fanout, buffers SRAM outputs over their
load limit beside the pin, shortens hold delay cells on paths with little
setup slack where both corners' hold slack allows, buffers long wires behind
weak gates on failing paths beside their driver, repairs setup and then hold,
legalizes the new and resized cells with the others held, and reroutes only
the nets that changed.

The tree of T12 was balanced to the routed partition's mean insertion. The
arrivals on the placed tree, with wires estimated from placement, were these
(a partition's figure is the arrival at its ``clk`` pin plus the mean
insertion):

.. list-table::
   :header-rows: 1

   * - Registers
     - Slow, mean (ns)
     - Fast, mean (ns)
   * - ``u_part0`` to ``u_part3`` flops
     - 4.94 to 5.17
     - 2.21 to 2.30
   * - ``u_mq0`` to ``u_mq3``
     - 5.02 to 5.20
     - 2.23 to 2.30
   * - All registers of the top (2,718)
     - 5.08 (4.72 to 5.46)
     - 2.26 (2.09 to 2.42)
   * - Top SRAM clock pins
     - 5.05 (4.82 to 5.17)
     - 2.26 (2.16 to 2.31)

Each merge queue was clocked within 0.15 ns of the mean at the flops of the
partition that feeds it, at both corners, with about 200 delay buffers on
the top's side. After the tree the constraints are read again with
``clock_tree_built`` set, and setup and hold are repaired at both corners.
Most hold delay cells went on the paths from ``belt_pos`` and ``det_data`` to
their first registers, whose minimum input delay of 0 counts from the mean
arrival while some of those registers are clocked later, and on scan paths
between neighbouring flops. Some of the padded SRAM input paths also carry
the labeler's longest setup paths. Before global routing 1,434 diodes were
placed. The clock-tree stage ended at -0.40 ns of setup slack and hold of
+0.05 ns at both corners, and the global-route stage at -0.01 ns, with hold
of +0.05 ns (slow) and -0.01 ns (fast). Up to detailed routing the flow left
``scan_en`` free and timed it into the partitions, which sign-off holds
constant, so these setup figures are those of the worst other path.

Within a round the antenna check runs before anything else in the session,
because later in a routing session it returned 0 beside a reported
violation. Hold delay cells are shortened each to the shortest cell that
leaves 0.05 ns of hold slack at both corners. The resizer's estimates on
changed nets fell short of the extracted delays by up to 0.5 ns, so only the
round after a change shows its true effect.

A first trial of one round on the T11 layout took setup from -1.42 to
-0.95 ns and hold to +0.04 ns, but its hold repair put a 1.19 ns delay cell
on ``det_sol``, whose path then failed setup by 0.79 ns, so hold repair
keeps setup slack on every path that it delays. A second trial
gave the whole design a slew limit of 0.75 ns, which buffered 1,000 nets,
and its incremental global route of 3,184 changed nets had not ended after
20 minutes, so it was stopped. Only nets on failing paths are buffered now.

Results
-------

Figures are in the functional mode, with the SDC's derates and uncertainty,
on wires extracted as sign-off does. Hold is given at the slow and the fast
corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Antenna nets
   * - T11
     - routed, partition views after its tree (sign-off)
     - -1.42
     - -199.4
     - -0.03, -0.03
     - 2
   * - T12
     - rerun from detailed placement, routed partition views
     - -1.22
     - -82.8
     - +0.09, -0.03
     - 1
   * - T13
     - repair round 1 (flow, both corners in one session)
     - +0.037
     - 0
     - +0.08, +0.01
     - 9
   * - T14
     - repair round 2 (sign-off)
     - -0.233
     - -0.46
     - +0.041 (worst)
     - 0
   * - T15
     - repair round 3 (sign-off)
     - +0.031
     - 0
     - +0.119, +0.041
     - 0

Round 1 closed the write ports (``u_uf`` ``B_DIN[4]`` is now the worst
path, at +0.031 ns) with 24 long-wire buffers beside their drivers, 15
shortened delay cells, 47 resized gates and 69 hold buffers, and rerouted 341
nets, which left 9 nets over the antenna ratio. Round 2 added their diodes.
Its sign-off run failed three port paths:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.23292 ns (at least 0), det_sol to
        u_ingress.err_sol$_DFF_PN0_/D; 3 of 6717 endpoints miss, by 0.4605 ns in all

Round 2 had shortened a delay cell on ``det_sol`` and its hold repair then
put a 1.06 ns delay cell (``hold14700``) on the branch to ``err_sol`` and
``learn_copy``, which the session had timed with setup to spare. The session
loads both corners, and the port budgets' reference register then sits
0.36 ns earlier at the slow corner than in sign-off's one-corner session, so
port paths read better in the flow. Round 3 shortens every delay cell on a
path with under 0.5 ns of setup slack where hold allows, and hold repair
keeps 0.5 ns of setup slack. It shortened 9 cells and rerouted 20 nets.

Sign-off of timing, electrical rules, antennas and routing passes on T15
(``signoff run --only timing,electrical,antenna,routing``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 33 s
   PASS  electrical   19 of 19 items passed, 62 s
   PASS  slack        39 of 39 items passed, 62 s
   PASS  routing      6 of 6 items passed, 126 s
   figures: setup_slack_ns=0.030736 hold_slack_ns=0.0409

The shift mode has 0.691 ns of setup slack and the same hold slack. T15
holds 24,736 cells besides fill, against 24,077 in T11, with 1,586 antenna
diodes. Its timing rests on one set of the routed partition's Liberty views.
The partition's views were written twice again while these runs went on.
The last of them keep the mean insertion (2.37 ns slow, 1.06 ns fast), and
sign-off's timing check gives T15 the same slack with them. A flat timing of
both levels was not run, and the 0.03 ns of setup slack leaves little for
it.

The database of T12 to T15 still holds the partition abstract that the top's
floorplan read, from the partition's clock-tree stage. Its obstructions begin
10.08 um from the partition's west edge, and those of the routed partition
at 0.815 um, so the whole sign-off run fails ``macros`` (``lef/fbd_part``).
No top signal wire and no supply shape below TopMetal2 lies in that strip of
any partition, as read from the final DEF. The top must be rebuilt from its
floorplan with the routed partition's abstract, which ``make`` does, since
the floorplan stage depends on the partition's LEF.
