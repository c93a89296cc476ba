Closure from an empty build folder (runs P19 to P22, T24 to T28, S11 to S19)
============================================================================

Both levels were rebuilt from an empty build folder with the changes that
the layout's open items asked for: transition limits in every constraint
file (0.4 ns on clock pins, 1.5 ns on data pins), the top's supply bands
drawn as strips in the grid stage, diodes on top nets within 20% of the
antenna limit, and one copy of the legalize-and-reroute steps in
``flow/common/repair.tcl``. The first attempts failed on the way, each at a
cause that the next change addressed.

What failed on the way
----------------------

**P19** (commit badb646) stopped at the partition's global route::

    [ERROR GRT-0116] Global routing finished with congestion.
    Metal4  262102  53403  20.37%  0 / 1 / 61

All 61 overflowing gcells lay in one column (x = 194.4 um) over the energy 0
variance and energy 1 mean banks, on the clock net
``clknet_5_16_0_gclk_regs``. The placement repair still aimed at half of the
slew limit, which with the new 1.5 ns data limit meant 0.75 ns instead of
1.25 ns. It added 124 ``sg13g2_buf_8`` cells (53.81% of the core at the tree
against 53.42% in P18), and the tree built on the changed placement ran a
trunk net across the banks' Metal4 supply pins. The placement repair of both
levels now aims 15% under the limit (1.28 ns).

**P20** (commit 31c4fda) routed without overflow but ended at 54.14% of the
core, over the 54% bound of ``make utilization``, and its whole sign-off
**S11** failed on two checks::

    FAIL slack   setup/func/slow_1p08V_125C: -0.093132 ns, u_lane1/mean_word[10]
                 to u_lane1/below_s3[15]; 3 of 4329 endpoints miss
    FAIL clocks  port_skew/func/slow_1p08V_125C/clk: 0.86643 ns (at most 0.5),
                 u_lane1/pixel_s2[12] at 3.401, mean 2.534

The repair for the 1.5 ns limit had added 118 ``sg13g2_buf_8`` cells at
global route, where the routing repair aims at 1.2 ns rather than the 2.0 ns
that the table edge gave before. The tree of this placement crossed the
middle banks with 22 clock nets (12 in P18), each of 0.3 to 0.4 pF, so the
upper lane was clocked 0.87 ns after the mean. The reroutes of the last
antenna repair, after an electrical repair that aims at zero slack in its
second round, cost lane paths up to 0.09 ns.

Three changes followed, tried in a second build folder from the detailed
placement on (**P21**):

- Every tie cell is shared by at most 8 tied pins within a 30 um bin. Of
  2,921 tie cells, 690 remain, which gives back 16,200 um² (0.9 points of
  utilization).
- The timing repair on extracted wires aims 0.15 ns over zero and the
  electrical repair keeps its 0.08 ns margin in its second round.
- No change was made to the tree. The tree of P21 crosses the middle banks
  with two clock nets, as P18's did, and the port skew came back under the
  limit. The tree is therefore still sensitive to the placement (see What is
  still open).

P21 ended at 53.09%, setup +0.043 ns and hold +0.029 ns. **S12** (``signoff
run --only slack,clocks,electrical``) passed all three.

The top's new scripts were tried in a third build folder on the partition
views of P18 (**T24**), while the partition reran. The grid stage drew the
eight strips (``bands of 40.00 um in 2 strips of 17.50 um, 5.00 um apart,
under the kit's 30.00 um``) with 480 TopVia2 cuts, as the former band stage
did, and TopMetal2 spacing passed. The 20% antenna margin added 95 diodes
at global route and 26 after detailed routing. **S13** failed setup by
0.043 ns on the blob table's memory enable (``u_label.uf_q[2]`` to
``u_label.u_blobs.u_macro/A_MEN``), which the third repair round had left at
+0.03 ns. A wire of 77 fF behind a single-strength ``sg13g2_nand3_1`` (1.05 ns
of slew) on that path was not buffered, because the rounds buffered long
wires only on failing paths. With a 0.15 ns margin for setup repair alone
(**T25**, **S14**) the path ended at -0.072 ns. With the same margin for the
long-wire buffering too (**T26**, **S15**) the top passed slack, clocks and
electrical at +0.058 ns setup and +0.023 ns hold.

