# Driver repair on routed wires

# Gather the drivers of every net over its slew or load limit
# Repair on these wires reported them repaired and changed nothing, so each driver is named here.
proc drivers_over_limit {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set violations [sta::redirect_string_end]
    set drivers {}
    foreach line [split $violations "\n"] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name $driver] 1
        }
    }
    puts "[dict size $drivers] drivers over a slew or load limit"
    return [dict keys $drivers]
}

# Size each driver up the given number of steps, or buffer its net where the kit has no stronger cell
# sg13g2_o21ai_1 and the other single-strength gates get a sg13g2_buf_8 beside their output. A stronger cell
# that the flow must not use counts as none, so a spare flop keeps its size and its net is buffered.
proc repair_drivers {drivers {steps 1}} {
    global dont_use_cells
    set db [ord::get_db]
    foreach driver $drivers {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
        set master [[$inst getMaster] getName]
        set stronger_masters {}
        if {[regexp {^(.*)_(\d+)$} $master -> stem strength]} {
            foreach step {2 4 8 16} {
                if {$step > $strength && [$db findMaster ${stem}_$step] ne "NULL" && "${stem}_$step" ni $dont_use_cells} {
                    lappend stronger_masters ${stem}_$step
                }
            }
        }
        set stronger [lindex $stronger_masters [expr {min($steps, [llength $stronger_masters]) - 1}]]
        if {$stronger ne ""} {
            puts "sizing [$inst getName] from $master to $stronger"
            replace_cell [get_cells -of_objects [get_pins $driver]] $stronger
            continue
        }
        set net [get_nets -of_objects [get_pins $driver]]
        puts "buffering [get_full_name $net] beside [$inst getName] ($master)"
        buffer_beside $net $inst sg13g2_buf_8 slew_buffer
    }
}
