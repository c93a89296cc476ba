# Partition clock tree

source flow/common/kit.tcl
source flow/common/repair.tcl

read_db build/fbd_part/3_3_detail_place.odb
read_timing RM_IHPSG13_2P_512x32_c2_bm_bist
read_sdc constraints/fbd_part.func.sdc
set_routing_model fbd_part
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]

# Build the tree below the root gate
# The kit's fanout limit of 8 binds clock nets too, so a leaf buffer takes at most 8 sinks.
# The trunk climbs 1.5 mm from the gate in the band to the upper banks, buffered every 100 um.
# Dummy loads are left out, because the tree builder finds no layout for its inverter (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -repair_clock_nets -dont_use_dummy_load

# Drive the trunks from a strong buffer beside the root gate
# The scan clock gate comes in one drive strength only, and it drove the trunks to the register and bank trees,
# 650 um and 1.2 mm away, at 0.9 ns of slew, which cost 1.2 ns of insertion delay. The tree builder stops at
# a buffer on its root net, so this one goes in once the tree stands, and the trunks are buffered behind it.
set gate [[ord::get_db_block] findInst u_gate.u_cell]
set gate_box [$gate getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set root_net [[$gate findITerm GCLK] getNet]
insert_buffer -buffer_cell sg13g2_buf_16 -net [$root_net getName] -buffer_name clkroot_gclk \
    -location [list [expr {[$gate_box xMax] / double($dbu) + 2.0}] [expr {[$gate_box yMin] / double($dbu)}]]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 300
detailed_placement

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/fbd_part.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Size the tree's buffers to three quarters of the clock transition limit
# The slews are read once the clocks propagate, and the margin is left for the routed wires.
size_clock_buffers [expr {0.75 * $clock_transition_limit}]
detailed_placement
estimate_parasitics -placement

# Record the insertion delay for the top
foreach corner {slow fast} {
    puts [format "mean clock arrival at the registers, %s corner: %.3f ns" $corner [mean_clock_arrival clk $corner]]
}
report_clock_skew -digits 3

# Repair setup, then hold at both corners
# The banks' inputs need up to about 1 ns of hold at the slow corner, so delay cells go on the write-back paths.
repair_after_tree

write_stage build/fbd_part/4_cts.odb
