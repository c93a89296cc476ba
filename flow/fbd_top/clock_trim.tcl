# Top clock trim

# Read the partition's insertion at a corner from its latency report
# The routed partition's latency report of the same build gives the mean arrival over its flops and banks
# from its clk pin and its earliest and latest sink. A stale or missing figure stops the stage.
proc read_partition_latency {corner} {
    set report build/fbd_part/reports/latency_$corner.txt
    if {![file exists $report]} {
        error "no partition latency report $report: run the partition's latency stage first"
    }
    set input [open $report]
    set lines [split [string trim [read $input]] \n]
    close $input
    if {[lindex $lines end] ne "latency: done"} {
        error "$report does not end in 'latency: done'"
    }
    set found {}
    foreach line $lines {
        if {[regexp {^latency (\S+) sinks\s+pins\s+(\d+) mean (\S+) min (\S+) max (\S+)$} $line -> name pins mean low high]} {
            if {$name ne $corner} { error "$report names corner $name" }
            lappend found [list $mean $low $high]
        }
    }
    if {[llength $found] != 1} {
        error "$report holds [llength $found] sinks lines, not one"
    }
    return [lindex $found 0]
}

# The shortest stage, a single buffer, takes 0.08 to 0.1 ns at the slow corner. A stage behind the root of
# 800 of the labeler's flops came out 0.07 ns longer once routed than its estimate, so a stage goes no higher
# than 256 sinks and keeps 0.05 ns from the window's end.
namespace eval trim {
    variable count 0
    variable stages 0
    variable shortest 0.1
    variable largest 256
    variable sinks {}
    variable kept {}
    variable allowance 0.05
    variable first_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1
        sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}

# Clock arrival at a pin at the slow corner, in ns
proc trim::arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk slow]} {
        error "no slow clock arrival at [get_full_name $pin]"
    }
    return [expr {[dict get $found clk slow] * 1e9}]
}

# Output of a clock cell of the tree, or NULL for a register, an SRAM or a spare gate
proc trim::tree_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
        set output [$inst findITerm GCLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [$inst findITerm X]
    } else {
        return NULL
    }
    if {[$output getNet] eq "NULL"} { return NULL }
    return $output
}

# Tell a buffer that drives sinks only, which gets no stage
proc trim::leaf_buffer {output} {
    if {[string match sg13g2_*lgcp* [[[$output getInst] getMaster] getName]]} { return 0 }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [trim::tree_output [$iterm getInst]] ne "NULL"} { return 0 }
    }
    return 1
}

# Earliest and latest arrival at the register and SRAM clock pins below a net, and their count
# Diodes and spare gates on the tree's nets are no sinks.
proc trim::sink_range {net} {
    set low 1e9
    set high -1e9
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [trim::tree_output [$iterm getInst]]
        if {$output ne "NULL"} {
            lassign [trim::sink_range [$output getNet]] below_low below_high below_count
            set low [expr {min($low, $below_low)}]
            set high [expr {max($high, $below_high)}]
            incr count $below_count
        } elseif {[dict exists $trim::sinks $iterm]} {
            set time [trim::arrival $iterm]
            set low [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
            incr count
        }
    }
    return [list $low $high $count]
}

# Put a delay stage behind a clock cell's output, or in front of a sink's clock pin
# A stage is a buffer, or a delay cell or small buffer followed by a buffer, placed beside the pin. Behind an
# output it leaves the net above the cell alone, whose other branches would otherwise move with the reroute.
proc trim::add_stage {iterm masters} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set inst [$iterm getInst]
    set stem clock_trim_[incr trim::count]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm isOutputSignal]} {
        set downstream [$iterm getNet]
        set upstream [odb::dbNet_create $block clknet_${stem}_in]
        $upstream setSigType CLOCK
        $iterm disconnect
        $iterm connect $upstream
    } else {
        set upstream [$iterm getNet]
        set downstream [odb::dbNet_create $block clknet_${stem}_out]
        $downstream setSigType CLOCK
        $iterm disconnect
        $iterm connect $downstream
    }
    $inst setDoNotTouch $kept

    lassign [$iterm getAvgXY] found x y
    set cells {}
    set driven $upstream
    foreach master $masters {
        set cell [odb::dbInst_create $block [$db findMaster $master] ${stem}_[llength $cells]]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $driven
        if {[llength $cells] == [llength $masters] - 1} {
            set driven $downstream
        } else {
            set driven [odb::dbNet_create $block clknet_${stem}_[llength $cells]]
            $driven setSigType CLOCK
        }
        [$cell findITerm X] connect $driven
        lappend cells $cell
    }
    return $cells
}

