Partition rebuild with the shared repair procedures (runs P18 and S5)
=====================================================================

The routing, antenna and post-tree repair steps that both levels repeated
were moved into procedures in ``flow/common/repair.tcl`` after the partition
was signed off (S3 on P17). That changed the input hashes of the partition's
detailed placement, clock tree, global route, detailed route and electrical
repair stages, so P17 no longer came from the committed scripts.

P18 is ``make part-route part-abstract`` at 8 threads from those hashes. The
stages whose scripts changed ran again, and each wrote a database identical
to P17's, byte for byte, from detailed placement on (``3_3_detail_place.odb``,
``4_cts.odb``, ``5_route.odb``, ``5_5_electrical.odb``). The global-route
database is 108 bytes larger than P17's, and the routed database built from
it is identical. The stages after the electrical repair saw inputs of
unchanged content, so ``6_final.odb``, ``6_final.gds``, the LEF abstract and
the three Liberty views are still those of P17.

S5 is the whole sign-off of P18 at the same commit, with ``--record``::

    SIGNOFF PASS fbd_part: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record

The figures equal those of S3 (``runs/signoff.csv`` is unchanged): setup
+0.150 ns at the slow corner, hold +0.049 ns slow and +0.034 ns fast, power
42.19 mW, IR drop 0.160%, utilization 53.9%, DRC and LVS clean. Every input
that S3's report names (RTL, bench, constraints, netlist, database and GDS)
has the same content in S5. The count of passed checks fell from 29 to 28
because ``record`` now writes no new figure and is not applicable.
