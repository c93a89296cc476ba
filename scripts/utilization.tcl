# Routed utilization

set odb $::env(ODB)
set target 0.53
set tolerance 0.01
read_db $odb
puts "reading $odb"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

# Add the cells and macros, leaving out fill
# Fill cells only close the rows after routing, so they take no part in the design's area.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "%d cells of %.0f um2, macros %.0f um2, core %.0f um2" $cells $cell_area $macro_area $core_area]

# Judge against the target
set message [format "utilization %.2f%% against %.0f%% +/- %.0f points" [expr {100 * $utilization}] \
    [expr {100 * $target}] [expr {100 * $tolerance}]]
if {abs($utilization - $target) <= $tolerance} {
    puts "PASS  $message"
} else {
    puts "FAIL  $message"
    exit 1
}
