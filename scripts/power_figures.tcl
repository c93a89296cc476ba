# Power from simulated activity

set corner $::env(CORNER)
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
puts "power: $::env(ACTIVITY)"
puts "power: corner $corner"

# Read the cells and SRAMs of the corner and both netlists
read_liberty $kit_lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
        RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_$corner.lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fbd_top
set partitions [get_cells u_part*]
if {[llength $partitions] != 4} {
    error "the top holds [llength $partitions] partitions, not 4"
}
foreach partition $partitions {
    if {[get_property $partition is_hierarchical] ne "1"} {
        error "[get_full_name $partition] is not linked to the partition netlist"
    }
}

# Read the extracted wires of each level
if {$::env(TOP_SPEF) ne "none"} {
    puts "power: reading $::env(TOP_SPEF)"
    read_spef $::env(TOP_SPEF)
}
if {$::env(PART_SPEF) ne "none"} {
    foreach partition {u_part0 u_part1 u_part2 u_part3} {
        puts "power: reading $::env(PART_SPEF) for $partition"
        read_spef -path $partition $::env(PART_SPEF)
    }
}

# Take loads, drivers and clocks from the functional constraints
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc constraints/fbd_top.func.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Count loaded nets without parasitics
# A driver whose net has no load, such as an unused SRAM output, has no wire to extract and is not counted.
if {$::env(TOP_SPEF) ne "none" && $::env(PART_SPEF) ne "none"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unannotated {}
    set listing 0
    foreach line [split $report "\n"] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set listing 1
        } elseif {[regexp {^Found} $line]} {
            set listing 0
        } elseif {$listing && [string trim $line] ne ""} {
            set name [string trim $line]
            set driver [get_pins -quiet $name]
            if {$driver ne ""} {
                set net [get_nets -quiet -of_objects $driver]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                error "unannotated driver $name not found"
            }
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                lappend unannotated $name
            }
        }
    }
    puts "power: loaded drivers without parasitics [llength $unannotated]"
    foreach name [lrange $unannotated 0 9] { puts "power: without parasitics $name" }
}

# Annotate the simulated activity
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation

# Report the power by group and the macros apart
report_power -digits 6
set macros [get_cells -hierarchical -filter "is_memory == 1"]
puts "power: [llength $macros] macros"
report_power -instances $macros -digits 6

# Print the edge rate at each macro clock pin
foreach macro $macros {
    foreach pin [get_pins -quiet -of_objects $macro -filter "is_clock == 1"] {
        if {[string match *BIST* [get_property $pin lib_pin_name]]} continue
        puts "power: clock edges [get_full_name $macro] [get_property $pin lib_pin_name] [lindex [get_property $pin activity] 0]"
    }
}

# Report each partition, banks included
report_power -instances [get_cells u_part*] -digits 6
puts "power: done"
