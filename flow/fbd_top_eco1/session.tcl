# Top ECO, release 1.1: common session steps

source flow/fbd_top/views.tcl
source flow/common/repair.tcl

# Open a database of the top with its timing, extracted wires where a stem is given
# The scan enable stays free, so that shift paths get hold repair, and its paths into hclk flops are left
# untimed, as in the top's own stages.
proc open_top_session {odb {spef_stem ""}} {
    global dont_use_cells
    read_db $odb
    read_top_timing
    if {$spef_stem ne ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner ${spef_stem}_$corner.spef
        }
    }
    set ::clock_tree_built 1
    read_sdc constraints/fbd_top.func.sdc
    set_routing_model fbd_top
    set_corner_wire_rc
    set_dont_use $dont_use_cells
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en] -to [get_clocks hclk]

    # Route with the layer adjustments of the top's global route, so that nets rerouted here see the same
    # capacity as the released nets did
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.1
    set_global_routing_layer_adjustment TopMetal1 0.15
}

# Hold the released layout for repair
# Only the nets that a new cell drives may be repaired: the others are marked dont_touch. Released cells
# are left free, because repair stops (RSZ-3006) when it cannot buffer in front of a dont_touch load, and
# every released cell that it resizes is given its own master back afterwards. A released net that lost
# or gained loads was once rebuffered here on its stale global route, which stopped repair (RSZ-0074).
proc hold_released_nets {released} {
    set block [ord::get_db_block]
    set held {}
    set free 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set new_driver 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![dict exists $released [[$iterm getInst] getName]]} { set new_driver 1 }
        }
        if {$new_driver} {
            incr free
        } else {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "$free nets are driven by a new cell, [llength $held] are held"
    return $held
}

proc release_nets {held} {
    foreach net $held { $net setDoNotTouch 0 }
}

proc restore_masters {masters} {
    set block [ord::get_db_block]
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} continue
        set master [dict get $masters $name]
        if {[[$inst getMaster] getName] ne $master} {
            puts "restoring $name to $master from [[$inst getMaster] getName]"
            replace_cell $name $master
            incr restored
        }
    }
    puts "$restored released cells given their own master back"
}

# Keep the wires of released nets that only lost loads
# legalize_and_reroute reroutes every net whose pins changed. A net whose remaining pins were all there
# before is noted again with its present pins, so that it keeps its wires. Rerouted in the first trials, such
# nets of about 1 mm went from Metal5 to detours of 2.5 mm on Metal3 and reached 3.05 ns of slew.
proc keep_wires_of_lost_loads {} {
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] ne "SIGNAL" || ![dict exists $repair::nets $name]} continue
        set noted [dict get $repair::nets $name]
        set pins [net_pins $net]
        if {$pins eq $noted} continue
        set gained 0
        foreach pin $pins {
            if {[lsearch -exact -sorted $noted $pin] < 0} {
                set gained 1
                break
            }
        }
        if {!$gained} {
            dict set repair::nets $name $pins
            incr kept
        }
    }
    puts "$kept nets that only lost loads keep their wires"
}