proc trim::remove_stage {iterm cells} {
    set inst [$iterm getInst]
    set upstream [[[lindex $cells 0] findITerm A] getNet]
    set downstream [[[lindex $cells end] findITerm X] getNet]
    foreach cell [lrange $cells 0 end-1] {
        set net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy [lindex $cells end]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {[$iterm isOutputSignal]} {
        odb::dbNet_destroy $upstream
        $iterm connect $downstream
    } else {
        odb::dbNet_destroy $downstream
        $iterm connect $upstream
    }
    $inst setDoNotTouch $kept
}

proc trim::keep_stage {iterm masters} {
    set cells [trim::add_stage $iterm $masters]
    lappend trim::kept {*}[lmap cell $cells {$cell getName}]
    incr trim::stages
    return $cells
}

# Middle of the arrivals that a stage behind an output or in front of a clock pin moves
proc trim::moved_middle {iterm} {
    sta::worst_slack_cmd max
    if {[$iterm isOutputSignal]} {
        lassign [trim::sink_range [$iterm getNet]] low high
        return [expr {($low + $high) / 2.0}]
    }
    return [trim::arrival $iterm]
}

# Delay a clock cell's branch by the stage nearest a target, or by the shortest one that reaches it
# A stage ends in the strongest buffer, since it takes over the cell's net. Each one is timed in place, by how
# far it moves the middle of the branch's arrivals. Both readings take the net below the stage from placement
# estimates, since a net whose pins change loses its extracted wires.
proc trim::delay_cell {iterm target limit {at_least 0}} {
    set best {}
    set best_delay [expr {$at_least ? 1e9 : 0.0}]
    set longest {}
    set longest_delay -1e9
    trim::remove_stage $iterm [trim::add_stage $iterm {sg13g2_buf_16}]
    set before [trim::moved_middle $iterm]
    foreach masters [concat {sg13g2_buf_16} [lmap first $trim::first_cells {list $first sg13g2_buf_16}]] {
        set cells [trim::add_stage $iterm $masters]
        set delay [expr {[trim::moved_middle $iterm] - $before}]
        trim::remove_stage $iterm $cells
        if {$at_least ? ($delay >= $target && $delay < $best_delay) :
                ($delay <= $limit && abs($delay - $target) < abs($best_delay - $target))} {
            set best $masters
            set best_delay $delay
        }
        if {$delay > $longest_delay} {
            set longest $masters
            set longest_delay $delay
        }
    }

    # Take the longest stage where none reaches the target, since a stage of no cell would cut the clock
    if {$at_least && ![llength $best]} {
        set best $longest
        set best_delay $longest_delay
    }
    if {[llength $best]} { trim::keep_stage $iterm $best }
    return [list $best $best_delay]
}

# Find each branch below a net that comes early into the window
# A branch that fits the window whole is to be delayed to its middle, or as far as its latest pin allows. One
# that spans more than the window, leaves no room for the shortest stage or holds too many sinks is judged
# branch by branch below it. A late branch can only be reported. Every branch is judged before any stage goes in.
proc trim::early_branches {net low high} {
    set middle [expr {($low + $high) / 2.0}]
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [trim::tree_output [$iterm getInst]]
        if {$output eq "NULL"} continue
        lassign [trim::sink_range [$output getNet]] first last count
        if {$last > $high} {
            puts [format "trim: %s ends %.3f ns after the window" [[$iterm getInst] getName] [expr {$last - $high}]]
        }
        if {$first >= $low || [trim::leaf_buffer $output]} continue
        set limit [expr {$high - $last - $trim::allowance}]
        set target [expr {min($middle - ($first + $last) / 2.0, $limit)}]
        if {$last - $first > $high - $low || $limit < $trim::shortest || $count > $trim::largest} {
            lappend found {*}[trim::early_branches [$output getNet] $low $high]
        } elseif {$target >= $trim::shortest / 2.0} {
            lappend found [list $output $first $last $target $limit]
        }
    }
    return $found
}

