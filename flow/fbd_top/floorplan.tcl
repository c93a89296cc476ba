# Top floorplan

source flow/fbd_top/views.tcl

read_layouts $top_srams
read_lef $part_views/fbd_part.lef
read_top_timing
read_verilog build/fbd_top/1_synth.v
link_design fbd_top
read_sdc constraints/fbd_top.func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Gather the partitions and SRAMs
set partitions {}
set srams {}
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fbd_part"} {
        regexp {(\d+)$} [$inst getName] -> index
        lappend partitions [list $index $inst]
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } else {
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
            set twin [$db findMaster sg13g2_s$flop]
            set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
        }
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != 4 || [llength $srams] != 4} {
    error "expected four partitions and four SRAMs, found [llength $partitions] and [llength $srams]"
}

# Read the partition's size and supply straps
set part_master [$db findMaster fbd_part]
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]
set strap_centres {}
foreach mterm [$part_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set centres {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$part_master getHeight] / 2} {
                lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    dict set strap_centres [$mterm getName] [lsort -real -unique $centres]
}
set vdd_centres [dict get $strap_centres VDD]
set vss_centres [dict get $strap_centres VSS]
set strap_pitch [expr {[lindex $vdd_centres 1] - [lindex $vdd_centres 0]}]
puts [format "partition %.2f x %.2f um, %d VDD and %d VSS straps at %.2f um pitch" \
    $part_width $part_height [llength $vdd_centres] [llength $vss_centres] $strap_pitch]

# Space the partitions a whole number of strap pitches apart
# One grid of top straps then lies over every partition's straps. The step is rounded to the 0.48 um
# track pitch so that the partition pins stay on the top's tracks, which shifts each partition by
# under 0.25 um against the strap grid.
set track 0.48
set row 3.78
set step [snap [expr {ceil($part_width / $strap_pitch) * $strap_pitch}] $track]
set channel [expr {$step - $part_width}]
if {$channel > 40.0} {
    error [format "channels of %.2f um exceed 40 um" $channel]
}
puts [format "partition step %.2f um, channels %.2f um" $step $channel]

# Size the supply zones around the core
# North and south, two TopMetal1 bands of 40 um with 5 um gaps. West and east, a margin that holds the
# band ends and the escape of the west pins.
set band 40.0
set band_gap 5.0
set zone_y [expr {ceil((3.0 * $band_gap + 2.0 * $band) / $row) * $row}]
set zone_x [expr {ceil(35.0 / $track) * $track}]

# Give the spine the rows that the outline leaves under the partitions, and report the band's density
# The outline, 4,605.60 x 2,135.70 um, is fixed at RTL freeze. The scan twins are counted now and the tree,
# hold padding and repair add about 18%. Over the SRAM row and its keep-out, a band across the core holds
# these cells, and the partitions keep another keep-out above it. The labeler's root map fills the band
# along its length, and the band routed globally without overflow at 61%, so the stage stops above 65%.
set die_height 2135.70
set halo 10.08
set repair_growth 1.18
set placed_area [expr {($cell_area + $scan_growth) * $repair_growth}]
set core_width [expr {3.0 * $step + $part_width}]
set sram_width 0.0
set sram_height 0.0
foreach inst $srams {
    set master [$inst getMaster]
    set sram_width [expr {$sram_width + [um [$master getWidth]]}]
    set sram_height [expr {max($sram_height, [um [$master getHeight]])}]
}
set core_rows [expr {floor(($die_height - 2.0 * $zone_y) / $row + 1e-6)}]
set spine [expr {floor(($core_rows * $row - $part_height) / $row + 1e-6) * $row}]
set logic_band [expr {$spine - $sram_height - 2.0 * $halo}]
set band_density [expr {$placed_area / ($logic_band * $core_width)}]
puts [format "cells %.0f um2, scan growth %.0f um2, placed estimate %.0f um2, logic band %.2f um at %.1f%%" \
    $cell_area $scan_growth $placed_area $logic_band [expr {100.0 * $band_density}]]
if {$band_density > 0.65} {
    error [format "the band would hold the top's cells at %.1f%%, over 65%%" [expr {100.0 * $band_density}]]
}

set core_x0 $zone_x
set core_y0 $zone_y
set core_x1 [expr {$core_x0 + $core_width}]
set part_y [expr {$core_y0 + $spine}]
set core_y1 [expr {$core_y0 + ceil(($spine + $part_height) / $row) * $row}]
set width [expr {$core_x1 + $zone_x}]
set height [expr {$core_y1 + $zone_y}]
puts [format "die %.2f x %.2f um, spine %.2f um over a zone of %.2f um, north zone %.2f um" \
    $width $height $spine $zone_y $zone_y]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partitions in a row over the spine, unrotated
set index 0
foreach inst $partitions {
    set x [expr {$core_x0 + $index * $step}]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $part_y]
    $inst setPlacementStatus FIRM
    puts [format "%s at %.2f %.2f" [$inst getName] $x $part_y]
    incr index
}

