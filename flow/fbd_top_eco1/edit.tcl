# Top ECO, release 1.1: netlist edit

source flow/fbd_top_eco1/session.tcl
source flow/common/scan_stitch.tcl
package require json

set out $::env(OUT)
set reports [file dirname $out]/reports
file mkdir $reports
open_top_session $::env(START)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set input [open $::env(REGION)]
set region [json::json2dict [read $input]]
close $input

# Name conversion between the netlist and the database
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "no master $name" }
    return $found
}

# Note the released layout, and hold it
note_layout
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] 1
}
set output [open $reports/released.txt w]
puts $output [join [lsort [dict keys $released]] \n]
close $output
set released_nets {}
foreach net [$block getNets] {
    dict set released_nets [$net getName] 1
}
remove_fillers
global_route -start_incremental

# Create the region's nets
# A net of the new netlist keeps its name where the database has none of that name; synthesis numbers
# its internal nets afresh, so those take a prefix. A pin on a database net joins that net.
set nets {}

proc region_net {name} {
    global nets block
    if {[dict exists $nets $name]} { return [dict get $nets $name] }
    set db_net_name [db_name $name]
    if {[string index $name 0] eq "_" || [string first "\$" $name] >= 0 || [$block findNet $db_net_name] ne "NULL"} {
        set db_net_name eco1_$db_net_name
    }
    if {[$block findNet $db_net_name] ne "NULL"} { error "net $db_net_name already exists" }
    set net [odb::dbNet_create $block $db_net_name]
    dict set nets $name $net
    return $net
}

proc pin_net {pin} {
    global block
    set name [dict get $pin net]
    switch -- [dict get $pin source] {
        database {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "database net $name is not in the database" }
            return $net
        }
        region - new_register {
            return [region_net $name]
        }
        default {
            error "pin [dict get $pin pin] on net $name has an unknown source [dict get $pin source]"
        }
    }
}

# Add the region's gates and the new registers
# Scan twins stand in for the new flops, as the flow's scan replacement gives them.
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set added {}
set new_flops {}
set new_gates {}
foreach cell [concat [dict get $region region_cells] [dict get $region new_sequential]] {
    set name [dict get $cell name]
    set master_name [dict get $cell master]
    if {[dict exists $scan_twins $master_name]} {
        set master_name [dict get $scan_twins $master_name]
        set inst_name [db_name $name]
    } elseif {[string match sg13g2_*df* $master_name]} {
        error "$name: no scan twin for $master_name"
    } elseif {[string match sg13g2_*lgcp* $master_name]} {
        set inst_name [db_name $name]
    } else {
        set inst_name eco1_[db_name $name]
    }
    if {[$block findInst $inst_name] ne "NULL"} { error "instance $inst_name already exists" }
    set inst [odb::dbInst_create $block [master $master_name] $inst_name]
    foreach pin [dict get $cell pins] {
        set iterm [$inst findITerm [dict get $pin pin]]
        if {$iterm eq "NULL"} { error "$inst_name has no pin [dict get $pin pin]" }
        $iterm connect [pin_net $pin]
    }
    lappend added $inst
    if {[string match sg13g2_sdf* $master_name]} { lappend new_flops $inst }
    if {[string match sg13g2_*lgcp* $master_name]} { lappend new_gates $inst }
}
puts "[llength $added] cells added, [llength $new_flops] of them flops and [llength $new_gates] clock gates"

# Rewire the changed endpoints
set old_nets {}
foreach endpoint [dict get $region changed_endpoints] {
    set net [pin_net $endpoint]
    if {[dict get $endpoint kind] ni {sequential macro}} {
        error "endpoint of kind [dict get $endpoint kind] is not handled"
    }
    set inst [$block findInst [dict get $endpoint db_instance]]
    if {$inst eq "NULL"} { error "endpoint [dict get $endpoint db_instance] is not in the database" }
    set iterm [$inst findITerm [dict get $endpoint pin]]
    if {[$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
    $iterm disconnect
    $iterm connect $net
}
puts "[llength [dict get $region changed_endpoints]] endpoints rewired"

# Refuse to remove a released register
# Its scan chain would have to be joined round it, which this stage does not do.
foreach cell [dict get $region removed_sequential] {
    error "[dict get $cell db_instance] is not in the new netlist, and this stage removes no register"
}

# Sweep the cells that drive nothing any more
# Antenna diodes on a swept net go with it.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr count }
    }
    return $count
}

