# Repair helpers

# Remove strings of repair buffers
# repair_timing can string dozens of rebuffer cells along one path and then fail on it, with each
# cell measured as a gain. The chained cells are named one by one, because remove_buffers with no
# names strips every buffer, the clock tree too.
proc remove_buffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *rebuffer* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
                lappend names [$inst getName] [[$iterm getInst] getName]
            }
        }
    }
    set names [lsort -unique $names]
    puts "removing [llength $names] chained repair buffers"
    if {[llength $names]} {
        remove_buffers {*}$names
    }
}

# Lay the fill in every free site and join its supply pins
# Only plain fill cells are used, because the kit's decap cells break M1.b beside some neighbours.
proc lay_fill {} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

# Time the nets that a routed repair adds or changes by placement estimates, and every other net by its
# extracted wires
# With only a SPEF read, no estimate is set, and repair timed the nets that it added by the library's wire-load
# model (EST-0027), which made hold on added buffers optimistic. With placement as the source, each net that
# repair adds or changes is estimated from its Steiner tree when it changes, and the others keep their
# extracted wires. The kit's wire capacitance is scaled at each corner to match the extraction. Global-route
# estimates were tried as the source as well, but on a routed database they put 1.4 times the extracted
# capacitance on short nets, and repair_design stopped on them (RSZ-0074).
proc estimate_changed_nets {wire_capacitance_scale} {
    set_scaled_wire_rc $wire_capacitance_scale
    est::set_parasitics_src placement
}

# Route globally, then repair on the global routes
# Slew and load come first, then setup and hold at both corners, then antenna diodes, and each repair
# ends with an incremental route of the nets that it changed. A margin in percent gives diodes to nets that
# come near the antenna limit too.
proc route_and_repair {reports {antenna_margin 0}} {
    file mkdir $reports
    pin_access
    global_route -congestion_iterations 30 -verbose \
        -congestion_report_file $reports/congestion.rpt

    # Time on routed wires before repair
    estimate_parasitics -global_routing
    puts "== before repair"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3

    # Repair slew and load on routed wires
    repair_design -slew_margin 20 -cap_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt

    # Repair setup, then hold at both corners
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 1000
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt

    # Add diodes where a wire breaks or, given a margin, comes near the antenna rule
    set_antenna_margin $antenna_margin
    repair_antennas -iterations 5
    check_placement -verbose
    check_antennas -report_file $reports/grt_antennas.rpt
    set_antenna_margin 0

    estimate_parasitics -global_routing
    puts "== after repair"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    foreach corner {slow fast} {
        puts "== $corner corner"
        report_checks -path_delay max -scenes $corner -format slack_only -digits 3
        report_checks -path_delay min -scenes $corner -format slack_only -digits 3
    }
}

# Route in detail, with one more antenna repair where the routed wires still break the rule or, given a
# margin in percent, come near it
# The diodes need free sites, so the fill is lifted around them and laid again before the reroute.
proc route_detailed {reports level {antenna_margin 0}} {
    set drc_report $reports/5_route_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 5

    # Add diodes where the routed wires break or near the antenna rule
    set_antenna_margin $antenna_margin
    set violations [check_antennas -report_file $reports/drt_antennas.rpt]
    if {$violations} {
        set diodes [llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]]
        remove_fillers
        repair_antennas
        detailed_placement
        lay_fill
        set added [expr {[llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]] - $diodes}]
        puts "$added diode(s) added after detailed routing"
        detailed_route -output_drc $drc_report -verbose 1
        check_antennas -report_file $reports/drt_antennas.rpt
    }
    set_antenna_margin 0

    if {![design_is_routed]} {
        error "$level has unrouted nets"
    }
    report_design_area
}

# Repair setup, then hold at both corners, after the clock tree
# The macros' data inputs ask up to about 1 ns of hold at the slow corner, so delay cells go on those paths.
proc repair_after_tree {} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 1000
    remove_buffer_chains
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 1000 -skip_buffering
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
}

# Note every cell's master and place, and every net's pins, so that a routed repair can find what it changed
namespace eval repair {
    variable cells {}
    variable nets {}
    variable reroute_ndr_nets 0
}

