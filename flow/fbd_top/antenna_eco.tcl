# Top antenna repair

source flow/fbd_top/views.tcl

# The last repair round reroutes its changed nets with nothing after it, and that reroute broke the rule on a
# fanout net whose round had started clean, so the routed database is repaired here until the check passes.
read_db build/fbd_top/5_4_eco.odb
read_top_timing
set ::clock_tree_built 1
read_sdc constraints/fbd_top.func.sdc
set_routing_model fbd_top
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Find the nets that break the antenna rule
file mkdir build/fbd_top/reports
set violations [check_antennas -report_file build/fbd_top/reports/5_5_antenna_before.rpt]
puts "$violations net(s) break the antenna rule"

proc diode_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { incr count }
    }
    return $count
}

# Repeat until the rule holds, at most three rounds
# Each round gives diodes to the nets within 20% of the limit too, as the routing stages do, and reroutes only
# the nets that gained one.
set round 0
while {$violations > 0 && $round < 3} {
    incr round
    set before {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL"} { dict set before [$net getName] [diode_count $net] }
    }

    remove_fillers
    global_route -start_incremental
    repair_antennas -ratio_margin 20
    detailed_placement
    check_placement -verbose

    set changed 0
    foreach net [$block getNets] {
        if {![dict exists $before [$net getName]]} continue
        if {[diode_count $net] > [dict get $before [$net getName]]} {
            puts "rerouting [$net getName]"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr changed
        }
    }
    puts "round $round: $changed net(s) rerouted"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc build/fbd_top/reports/5_5_antenna_drc.rpt -verbose 1

    set violations [check_antennas -report_file build/fbd_top/reports/5_5_antenna_round$round.rpt]
    puts "round $round: $violations net(s) break the antenna rule"
}

if {![design_is_routed]} {
    error "the top has unrouted nets"
}
write_stage build/fbd_top/5_5_antenna.odb
