# Top ECO, release 1.1: final views

source flow/fbd_top_eco1/session.tcl

set result $::env(RESULT)
open_top_session $::env(ODB)

# Join every added cell to the supplies
global_connect

# Check the antenna rule in a session of its own
# Inside a routing session the check returned 0 beside a reported violation.
set reports [file dirname $result]/reports
file mkdir $reports
set antenna_nets [check_antennas -report_file $reports/final_antennas.rpt]
puts "$antenna_nets net(s) break the antenna rule"

# Write the layout, netlist and constraints
set stem [file rootname $result]
write_stage $stem.odb
write_def $stem.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $stem.v
write_sdc -no_timestamp $stem.sdc
report_design_area
