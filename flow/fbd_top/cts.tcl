# Top clock tree

source flow/fbd_top/views.tcl
source flow/common/repair.tcl
source flow/fbd_top/clock_trim.tcl

# Read the partition's mean insertion and window at each corner
# The top's sinks are delayed into that window.
set part_insertion {}
foreach corner {slow typ fast} {
    lassign [read_partition_latency $corner] mean low high
    dict set part_insertion $corner $mean
    dict set part_window $corner [list $low $high]
    puts [format "partition mean insertion, %s corner: %.3f ns" $corner $mean]
}

read_db build/fbd_top/3_3_detail_place.odb
read_top_timing
read_sdc constraints/fbd_top.func.sdc
set_routing_model fbd_top
set_corner_wire_rc
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]

# Leave the scan enable into hclk flops untimed in the flow
# The functional constraints launch scan_en on clk, and sign-off holds it constant in both modes, so its
# path into hclk flops is no crossing between the clocks.
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the partition clock pins
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fbd_part"} {
        regexp {(\d+)$} [$inst getName] -> index
        lappend partitions [list $index $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set pin_x {}
foreach inst $partitions {
    set box [[$inst findITerm clk] getBBox]
    lappend pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set pin_y [um [[[[lindex $partitions 0] findITerm clk] getBBox] yMin]]
set steps [lmap left [lrange $pin_x 0 2] right [lrange $pin_x 1 3] {expr {$right - $left}}]
if {[tcl::mathfunc::max {*}$steps] - [tcl::mathfunc::min {*}$steps] > 0.01} {
    error "partition clock pins are not evenly spaced: $pin_x"
}
set step [lindex $steps 0]
puts [format "partition clock pins at x %s um, y %.2f um, step %.2f um" [join [lmap x $pin_x {format %.2f $x}] " "] $pin_y $step]

# Compute the branch points from the pins
# The root lies midway between pins 1 and 2, each branch midway between pins 0 and 1 or 2 and 3, and a
# repeater halfway along each root wire, so that every wire of the tree is half a partition step long.
set root_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2.0}]
set branch_x [list [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}] [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]]
set repeater_x [lmap x $branch_x {expr {($x + $root_x) / 2.0}}]
set segment [expr {$step / 2.0}]
puts [format "root at x %.2f um, branches at x %.2f and %.2f um, repeaters at x %.2f and %.2f um, wires of %.2f um" \
    $root_x {*}$branch_x {*}$repeater_x $segment]

# Put the trunk in the highest row of the spine
# The row lies just under the partitions' keep-out, so the trunk's Metal5 runs along the partitions' south
# edges and every end buffer sits under its partition pin.
set trunk_row ""
foreach row [$block getRows] {
    if {$trunk_row eq "" || [lindex [$row getOrigin] 1] > [lindex [$trunk_row getOrigin] 1]} {
        set trunk_row $row
    }
}
set trunk_y [um [lindex [$trunk_row getOrigin] 1]]
set site_width [um [[$trunk_row getSite] getWidth]]
puts [format "trunk row at y %.2f um, %.2f um under the partition pins" $trunk_y [expr {$pin_y - $trunk_y}]]

# Sort the sinks of the clock port into the top taps
# The partition pins are driven by the trunk. Every other sink goes to a tap of its quadrant, the span of one
# partition between the branch and root points. Each quadrant has a tap for its free flops and one for its
# clock gates, because a gate and the tree behind it come about 0.4 ns later than a free flop. A gate with
# more than 256 sinks gets a tap of its own, since its tree is deeper again. A spare clock gate drives nothing
# and counts as a free sink.
set clock_net [$block findNet clk]
set quadrant_edges [list [lindex $branch_x 0] $root_x [lindex $branch_x 1]]
set tap_sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "fbd_part"} continue
    set x [um [lindex [$iterm getAvgXY] 1]]
    set quadrant 0
    foreach edge $quadrant_edges {
        if {$x > $edge} { incr quadrant }
    }
    set kind free
    set gated_net [expr {[string match sg13g2_*lgcp* $master] ? [[$inst findITerm GCLK] getNet] : "NULL"}]
    if {$gated_net ne "NULL"} {
        set kind [expr {[$gated_net getITermCount] > 257 ? "large" : "gated"}]
    }
    dict lappend tap_sinks "$quadrant $kind" $iterm
}
dict for {key iterms} [lsort -stride 2 -index 0 $tap_sinks] {
    puts "top tap [join $key _]: [llength $iterms] sinks of clk"
}