The make signoff run
--------------------

``make signoff`` started from an empty build folder at 21:21 UTC on commit
24ca199. The partition (**P22**) was written byte for byte as in P21
(``cmp`` on ``3_3_detail_place.odb``, ``5_3_timing.odb`` and
``6_final.odb``), and its whole sign-off **S16** passed::

    SIGNOFF PASS fbd_part: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The top (**T27**) reached its repair rounds after commit 50ccdd6, which only
changed ``flow/fbd_top/eco.tcl`` (the 0.15 ns margin of T26), so every stage
of the top was made by the scripts of that commit. Its whole sign-off
**S17** failed on one check::

    FAIL antenna  0 of 1 items passed
    SIGNOFF FAIL fbd_top (not signed off): 29 passed; failed: antenna

The third repair round had started with no net over the rule
(``0 net(s) break the antenna rule``), and its reroute broke the rule on
one fanout net (``net9845``). Every other check passed, with setup
+0.149 ns, hold +0.041 ns, power 181.21 mW, IR drop 0.497%, DRC and LVS
clean. A scripted stage on the routed database (``5_5_antenna``, commit
c3ef34b) now repairs and reroutes until the router's check passes.

``make signoff`` was run again on the same build folder at c3ef34b. No stage
of the partition and no stage of the top before the new one saw a changed
input, so they were kept. The new stage (**T28**) found the one net
and rerouted it::

    1 net(s) break the antenna rule
    rerouting net9845
    round 1: 0 net(s) break the antenna rule

Both sign-off runs then passed, and every own check passed::

    SIGNOFF PASS fbd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fbd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: fbd_part PASS
    signoff: fbd_top PASS
    signoff-own: PASS
    signoff: PASS

**S18** is the partition's sign-off of this second invocation, on the same
P22 databases as S16, and **S19** the top's. The first invocation ran from
21:21 to 23:03 UTC (stopped by hand during its own checks, after S17 had
failed), and the second from 23:05 to 23:56 UTC (51 min 10 s), so the whole
build from an empty folder took 2 h 33 min of wall time at 8 threads.

