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
}

# Hold the released layout for repair
# Nets that no new cell touches are marked dont_touch, so that repair buffers only the nets of the change.
# Released cells are left free, because repair stops (RSZ-3006) when it cannot buffer in front of a
# dont_touch load, and every released cell that it resizes is given its own master back afterwards.
proc hold_released_nets {released} {
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "[dict size $touched] nets touch a new cell, [llength $held] are held"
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