# Make a placed cell of the tree
proc add_cell {master name x y} {
    global block db site_width trunk_y
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    set width [um [[$cell getMaster] getWidth]]
    set left [expr {round(($x - $width / 2.0) / $site_width) * $site_width}]
    $cell setLocation [dbu $left] [dbu $y]
    $cell setPlacementStatus PLACED
    return $cell
}

# A net named like its driving cell loses its extracted wires in sta, which reads each SPEF node of the net
# as a pin of that cell (STA-1652), so the tree's nets take a prefix.
proc add_net {name} {
    global block
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    return $net
}

proc connect {cell pin net} {
    [$cell findITerm $pin] connect $net
}

# Build the trunk from the root to the end buffers
# Each path from the clock port passes the root, a repeater, a branch and an end buffer, over three wires of
# half a partition step. The top taps of each quadrant are driven from the same wire as its end buffer.
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set tree_nets {}
set root [add_cell $trunk_buffer clock_root $root_x $trunk_y]
set root_net [add_net clock_root]
connect $root A $clock_net
connect $root X $root_net
set trunk_nets [list $clock_net $root_net]
set trunk_cells [list $root]
set tap_cells {}
foreach side {0 1} {
    set repeater [add_cell $trunk_buffer clock_repeater_$side [lindex $repeater_x $side] $trunk_y]
    set repeater_net [add_net clock_repeater_$side]
    connect $repeater A $root_net
    connect $repeater X $repeater_net
    set branch [add_cell $trunk_buffer clock_branch_$side [lindex $branch_x $side] $trunk_y]
    set branch_net [add_net clock_branch_$side]
    connect $branch A $repeater_net
    connect $branch X $branch_net
    lappend trunk_nets $repeater_net $branch_net
    lappend trunk_cells $repeater $branch
    foreach quadrant [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        set part [lindex $partitions $quadrant]
        set x [lindex $pin_x $quadrant]
        set end [add_cell $trunk_buffer clock_end_$quadrant $x $trunk_y]
        set end_net [add_net clock_end_$quadrant]
        connect $end A $branch_net
        [$part findITerm clk] disconnect
        [$part findITerm clk] connect $end_net
        connect $end X $end_net

        # Put the quadrant's taps beside the end buffer, on the side away from the root
        set direction [expr {$x < $root_x ? -1 : 1}]
        set offset 0
        foreach kind {free gated large} {
            if {![dict exists $tap_sinks "$quadrant $kind"]} continue
            incr offset 8
            set tap [add_cell $tap_buffer clock_tap_${quadrant}_$kind [expr {$x + $direction * $offset}] $trunk_y]
            set tap_net [add_net clock_top_${quadrant}_$kind]
            connect $tap A $branch_net
            connect $tap X $tap_net
            foreach iterm [dict get $tap_sinks "$quadrant $kind"] {
                $iterm disconnect
                $iterm connect $tap_net
            }
            lappend trunk_cells $tap
            lappend tap_cells $tap
            lappend tree_nets [$tap_net getName]
        }
        lappend trunk_nets $end_net
        lappend trunk_cells $end
    }
}
puts "trunk of [llength $trunk_cells] buffers and [llength $trunk_nets] nets"

# Legalize the trunk and fix it in place
# Only the trunk cells move, the rest of the placement is held.
proc settle {cells} {
    global block
    foreach cell $cells {
        $cell setPlacementStatus PLACED
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach cell $cells {
        $cell setPlacementStatus FIRM
    }
}

proc report_cells {cells} {
    foreach cell $cells {
        lassign [$cell getLocation] x y
        puts [format "  %-20s %-20s at %8.2f %7.2f um" [$cell getName] [[$cell getMaster] getName] [um $x] [um $y]]
    }
}

settle $trunk_cells
report_cells $trunk_cells

# Route the trunk on Metal5 and TopMetal1 at twice the width and spacing of Metal5
# The horizontal wires then take Metal5 at half its resistance. The global route keeps clock nets that drive
# no register on Metal4 to TopMetal1.
create_ndr -name clock_trunk -width {Metal5 0.40 TopMetal1 1.64} -spacing {Metal5 0.42 TopMetal1 1.64}
foreach net $trunk_nets {
    if {[$net getName] eq "clk"} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Gather the nets of the trees below the taps
# The tree builder builds only the nets that it is given, so every gated clock and the fabric clock are listed.
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend tree_nets [$net getName] }
}
lappend tree_nets hclk
puts "building the trees of [llength $tree_nets] nets"

