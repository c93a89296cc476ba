# Supply band slits

source flow/fbd_top/views.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top1 [$tech findLayer TopMetal1]

# Find the TopMetal1 supply bands wider than the kit allows without a slit
# The kit wants a slit in TopMetal1 wider than 30 um (Slt.c.TM1), and the grid's 40 um bands along the north
# and south edges had none. Each band becomes two 17.5 um strips with the bands' own 5 um gap between them,
# which keeps the rails' outlines, so no signal wire is touched.
set widest [expr {round(30.0 * $dbu)}]
set strip [expr {round(17.5 * $dbu)}]
set bands {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top1} continue
            if {min([$box getDX], [$box getDY]) <= $widest} continue
            lappend bands [list $wire $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
puts "[llength $bands] TopMetal1 bands wider than 30 um"
if {[llength $bands] != 4} {
    error "expected 4 supply bands, found [llength $bands]"
}

# Take out each band and the vias that join it to the TopMetal2 straps
set vias 0
foreach band $bands {
    lassign $band wire box x0 y0 x1 y1
    foreach via [concat {*}[lmap net_wire [[$wire getNet] getSWires] { $net_wire getWires }]] {
        if {![$via isVia]} continue
        set via_layers {}
        if {[$via getTechVia] ne "NULL"} {
            set via_layers [list [[[$via getTechVia] getBottomLayer] getName] [[[$via getTechVia] getTopLayer] getName]]
        } elseif {[$via getBlockVia] ne "NULL"} {
            set via_layers [list [[[$via getBlockVia] getBottomLayer] getName] [[[$via getBlockVia] getTopLayer] getName]]
        }
        if {$via_layers ne {TopMetal1 TopMetal2}} continue
        if {[$via yMin] >= $y0 && [$via yMax] <= $y1 && [$via xMin] >= $x0 && [$via xMax] <= $x1} {
            odb::dbSBox_destroy $via
            incr vias
        }
    }
    odb::dbSBox_destroy $box
}
puts "$vias band vias removed"

# Draw the two strips of each band
foreach band $bands {
    lassign $band wire box x0 y0 x1 y1
    odb::dbSBox_create $wire $top1 $x0 $y0 $x1 [expr {$y0 + $strip}] STRIPE
    odb::dbSBox_create $wire $top1 $x0 [expr {$y1 - $strip}] $x1 $y1 STRIPE
    puts [format "%s band %.2f to %.2f um split at %.2f to %.2f um" [[$wire getNet] getName] \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        [expr {($y0 + $strip) / double($dbu)}] [expr {($y1 - $strip) / double($dbu)}]]
}

# Drop supply wires left empty, which the DEF reader of the layout stream rejects
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        if {![llength [$wire getWires]]} { odb::dbSWire_destroy $wire }
    }
}

# Join the strips to their rails' straps again
# The grid generator takes TopMetal2 as upright, as the power grid stage does.
set top2 [$tech findLayer TopMetal2]
$top2 setDirection VERTICAL
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name bands -existing
add_pdn_connect -grid bands -layers {TopMetal1 TopMetal2}
pdngen
$top2 setDirection HORIZONTAL

# Count the vias on the strips and check every supply pin still reaches the grid
set strip_vias 0
foreach band $bands {
    lassign $band wire box x0 y0 x1 y1
    foreach via [concat {*}[lmap net_wire [[$wire getNet] getSWires] { $net_wire getWires }]] {
        if {[$via isVia] && [$via yMin] >= $y0 && [$via yMax] <= $y1 && [$via xMin] >= $x0 && [$via xMax] <= $x1} {
            incr strip_vias
        }
    }
}
puts "$strip_vias vias on the strips"
if {$strip_vias < $vias} {
    error "the strips have $strip_vias vias against $vias on the bands"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)
