# Partition global placement

source flow/common/kit.tcl
source flow/common/repair.tcl

read_db build/fbd_part/2_3_pdn.odb
read_timing RM_IHPSG13_2P_512x32_c2_bm_bist
read_sdc constraints/fbd_part.func.sdc
set_routing_model fbd_part

# Free the scan enable in the flow, so that shift paths are timed and repaired as well.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        puts "fence [$region getName]: [llength [$group getInsts]] cells"
    }
}

# Hold the first row beside each bank's pins for the guard diodes of the routed antenna stages
reserve_guard_slots
global_connect

# Keep the timing-driven buffering virtual, because its buffers join no fence and land outside the lanes
# that they serve. Repair buffers those nets once the fences are lifted.
global_placement -timing_driven -routability_driven -density 0.60 -keep_resize_below_overflow 0

# Lift the lane fences, so that later buffers may join the lanes at the bank pins
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

write_stage build/fbd_part/3_1_global_place.odb