# Build the trees below the taps
# The kit's fanout limit of 8 binds clock nets too, so a leaf buffer takes at most 8 sinks. Buffers every
# 100 um strung the labeler's tree, which spans 2.6 mm of the spine, into 11 levels of sg13g2_buf_8 and 2.3 ns
# from its gate to its last flop at the slow corner. Buffered every 250 um with stronger buffers, it takes
# 1.75 ns. The net names are joined by spaces, because the builder takes Tcl's braces round an escaped name as
# part of the name.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -macro_clustering_size 4 -distance_between_buffers 250 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -apply_ndr none -repair_clock_nets \
    -dont_use_dummy_load

# Split every clock net over the kit's fanout limit
# The builder left the root of the 94-sink tree of u_eject.output_clk driving 16 leaf buffers. The loads of
# such a net are sorted by x into the fewest equal groups of at most 8, and each group gets a buffer at its
# centre. The delay stages below then balance the tap again.
proc split_clock_fanout {limit} {
    global block
    set count 0
    foreach net [sta::find_all_clk_nets] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm] }
        }
        if {[llength $loads] <= $limit} continue
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set x 0.0
            set y 0.0
            foreach entry $group {
                lassign [[lindex $entry 1] getAvgXY] found load_x load_y
                set x [expr {$x + [um $load_x] / [llength $group]}]
                set y [expr {$y + [um $load_y] / [llength $group]}]
            }
            set name clock_split_[incr count]
            set buffer [add_cell sg13g2_buf_8 $name $x $y]
            set split_net [add_net $name]
            connect $buffer A $net
            connect $buffer X $split_net
            foreach entry $group {
                set iterm [lindex $entry 1]
                $iterm disconnect
                $iterm connect $split_net
            }
        }
        puts "split [$net getName] with [llength $loads] loads into $groups groups"
    }
}
split_clock_fanout 8
detailed_placement

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/fbd_top.func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
estimate_parasitics -placement

# Size the tree's buffers to the sink transition limit
# Sign-off holds every register, SRAM and partition clock pin to 150 ps at the typical corner, about 0.23 ns
# at the slow one, so the tree is sized to 0.2 ns at the slow corner and leaves the rest for the routed wires.
size_clock_buffers 0.2
detailed_placement
estimate_parasitics -placement

# Trace a clock net back to the top tap that feeds it
# A net's driver is a buffer, delay cell or clock gate, whose clock input leads one level up.
set tap_of_net {}
proc tap_of {net} {
    global tap_of_net
    set name [$net getName]
    if {[dict exists $tap_of_net $name]} { return [dict get $tap_of_net $name] }
    set tap ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match clock_tap_* [$inst getName]]} {
            set tap [$inst getName]
        } else {
            foreach pin {A CLK} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set tap [tap_of [$input getNet]]
                    break
                }
            }
        }
    }
    dict set tap_of_net $name $tap
    return $tap
}

# Gather the top's flop and SRAM clock pins by tap
set tap_pins {}
set sram_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "fbd_part" || [string match sg13g2_*lgcp* $master]} continue
    set tap [tap_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$tap eq ""} { error "no top tap reaches [get_full_name $pin]" }
    if {[string match RM_IHPSG13* $master]} {
        dict lappend sram_pins $tap $pin
    } else {
        dict lappend tap_pins $tap $pin
    }
}

# Mean, earliest and latest clock arrival at a set of pins, in ns
proc arrivals {pins corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins {
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $found clk $corner]} {
            lappend times [expr {[dict get $found clk $corner] * 1e9}]
        }
    }
    if {![llength $times]} { error "no pin of [llength $pins] is clocked at the $corner corner" }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [llength $times]]
}

proc report_arrivals {label pins {offsets {slow 0.0 fast 0.0}}} {
    foreach corner {slow fast} {
        lassign [arrivals $pins $corner] mean low high count
        set offset [dict get $offsets $corner]
        puts [format "%s, %s: mean %.3f ns, %.3f to %.3f ns over %d pins" $label $corner \
            [expr {$mean + $offset}] [expr {$low + $offset}] [expr {$high + $offset}] $count]
    }
}

