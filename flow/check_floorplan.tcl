# Floorplan and scan check

source flow/common/kit.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl

set design $::env(DESIGN)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$design/3_3_detail_place.odb"}]
read_db $odb
puts "checking $odb"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# Targets of each level
set targets [dict get {
    fbd_part {
        utilization {0.45 0.55} aspect 1.4 halo 10.0 chains {clk 4}
        signal_layer Metal5 supply_layer TopMetal1
        spares {spacing 150.0 banks {u_ctrl} bank_depth 4 dense {}}
        sides {south *}
        macros {
            u_bank_e0_mean.u_macro MX u_bank_e0_var.u_macro R0
            u_bank_e1_mean.u_macro MX u_bank_e1_var.u_macro R0
        }
    }
    fbd_top {
        utilization {} aspect 0 halo 10.0 chains {clk 20 hclk 1} channel 40.0
        signal_layer TopMetal1 supply_layer TopMetal2
        spares {spacing 150.0 banks {u_regs u_ingress u_eject} bank_depth 4 dense {u_label 2 u_regs 2 u_ingress 2 u_eject 2}}
        sides {
            west {cfg_* hclk hresetn belt_* eject_*}
            south *
        }
        macros {
            u_part0 R0 u_part1 R0 u_part2 R0 u_part3 R0
            u_label.u_runs_a.u_macro MX u_label.u_runs_b.u_macro MX
            u_label.u_uf.u_macro MX u_label.u_blobs.u_macro MX
        }
    }
} $design]

# Utilization of cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {$used / $core_area}]
if {[llength [dict get $targets utilization]]} {
    lassign [dict get $targets utilization] low high
    judge [expr {$utilization >= $low && $utilization <= $high}] \
        [format "utilization %.1f%% within %.0f%% to %.0f%% while placed" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
    puts [format "note  utilization %.1f%% of the core, partitions included, has no target at this level" [expr {100 * $utilization}]]
}

# Shape of the die
set die [$block getDieArea]
set aspect [dict get $targets aspect]
if {$aspect > 0} {
    set ratio [expr {double([$die dy]) / [$die dx]}]
    judge [expr {abs($ratio - $aspect) < 0.005}] [format "die %.2f x %.2f um, %.3f times as tall as wide" [um [$die dx]] [um [$die dy]] $ratio]
}

# Macro orientation and order
dict for {name orient} [dict get $targets macros] {
    set inst [$block findInst $name]
    judge [expr {$inst ne "NULL" && [$inst getOrient] eq $orient && [$inst isFixed]}] "$name fixed in $orient"
}
if {$design eq "fbd_part"} {
    set previous -1
    set west [$core xMin]
    foreach name {u_bank_e0_mean.u_macro u_bank_e0_var.u_macro u_bank_e1_mean.u_macro u_bank_e1_var.u_macro} {
        set box [[$block findInst $name] getBBox]
        judge [expr {[$box yMin] > $previous && [$box xMin] == $west}] "$name on the west edge, above the bank before it"
        set previous [$box yMax]
    }
}
if {$design eq "fbd_top"} {
    set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fbd_part" ? $inst : [continue]}}]]
    judge [expr {[llength $partitions] == 4}] "four partitions ([llength $partitions] found)"
    set row [[[lindex $partitions 0] getBBox] yMin]
    set widest 0.0
    foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
        set widest [expr {max($widest, [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]])}]
        judge [expr {[[$right getBBox] yMin] == $row}] "[$right getName] in the row of [$left getName]"
    }
    judge [expr {$widest >= 0 && $widest <= [dict get $targets channel]}] \
        [format "channels between partitions at most %.1f um (widest %.2f um)" [dict get $targets channel] $widest]
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fbd_part"} continue
        judge [expr {[[$inst getBBox] yMax] < $row}] "[$inst getName] in the spine, south of the partitions"
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    judge [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] "[$inst getName] on the manufacturing grid"
}

# Keep-outs around macros
set halo [expr {round([dict get $targets halo] * $dbu) - 1}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            incr intruders
            if {$intruders <= 5} { puts "      [$cell getName] inside the keep-out of [$inst getName]" }
        }
    }
}
judge [expr {$intruders == 0}] "no cell within [dict get $targets halo] um of a macro ($intruders found)"