# Route every net with a non-default rule again whole, where a level asks for it
# The incremental router rips up parts of the kept wires of such nets, and left the top's trunk nets in pieces
# in its second routed round (DRT-0206, pins not visited).
proc unroute_ndr_nets {} {
    if {!$repair::reroute_ndr_nets} return
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "$count net(s) with a non-default rule rerouted whole"
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc note_layout {} {
    set block [ord::get_db_block]
    set repair::cells {}
    foreach inst [$block getInsts] {
        dict set repair::cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set repair::nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL"} { dict set repair::nets [$net getName] [net_pins $net] }
    }
}

proc unchanged {inst} {
    set name [$inst getName]
    expr {[dict exists $repair::cells $name]
        && [dict get $repair::cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}
}

# Legalize with every unchanged cell held, so that only new and resized cells move, then reroute every net
# whose pins changed or that touches a new, resized or moved cell
# The fill goes back before the detailed route, which then routes round it.
proc legalize_and_reroute {drc_report args} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set name [$net getName]
        set changed [expr {![dict exists $repair::nets $name] || [dict get $repair::nets $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {![unchanged [$iterm getInst]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            incr rerouted
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    puts "$rerouted net(s) rerouted"
    unroute_ndr_nets

    global_route -end_incremental {*}$args
    lay_fill
    detailed_route -output_drc $drc_report -verbose 1
    check_placement -verbose
}

# Size up each clock buffer whose net is slower than the target at any pin
# Every pin of the net counts, so a long wire behind a buffer is judged at its far end. A net whose driver
# is no buffer, or already the strongest, is reported.
proc size_clock_buffers {target} {
    set sized 0
    foreach net [sta::find_all_clk_nets] {
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets [string map {[ \\[ ] \\]} [$net getName]]]] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $target} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_(\d+)$} $master -> strength] && $strength < 16} {
                replace_cell [get_cells [$inst getName]] sg13g2_buf_16
                puts [format "sizing clock buffer %s from %s to sg13g2_buf_16 (%.3f ns)" [$inst getName] $master $worst]
                incr sized
            } else {
                puts [format "clock net %s reaches %.3f ns behind %s" [$net getName] $worst $master]
            }
        }
    }
    puts [format "%d clock buffer(s) sized up to a target of %.3f ns" $sized $target]
}

# Share tie cells among nearby tied pins
# repair_tie_fanout gives every tied pin a tie cell of its own. The tie cells are grouped by square bins of the
# given size, and the loads of each group of at most the fanout limit move to the group's first tie cell.
# Held tie cells, such as those of the spare groups, keep their own loads.
proc share_tie_cells {master_name fanout bin_size} {
    set block [ord::get_db_block]
    set bin [expr {round($bin_size * [$block getDbUnitsPerMicron])}]
    set bins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} continue
        lassign [$inst getLocation] x y
        dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $inst
    }
    set before 0
    set removed 0
    foreach ties [dict values $bins] {
        set kept_net ""
        set count 0
        foreach inst $ties {
            incr before
            set net [[lindex [lmap iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set iterm
            }] 0] getNet]
            set loads [lmap iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                set iterm
            }]
            if {$kept_net eq "" || $count + [llength $loads] > $fanout} {
                set kept_net $net
                set count [llength $loads]
                continue
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $kept_net
            }
            incr count [llength $loads]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "$master_name: [expr {$before - $removed}] of $before tie cells kept"
}

# Count the antenna diodes on a net
proc diode_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { incr count }
    }
    return $count
}

# Cumulative antenna ratio at each pin of a net, the worst over the metal layers, by the router's count
# Returns a dictionary from pin name to ratio.
proc net_antenna_ratios {net_name report} {
    check_antennas -net $net_name -verbose -report_file $report
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set ratios {}
    set pin ""
    set ratio 0.0
    foreach line $lines {
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            if {![dict exists $ratios $pin]} { dict set ratios $pin 0.0 }
            continue
        }
        if {$pin eq ""} continue
        if {[regexp {Cumulative area ratio:\s+([\d.]+)} $line -> value]} {
            set ratio $value
        } elseif {[regexp {Required ratio:\s+([\d.]+) \(Cumulative area\)} $line -> required] && $required > 0} {
            dict set ratios $pin [expr {max([dict get $ratios $pin], $ratio)}]
        }
    }
    return $ratios
}

