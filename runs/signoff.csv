name,figure,value
fbd_part,bench_line_cycles,528
fbd_part,cell_area_um2,321445
fbd_part,core_area_um2,1.73699e+06
fbd_part,die_area_um2,1.79653e+06
fbd_part,excepted_endpoints,0
fbd_part,exceptions,2
fbd_part,hold_slack_ns,0.043393
fbd_part,period_ns,8.333
fbd_part,power_mw,42.278
fbd_part,setup_slack_ns,0.082383
fbd_part,synth_cells,17186
fbd_part,timed_endpoints,9110
fbd_part,wire_length_um,1.27166e+06
fbd_top,bench_line_cycles,528
fbd_top,cell_area_um2,409597
fbd_top,core_area_um2,8.79501e+06
fbd_top,die_area_um2,9.83618e+06
fbd_top,excepted_endpoints,4678
fbd_top,exceptions,26
fbd_top,hold_slack_ns,0.043136
fbd_top,max_delays_ns,8.333
fbd_top,period_ns,8.333
fbd_top,power_mw,181.274
fbd_top,setup_slack_ns,0.250653
fbd_top,synth_cells,16571
fbd_top,timed_endpoints,18058
fbd_top,wire_length_um,2.59788e+06
