# Hand-off views read back

set threads [ord::thread_count]
source flow/common/kit.tcl
set_thread_count $threads

set design $::env(DESIGN)
set folder $::env(FOLDER)
set mode $::env(MODE)
set corner $::env(CORNER)
set lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$folder/$design.lef"}]
set part_folder [file dirname $folder]/fbd_part
puts "reading back $folder in mode $mode at the $corner corner, with $lef"

set problems 0
proc problem {message} {
    global problems
    puts "readback: $message"
    incr problems
}

# Run a reader and count the warnings and errors that it logs
# The readers only warn when a name matches nothing, so their messages are taken as faults.
proc checked {what script} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set log [utl::teeStringEnd]
    if {$failed} { problem "$what: $message" }
    foreach line [split $log \n] {
        if {[regexp {^\[(WARNING|ERROR)} $line]} { problem "$what: $line" }
    }
}

if {$design eq "fbd_part"} {
    set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
    set partitions {}
} else {
    set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
    set partitions {fbd_part}
}

# Read the kit, the macros and the partition's hand-off views
checked "kit layouts" {
    read_lef $kit_dir/lef/sg13g2_tech.lef
    read_lef $kit_dir/lef/sg13g2_stdcell.lef
    foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
    foreach partition $partitions { read_lef $part_folder/$partition.lef }
}
define_corners $corner
lassign [dict get $corner_views $corner] cell_ending sram_ending
checked "kit timing" {
    read_liberty -corner $corner $kit_dir/lib/sg13g2_stdcell_$cell_ending.lib
    foreach macro $macros { read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_ending.lib }
    foreach partition $partitions { read_liberty -corner $corner $part_folder/${partition}_$corner.lib }
}

# Link the logical netlist
checked "netlist $design.v" {
    read_verilog $folder/$design.v
    link_design $design
}
if {$problems} { error "the logical netlist does not link" }
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] { dict set ports [$bterm getName] [$bterm getIoType] }
puts "readback: $design.v has [dict size $ports] ports"

# Read the constraints of the mode at this corner, then the corner's wires
# A port load set after the wires are read drops the wire capacitance of the port's net.
set constraints ${design}_$corner.$mode.sdc
checked "SDC $constraints" { read_sdc $folder/$constraints }
if {![llength [all_clocks]]} { problem "$constraints defines no clock" }
checked "SPEF ${design}_$corner" { read_spef $folder/${design}_$corner.spef }

# Compare the slack with sign-off's own at the same corner
set report_file [open $::env(SIGNOFF_DIR)/report.json]
set report [read $report_file]
close $report_file
foreach {check side} {setup max hold min} {
    set ours [worst_slack -$side]
    if {![regexp "\"${check}_slack_${mode}_${cell_ending}_ns\": (\\S+)," $report -> theirs]} {
        problem "sign-off's report has no $check slack for $mode at $cell_ending"
        continue
    }
    puts [format "readback: %s %s %s slack %.3f ns, sign-off %.3f ns" $mode $corner $check $ours $theirs]
    if {abs($ours - $theirs) > 0.002} { problem "$check slack differs from sign-off's" }
}

# Compare the abstract's pins with the ports
# The level's own views are read after the timing, because a Liberty cell named like the linked design drops
# the wires of the port nets.
checked "abstract [file tail $lef]" { read_lef $lef }
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "[file tail $lef] holds no macro $design" }
set supplies {}
set pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    dict set pins $name [$mterm getIoType]
}
dict for {port direction} $ports {
    if {![dict exists $pins $port]} {
        problem "port $port has no pin in [file tail $lef]"
    } elseif {[dict get $pins $port] ne $direction} {
        problem "port $port is $direction, its LEF pin [dict get $pins $port]"
    }
}
dict for {pin direction} $pins {
    if {![dict exists $ports $pin]} { problem "LEF pin $pin is no port of $design.v" }
}
if {[lsort $supplies] ne {VDD VSS}} { problem "the LEF supply pins are {$supplies}, not VDD and VSS" }
puts "readback: [file tail $lef] has [dict size $pins] signal pins and supply pins [lsort $supplies]"

# Compare the corner's Liberty pins with the ports
set library ${design}_$corner
checked "Liberty $library" { read_liberty -corner $corner $folder/$library.lib }
set cell [get_lib_cells -quiet $library/$design]
if {$cell eq ""} { error "$library.lib holds no cell $design" }
set found 0
dict for {port direction} $ports {
    set pin [get_lib_pins -quiet $library/$design/$port]
    if {$pin eq ""} {
        problem "port $port has no pin in $library.lib"
        continue
    }
    incr found
    if {[string toupper [get_property $pin direction]] ne $direction} {
        problem "port $port is $direction, its $library pin [get_property $pin direction]"
    }
}

# Count bus pins by their bits, and let only the abstract's supply pins stand beside the ports
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set pin [$iterator next]
    set name [get_name $pin]
    if {[$pin is_bus]} continue
    if {![dict exists $ports $name] && $name ni $supplies} { problem "$library pin $name is no port of $design.v" }
}
$iterator finish
puts "readback: $library.lib has $found of the [dict size $ports] ports"

if {$problems} { error "$problems problem(s) in the views of $folder" }
puts "readback: the views of $design in $folder agree in mode $mode at the $corner corner"
