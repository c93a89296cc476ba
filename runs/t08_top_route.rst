Top clock tree and routing (runs T8 to T11)
===========================================

The top was taken from its placed database (T7) through its clock tree,
global and detailed routing and final views, against partition views made
from the partition's clock-tree database. Setup and hold are in the
functional mode with 5% derates, clocks propagated, and from T11 on wires
extracted with the kit's rules.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Change
     - WNS slow (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
   * - T8
     - clock tree
     - buffers 4, 8 and 16 in the tree (not kept)
     - -0.227
     - -0.499
     - +0.048 / +0.041
     - -
     - -
   * - T9
     - clock tree
     - buffers 4 and 8, a buffer 16 at the root
     - -0.181
     - -0.586
     - +0.033 / +0.042
     - -
     - -
   * - T10
     - global route
     - Metal3 kept at 0.25 and Metal5 at 0.10 adjustment
     - -0.227
     - -0.395
     - -0.028 (fast)
     - 0
     - -
   * - T11
     - detailed route and final
     - antenna repair (27 diodes)
     - -0.787
     - -50.7
     - -0.311 / -0.152
     - 0
     - 0

The tree builder reads each partition's insertion from its Liberty view,
which states 1.98 to 2.77 ns at the slow corner where the flops see a mean of
2.31 ns. The tree stage therefore writes copies of the views with that path
set to the measured means, and balances the spine to them. Each merge queue
is then clocked within 0.13 ns of its own partition at both corners:

.. list-table::
   :header-rows: 1

   * - Group
     - Slow mean (ns)
     - Fast mean (ns)
   * - Partitions, pin arrival and insertion
     - 4.50 to 4.80
     - 2.17 to 2.30
   * - Merge queues ``u_mq0`` to ``u_mq3``
     - 4.54 to 4.83
     - 2.09 to 2.20
   * - All top registers (2,718)
     - 4.73 (4.35 to 5.05)
     - 2.19 (1.96 to 2.37)

The first global routes overflowed (407, then 15 edges) because Metal3 and
Metal5 are the spine's only horizontal layers and the labeler's nets run
along the 2.6 mm band, with the last overflow beside the spine's power
straps. Keeping more of those layers for routing removed it. Detailed
routing ended with no violation. On extracted wires the worst setup paths
are the top SRAMs' write ports (``u_runs_a`` and ``u_uf``, ``B_ADDR`` and
``B_DIN``), and the hold misses are on scan inputs and ingress registers.

With 50% of Metal3 kept back, the logic band overflowed in 290 places, and
with 30% on Metal3 and 15% on Metal5, 15 places beside the spine straps were
still one track short. From T10 on global routing keeps back 65% of Metal2,
which carries most pin access, 25% of Metal3 and 10% of Metal5. The rows are
filled with plain fill cells before detailed routing, because the kit's decap
cells break M1.b.

The routed layout is streamed with KLayout against the kit's cells and SRAMs,
with the partition as an empty cell. A second step puts the partition's own
layout in its place and keeps the top's copy of every kit cell, so that no
shape is drawn twice.

The whole sign-off run of T11 found these misses (build/signoff/fbd_top):
setup -1.42 ns at the slow corner on 343 endpoints (``u_label.uf_q[1]`` to
``u_label.u_runs_a`` ``B_ADDR[0]``), read with the routed partition's views
rather than the older ones of the flow; hold -0.030 ns on one scan input; two
nets over the antenna ratio (248.96 and 205.74 against 200); one SRAM read
data pin over its capacitance limit (75.3 fF against 64); and three AHB
inputs unread by design, now listed with their reason. A TopMetal2 spacing
script passes on the T11 GDS and fails on a drawn case with a 3 um gap.