# Name the SRAM edge, south or north, that carries a pin
proc sram_pin_edge {sram iterm} {
    set sram_box [$sram getBBox]
    set box [$iterm getBBox]
    expr {[$box yMin] - [$sram_box yMin] < [$sram_box yMax] - [$box yMax] ? "south" : "north"}
}

# Reserve the row beside each SRAM edge that carries input pins, for the diodes of guard_sram_inputs
# Rows stop a halo away from each SRAM and placement fills the first row beside the pins, so a guard diode
# added after routing was legalized up to 45 um from its pin, and on the bank gate that the stricter deck
# read at 223.0 it joined the net above the Metal3 that collected the charge. Locked fill cells named
# guard_slot_<n> hold that row's free sites over the span of the pins from placement on; remove_fillers
# leaves locked cells, guard_sram_inputs takes the slot nearest a pin for its diode, and the slots left
# over stay as fill. Returns the number of slots.
proc reserve_guard_slots {} {
    set block [ord::get_db_block]
    set slot_master [[ord::get_db] findMaster sg13g2_fill_4]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
        set sram_box [$inst getBBox]
        set spans {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
            set box [$iterm getBBox]
            dict lappend spans [sram_pin_edge $inst $iterm] [$box xMin] [$box xMax]
        }
        dict for {edge xs} $spans {
            set xs [lsort -integer $xs]
            set x_low [lindex $xs 0]
            set x_high [lindex $xs end]
            # The nearest row segments on the pins' side that overlap their span
            set nearest {}
            set nearest_gap ""
            foreach row [$block getRows] {
                set row_box [$row getBBox]
                if {[$row_box xMax] <= $x_low || [$row_box xMin] >= $x_high} continue
                if {$edge eq "south"} {
                    set gap [expr {[$sram_box yMin] - [$row_box yMax]}]
                } else {
                    set gap [expr {[$row_box yMin] - [$sram_box yMax]}]
                }
                if {$gap < 0} continue
                if {$nearest_gap eq "" || $gap < $nearest_gap} {
                    set nearest_gap $gap
                    set nearest [list $row]
                } elseif {$gap == $nearest_gap} {
                    lappend nearest $row
                }
            }
            if {![llength $nearest]} { error "no row beside the $edge pins of [$inst getName]" }
            foreach row $nearest {
                set added [fill_row_span $row $x_low $x_high $slot_master $count]
                puts [format "%s %s pins: %d guard slots at %.2f um from the edge" [$inst getName] $edge $added \
                    [expr {$nearest_gap / double([$block getDbUnitsPerMicron])}]]
                incr count $added
            }
        }
    }
    puts "$count guard slots reserved"
    return $count
}

