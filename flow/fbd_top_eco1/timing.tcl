# Top ECO, release 1.1: timing repair on the extracted wires

source flow/fbd_top_eco1/session.tcl
source flow/common/drivers.tcl

set odb $::env(ODB)
set out $::env(OUT)
set reports [file dirname $out]/reports
set stem [file rootname [file tail $out]]
file mkdir $reports
open_top_session $odb [file rootname $odb]

# Keep the two weakest buffers out, as the top's routed rounds do
# A net added here has no extracted wires and is timed by the wire-load model, which sized such buffers for
# almost no wire (see the top's repair rounds).
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}

# Read the released cells, which keep their place and master
set block [ord::get_db_block]
set input [open $::env(RELEASED)]
set released {}
foreach name [split [read -nonewline $input] \n] { dict set released $name 1 }
close $input
set masters {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} { dict set masters [$inst getName] [[$inst getMaster] getName] }
}

puts "== before repair, $odb extracted"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
    puts "== $corner corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths through the new cells
foreach corner {slow fast} {
    foreach delay {max min} {
        set worst {}
        foreach inst [$block getInsts] {
            if {[dict exists $released [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin eq ""} continue
                set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
                if {[string is double -strict $slack]} { lappend worst [list $slack [get_full_name $pin]] }
            }
        }
        set worst [lsort -real -index 0 $worst]
        puts "== $corner $delay, new cells' worst output slacks"
        foreach item [lrange $worst 0 4] { puts [format "  %8.3f %s" {*}$item] }
    }
}

note_layout
remove_fillers
global_route -start_incremental
set held [hold_released_nets $released]

# Buffer each released net over a slew or load limit
# The released top had none, so each comes from the change: a net that it rerouted, or one whose neighbours
# it crowded. In trial X6 the labeler's blob write data, whose wires the change left alone, went from 1.24
# to 1.56 ns of slew beside the new wires. Such a net is held from repair, whose resizing of its released
# driver would be undone, so a sg13g2_buf_8 beside the driver takes its wire, as in the top's own routed
# rounds. The buffer's output net is the change's, so hold repair below may delay it: in trial X4 this
# buffer took the hold slack of the blob SRAM's data pin from 0.184 to 0.018 ns at the fast corner.
set slow_nets {}
foreach driver [drivers_over_limit] {
    set pin [get_pins $driver]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {![dict exists $released [$inst getName]] || [[$inst getMaster] isBlock]} continue
    if {![$net isDoNotTouch]} continue
    $net setDoNotTouch 0
    buffer_beside [get_nets -of_objects $pin] $inst sg13g2_buf_8 eco1_released_buffer eco1_released
    $net setDoNotTouch 1
    lappend slow_nets [$net getName]
}
puts "[llength $slow_nets] released nets buffered at their driver"

# Repair slew, load and fanout, then setup at the slow corner and hold at both
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 1000 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.06 -setup_margin 0.5 -max_buffer_percent 5

puts "== after repair, extracted wires and estimates on changed nets"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

release_nets $held
restore_masters $masters

# Legalize the changed cells and reroute their nets
keep_wires_of_lost_loads
legalize_and_reroute $reports/${stem}_drc.rpt

if {![design_is_routed]} {
    error "the top has unrouted nets"
}
report_design_area
write_stage $out