# Shorten the stages of earlier rounds whose branch ends after the window
# Only the stage's first cell changes, whose nets are short, so the estimate holds. The stage's last buffer
# keeps its net. A stage of one buffer is left as it is. The nets of each changed cell are returned.
proc trim::shorten_late_stages {high} {
    set block [ord::get_db_block]
    set changed {}
    foreach first [$block getInsts] {
        if {![regexp {^(clock_trim_\d+)_0$} [$first getName] -> stem]} continue
        set last [$block findInst ${stem}_1]
        if {$last eq "NULL"} continue
        set net [[$last findITerm X] getNet]
        lassign [trim::sink_range $net] low late
        if {$late <= $high} continue
        set cell [get_cells [$first getName]]
        set master [[$first getMaster] getName]
        set input [$last findITerm A]
        unset_dont_touch $cell
        replace_cell $cell sg13g2_buf_16
        replace_cell $cell $master
        sta::worst_slack_cmd max
        set before [trim::arrival $input]
        set best $master
        set best_late $late
        foreach option $trim::first_cells {
            replace_cell $cell $option
            sta::worst_slack_cmd max
            set moved [expr {$late + [trim::arrival $input] - $before}]
            if {$moved <= $high ? ($best_late > $high || $moved > $best_late) : $moved < $best_late} {
                set best $option
                set best_late $moved
            }
        }
        replace_cell $cell $best
        lappend trim::kept [$first getName]
        if {$best eq $master} continue
        lappend changed [[$first findITerm A] getNet] [[$first findITerm X] getNet]
        puts [format "trim: %s shortened from %s to %s, its branch ends at %.3f ns, now %.3f ns" \
            [$first getName] $master $best $late $best_late]
    }
    return $changed
}

# Delay the top's branches into the partitions' window at the slow corner
# The tree stage aims each tap at the window on placement estimates, which put the routed taps up to 0.2 ns
# apart and spread the labeler's branches. On extracted wires, the partitions are first delayed alike where
# the top's latest sink comes after their window, and then each early branch gets a stage behind its gate or
# buffer. The window is narrowed by a margin at both ends for the reroute that follows. The nets that feed a
# new stage or a changed one are returned, to be routed again.
proc trim_clock_branches {margin} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[regexp {^clock_trim_(\d+)_} [$inst getName] -> index]} {
            set trim::count [expr {max($trim::count, $index)}]
        }
    }
    sta::worst_slack_cmd max
    set trim::sinks {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set trim::sinks [sta::sta_to_db_pin $pin] 1
        }
    }
    lassign [read_partition_latency slow] mean part_low part_high
    set pins {}
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fbd_part"} { lappend pins [$inst findITerm clk] }
        if {[string match clock_tap_* [$inst getName]]} { lappend taps [[$inst findITerm X] getNet] }
    }
    set times [lmap pin $pins {trim::arrival $pin}]
    set fed {}
    foreach net [trim::shorten_late_stages [expr {[tcl::mathfunc::max {*}$times] + $part_high - $margin}]] {
        dict set fed [$net getName] $net
    }
    sta::worst_slack_cmd max
    set latest -1e9
    foreach net $taps {
        set latest [expr {max($latest, [lindex [trim::sink_range $net] 1])}]
    }
    set times [lmap pin $pins {trim::arrival $pin}]
    set high [expr {[tcl::mathfunc::max {*}$times] + $part_high}]
    puts [format "trim: partition pins %.3f to %.3f ns, latest top sink %.3f ns, %.3f ns after the window" \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $latest [expr {$latest - $high}]]

    # Delay the partitions alike by the shortest stage that covers the top's lateness and the margin
    # A sink late within the margin only is left, because each shift of the window makes the top's earliest
    # branches early again.
    set high [expr {$high - $margin}]
    if {$latest > $high + $margin} {
        foreach pin $pins {
            set net [$pin getNet]
            dict set fed [$net getName] $net
        }
        lassign [trim::delay_cell [lindex $pins 0] [expr {$latest - $high}] 1.0 1] masters delay
        foreach pin [lrange $pins 1 end] {
            trim::keep_stage $pin $masters
        }
        puts [format "trim: partitions delayed by a stage of %s, %.3f ns" [join $masters " and "] $delay]
    }
    sta::worst_slack_cmd max
    set times [lmap pin $pins {trim::arrival $pin}]
    set low [expr {[tcl::mathfunc::min {*}$times] + $part_low + $margin}]
    set high [expr {[tcl::mathfunc::max {*}$times] + $part_high - $margin}]
    puts [format "trim: window %.3f to %.3f ns within the margin" $low $high]

    set branches {}
    foreach net $taps {
        lappend branches {*}[trim::early_branches $net $low $high]
    }

    foreach branch $branches {
        lassign $branch output first last target limit
        set net [$output getNet]
        lassign [trim::delay_cell $output $target $limit] masters delay
        if {[llength $masters]} { dict set fed [$net getName] $net }
        puts [format "trim: %s from %.3f-%.3f ns, delayed %.3f ns (aimed %.3f)" [[$output getInst] getName] \
            $first $last $delay $target]
    }
    puts "trim: $trim::stages delay stages"

    # Join the new cells to the supplies, then keep repair off them
    # global_connect skips a cell marked dont_touch (ODB-0383).
    global_connect
    foreach name $trim::kept {
        set_dont_touch [get_cells $name]
    }
    return [dict values $fed]
}
