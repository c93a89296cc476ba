name,figure,value
fbd_part,bench_line_cycles,528
fbd_part,cell_area_um2,326186
fbd_part,core_area_um2,1.73699e+06
fbd_part,die_area_um2,1.79653e+06
fbd_part,excepted_endpoints,0
fbd_part,exceptions,2
fbd_part,hold_slack_ns,0.060806
fbd_part,period_ns,8.333
fbd_part,power_mw,41.2273
fbd_part,setup_slack_ns,0.157225
fbd_part,synth_cells,17186
fbd_part,timed_endpoints,9234
fbd_part,wire_length_um,1.27769e+06
fbd_top,bench_line_cycles,528
fbd_top,cell_area_um2,648196
fbd_top,core_area_um2,8.79501e+06
fbd_top,die_area_um2,9.83618e+06
fbd_top,excepted_endpoints,8342
fbd_top,exceptions,26
fbd_top,hold_slack_ns,0.070041
fbd_top,max_delays_ns,8.333
fbd_top,period_ns,8.333
fbd_top,power_mw,177.203
fbd_top,setup_slack_ns,0.103531
fbd_top,synth_cells,23648
fbd_top,timed_endpoints,29967
fbd_top,wire_length_um,3.64538e+06
