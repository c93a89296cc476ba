# Top detailed placement

source flow/fbd_top/views.tcl

read_db build/fbd_top/3_2_stitch.odb
read_top_timing $budget_views
read_sdc constraints/fbd_top.func.sdc
set_routing_model fbd_top
set_corner_wire_rc
set_dont_use $dont_use_cells

# Free the scan enable in the flow, so that shift paths are timed and repaired as well.
unset_case_analysis [get_ports scan_en]

# Leave the scan enable into hclk flops untimed in the flow
# The functional constraints launch scan_en on clk, and sign-off holds it constant in both modes, so its
# path into hclk flops is no crossing between the clocks. Repair still buffers the net for slew and load.
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]

# Buffer every port that switches
# Sign-off asks for a buffer between each port and the logic or partition pin behind it. The scan mode input
# stays under case analysis here, so it is skipped, as sign-off holds it constant.
buffer_ports -inputs -outputs

estimate_parasitics -placement

# Buffer the scan enable, the resets and long nets
# Aim at 1.28 ns, 15% under the data transition limit, as in the partition.
repair_design -slew_margin 15 -cap_margin 20

# Give every tied pin its own tie cell beside it
repair_tie_fanout -separation 4 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 4 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Repair setup at the slow corner
# The margin covers the tree and routing still to come.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 1000
report_worst_slack -max -digits 3
report_tns -max -digits 3

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage build/fbd_top/3_3_detail_place.odb
