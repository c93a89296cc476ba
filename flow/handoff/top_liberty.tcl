# Top timing views

# Keep the thread count of the command line, which the kit settings raise
set threads [ord::thread_count]
source flow/fbd_top/views.tcl
set_thread_count $threads

set corner $::env(CORNER)
set out $::env(OUT)
set source $::env(SOURCE_DIR)
puts "writing the $corner view of $source/6_final.odb"

read_db $source/6_final.odb
read_timing $top_srams {} [list $corner]
read_liberty -corner $corner $part_views/fbd_part_$corner.lib

# Read the functional constraints without their driving cells
# write_timing_model adds the clock port's driver into every arc, and the chip brings its own drivers.
set ::clock_tree_built 1
set sdc_file [open constraints/fbd_top.func.sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $sdc_file] {}]
close $sdc_file
eval $constraints

# Free the scan enable, so that one view carries the scan paths for shift mode too
unset_case_analysis [get_ports scan_en]

# Take the extracted wires of the routed top
set_routing_model fbd_top
set spef $source/6_final_$corner.spef
if {$corner eq "typ"} { set spef $source/6_final.spef }
read_spef $spef

# Leave the source latency to the chip
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name fbd_top_$corner -cell_name fbd_top $out
