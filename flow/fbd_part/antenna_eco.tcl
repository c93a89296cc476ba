# Partition antenna repair

source flow/common/kit.tcl
source flow/common/repair.tcl

# The repair runs after detailed routing and again after the timing repair, because rerouted nets
# can break the rule anew.
set source_odb $::env(SOURCE)
set result_odb $::env(RESULT)
puts "repairing antennas of $source_odb"
read_db $source_odb
read_timing RM_IHPSG13_2P_512x32_c2_bm_bist
set ::clock_tree_built 1
read_sdc constraints/fbd_part.func.sdc
set_routing_model fbd_part
set_dont_use $dont_use_cells

# Find the nets that break or come within 20% of the antenna rule, and repair them
# The margin is the one of the routing stages, where it is explained. SRAM input pins whose ratio by the
# router's count exceeds 75 get a diode beside them, because the SRAM's own wiring adds up to 82.8 under the
# kit's deck (see guard_sram_inputs).
set report_stem build/fbd_part/reports/[file rootname [file tail $result_odb]]
repair_antenna_rounds $report_stem 20 75

if {![design_is_routed]} {
    error "the partition has unrouted nets"
}
write_stage $result_odb