# Pin sides and layers
set signal_limit [[[$block getTech] findLayer [dict get $targets signal_layer]] getRoutingLevel]
set wrong_side 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set side ""
    foreach {edge patterns} [dict get $targets sides] {
        foreach pattern $patterns {
            if {$side eq "" && [string match $pattern $name]} { set side $edge }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set on [expr {
                $side eq "south" ? [$box yMin] == [$die yMin] :
                $side eq "north" ? [$box yMax] == [$die yMax] :
                $side eq "west" ? [$box xMin] == [$die xMin] :
                $side eq "east" ? [$box xMax] == [$die xMax] : 0
            }]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne [dict get $targets supply_layer]} { incr wrong_layer }
                continue
            }
            if {!$on} {
                incr wrong_side
                if {$wrong_side <= 5} { puts "      $name is not on the $side edge" }
            }
            if {[$layer getRoutingLevel] > $signal_limit} { incr wrong_layer }
        }
    }
}
judge [expr {$wrong_side == 0}] "every signal pin on its edge ($wrong_side off)"
judge [expr {$wrong_layer == 0}] "signal pins up to [dict get $targets signal_layer], supply pins on [dict get $targets supply_layer] ($wrong_layer off)"

# Routing layers of the flow against the limits
set limits [open signoff/$design.limits.toml]
set top_layer ""
foreach line [split [read $limits] "\n"] {
    regexp {^top_layer\s*=\s*"(\w+)"} $line -> top_layer
}
close $limits
judge [expr {$top_layer eq [dict get $targets signal_layer] && [dict get $signal_layers $design] eq $top_layer}] \
    "signal routing up to [dict get $signal_layers $design] in the flow, $top_layer in the limits"

# Scan chains
# Each chain is traced from its scan input through the SCD pins to its scan output, across any buffers and delay cells.
proc successor {net} {
    set seen {}
    set nets [list $net]
    set port ""
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && ($port eq "" || [string match scan_out* [$bterm getName]])} {
                set port [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
            if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
                return [list block $iterm]
            }
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    if {$port ne ""} { return [list port $port] }
    return {none {}}
}

set flops {}
foreach inst $cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set found {}
set index 0
while {[set start [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$start getNet]
    set length 0
    set clocks {}
    set last ""
    set end ""
    set blocks {}
    while {1} {
        lassign [successor $net] kind next
        if {$kind eq "port"} { set end $next }

        # Continue a chain through a hardened block from its scan input to the scan output of that number
        if {$kind eq "block"} {
            set inst [$next getInst]
            set output [$inst findITerm [string map {scan_in scan_out} [[$next getMTerm] getName]]]
            dict set clocks [[[$inst findITerm clk] getNet] getName] 1
            lappend blocks [$inst getName]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} break
            set net [$output getNet]
            continue
        }
        if {$kind ne "flop"} break
        if {[dict get $flops [$next getName]]} {
            puts "      [$next getName] is reached twice"
            break
        }
        dict set flops [$next getName] 1
        dict set clocks [clock_port $next] 1
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
    }
    set domain [dict keys $clocks]
    judge [expr {$end eq "scan_out\[$index\]" && [llength $domain] == 1}] \
        "chain $index: $length flops[expr {[llength $blocks] ? " and $blocks" : ""}] on $domain, ending at [expr {$end eq "" ? "nothing" : $end}]"
    judge [expr {$last eq "" || ![string match *stage1* [$last getName]]}] "chain $index does not end on a synchronizer's first stage"
    dict lappend found $domain $length
    incr index
}
dict for {clock count} [dict get $targets chains] {
    set lengths [expr {[dict exists $found $clock] ? [dict get $found $clock] : {}}]
    judge [expr {[llength $lengths] == $count}] "$count chains on $clock ([llength $lengths] found)"
}
set loose [llength [lsearch -all [dict values $flops] 0]]
judge [expr {$loose == 0}] "every scan flop on a chain ($loose left out)"

# Spare groups
# Every group holds the same gates and two scan flops, and a clock gate beside a register bank. Its tie cells
# drive at most eight inputs each, and its flops hang on a clocked net.
set group_kinds {
    sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 2 sg13g2_a21o_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1
    sg13g2_buf_4 1 sg13g2_sdfrbp_1 2
}
set spare_targets [dict get $targets spares]
set spacing [dict get $spare_targets spacing]
set groups {}
set spare_kinds_found {}
set spare_area 0.0
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> group]} continue
    dict lappend groups $group $inst
    dict incr spare_kinds_found [$master getName]
    set spare_area [expr {$spare_area + $area}]
}
puts [format "note  %d spare groups of %d cells, %.0f um2, %.2f%% of the standard cell area" [dict size $groups] \
    [tcl::mathop::+ 0 {*}[dict values $spare_kinds_found]] $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]]
