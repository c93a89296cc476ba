# Partition detailed placement

source flow/common/kit.tcl
source flow/common/repair.tcl

read_db build/fbd_part/3_2_stitch.odb
read_timing RM_IHPSG13_2P_512x32_c2_bm_bist
read_sdc constraints/fbd_part.func.sdc
set_routing_model fbd_part
set_dont_use $dont_use_cells

# Free the scan enable in the flow, so that shift paths are timed and repaired as well.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# Buffer the scan enable, the reset and long nets
# Aim at 1.28 ns, 15% under the data transition limit, because the placement's wire estimates run short. At
# the limit, single-drive gates in the band drove the write-back selects of the upper lane, 1 mm away, at up to
# 2.7 ns. Half the limit put 124 more sg13g2_buf_8 cells into the partition, 0.2 points of its utilization.
repair_design -slew_margin 15 -cap_margin 20

# Give every tied pin a tie cell beside it, then share each tie cell among at most 8 pins within 30 um
# Every flop has a reset pin, so each one without a reset ties it high. With a tie cell for every pin, the
# 2,921 tie cells took 21,200 um2, 1.2 points of the partition's utilization.
repair_tie_fanout -separation 4 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 4 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
share_tie_cells sg13g2_tielo 8 30.0
share_tie_cells sg13g2_tiehi 8 30.0

# Repair setup at the slow corner
# The margin covers the tree and routing still to come.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 1000

# Replace buffer chains by sizing
# A chain of 50 repair buffers on a lane product read +0.15 ns in repair and -1.12 ns once legalized.
remove_buffer_chains
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 1000 -skip_buffering
report_worst_slack -max -digits 3
report_tns -max -digits 3

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

write_stage build/fbd_part/3_3_detail_place.odb
