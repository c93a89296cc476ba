# Top clock tree

source flow/fbd_top/views.tcl
source flow/common/repair.tcl

# Give the tree builder the partition's measured insertion delay
# The tree builder balances a hardened block by the clock tree path of its Liberty view, and the partition's
# views state 2.12 to 2.74 ns at the slow corner, which is not the mean arrival at its flops. The copies below
# state the mean instead (Bianca-FBD integration notes, Clock insertion). Only the clock tree path changes, so
# every timing arc is still the partition's own.
set part_insertion {slow 2.37 fast 1.06}
set cts_views build/fbd_top/cts_views
file mkdir $cts_views
foreach corner {slow fast} {
    set value [format %.5f [dict get $part_insertion $corner]]
    set input [open $part_views/fbd_part_$corner.lib]
    set output [open $cts_views/fbd_part_$corner.lib w]
    set in_tree_path 0
    set replaced 0
    while {[gets $input line] >= 0} {
        if {[string match *timing()* $line]} {
            set in_tree_path 0
        } elseif {[regexp {timing_type : (min|max)_clock_tree_path} $line]} {
            set in_tree_path 1
        } elseif {$in_tree_path && [regsub {values\("[^"]*"\)} $line "values(\"$value\")" line]} {
            incr replaced
        }
        puts $output $line
    }
    close $input
    close $output
    if {$replaced != 4} {
        error "expected 4 clock tree path values in $part_views/fbd_part_$corner.lib, found $replaced"
    }
    puts "wrote $cts_views/fbd_part_$corner.lib with a clock tree path of $value ns"
}

read_db build/fbd_top/3_3_detail_place.odb
read_top_timing $cts_views
read_sdc constraints/fbd_top.func.sdc
set_routing_model fbd_top
set_corner_wire_rc
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]

# Leave the scan enable into hclk flops untimed in the flow
# The functional constraints launch scan_en on clk, and sign-off holds it constant in both modes, so its
# path into hclk flops is no crossing between the clocks.
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]

# Build the trees of clk and hclk
# The kit's fanout limit of 8 binds clock nets too, so a leaf buffer takes at most 8 sinks. The spine is
# 4.5 mm long, so the trunks are buffered every 100 um. The builder splits the root of clk into a tree for
# the partitions and one for the top's registers, and delays the second by the partitions' insertion.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 4 -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_16 -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement
repair_clock_nets -max_wire_length 300
detailed_placement

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/fbd_top.func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
estimate_parasitics -placement

# Size the tree's buffers to three quarters of the clock transition limit
# The slews are read once the clocks propagate, and the margin is left for the routed wires.
size_clock_buffers [expr {0.75 * $clock_transition_limit}]
detailed_placement
estimate_parasitics -placement

# Mean, earliest and latest clock arrival at a set of clock pins
proc report_arrivals {label pins {offsets {slow 0.0 fast 0.0}}} {
    foreach corner {slow fast} {
        set times {}
        foreach pin $pins {
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {[dict exists $arrivals clk $corner]} {
                lappend times [expr {[dict get $arrivals clk $corner] * 1e9 + [dict get $offsets $corner]}]
            }
        }
        if {![llength $times]} {
            puts "$label, $corner: no clocked pin"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%s, %s: mean %.3f ns, %.3f to %.3f ns over %d pins" $label $corner $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
}

# Compare the merge queues with the partitions that launch their runs
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set register_pins [all_registers -clock_pins]
foreach part {0 1 2 3} {
    report_arrivals "u_part$part flops, pin plus insertion" [get_pins u_part$part/clk] $part_insertion
    set queue_pins {}
    foreach pin $register_pins {
        if {[string match u_mq$part.* [get_full_name $pin]]} { lappend queue_pins $pin }
    }
    report_arrivals "u_mq$part registers" $queue_pins
}
set own_pins {}
foreach pin $register_pins {
    if {![string match u_part* [get_full_name $pin]] && ![string match *u_macro* [get_full_name $pin]]} { lappend own_pins $pin }
}
report_arrivals "top registers" $own_pins
report_arrivals "top SRAMs" [get_pins {u_label.u_*.u_macro/A_CLK u_label.u_*.u_macro/B_CLK}]
foreach corner {slow fast} {
    puts [format "mean clock arrival at the top's registers, %s corner: %.3f ns" $corner [mean_clock_arrival clk $corner]]
}
report_clock_skew -digits 3

# Repair setup, then hold at both corners
# The SRAMs' data inputs ask up to about 1 ns of hold at the slow corner, so delay cells go on those paths.
repair_after_tree
foreach corner {slow fast} {
    puts "== $corner corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage build/fbd_top/4_cts.odb
