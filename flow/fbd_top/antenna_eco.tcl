# Top antenna repair

source flow/fbd_top/views.tcl
source flow/common/repair.tcl

# Route the trunk nets again whole in every reroute, since the router breaks their kept wires
set repair::reroute_ndr_nets 1

# The last repair round reroutes its changed nets with nothing after it, and that reroute broke the rule on a
# fanout net whose round had started clean, so the routed database is repaired here, with the margin of the
# routing stages, until the check passes.
read_db build/fbd_top/5_4_eco.odb
read_top_timing
set ::clock_tree_built 1
read_sdc constraints/fbd_top.func.sdc
set_routing_model fbd_top
set_dont_use $dont_use_cells

# Find the nets that break or come within 20% of the antenna rule, and repair them
# The margin is the one of the routing stages, where it is explained. SRAM input pins whose ratio by the
# router's count exceeds 75 get a diode beside them, because the SRAM's own wiring adds up to 82.8 under the
# kit's deck (see guard_sram_inputs).
file mkdir build/fbd_top/reports
repair_antenna_rounds build/fbd_top/reports/5_5_antenna 20 75

if {![design_is_routed]} {
    error "the top has unrouted nets"
}
write_stage build/fbd_top/5_5_antenna.odb