proc dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_antenna* [$master getName]] || [string match sg13g2_fill* [$master getName]]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [loads $net] > 0} { return 0 }
    }
    expr {$outputs > 0}
}

set swept {}
set candidates {}
foreach net [lsort -unique $old_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend candidates [$iterm getInst] }
    }
}
while {[llength $candidates]} {
    set next {}
    foreach inst $candidates {
        if {![dict exists $released [$inst getName]] || ![dead $inst]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst ne $inst} {
                        lappend swept [$other_inst getName]
                        odb::dbInst_destroy $other_inst
                    }
                }
                $iterm disconnect
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $net
            }
        }
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $inputs {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend next [$iterm getInst] }
            }
        }
    }
    set candidates [lsort -unique $next]
}
puts "[llength $swept] released cells swept"
set output [open $reports/swept.txt w]
puts $output [join [lsort $swept] \n]
close $output

# Find a net of the buffer tree below a released net, near a point, with room for one more load
# Reset, scan enable, clock and wide data nets were buffered into trees in the released layout, so a new load
# joins the nearest net of its tree that stays within the fanout limit, never the root.
proc tree_nets {net} {
    set result [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend result [$out getNet]
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $result
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

proc clock_pin {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK"}
}

# A clock pin joins a net that already clocks cells of its own kind: a flop a net that ends on flops, a
# clock gate one that ends on clock gates, so that each takes the insertion delay of its kind.
proc nearest_tree_net {net point limit {sink_pattern ""}} {
    lassign $point x y
    set best ""
    set best_distance 1e30
    foreach candidate [tree_nets $net] {
        if {[loads $candidate] + 1 > $limit} continue
        if {$sink_pattern ne ""} {
            set leaf 0
            foreach iterm [$candidate getITerms] {
                if {[clock_pin $iterm] && [string match $sink_pattern [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
            }
            if {!$leaf} continue
        }
        set driver [driver_point $candidate]
        if {![llength $driver]} continue
        set distance [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# Place the new cells
# Each new cell starts at the mean of the cells that it shares nets of up to 16 pins with, released cells
# holding still, and the new flops of one clock gate start together beside their gate. Legalization then
# takes free sites with every released cell held.
proc neighbours {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[clock_pin $iterm] || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend result $other }
        }
    }
    return $result
}

# Find the released pins that each new gate drives, through other new gates
# A gate whose pins all lie within 800 um is fixed at their middle, beside the logic that it feeds. In the
# first trial the mean alone strung the four gates between idle_flush and the labeler's clock-gate enable
# evenly along the 1.4 mm from the ingress, each with a long wire of its own.
proc sink_points {inst} {
    global released sinks
    set name [$inst getName]
    if {[dict exists $sinks $name]} { return [dict get $sinks $name] }
    dict set sinks $name {}
    set points {}
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                if {[dict exists $released [[$load getInst] getName]]} {
                    lassign [$load getAvgXY] found x y
                    if {$found} { lappend points [list $x $y] }
                } else {
                    lappend points {*}[sink_points [$load getInst]]
                }
            }
        }
    }
    dict set sinks $name $points
    return $points
}

set sinks {}
set position {}
set anchored {}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $added {
    dict set position [$inst getName] $middle
    set points [sink_points $inst]
    if {![llength $points]} continue
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > 800 * $dbu} continue
    dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict set anchored [$inst getName] 1
}
puts "[dict size $anchored] new gates fixed beside the pins that they drive"
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $added {
        if {[dict exists $anchored [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach other [neighbours $inst] {
            set other_inst [$other getInst]
            if {[dict exists $position [$other_inst getName]]} {
                lassign [dict get $position [$other_inst getName]] x y
            } else {
                lassign [$other getAvgXY] found x y
                if {!$found} { lassign [centre $other_inst] x y }
            }
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}

# Gather each new clock gate's flops beside it
set gated {}
foreach gate $new_gates {
    set clock_net [[$gate findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} { lappend flops [$iterm getInst] }
    }
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [dict get $position [$flop getName]] x y
        lappend xs $x
        lappend ys $y
    }
    set spot [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    foreach inst [concat [list $gate] $flops] { dict set position [$inst getName] $spot }
    dict set gated [$gate getName] $flops
    puts [format "%s: %d flops gathered at (%.1f, %.1f)" [$gate getName] [llength $flops] \
        [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]]
}

foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc legalize {} {
    global released
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
legalize

# Build a small tree under each new clock gate
# The kit's fanout limit of 8 binds clock nets too, so the gate drives one buffer for each group of at most
# 8 flops, grouped by place, and each buffer is placed at its group's middle.
set clock_buffers {}
foreach gate $new_gates {
    set flops [dict get $gated [$gate getName]]
    set clock_net [[$gate findITerm GCLK] getNet]
    $clock_net setSigType CLOCK
    set groups [expr {int(ceil([llength $flops] / 8.0))}]
    if {$groups < 2} continue
    set sorted [lsort -command {apply {{a b} {
        lassign [centre $a] ax ay
        lassign [centre $b] bx by
        expr {$ax == $bx ? $ay - $by : $ax - $bx}
    }}} $flops]
    set size [expr {int(ceil([llength $sorted] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name [$gate getName]_clock_buffer_$group
        set buffer [odb::dbInst_create $block [master sg13g2_buf_4] $name]
        set leaf [odb::dbNet_create $block [$gate getName]_clock_$group]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm X] connect $leaf
        set xs {}
        set ys {}
        foreach flop $members {
            set clock_pin [$flop findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $leaf
            lassign [centre $flop] x y
            lappend xs $x
            lappend ys $y
        }
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        lappend clock_buffers $buffer
        lappend added $buffer
    }
    puts "[$gate getName]: [llength $flops] flops under $groups buffers"
}
legalize

# Join new loads of buffered released nets to the nearest net of their tree
set rejoined 0
foreach inst $added {
    if {[lsearch -exact $clock_buffers $inst] >= 0} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $released_nets [$net getName]]} continue
        set is_clock [clock_pin $iterm]
        $iterm disconnect
        if {$is_clock} {
            # A leaf of the released tree keeps under 8 sinks with the new one.
            set kind [expr {[lsearch -exact $new_gates $inst] >= 0 ? "sg13g2_*lgcp*" : "sg13g2_sdf*"}]
            set target [nearest_tree_net $net [centre $inst] 7 $kind]
            if {$target eq ""} { error "no clock leaf of [$net getName] has room near [$inst getName]" }
            puts "[$inst getName]/CLK joins [$target getName], with [loads $target] sinks"
        } else {
            set target [nearest_tree_net $net [centre $inst] 8]
            if {$target eq ""} { set target $net }
        }
        $iterm connect $target
        if {$target ne $net} { incr rejoined }
    }
}
puts "$rejoined new pins joined to a net further down their tree"

# Stitch the new flops into the nearest chain of clk
# The new flops go in one string, ordered by place, after the chain's flop nearest their middle. That flop
# must not be a synchronizer's first stage, whose scan output would be a second load on it.
set scan_enable_done 0
foreach flop $new_flops {
    set enable_pin [$flop findITerm SCE]
    set nearest ""
    set nearest_distance 1e30
    lassign [centre $flop] x y
    foreach inst [$block getInsts] {
        if {![dict exists $released [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SCE] getNet]
        if {[loads $net] + 1 > 8} continue
        lassign [centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    $enable_pin connect $nearest
}

if {[llength $new_flops]} {
    set xs {}
    set ys {}
    foreach flop $new_flops {
        lassign [centre $flop] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # The chain goes on from a flop's output straight to the next flop's scan input or to a scan output port;
    # a flop whose output reaches its successor through a buffer is passed over.
    proc chain_successors {inst} {
        set link [[$inst findITerm Q] getNet]
        set successors {}
        foreach iterm [$link getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend successors $iterm }
        }
        foreach bterm [$link getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend successors $bterm }
        }
        return $successors
    }
    set after ""
    set after_distance 1e30
    foreach inst [$block getInsts] {
        if {![dict exists $released [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[string match *.stage1* [$inst getName]] || [clock_port $inst] ne "clk"} continue
        if {[llength [chain_successors $inst]] != 1} continue
        lassign [centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $after_distance} {
            set after $inst
            set after_distance $distance
        }
    }
    if {$after eq ""} { error "no released clk flop to stitch after" }
    set link [[$after findITerm Q] getNet]
    set successor [chain_successors $after]

    set order [lsort -command {apply {{a b} {
        lassign [centre $a] ax ay
        lassign [centre $b] bx by
        expr {$ay == $by ? $ax - $bx : $ay - $by}
    }}} $new_flops]
    # The released flop reaches the first new one through a buffer of the change, so that hold repair, which
    # leaves every net with a released driver alone, can still delay that link. Without it, trial X6 signed
    # off at -0.027 ns of hold at the fast corner on this link, with the new flop clocked from a later leaf.
    set link_buffer [odb::dbInst_create $block [master sg13g2_buf_2] eco1_scan_link_buffer]
    set link_net [odb::dbNet_create $block eco1_scan_link]
    [$link_buffer findITerm A] connect $link
    [$link_buffer findITerm X] connect $link_net
    lassign [centre [lindex $order 0]] x y
    $link_buffer setLocation $x $y
    $link_buffer setPlacementStatus PLACED
    lappend added $link_buffer
    set net $link_net
    foreach flop $order {
        [$flop findITerm SCD] connect $net
        set net [[$flop findITerm Q] getNet]
    }
    $successor disconnect
    $successor connect $net
    puts "[llength $order] new flops stitched after [$after getName]"
    set output [open $reports/scan_insert.txt w]
    puts $output [list after [$after getName] flops [lmap flop $order { $flop getName }]]
    close $output
}

# Give the new loads of a released net a buffer of their own beside its driver where they lie away from it
# The released driver then sees one small load, and its own wires and loads keep their timing. In the first
# trial repair sized up thirteen released decode gates of the read mux, whose new loads lay up to 400 um off.
set isolated 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![dict exists $released_nets [$net getName]]} continue
    set driver ""
    set new_pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {![dict exists $released [$inst getName]] && ![clock_pin $iterm]} {
            lappend new_pins $iterm
        }
    }
    if {$driver eq "" || ![llength $new_pins] || ![dict exists $released [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set xs {}
    set ys {}
    foreach pin $new_pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {abs($x - $driver_x) + abs($y - $driver_y) < 60 * $dbu} continue
    incr isolated
    set pins [lmap pin $new_pins { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
        -buffer_name eco1_load_buffer_$isolated -net_name eco1_load_$isolated
}
puts "$isolated released nets give their new loads a buffer"

# Drive each long net of the change from a strong buffer beside its driver
# A new gate is placed at the mean of its neighbours, so one net of a chain can still cross the spine. In
# the first trial idle_flush ran about 1.4 mm from the ingress to the labeler behind a sg13g2_nor2_1, with
# 1.7 ns of slew, and three more nets of that path were as long.
set long_limit [expr {250 * $dbu}]
set long_nets {}
foreach inst $added {
    if {[lsearch -exact $clock_buffers $inst] >= 0 || [lsearch -exact $new_gates $inst] >= 0} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > $long_limit} { lappend long_nets [list [$inst getName]/[[$iterm getMTerm] getName] $inst $span] }
    }
}
foreach item $long_nets {
    lassign $item pin_name inst span
    puts [format "long net at %s, %.0f um" $pin_name [expr {$span / double($dbu)}]]
    buffer_beside [get_nets -of_objects [get_pins $pin_name]] $inst sg13g2_buf_8 eco1_long_wire_buffer eco1_long_wire
}
puts "[llength $long_nets] long nets buffered"
legalize

# Join the supplies
global_connect

# Check what the edit left
set floating 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
if {$floating} { error "$floating pins of new cells are unconnected" }

# Repair slew, load and fanout on the nets of the change
set masters {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} { dict set masters [$inst getName] [[$inst getMaster] getName] }
}
set held [hold_released_nets $released]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
release_nets $held
restore_masters $masters
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the new cells
set output [open $reports/added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $output [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
close $output

# Legalize and route the changed nets
keep_wires_of_lost_loads
legalize_and_reroute $reports/edit_drc.rpt

if {![design_is_routed]} {
    error "the top has unrouted nets"
}
report_design_area
write_stage $out
