# Physical netlist read back

set threads [ord::thread_count]
source flow/common/kit.tcl
set_thread_count $threads

set design $::env(DESIGN)
set folder $::env(FOLDER)
set odb $::env(SOURCE_DIR)/6_final.odb
set part_folder [file dirname $folder]/fbd_part
puts "reading back the physical netlist of $design"

set problems 0
proc problem {message} {
    global problems
    puts "readback: $message"
    incr problems
}

if {$design eq "fbd_part"} {
    set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
    set partitions {}
} else {
    set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
    set partitions {fbd_part}
}

# Link with the kit's cells, the SRAMs and the partition's abstract
# No Liberty is read, because the netlist reader drops every connection to a Liberty cell's pg pins.
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
foreach partition $partitions { read_lef $part_folder/$partition.lef }
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$folder/$design.pg.v"}]
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Count the instances of each master against the signed-off layout
set signed [odb::dbDatabase_create]
odb::read_db $signed $odb
set expected {}
foreach inst [[[$signed getChip] getBlock] getInsts] { dict incr expected [[$inst getMaster] getName] }
set found {}
foreach inst [$block getInsts] { dict incr found [[$inst getMaster] getName] }
foreach master [lsort [dict keys [dict merge $expected $found]]] {
    set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$want != $have} { problem "$master: $have in [file tail $netlist], $want in $odb" }
}
puts "readback: [file tail $netlist] has [llength [$block getInsts]] instances of [dict size $found] masters"

# Check the supply ports and that every supply pin of every instance is joined to its rail
foreach rail {VDD VSS} {
    if {[$block findBTerm $rail] eq "NULL"} { problem "[file tail $netlist] has no port $rail" }
}
set joined 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set use [[$iterm getMTerm] getSigType]
        if {$use ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set rail [expr {$use eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $rail} {
            problem "[$inst getName]/[[$iterm getMTerm] getName] is not on $rail"
        } else {
            incr joined
        }
    }
}
puts "readback: $joined supply pins joined to VDD and VSS"

if {$problems} { error "$problems problem(s) in $netlist" }
puts "readback: [file tail $netlist] links and matches $odb"