# Place the SRAM row along the south of the spine, pins facing north
# The row is centred under partitions 0 to 2, which leaves a pocket at the west edge for the bus and eject logic.
set sram_order {u_blobs u_uf u_runs_a u_runs_b}
set sram_gap [expr {2.0 * $halo}]
set row_width [expr {$sram_width + ([llength $sram_order] - 1) * $sram_gap}]
set x [snap [expr {$core_x0 + (2.0 * $step + $part_width - $row_width) / 2.0}] $track]
foreach name $sram_order {
    set found {}
    foreach inst $srams {
        if {[string match "*${name}.*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "no single SRAM matches $name" }
    set inst [lindex $found 0]
    $inst setOrient MX
    $inst setLocation [dbu $x] [dbu $core_y0]
    $inst setPlacementStatus FIRM
    puts [format "%s MX at %.2f %.2f" [$inst getName] $x $core_y0]
    set x [expr {$x + [um [[$inst getMaster] getWidth]] + $sram_gap}]
}

# Keep cells off the macros and out of the partition row
cut_rows -halo_width_x $halo -halo_width_y $halo
set spine_top [dbu [expr {$part_y - $halo}]]
set removed 0
foreach site_row [$block getRows] {
    if {[[$site_row getBBox] yMax] > $spine_top} {
        odb::dbRow_destroy $site_row
        incr removed
    }
}
puts "rows kept [llength [$block getRows]], removed $removed beside the partitions"

# Collect the south pins
# Lane q of the ingress lies under partition q's own pixel pins, and each partition's scan pins under its own.
proc pin_x {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set box [$iterm getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set south {}
set index 0
foreach inst $partitions {
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend south [list "det_data\[[expr {32 * $index + $bit}]\]" [pin_x $inst "pix_data\[$bit\]"]]
    }
    for {set chain 0} {$chain < 4} {incr chain} {
        set bit [expr {4 * $index + $chain}]
        lappend south [list "scan_in\[$bit\]" [pin_x $inst "scan_in\[$chain\]"]]
        lappend south [list "scan_out\[$bit\]" [pin_x $inst "scan_out\[$chain\]"]]
    }
    incr index
}

# Gather the markers, clock and resets at the middle of the south edge
set middle [expr {$width / 2.0}]
set pitch 3.84
set names {scan_mode scan_en rst_n det_sol clk det_valid det_line_ready}
set x [expr {$middle - $pitch * ([llength $names] - 1) / 2.0}]
foreach name $names {
    lappend south [list $name $x]
    set x [expr {$x + $pitch}]
}

# Spread the top's own chains along the spine, and put the fabric chain at the west end
for {set chain 0} {$chain < 4} {incr chain} {
    set x [expr {$core_x0 + ($chain + 0.5) * $core_width / 4.0}]
    lappend south [list "scan_in\[[expr {16 + $chain}]\]" $x]
    lappend south [list "scan_out\[[expr {16 + $chain}]\]" [expr {$x + $pitch}]]
}
lappend south [list "scan_in\[20\]" [expr {$core_x0 / 2.0}]]
lappend south [list "scan_out\[20\]" [expr {$core_x0 / 2.0 + $pitch}]]

# Place the south pins on Metal4, pushed east where two would sit closer than four tracks
set spacing [expr {4 * $track}]
set last -1e9
foreach entry [lsort -real -index 1 $south] {
    lassign $entry name x
    set x [expr {max([snap $x $track], $last + $spacing)}]
    place_pin -pin_name $name -layer Metal4 -location [list $x 0.36] -force_to_die_boundary
    set last $x
}
puts [format "%d pins on the south edge" [llength $south]]

# Place the west pins over the spine, alternating Metal3 and Metal5
set order {
    eject_valid eject_pos[*] eject_col_first[*] eject_col_last[*] eject_area[*] eject_lines[*] eject_high[*]
    belt_pos[*] hresetn hclk
    cfg_hsel cfg_htrans[*] cfg_hwrite cfg_hsize[*] cfg_hready cfg_haddr[*] cfg_hwdata[*]
    cfg_hreadyout cfg_hresp cfg_hrdata[*]
}
set west {}
foreach group $order {
    set names {}
    set pattern [string map {\[*\] {\[\d+\]}} $group]
    foreach bterm [$block getBTerms] {
        if {[regexp "^$pattern\$" [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "no port matches $group" }
    lappend west {*}[lsort -dictionary $names]
}
set low [expr {$core_y0 + $halo}]
set high [expr {$part_y - 2.0 * $halo}]
set pitch [expr {floor(($high - $low) / ([llength $west] - 1) / 0.42) * 0.42}]
if {$pitch < 0.84} {
    error [format "west pins at %.2f um pitch, closer than two tracks" $pitch]
}
set y $low
set index 0
foreach name $west {
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    place_pin -pin_name $name -layer $layer -location [list 0.36 [snap $y 0.42]] -force_to_die_boundary
    set y [expr {$y + $pitch}]
    incr index
}
puts [format "%d pins on the west edge at %.2f um pitch" [llength $west] $pitch]

# Check that every signal pin is placed
set loose 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        puts "unplaced pin [$bterm getName]"
        incr loose
    }
}
if {$loose} { error "$loose pins are not placed" }

write_stage build/fbd_top/2_1_floorplan.odb