puts "note  spare kinds: [join [lmap {kind number} [lsort -stride 2 $spare_kinds_found] {string cat $number " " $kind}] {, }]"
judge [expr {[dict size $groups] > 0}] "spare groups placed ([dict size $groups] found)"

set centres {}
set incomplete 0
set overloaded 0
set unclocked 0
set loose_held 0
foreach {group members} $groups {
    set kinds {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set master [$inst getMaster]
        dict incr kinds [$master getName]
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[string match sg13g2_tie* [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 9} { incr overloaded }
            }
        }
        if {[$master isSequential] && [clock_port $inst] eq ""} { incr unclocked }
        if {![$master isSequential] && [$master getName] ne "sg13g2_slgcp_1" && ![$inst isDoNotTouch]} { incr loose_held }
    }
    foreach {kind number} $group_kinds {
        if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $number} {
            incr incomplete
            puts "      spare group $group lacks [expr {$number - ([dict exists $kinds $kind] ? [dict get $kinds $kind] : 0)}] $kind"
        }
    }
    set gate [expr {[dict exists $kinds sg13g2_slgcp_1] ? 1 : 0}]
    dict set centres $group [list [um [expr {$sum_x / [llength $members]}]] [um [expr {$sum_y / [llength $members]}]] $gate]
}
judge [expr {$incomplete == 0}] "every spare group holds its gates and two scan flops ($incomplete kinds short)"
judge [expr {$overloaded == 0}] "every spare tie cell drives at most 8 inputs ($overloaded over)"
judge [expr {$unclocked == 0}] "every spare flop and clock gate reached by a clock port ($unclocked not)"
judge [expr {$loose_held == 0}] "spare gates, buffers and tie cells held against repair ($loose_held free)"

# Count the groups within reach of a point
proc groups_near {x y} {
    global centres spacing
    set near 0
    set nearest 1e9
    foreach {group place} $centres {
        set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
        set nearest [expr {min($nearest, $distance)}]
        if {$distance <= $spacing} { incr near }
    }
    return [list $nearest $near]
}

# Judge the distance from each unit's farthest cell to its nearest group, and the units that need more
set dense [dict get $spare_targets dense]
set units {}
foreach inst [logic_cells $block] {
    lassign [centre $inst] x y
    lassign [groups_near [um $x] [um $y]] nearest near
    set unit [unit_of [$inst getName]]
    if {![dict exists $units $unit]} { dict set units $unit {0 0.0 {} 1000} }
    lassign [dict get $units $unit] number farthest where fewest
    if {$nearest > $farthest} {
        set farthest $nearest
        set where [format "%s at %.1f %.1f um" [$inst getName] [um $x] [um $y]]
    }
    dict set units $unit [list [incr number] $farthest $where [expr {min($fewest, $near)}]]
}
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] number farthest where fewest
    set depth [expr {[dict exists $dense $unit] ? [dict get $dense $unit] : 1}]
    judge [expr {$farthest <= $spacing && $fewest >= $depth}] [format \
        "%s: %d cells, the farthest %.1f um from a spare group (%s), at least %d group(s) within %.0f um (%d needed)" \
        $unit $number $farthest $where $fewest $spacing $depth]
}

# Judge the groups beside each register bank
# A bank needs its number of groups with a clock gate within reach. Its centre moves during placement, so a
# group laid without a gate can come within reach as well.
foreach bank [register_banks $block [dict get $spare_targets banks]] {
    lassign $bank unit net flops x y
    if {$flops < 8} continue
    set near 0
    set gates 0
    foreach {group place} $centres {
        if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $spacing} {
            incr near
            incr gates [lindex $place 2]
        }
    }
    set needed [dict get $spare_targets bank_depth]
    judge [expr {$gates >= $needed}] [format \
        "register bank %s on %s (%d flops): %d spare groups within %.0f um, %d with a clock gate (%d needed)" \
        $unit $net $flops $near $spacing $gates $needed]
}

if {$failures} {
    puts "CHECK FAILED: $failures item(s)"
    exit 1
}
puts "CHECK PASSED"