set partition_pins [lmap inst $partitions {get_pins [$inst getName]/clk}]
proc report_tree {} {
    global partition_pins tap_pins sram_pins part_insertion
    report_arrivals "partition clock pins" $partition_pins
    report_arrivals "partition sinks, pin plus mean insertion" $partition_pins $part_insertion
    dict for {tap pins} $tap_pins {
        report_arrivals "top flops behind $tap" $pins
    }
    dict for {tap pins} $sram_pins {
        report_arrivals "top SRAMs behind $tap" $pins
    }
    report_arrivals "top flops" [concat {*}[dict values $tap_pins]]
    report_arrivals "top SRAMs" [concat {*}[dict values $sram_pins]]
}

puts "== arrivals before the delay stages"
report_tree

# Give the SRAMs behind a gate a branch of their own
# The builder puts a gate's SRAM clock pins on a short tree of their own beside the gate's flop tree, about
# 0.8 ns earlier. A buffer beside the gate takes that tree, so that delay stages can go after it.
set branch_cells {}
set sram_branch {}
dict for {tap pins} $sram_pins {
    set gates {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        while {1} {
            set driver [[$net getFirstOutput] getInst]
            if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        dict set gates [$driver getName] $driver
    }
    dict for {name gate} $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set sram_loads {}
        foreach iterm [$gated_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match clkbuf_regs_* [$load getName]]} continue
            lappend sram_loads $iterm
        }
        lassign [$gate getLocation] x y
        set buffer [add_cell sg13g2_buf_8 clock_sram_[regsub -all {\W} [$gated_net getName] _] [um $x] [um $y]]
        set sram_net [add_net [$buffer getName]]
        connect $buffer A $gated_net
        connect $buffer X $sram_net
        foreach iterm $sram_loads {
            $iterm disconnect
            $iterm connect $sram_net
        }
        lappend branch_cells $buffer
        dict set sram_branch $tap $buffer
        puts "[llength $sram_loads] SRAM branch loads of [$gated_net getName] moved behind [$buffer getName]"
    }
}

# Delay each tap and SRAM branch into the middle of the partitions' window
# The window runs from the partition's earliest to its latest sink, and the middle of it lies within 0.1 ns of
# the partition's mean insertion and of the mean at its port registers. Each group behind a tap is judged by
# the middle of its own earliest and latest arrival at the slow corner, because the labeler's tree spans
# 0.47 ns with a long early tail, and its mean would put that tail outside the window.
# Each stage is a delay cell followed by a buffer, placed beside the cell that it delays. The delay cells give
# about 0.71, 0.42 and 0.35 ns a stage with their buffer at the slow corner, and a stage of two buffers about
# 0.25 ns. The longest stages go first, and the last one or two are chosen to end nearest the target.
lassign [arrivals $partition_pins slow] pin_mean
lassign [dict get $part_window slow] part_low part_high
set target [expr {$pin_mean + ($part_low + $part_high) / 2.0}]
puts [format "top sink target, slow corner: %.3f ns, with the partitions' mean at %.3f ns" $target \
    [expr {$pin_mean + [dict get $part_insertion slow]}]]
set stage_buffer sg13g2_buf_8
set delay_cells {}

proc add_stage {driver index master} {
    global stage_buffer root_x
    set output [$driver findITerm X]
    set net [$output getNet]
    lassign [$driver getLocation] x y
    set direction [expr {[um $x] < $root_x ? -1 : 1}]
    set x [expr {[um $x] + $direction * 6.0 * $index}]
    set stem [string map {clock_ clock_delay_} [$driver getName]]_$index
    set delay [add_cell $master $stem $x [um $y]]
    set buffer [add_cell $stage_buffer ${stem}_buffer [expr {$x + $direction * 3.0}] [um $y]]
    set delay_net [add_net ${stem}_in]
    set buffer_net [add_net ${stem}_out]
    $output disconnect
    $output connect $delay_net
    connect $delay A $delay_net
    connect $delay X $buffer_net
    connect $buffer A $buffer_net
    connect $buffer X $net
    return [list $delay $buffer]
}

proc remove_stage {driver stage} {
    lassign $stage delay buffer
    set output [$driver findITerm X]
    set delay_net [$output getNet]
    set buffer_net [[$delay findITerm X] getNet]
    set net [[$buffer findITerm X] getNet]
    $output disconnect
    odb::dbInst_destroy $delay
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
    odb::dbNet_destroy $buffer_net
    $output connect $net
}