# Lay locked slots of the given fill master on every free site run of a row between two x positions
proc fill_row_span {row x_low x_high slot_master first_index} {
    set block [ord::get_db_block]
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set slot_width [$slot_master getWidth]
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
        if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
        lappend taken [list [$box xMin] [$box xMax]]
    }
    set origin [$row_box xMin]
    set x [expr {$origin + max(0, ($x_low - $origin) / $site_width) * $site_width}]
    set x_end [expr {min($x_high, [$row_box xMax])}]
    set index $first_index
    while {$x + $slot_width <= $x_end} {
        set free 1
        foreach span $taken {
            if {[lindex $span 0] < $x + $slot_width && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
        if {!$free} {
            incr x $site_width
            continue
        }
        set slot [odb::dbInst_create $block $slot_master guard_slot_[incr index]]
        $slot setOrient [$row getOrient]
        $slot setLocation $x [$row_box yMin]
        $slot setPlacementStatus LOCKED
        incr x $slot_width
    }
    return [expr {$index - $first_index}]
}

# Put a diode beside each SRAM input pin whose net comes within the limit of the antenna rule
# The router counts only the wires of the net up to an SRAM pin, while the gate inside the SRAM is joined to
# the pin by the SRAM's own Metal2, which the kit's deck counts too: on the SRAM gates that the stricter deck
# marked, its ratio exceeded the router's by 72.8 (512x32 banks) and 82.8 (256x16). A diode beside the pin is
# joined on the lowest metals and protects the gate under either count. It takes the nearest free slot of
# reserve_guard_slots, or without one goes to the row beside the pin's edge to be legalized. Each diode is
# named after its pin, so that a later call passes over a guarded pin. Returns the nets that gained a diode.
proc guard_sram_inputs {limit report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set slots {}
    foreach inst [$block getInsts] {
        if {[string match guard_slot_* [$inst getName]]} { lappend slots $inst }
    }
    set guarded {}
    set pins 0
    set ratios {}
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            set pin_name [$inst getName]/[[$iterm getMTerm] getName]
            set diode_name sram_diode_[string map {/ _ . _ [ _ ] _} $pin_name]
            if {[$block findInst $diode_name] ne "NULL"} continue
            incr pins
            set net [$iterm getNet]
            # One check per net serves every SRAM pin on it
            if {![dict exists $ratios [$net getName]]} {
                dict set ratios [$net getName] [net_antenna_ratios [$net getName] $report]
            }
            set net_ratios [dict get $ratios [$net getName]]
            set ratio [expr {[dict exists $net_ratios $pin_name] ? [dict get $net_ratios $pin_name] : 0.0}]
            if {$ratio <= $limit} continue
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set diode [odb::dbInst_create $block $diode_master $diode_name]
            # The nearest slot, within 50 um
            set nearest -1
            set nearest_distance [expr {50.0 * $dbu}]
            for {set i 0} {$i < [llength $slots]} {incr i} {
                set slot_box [[lindex $slots $i] getBBox]
                set distance [expr {abs(([$slot_box xMin] + [$slot_box xMax]) / 2 - $pin_x)
                                    + abs(([$slot_box yMin] + [$slot_box yMax]) / 2 - $pin_y)}]
                if {$distance < $nearest_distance} {
                    set nearest $i
                    set nearest_distance $distance
                }
            }
            if {$nearest >= 0} {
                set slot [lindex $slots $nearest]
                set slots [lreplace $slots $nearest $nearest]
                lassign [$slot getLocation] x y
                set orient [$slot getOrient]
                odb::dbInst_destroy $slot
                $diode setOrient $orient
                $diode setLocation $x $y
                set place [format "slot %.1f um away" [expr {$nearest_distance / double($dbu)}]]
            } else {
                # The row beside the SRAM edge that carries the pin, to be legalized
                set sram_box [$inst getBBox]
                if {[sram_pin_edge $inst $iterm] eq "south"} {
                    set y [expr {[$sram_box yMin] - round(4.0 * $dbu)}]
                } else {
                    set y [expr {[$sram_box yMax] + round(0.5 * $dbu)}]
                }
                $diode setLocation [$box xMin] $y
                set place "no free slot"
            }
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            puts [format "diode beside %s (%s, ratio %.1f, %s)" $pin_name [$net getName] $ratio $place]
            lappend guarded [$net getName]
        }
    }
    puts "[llength $guarded] of $pins unguarded SRAM input pins over a ratio of $limit"
    return $guarded
}

# Repair antennas on a routed database, in at most three rounds
# Each round gives diodes to the nets over the limit or within the margin in percent of it, and to the SRAM
# input pins over the given ratio, reroutes only the nets that gained one, and checks again. A net rerouted by
# the stage before has had no antenna repair since, and two such nets behind the top's last repair round read
# 196.5 and 199.3 by the router's count and 201.2 and 200.1 under the kit's stricter antenna deck. Returns the
# nets that break the kit's own rule.
proc repair_antenna_rounds {report_stem margin sram_limit} {
    set block [ord::get_db_block]
    set_antenna_margin $margin
    # The check runs first in the session, because later in a routing session it returned 0 beside a
    # reported violation.
    set violations [check_antennas -report_file ${report_stem}_before.rpt]
    puts "$violations net(s) break the antenna rule or its margin"
    set round 0
    while {$round < 3} {
        set before {}
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL"} { dict set before [$net getName] [diode_count $net] }
        }

        # Lift the fill, add diodes and lay the fill again
        remove_fillers
        global_route -start_incremental
        set guarded [guard_sram_inputs $sram_limit ${report_stem}_net.rpt]
        if {!$violations && ![llength $guarded]} {
            global_route -end_incremental
            lay_fill
            break
        }
        incr round
        if {$violations} { repair_antennas }
        detailed_placement
        check_placement -verbose

        # Reroute every net that gained a diode
        set added 0
        foreach net [$block getNets] {
            if {![dict exists $before [$net getName]]} continue
            if {[diode_count $net] > [dict get $before [$net getName]]} {
                puts "rerouting [$net getName]"
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                incr added
            }
        }
        puts "round $round: $added net(s) gained a diode and are rerouted"
        unroute_ndr_nets
        global_route -end_incremental
        lay_fill
        detailed_route -output_drc ${report_stem}_drc.rpt -verbose 1

        set violations [check_antennas -report_file ${report_stem}_round$round.rpt]
        puts "round $round: $violations net(s) break the antenna rule or its margin"
    }
    set_antenna_margin 0
    set violations [check_antennas -report_file ${report_stem}_after.rpt]
    puts "$violations net(s) break the antenna rule"
    return $violations
}

