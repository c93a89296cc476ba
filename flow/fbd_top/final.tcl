# Top final views

source flow/fbd_top/views.tcl

read_db build/fbd_top/5_5_antenna.odb
read_top_timing
set ::clock_tree_built 1
read_sdc constraints/fbd_top.func.sdc

# Join every added cell to the supplies
global_connect

# Check the antenna rule in a session of its own
# Inside a routing session the check returned 0 beside a reported violation.
file mkdir build/fbd_top/reports
set antenna_nets [check_antennas -report_file build/fbd_top/reports/final_antennas.rpt]
puts "$antenna_nets net(s) break the antenna rule"

# Write the layout, netlist and constraints
# The wires are extracted afterwards, from the written database, because extraction drops the router's
# patches from the database.
write_stage build/fbd_top/6_final.odb
write_def build/fbd_top/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} build/fbd_top/6_final.v
write_sdc -no_timestamp build/fbd_top/6_final.sdc
report_design_area
