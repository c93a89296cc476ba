# Top ECO, release 1.1: antenna repair

source flow/fbd_top_eco1/session.tcl

set out $::env(OUT)
set reports [file dirname $out]/reports
file mkdir $reports
open_top_session $::env(ODB)

# Repair the nets that break or come within 20% of the antenna rule
# The margin and the SRAM pins' limit of 75 are the top's own (see its antenna stage).
repair_antenna_rounds $reports/[file rootname [file tail $out]] 20 75

if {![design_is_routed]} {
    error "the top has unrouted nets"
}
write_stage $out