# Buffer long wires behind slow drivers
# The kit has one drive strength of most complex gates (nand3, a22oi, xnor2), and setup repair neither sizes
# nor splits a net with one load, so a long wire behind such a gate keeps a slow edge, which also lengthens
# the setup time of a register that it ends on. Every output pin over the slew limit whose worst path has less
# slack than the given margin gets a buffer beside its cell, which then drives the wire. The pins are found one
# by one, because the worst path to each endpoint hides the next path through the same endpoint: on the top,
# the 500 worst paths found only one path into the blob table's enable, and the next (-0.043 ns through two
# sg13g2_nand3_1 at 0.74 and 0.77 ns of slew) was never buffered. Returns the number of buffers.
proc buffer_slow_drivers {slew_limit slack_margin buffer_cell prefix} {
    set drivers {}
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        if {[get_property $pin slew_max] <= $slew_limit} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= $slack_margin} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        lappend drivers [get_nets -of_objects $pin] $inst
    }
    foreach {net inst} $drivers {
        buffer_beside $net $inst $buffer_cell ${prefix}_buffer $prefix
    }
    return [expr {[llength $drivers] / 2}]
}

# Shorten hold delay cells on paths with little setup slack
# Each sg13g2_dlygate4sd3_1 on a path with less setup slack than the bound at the slow corner becomes the
# shortest of a buffer and the kit's shorter delay cells that still leaves the hold margin at both corners.
# Returns the number of cells shortened.
proc shorten_hold_cells {setup_bound hold_margin} {
    set shortened 0
    foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_dlygate4sd3_1"] {
        set name [get_full_name $cell]
        set pin [get_pins $name/X]
        if {[path_slack $pin max slow] >= $setup_bound} continue
        set master sg13g2_dlygate4sd3_1
        foreach shorter {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
            replace_cell $name $shorter
            if {[path_slack $pin min slow] >= $hold_margin && [path_slack $pin min fast] >= $hold_margin} {
                set master $shorter
                break
            }
        }
        if {$master eq "sg13g2_dlygate4sd3_1"} {
            replace_cell $name $master
        } else {
            puts "shortening $name to $master"
            incr shortened
        }
    }
    return $shortened
}

# Delay each endpoint that hold repair left under the margin, with a delay cell in front of its pin alone
# repair_timing -hold left the ingress lane registers behind det_data at +0.013 ns in every round of the top
# (RSZ-0064), with 1.1 ns of setup slack. An endpoint takes a cell only with the setup bound of slack at the
# slow corner. Returns the number of cells.
proc mend_hold_endpoints {hold_margin setup_bound delay_cell} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set endpoints {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                -group_path_count 100 -endpoint_path_count 1] {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
    }
    set mended 0
    foreach name [dict keys $endpoints] {
        set pin [get_pins $name]
        if {[path_slack $pin max slow] < $setup_bound} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name hold_mend_ -net_name hold_mend_net_
        puts "delaying $name"
        incr mended
    }
    return $mended
}

# Worst slack of the paths through a pin at one corner
proc path_slack {pin delay corner} {
    set paths [find_timing_paths -through $pin -path_delay $delay -scenes $corner]
    if {![llength $paths]} { return 1e9 }
    get_property [lindex $paths 0] slack
}

# Buffer a net at its driver's cell
# insert_buffer makes each name unique by appending a number to the given stem; given a net stem, the new
# net is named from it too.
proc buffer_beside {net inst buffer_cell buffer_stem {net_stem ""}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set names [list -buffer_name ${buffer_stem}_]
    if {$net_stem ne ""} { lappend names -net_name ${net_stem}_ }
    insert_buffer -buffer_cell $buffer_cell -net $net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] {*}$names
}
