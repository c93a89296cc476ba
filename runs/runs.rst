Bianca-FBD runs
===============

Each row is one run of the flow. Setup and hold are at the slow and fast
corners in the functional mode, with 5% derates and the uncertainty, and
with ideal clocks before the clock tree. Area is the placed utilization of
standard cells and macros over the core. A dash means that the stage did not
give the figure. The record of each run that decided something is named in
the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - part
     - detailed placement
     - -4.45
     - -297
     - -0.67
     - -
     - -
     - 53%
     - p01_partition_first_placement
   * - P2
     - part
     - detailed placement
     - -4.50
     - -
     - -
     - -
     - -
     - 53%
     - p01_partition_first_placement
   * - P3
     - part
     - detailed placement
     - -10.43
     - -1,261.6
     - -0.67
     - -
     - -
     - 53.1%
     - p01_partition_first_placement
   * - P4
     - part
     - detailed placement
     - -6.42
     - -278.1
     - -0.65
     - -
     - -
     - 52%
     - p04_partition_placement
   * - P5
     - part
     - global placement, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - p04_partition_placement
   * - P6
     - part
     - detailed placement
     - -5.80
     - -348.6
     - -0.67
     - -
     - -
     - 53%
     - p04_partition_placement
   * - P7
     - part
     - detailed placement
     - -1.04
     - -20.1
     - -0.67
     - -
     - -
     - 52%
     - p04_partition_placement
   * - P8
     - part
     - global route
     - +0.034
     - 0
     - -0.67
     - 0
     - -
     - 52%
     - p04_partition_placement
   * - P9
     - part
     - global route
     - +0.016
     - 0
     - -0.68
     - 0
     - -
     - 52.2%
     - p04_partition_placement
   * - P10
     - part
     - clock tree
     - -0.161
     - -0.78
     - -0.04
     - 0 (P9)
     - -
     - 53.8%
     - p04_partition_placement
   * - P11
     - part
     - detailed placement
     - -0.008
     - -0.008
     - -0.68
     - -
     - -
     - 51.9%
     - p11_partition_route
   * - P12
     - part
     - clock tree
     - +0.050
     - 0
     - -0.017
     - -
     - -
     - 53.4%
     - p11_partition_route
   * - P13
     - part
     - global route
     - +0.037
     - 0
     - +0.022
     - 0
     - -
     - 53.8%
     - p11_partition_route
   * - P14
     - part
     - detailed route
     - -0.910
     - -
     - -0.005
     - 0
     - 0
     - 53.8%
     - p11_partition_route
   * - P15
     - part
     - routed timing repair
     - -0.115
     - -0.117
     - -0.015
     - 0
     - 0
     - 53.9%
     - p11_partition_route
   * - P16
     - part
     - routed slew and load repair, final
     - -0.055
     - -0.055
     - +0.027
     - 0
     - 0
     - 53.9%
     - p11_partition_route
   * - P17
     - part
     - routed slew and load repair, final
     - +0.150
     - 0
     - +0.034
     - 0
     - 0
     - 53.9%
     - p11_partition_route
   * - P18
     - part
     - rebuild from detailed placement, identical to P17
     - +0.150
     - 0
     - +0.034
     - 0
     - 0
     - 53.9%
     - p18_partition_rebuild
   * - T1
     - top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - t01_top_synthesis
   * - T2
     - top
     - detailed placement
     - -31.4
     - -16,294
     - -23.5
     - 0.69% (placer)
     - -
     - 89.5%
     - t02_top_placement
   * - T3
     - top
     - detailed placement
     - -0.265
     - -7.9
     - -0.21
     - 0.30% (placer)
     - -
     - 89.5%
     - t02_top_placement
   * - T4
     - top
     - detailed placement, stopped
     - -
     - -
     - -
     - 0.31% (placer)
     - -
     - -
     - t02_top_placement
   * - T5
     - top
     - detailed placement
     - +0.130
     - 0
     - -0.275
     - 0 (trial route)
     - -
     - 89.5%
     - t02_top_placement
   * - T6
     - top
     - detailed placement
     - +0.124
     - 0
     - -0.338
     - 0 (trial route)
     - -
     - 89.5%
     - t02_top_placement
   * - T7
     - top
     - detailed placement
     - +0.124
     - 0
     - -0.338
     - 0 (trial route)
     - -
     - 89.5%
     - t02_top_placement
   * - T8
     - top
     - clock tree, not kept
     - -0.227
     - -0.499
     - +0.041
     - -
     - -
     - 90%
     - t08_top_route
   * - T9
     - top
     - clock tree
     - -0.181
     - -0.586
     - +0.033
     - -
     - -
     - 90%
     - t08_top_route
   * - T10
     - top
     - global route
     - -0.227
     - -0.395
     - -0.028
     - 0
     - -
     - 90%
     - t08_top_route
   * - T11
     - top
     - detailed route and final, whole sign-off
     - -1.42
     - -199.4
     - -0.03
     - 0
     - 0
     - 90%
     - t08_top_route
   * - T12
     - top
     - detailed route
     - -1.22
     - -82.8
     - -0.03
     - 0
     - 0
     - 90%
     - t12_top_routed_repair
   * - T13
     - top
     - routed repair, round 1
     - +0.037
     - 0
     - +0.011
     - -
     - 0
     - 90%
     - t12_top_routed_repair
   * - T14
     - top
     - routed repair, round 2
     - -0.233
     - -0.46
     - +0.041
     - -
     - 0
     - 90%
     - t12_top_routed_repair
   * - T15
     - top
     - routed repair, round 3
     - +0.031
     - 0
     - +0.041
     - -
     - 0
     - 90%
     - t12_top_routed_repair
   * - T16
     - top
     - rebuilt from floorplan to detailed route
     - -1.832
     - -172.7
     - -0.018
     - 0
     - 0
     - 90%
     - t16_top_rebuild
   * - T17
     - top
     - routed repair, round 1
     - -0.148
     - -0.235
     - +0.028
     - -
     - 0
     - 90%
     - t16_top_rebuild
   * - T18
     - top
     - routed repair, round 2
     - -0.137
     - -0.139
     - +0.046
     - -
     - 0
     - 90%
     - t16_top_rebuild
   * - T19
     - top
     - routed repair, round 3, final
     - -0.137
     - -0.138
     - +0.046
     - -
     - 0
     - 90%
     - t16_top_rebuild
   * - T20
     - top
     - routed repair, wires first, round 1
     - -0.063
     - -0.063
     - +0.013
     - -
     - 0
     - 90%
     - t16_top_rebuild
   * - T21
     - top
     - routed repair, wires first, round 2
     - +0.063
     - 0
     - +0.010
     - -
     - 0
     - 90%
     - t16_top_rebuild
   * - T22
     - top
     - routed repair, wires first, round 3
     - +0.063
     - 0
     - +0.010
     - -
     - 0
     - 90%
     - t16_top_rebuild
   * - T23
     - top
     - supply band slits, final
     - +0.063
     - 0
     - +0.010
     - -
     - 0
     - 90%
     - t16_top_rebuild
   * - V1
     - top
     - bench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - v01_bench_readings
   * - S1
     - part
     - sign-off of P15
     - -0.115
     - -
     - +0.023
     - 0
     - 0
     - 53.9%
     - s01_partition_signoff
   * - S2
     - part
     - sign-off of P17
     - +0.150
     - -
     - +0.034
     - 0
     - 0
     - 53.9%
     - s01_partition_signoff
   * - S3
     - part
     - sign-off of P17, PASS
     - +0.150
     - -
     - +0.034
     - 0
     - 0
     - 53.9%
     - s01_partition_signoff
   * - S4
     - top
     - sign-off of T11
     - -1.42
     - -199.4
     - -0.033
     - 0
     - main rules 0
     - 90.2%
     - s04_top_signoff
   * - S5
     - part
     - sign-off of P18, PASS
     - +0.150
     - -
     - +0.034
     - 0
     - 0
     - 53.9%
     - p18_partition_rebuild
   * - S6
     - top
     - sign-off of T19
     - -0.121
     - -0.121
     - +0.046
     - 0
     - 4 (Slt.c.TM1)
     - 90.2%
     - t16_top_rebuild
   * - S7
     - top
     - sign-off of T23
     - +0.063
     - -
     - +0.026
     - 0
     - 0
     - 90.2%
     - t16_top_rebuild
   * - S8
     - top
     - sign-off of T23, PASS
     - +0.063
     - -
     - +0.026
     - 0
     - 0
     - 90.2%
     - t16_top_rebuild
   * - S9
     - part
     - make signoff, sign-off of P18, PASS
     - +0.150
     - -
     - +0.034
     - 0
     - 0
     - 53.9%
     - t16_top_rebuild
   * - S10
     - top
     - make signoff, sign-off of T23, PASS
     - +0.063
     - -
     - +0.026
     - 0
     - 0
     - 90.2%
     - t16_top_rebuild
   * - P19
     - part
     - global route, stopped on overflow (GRT-0116)
     - -0.153
     - -0.560
     - +0.054
     - 61
     - -
     - 53.8%
     - p19_closure_rebuild
   * - P20
     - part
     - routed and repaired
     - -0.093
     - -0.120
     - +0.027
     - 0
     - 0
     - 54.1%
     - p19_closure_rebuild
   * - S11
     - part
     - sign-off of P20, FAIL (slack, clocks)
     - -0.093
     - -
     - +0.027
     - 0
     - 0
     - 54.1%
     - p19_closure_rebuild
   * - P21
     - part
     - routed and repaired, trial folder
     - +0.043
     - 0
     - +0.029
     - 0
     - 0
     - 53.1%
     - p19_closure_rebuild
   * - S12
     - part
     - slack, clocks and electrical of P21, PASS
     - +0.043
     - -
     - +0.029
     - -
     - -
     - 53.1%
     - p19_closure_rebuild
   * - T24
     - top
     - routed on the P18 views, trial folder
     - -0.043
     - -0.043
     - +0.004
     - 0
     - 0
     - -
     - p19_closure_rebuild
   * - S13
     - top
     - slack, clocks and electrical of T24, FAIL (slack)
     - -0.043
     - -
     - +0.022
     - -
     - -
     - -
     - p19_closure_rebuild
   * - T25
     - top
     - routed on the P18 views, 0.15 ns setup margin
     - -0.072
     - -0.072
     - +0.004
     - 0
     - 0
     - -
     - p19_closure_rebuild
   * - S14
     - top
     - slack, clocks and electrical of T25, FAIL (slack)
     - -0.072
     - -
     - +0.022
     - -
     - -
     - -
     - p19_closure_rebuild
   * - T26
     - top
     - routed on the P18 views, 0.15 ns margin for wire buffers too
     - +0.058
     - 0
     - +0.040
     - 0
     - 0
     - -
     - p19_closure_rebuild
   * - S15
     - top
     - slack, clocks and electrical of T26, PASS
     - +0.058
     - -
     - +0.023
     - -
     - -
     - -
     - p19_closure_rebuild
   * - P22
     - part
     - make signoff from an empty folder, as P21
     - +0.043
     - 0
     - +0.029
     - 0
     - 0
     - 53.1%
     - p19_closure_rebuild
   * - S16
     - part
     - sign-off of P22, PASS
     - +0.043
     - -
     - +0.029
     - 0
     - 0
     - 53.1%
     - p19_closure_rebuild
   * - T27
     - top
     - make signoff, routed and repaired
     - +0.149
     - 0
     - +0.041
     - 0
     - 0
     - 90.2%
     - p19_closure_rebuild
   * - S17
     - top
     - sign-off of T27, FAIL (antenna)
     - +0.149
     - -
     - +0.041
     - 0
     - 0
     - 90.2%
     - p19_closure_rebuild
   * - T28
     - top
     - antenna repair on T27, then final and GDS
     - +0.002
     - -
     - +0.040
     - 0
     - 0
     - 90.2%
     - p19_closure_rebuild
   * - S18
     - part
     - make signoff, sign-off of P22, PASS
     - +0.043
     - -
     - +0.029
     - 0
     - 0
     - 53.1%
     - p19_closure_rebuild
   * - S19
     - top
     - make signoff, sign-off of T28, PASS
     - +0.002
     - -
     - +0.040
     - 0
     - 0
     - 90.2%
     - p19_closure_rebuild
   * - T29
     - top
     - diodes at the input pins, trial folder on the P18 views
     - -0.235
     - -0.313
     - +0.005
     - 0
     - 0
     - -
     - p19_closure_rebuild
   * - P23
     - part
     - make signoff with -ratio_margin 20, stopped at its sign-off
     - -
     - -
     - -
     - 0
     - -
     - -
     - p23_antenna_margin
   * - P24
     - part
     - make signoff, antenna rules held to 80%
     - -0.050
     - -
     - +0.036
     - 0
     - 0
     - 53.1%
     - p23_antenna_margin
   * - S20
     - part
     - sign-off of P24, FAIL (slack)
     - -0.050
     - -
     - +0.036
     - 0
     - 0
     - 53.1%
     - p23_antenna_margin
   * - T30
     - top
     - repair rounds on the P24 views, stopped in its second round
     - -
     - -
     - -
     - 0
     - -
     - -
     - p23_antenna_margin
   * - P25
     - part
     - make signoff in a second checkout, stopped at its antenna stage
     - -
     - -
     - -
     - 0
     - -
     - -
     - p23_antenna_margin
   * - P26
     - part
     - make signoff from an empty folder, SRAM pins guarded
     - +0.082
     - 0
     - +0.043
     - 0
     - 0
     - 53.2%
     - p23_antenna_margin
   * - S21
     - part
     - make signoff, sign-off of P26, PASS
     - +0.082
     - -
     - +0.043
     - 0
     - 0
     - 53.2%
     - p23_antenna_margin
   * - T31
     - top
     - make signoff, routed and repaired on the P26 views
     - +0.023
     - -
     - +0.041
     - 0
     - 0
     - 90.3%
     - p23_antenna_margin
   * - S22
     - top
     - sign-off of T31, FAIL (electrical)
     - +0.023
     - -
     - +0.041
     - 0
     - 0
     - 90.3%
     - p23_antenna_margin
   * - S23
     - part
     - make signoff at c1fbf07, sign-off of P26 again, PASS
     - +0.082
     - -
     - +0.043
     - 0
     - 0
     - 53.2%
     - p23_antenna_margin
   * - T32
     - top
     - repair rounds of T31 again at c1fbf07, then final and GDS
     - +0.251
     - -
     - +0.043
     - 0
     - 0
     - 90.3%
     - p23_antenna_margin
   * - S24
     - top
     - make signoff, sign-off of T32, PASS
     - +0.251
     - -
     - +0.043
     - 0
     - 0
     - 90.3%
     - p23_antenna_margin
   * - P27
     - part
     - trial of the guard slots from global placement (hold margin 0.03 ns), final and GDS
     - +0.154
     - -
     - +0.031
     - 0
     - 0
     - 53%
     - p27_guard_slots
   * - P28
     - part
     - trial at b14ebe8's scripts, final and GDS
     - +0.169
     - -
     - +0.031
     - 0
     - 0
     - 53.2%
     - p27_guard_slots
   * - T33
     - top
     - trial on P27's views at 6 threads, stopped in global route (GRT-0232)
     - -
     - -
     - -
     - -
     - -
     - -
     - p27_guard_slots
   * - T34
     - top
     - trial at b14ebe8 on P28's views, final
     - -0.517
     - -4.93
     - +0.036
     - 0
     - 0
     - -
     - p27_guard_slots
   * - P29
     - part
     - make signoff at b14ebe8 from an empty folder, final; the run was stopped in the top's placement
     - +0.169
     - -
     - +0.031
     - 0
     - 0
     - 53.2%
     - p27_guard_slots
   * - S25
     - part
     - sign-off of P29, PASS
     - +0.169
     - -
     - +0.031
     - 0
     - 0
     - 53.2%
     - p27_guard_slots
   * - P30
     - part
     - make signoff at d2e0d70 from an empty folder, stopped in the partition's stages
     - -
     - -
     - -
     - -
     - -
     - -
     - p27_guard_slots
   * - T35
     - top
     - trial at d2e0d70's rounds on P28's views, final
     - -0.058
     - -0.06
     - +0.041
     - 0
     - 0
     - -
     - p27_guard_slots
   * - T36
     - top
     - trial at 700ed18's rounds on P28's views, final and GDS
     - +0.195
     - -
     - +0.045
     - 0
     - 0
     - 90.3%
     - p27_guard_slots
   * - S26
     - part
     - sign-off of P28 in the trial's checkout, PASS
     - +0.169
     - -
     - +0.031
     - 0
     - 0
     - 53.2%
     - p27_guard_slots
   * - S27
     - top
     - sign-off of T36, PASS; the trial's make signoff ended in signoff: PASS
     - +0.195
     - -
     - +0.045
     - 0
     - 0
     - 90.3%
     - p27_guard_slots
   * - P31
     - part
     - make signoff at 700ed18 from an empty folder (release)
     - +0.169
     - -
     - +0.031
     - 0
     - 0
     - 53.2%
     - p27_guard_slots
   * - S28
     - part
     - sign-off of P31, PASS
     - +0.169
     - -
     - +0.031
     - 0
     - 0
     - 53.2%
     - p27_guard_slots
   * - T37
     - top
     - the same run, top to GDS (release)
     - +0.195
     - -
     - +0.045
     - 0
     - 0
     - 90.3%
     - p27_guard_slots
   * - S29
     - top
     - sign-off of T37, PASS; make signoff ended in signoff: PASS
     - +0.195
     - -
     - +0.045
     - 0
     - 0
     - 90.3%
     - p27_guard_slots
   * - X1
     - top ECO
     - edit stage, stopped by RSZ-3006 in repair
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1_idle_close
   * - X2
     - top ECO
     - timing stage; WNS on the edit's extracted wires, before its repair
     - -4.278
     - -
     - -
     - 0
     - 0
     - 90%
     - eco1_idle_close
   * - X3
     - top ECO
     - timing stage, stopped by RSZ-0074; WNS before its repair
     - -2.073
     - -
     - -
     - 0
     - 0
     - 90%
     - eco1_idle_close
   * - X4
     - top ECO
     - GDS; sign-off failed slack, frozen and record
     - -0.281
     - -
     - +0.018
     - 0
     - 0
     - 90.3%
     - eco1_idle_close
   * - X5
     - top ECO
     - edit stage; WNS on its extracted wires (not carried on)
     - -0.300
     - -
     - -
     - 0
     - 0
     - 90%
     - eco1_idle_close
   * - X6
     - top ECO
     - GDS; sign-off failed slack (hold), electrical and record
     - +0.078
     - -
     - -0.027
     - 0
     - 0
     - 90.3%
     - eco1_idle_close
   * - X7
     - top ECO
     - timing stage; hold in its own session (stopped there)
     - -
     - -
     - +0.032
     - 0
     - 0
     - 90%
     - eco1_idle_close
   * - X8
     - top ECO
     - GDS; sign-off passed every check but record (no row yet)
     - +0.095
     - -
     - +0.006
     - 0
     - 0
     - 90.3%
     - eco1_idle_close
   * - P32
     - part
     - make signoff at e677b33 from an empty folder; partition sign-off PASS (29 checks), then the machine shut down in the top's detailed route and the build folder was lost
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1_idle_close
   * - P33
     - part
     - make signoff at 2eea5c9 from an empty folder (release 1.1)
     - +0.169
     - -
     - +0.031
     - 0
     - 0
     - 53.2%
     - eco1_idle_close
   * - S30
     - part
     - sign-off of P33, PASS; figures equal to S28's
     - +0.169
     - -
     - +0.031
     - 0
     - 0
     - 53.2%
     - eco1_idle_close
   * - T38
     - top
     - the same run, top to GDS, the ECO's start
     - +0.195
     - -
     - +0.045
     - 0
     - 0
     - 90.3%
     - eco1_idle_close
   * - S31
     - top
     - sign-off of T38, PASS; figures equal to S29's
     - +0.195
     - -
     - +0.045
     - 0
     - 0
     - 90.3%
     - eco1_idle_close
   * - X9
     - top ECO
     - the same run, ECO stages on T38 to GDS (release 1.1)
     - +0.104
     - -
     - +0.034
     - 0
     - 0
     - 90.4%
     - eco1_idle_close
   * - S32
     - top ECO
     - sign-off of X9, PASS; make signoff ended in signoff: PASS
     - +0.104
     - -
     - +0.034
     - 0
     - 0
     - 90.4%
     - eco1_idle_close
   * - P34
     - part
     - spare groups, placement and clock tree (release 2.0 trial)
     - +0.033
     - 0
     - +0.041
     - -
     - -
     - 51.5%
     - p34_spare_cells
   * - P35
     - part
     - the same with the groups of commit f0adfea, routed to the final database
     - +0.083
     - 0
     - +0.028
     - 0
     - 0
     - 54.0%
     - p34_spare_cells
   * - T39
     - top
     - spare groups, placement and clock tree (release 2.0 trial)
     - -0.949
     - -12.87
     - +0.030
     - -
     - -
     - -
     - p34_spare_cells
   * - P36
     - part
     - routed repair with estimated new nets, from 5_2 to GDS; sign-off timing
     - +0.112
     - -
     - +0.070
     - -
     - -
     - 53%
     - repair_parasitics
   * - P37
     - part
     - electrical stage at a setup margin of 0.2 ns, from 5_5 to GDS; sign-off timing
     - +0.135
     - -
     - +0.070
     - -
     - -
     - 53%
     - repair_parasitics
   * - P38
     - part
     - timing stage at a setup margin of 0.25 ns, from 5_3 to GDS; sign-off timing
     - +0.137
     - -
     - +0.070
     - -
     - -
     - 53%
     - repair_parasitics
   * - T40
     - top
     - current synthesis, release flow, first repair round extracted (scan_en free)
     - -0.712
     - -10.97
     - -0.015
     - -
     - -
     - 90%
     - repair_parasitics
   * - T41
     - top
     - T40's routed layout, three rounds with estimated new nets, antenna and final; sign-off timing
     - +0.158
     - -
     - +0.058
     - -
     - 0
     - 90%
     - repair_parasitics
   * - C1
     - part
     - global route, stopped by GRT-0232 after repair (release 2.0 tree)
     - -
     - -
     - -
     - 30
     - -
     - -
     - partition_clock
   * - C2
     - part
     - routed, stopped in the timing stage (trunk nets lost their SPEF)
     - -0.960
     - -
     - +0.029
     - 0
     - 0
     - 53%
     - partition_clock
   * - C3
     - part
     - final (release 2.0 tree)
     - +0.151
     - 0.000
     - +0.051
     - 0
     - 0
     - 52.96%
     - partition_clock
   * - T42
     - top
     - second routed repair round, stopped there (DRT-0206 on two trunk nets); figures after the first round
     - -0.088
     - -
     - +0.040
     - 0
     - -
     - -
     - top_clock
   * - P39
     - part
     - final, release 2.0 integration trial (spares, trunk tree, estimated repair nets)
     - +0.167
     - 0.000
     - +0.061
     - 0
     - 0
     - 53.47%
     - release2_integration
   * - T43
     - top
     - second routed repair round of the release 2.0 integration trial, stopped there (DRT-0206 on four trunk nets)
     - -0.299
     - -0.998
     - +0.069
     - 0
     - 0
     - 90%
     - release2_integration
   * - P40
     - part
     - final, second build of the release 2.0 trial on a new machine (repair driver fix)
     - +0.157
     - 0.000
     - +0.061
     - 0
     - 0
     - 53.47%
     - release2_second_build
   * - T44
     - top
     - final and sign-off run, old labeler with the AHB release window mended (trunk rerouted whole in every round)
     - +0.161
     - 0.000
     - +0.062
     - 0
     - 0
     - 90%
     - release2_second_build
   * - T45
     - top
     - final, mended labeler, against P40's views
     - -0.576
     - -18.668
     - +0.070
     - 0
     - 0
     - 90%
     - release2_second_build
   * - P41
     - part
     - make signoff at f8a5c01 from an empty folder (release 2.0 release run), equal to P40
     - +0.157
     - 0.000
     - +0.061
     - 0
     - 0
     - 53.47%
     - release2_second_build
   * - S33
     - part
     - sign-off of P41, PASS (29 checks)
     - +0.157
     - -
     - +0.061
     - 0
     - 0
     - 53.47%
     - release2_second_build
   * - T47
     - top
     - make signoff at f8a5c01, top final, equal to T45
     - -0.576
     - -18.668
     - +0.070
     - 0
     - 0
     - 90%
     - release2_second_build
   * - S34
     - top
     - sign-off of T47, FAIL on slack and die area (28 checks pass)
     - -0.576
     - -18.67
     - +0.070
     - 0
     - 0
     - 90%
     - release2_second_build
   * - T48
     - top
     - final, fixed outline with the mended labeler, against P40's views
     - -1.102
     - -79.997
     - +0.070
     - 0
     - 0
     - 91%
     - release2_second_build
   * - T49
     - top
     - final, labeler correction off the union path (296b475), against P41's views
     - -1.753
     - -57.957
     - +0.071
     - 0
     - 0
     - 91%
     - release2_third_build
   * - T50
     - top
     - final, one-hot entry flags (654e082), clock trim in the routed rounds
     - +0.112
     - 0
     - +0.062
     - 0
     - 0
     - 91%
     - release2_third_build
   * - T51
     - top
     - final, one-hot parent flag (0b5a69c), clock trim with supplies joined
     - +0.194
     - 0
     - +0.070
     - 0
     - 0
     - 91%
     - release2_third_build
   * - P42
     - part
     - make signoff at eb551f3, partition final, equal to P41
     - +0.157
     - 0
     - +0.061
     - 0
     - 0
     - 53.47%
     - release2_third_build
   * - S35
     - part
     - sign-off of P42, PASS (29 checks)
     - +0.157
     - 0
     - +0.061
     - 0
     - 0
     - 53.47%
     - release2_third_build
   * - T52
     - top
     - make signoff at eb551f3, top final, equal to T51
     - +0.194
     - 0
     - +0.070
     - 0
     - 0
     - 91%
     - release2_third_build
   * - S36
     - top
     - sign-off of T52, PASS (30 checks)
     - +0.194
     - 0
     - +0.070
     - 0
     - 0
     - 91%
     - release2_third_build
   * - T53
     - top
     - trial of 6aed0e4 against P42's copy, routed (third attempt; the first two stopped after the tree stage)
     - -0.514
     - -3.20
     - +0.069
     - 0
     - 0
     - 93%
     - release21_build
   * - T54
     - top
     - trial of 834394c, stopped at global route (GRT-0116)
     - -
     - -
     - -
     - 161
     - -
     - -
     - release21_build
   * - T55
     - top
     - trial of 77c7b8f, stopped at global route (GRT-0116)
     - -
     - -
     - -
     - 317
     - -
     - -
     - release21_build
   * - T56
     - top
     - trial of 19366af, routed
     - +0.104
     - 0
     - +0.070
     - 0
     - 0
     - 93%
     - release21_build
   * - P43
     - part
     - make signoff at 77c7b8f, partition final, equal to P42 (same netlist and DEF)
     - +0.157
     - 0
     - +0.061
     - 0
     - 0
     - 53.47%
     - release21_build
   * - S37
     - part
     - sign-off of P43, PASS (29 checks)
     - +0.157
     - 0
     - +0.061
     - 0
     - 0
     - 53.47%
     - release21_build
   * - T57
     - top
     - make signoff at 19366af, top final, equal to T56
     - +0.104
     - 0
     - +0.070
     - 0
     - 0
     - 93%
     - release21_build
   * - S38
     - top
     - sign-off of T57, PASS (30 checks)
     - +0.104
     - 0
     - +0.070
     - 0
     - 0
     - 93%
     - release21_build
   * - P44
     - part
     - make signoff at 1ad340d from an empty build folder, partition final, figures equal to P43
     - +0.157
     - 0
     - +0.061
     - 0
     - 0
     - 53.47%
     - s39_bench_zero_bits
   * - S39
     - part
     - sign-off of P44, PASS (29 checks)
     - +0.157
     - 0
     - +0.061
     - 0
     - 0
     - 53.47%
     - s39_bench_zero_bits
   * - T58
     - top
     - make signoff at 1ad340d, top final, figures equal to T57
     - +0.104
     - 0
     - +0.070
     - 0
     - 0
     - 93%
     - s39_bench_zero_bits
   * - S40
     - top
     - sign-off of T58, PASS (30 checks)
     - +0.104
     - 0
     - +0.070
     - 0
     - 0
     - 93%
     - s39_bench_zero_bits