The diode on ``net9845`` went onto the fanout net of ``u_label.uf_q[2]``,
whose path to the union-find table's SRAM had passed at +0.149 ns in S17. It
passes at +0.002 ns in S19, because the antenna stage adds load and
reroutes after the last timing repair.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (S5, S8)
     - After (S18, S19)
   * - Partition setup, slow
     - +0.150 ns
     - +0.043 ns
   * - Partition hold, slow and fast
     - +0.049 ns, +0.034 ns
     - +0.067 ns, +0.029 ns
   * - Partition routed utilization
     - 53.91%
     - 53.09%
   * - Partition power (sign-off's run) and IR drop
     - 42.19 mW, 0.160%
     - 42.24 mW, 0.131%
   * - Top setup, slow
     - +0.063 ns
     - +0.002 ns
   * - Top hold, fast
     - +0.026 ns
     - +0.040 ns
   * - Top power (sign-off's run) and IR drop
     - 180.64 mW, 0.490%
     - 181.21 mW, 0.496%
   * - Summed IR drop at 1.25 times full load
     - 0.813% (taken at sign-off's power)
     - 1.210% (scaled to full load)
   * - Worst clock-pin transition, slow
     - 0.320 ns, 0.234 ns
     - 0.314 ns, 0.225 ns
   * - Top supply bands
     - 40 um, cut by a routed stage
     - two 17.5 um strips each, drawn by the grid stage
   * - Tie cells in the partition
     - 2,921
     - 690

Three margins fell. The partition's setup is bound by one lane path from the
threshold factor register ``u_lane0/k_high_q[1]``, whose fanout passes a
chain of six buffers that the placement repair built for the kit's fanout
limit of 8. Neither the timing repair nor three rounds of sizing in the
electrical repair moved it past +0.043 ns. Its fast hold (+0.029 ns) is what
the timing repair's hold margin of 0.03 ns left after extraction. The top's
setup margin went to the antenna stage, as described above. Each of the
three still passes its limit.

Flat hold on the ingress
------------------------

The flat timing check read the hold of ``det_data[35]`` to
``u_ingress.g_lane[1].lane_data[3]`` 0.016 ns tighter than the top's
sign-off on the S7 views (+0.010 against +0.026 ns). The cause was traced
point by point at the fast corner. Every cell and wire delay, the port slew,
the derates, the wires and the library hold time agree within 0.1 ps, and
the capture clock arrives at 2.2002 ns in both. Only the start of the input
delay differs. The constraints count it from the register whose clock
arrival is nearest the mean over all registers. Sign-off reads each
partition as its timing view, so its mean covers the top's 2,718 flops
(2.1256 ns) and the reference is ``u_label.acc[61]``, clocked at 2.0193 ns
early. The flat session also counts 8,224 partition flops and 39 SRAM clock
pins, so its mean is 2.1084 ns and its reference a partition flop clocked
at 2.0030 ns, 0.0163 ns earlier. With the reference pinned to sign-off's
register, the flat session reads +0.0260 ns on the path, as sign-off does.

Antenna probe
-------------

The stricter copy of the kit's antenna deck (the recipe of the sign-off
command's ``help closing``, counting only a diode joined on or below the
charged layer) was run once on the merged GDS of T28, in 9 minutes. It is a
probe, not a check of the project. It marks 11 gates over 200, against the
seven of T23:

.. list-table::
   :header-rows: 1

   * - Gate at (um)
     - Where
     - Worst cumulative ratio
   * - 1,389.37, 181.14
     - inside an SRAM of the spine
     - 273.6
   * - 328.79, 652.54 and 378.26, 1,394.57
     - inside ``u_part0``
     - 223.6, 221.4
   * - 741.74, 1,875.98, 3,010.22 and 4,144.46 at y = 620.5
     - the same gate in each partition
     - 201.5
   * - 4,035.98, 104.83
     - spine, behind an input pin
     - 201.3
   * - 2,221.58, 254.06, 1,686.88, 422.03 and 1,523.22, 422.01
     - spine
     - 200.1 to 201.2

So the 20% margin of the top's routing does not yet give margin under the
strict reading. The partition is routed with no margin, an SRAM input pin
has only the SRAM's own gate figures, and an input pin's wire reaches its
first gate with no diffusion of the top. A trial in a third build folder
(**T29**, on the P18 views) put a diode beside every gate behind an input
pin: the strict deck then marked only three gates, all inside SRAMs (200.6
to 242.6), but the diodes on the ingress nets cost 0.24 ns of setup there.

What is still open
------------------

- Under the strict antenna reading, 11 gates stand between 200.1 and 273.6
  (three over the 220 that may stand). The fix needs margin in the
  partition's routing, diodes at the SRAM input pins, and diodes at the
  input pins whose cost on the ingress timing is repaired. Sign-off's own
  antenna check passes.
- The top's antenna stage runs after the last timing repair and cost the
  uf_q[2] path 0.147 ns. It belongs before the last repair round.
- The partition's tree still depends on its placement. Which lane's
  branches cross the middle banks, and how far, changed between P20 (22
  nets, 0.87 ns of port skew) and P21 (two nets, 0.27 ns).
- The partition's antenna repair stage carries the same loop as the top's
  new one. Moving both into the shared procedures reruns the partition from
  its routed repair.