proc gap {pins} {
    global target
    estimate_parasitics -placement
    lassign [arrivals $pins slow] mean low high
    return [expr {$target - ($low + $high) / 2.0}]
}

proc delay_to_target {driver pins} {
    global delay_cells
    set name [$driver getName]
    set gap [gap $pins]
    set index 0

    # Add the longest stage while more than one such stage is missing
    while {$gap > 0.75 && $index < 8} {
        incr index
        set stage [add_stage $driver $index sg13g2_dlygate4sd3_1]
        lappend delay_cells {*}$stage
        set before $gap
        set gap [gap $pins]
        puts [format "%s: stage %d of sg13g2_dlygate4sd3_1, gap %.3f ns, now %.3f ns" $name $index $before $gap]
    }

    # Close the rest with the one or two stages that end nearest the target
    if {$gap > 0.04} {
        set best {}
        set best_gap $gap
        foreach first {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
            foreach second {{} sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
                set stages [list [add_stage $driver [expr {$index + 1}] $first]]
                if {$second ne ""} { lappend stages [add_stage $driver [expr {$index + 2}] $second] }
                set next [gap $pins]
                foreach stage [lreverse $stages] { remove_stage $driver $stage }
                if {abs($next) < abs($best_gap)} {
                    set best [concat [list $first] $second]
                    set best_gap $next
                }
            }
        }
        foreach master $best {
            incr index
            lappend delay_cells {*}[add_stage $driver $index $master]
            puts [format "%s: stage %d of %s" $name $index $master]
        }
        set gap [gap $pins]
    }
    puts [format "%s: %.3f ns from the target at the slow corner" $name $gap]
}

foreach driver $tap_cells {
    delay_to_target $driver [dict get $tap_pins [$driver getName]]
}
dict for {tap buffer} $sram_branch {
    delay_to_target $buffer [dict get $sram_pins $tap]
}
# Legalize the trunk again with the stages, since clock buffer sizing grew some taps over their neighbours
settle [concat $trunk_cells $branch_cells $delay_cells]
report_cells [concat $branch_cells $delay_cells]
estimate_parasitics -placement

# Join the tree's cells to the supplies, then keep repair off the trunk, taps and delay stages
# Resizing or buffering one path of the trunk would unbalance it against the others. The cells are joined
# first, because global_connect skips a cell marked dont_touch (ODB-0383), and the routed trial's trunk cells
# were left without supply connections.
global_connect
foreach cell [concat $trunk_cells $branch_cells $delay_cells] {
    set_dont_touch [get_cells [$cell getName]]
}

# Count the tree's delay cells and the builder's delay buffers
set delay_count 0
set builder_count 0
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { incr delay_count }
    if {[string match delaybuf* [$inst getName]]} { incr builder_count }
}
puts "delay cells in the top's clock tree: $delay_count in [expr {[llength $delay_cells] / 2}] delay stages, and $builder_count delay buffers of the tree builder"

puts "== arrivals after the delay stages"
report_tree

# Report the slew at the far end of each trunk wire
foreach net $trunk_nets {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts [format "trunk net %-18s %2d loads, slew %.3f ns at the slow corner" [$net getName] \
        [expr {[$net getITermCount] - 1}] $worst]
}

# Compare the top's sinks with the partitions' window at the slow corner
set top_sinks [concat {*}[dict values $tap_pins] {*}[dict values $sram_pins]]
lassign [arrivals $top_sinks slow] top_mean top_low top_high
lassign [arrivals $partition_pins slow] pin_mean pin_low pin_high
lassign [dict get $part_window slow] part_low part_high
set window_low [expr {$pin_low + $part_low}]
set window_high [expr {$pin_high + $part_high}]
puts [format "slow corner: partitions' window %.3f to %.3f ns, top sinks %.3f to %.3f ns, flat range %.3f ns" \
    $window_low $window_high $top_low $top_high [expr {max($window_high, $top_high) - min($window_low, $top_low)}]]
foreach corner {slow fast} {
    puts [format "mean clock arrival at the top's registers, %s corner: %.3f ns" $corner [mean_clock_arrival clk $corner]]
}
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup, then hold at both corners
# The SRAMs' data inputs ask up to about 1 ns of hold at the slow corner, so delay cells go on those paths.
# The estimate is made again first, because global_connect above changed the cells' connections after the
# last one, and repair_timing then stopped with EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
repair_after_tree
foreach corner {slow fast} {
    puts "== $corner corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage build/fbd_top/4_cts.odb
