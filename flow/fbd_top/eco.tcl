# Top routed ECO

source flow/fbd_top/views.tcl
source flow/common/repair.tcl
source flow/common/drivers.tcl
source flow/fbd_top/clock_trim.tcl

# Route the trunk nets again whole in every reroute, since the router breaks their kept wires
set repair::reroute_ndr_nets 1

# The stage runs in rounds, each on the layout and extracted wires of the round before.
set odb $::env(ODB)
read_db $odb
read_top_timing

# Time on the wires as sign-off extracts them
# The wires come ahead of the constraints, because the port budgets count from the register nearest the mean
# clock arrival as the constraints find it. Read the other way round, the reference of det_sol was a register
# 0.3 ns earlier than sign-off's, and a path from det_sol that passed here failed sign-off by 0.12 ns.
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $odb]_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/fbd_top.func.sdc
set_routing_model fbd_top
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]

# Estimate the nets that a round adds or changes, scaled as before routing
estimate_changed_nets $wire_capacitance_scale

# Leave the scan enable into hclk flops untimed in the flow
# The functional constraints launch scan_en on clk, and sign-off holds it constant in both modes, so its
# path into hclk flops is no crossing between the clocks.
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]

puts "== before repair, $odb extracted"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
    puts "== $corner corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set drivers [drivers_over_limit]

# Find the nets over the antenna ratio
# The check runs first in this session, because later in a routing session it returned 0 beside a reported
# violation.
file mkdir build/fbd_top/reports
set out $::env(OUT)
set stem [file rootname [file tail $out]]
set antenna_nets [check_antennas -report_file build/fbd_top/reports/${stem}_antennas_before.rpt]
puts "$antenna_nets net(s) break the antenna rule"

# Note the layout before repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note_layout

# Lift the fill and add diodes on the nets over or within 20% of the antenna limit, and beside the SRAM input
# pins over a ratio of 75
# The margin is the one of the routing stages, where it is explained, and the SRAM pins' limit is explained
# at guard_sram_inputs. Guarded here, an SRAM pin's diode comes ahead of the round's timing repair.
remove_fillers
set_antenna_margin 20
repair_antennas
guard_sram_inputs 75 build/fbd_top/reports/${stem}_net.rpt
set_antenna_margin 0
global_route -start_incremental

# Delay the early clock branches into the partitions' window, and route the nets that feed new stages again
# The nets are clock nets, which the reroute below leaves alone.
foreach net [trim_clock_branches 0.02] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Repair slew, load and fanout, and the clock tree's slew
repair_design -slew_margin 10 -cap_margin 10
size_clock_buffers [expr {0.75 * $clock_transition_limit}]

# Size up or buffer each driver found over a limit on the extracted wires, two steps at a time
# Two buffer chains of ctl_var_min kept 1.95 ns of slew at a partition pin through all three rounds of a
# rebuild, each time reported repaired by repair_design, after which the check no longer lists them. One
# step (sg13g2_buf_4 to sg13g2_buf_8) left 1.60 ns against the limit of 1.5 ns.
repair_drivers $drivers 2

# Buffer SRAM outputs over their load limit beside the pin
# Repair before routing put the first buffer of some read-data nets up to 260 um from the SRAM, and the
# SRAMs' output limit of 64 fF allows no such wire. The new buffer is placed just above the pin and drives
# the old one.
sta::with_output_to_variable violators { report_check_types -max_capacitance -violators }
set over {}
set output_buffers 0
foreach {line pin_name} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $violators] {
    dict set over $pin_name 1
}
foreach pin_name [dict keys $over] {
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu) + 12.0}]
    incr output_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location [list $x $y] \
        -buffer_name sram_output_buffer_$output_buffers -net_name sram_output_$output_buffers
    puts "buffered $pin_name at ($x, $y)"
}

# Hold the scan enable, as the functional mode does, for the setup work below
# The session times scan_en at the core period, which no mode applies to it (shift runs at 40 ns), and
# repairing those paths stopped the third round on a rerouted fanout net (RSZ-0074).
set_case_analysis 0 [get_ports scan_en]

# Shorten hold delay cells on paths under 0.5 ns of setup slack
# Hold repair after the tree put delay cells on SRAM input paths that also carry the labeler's longest setup
# paths. The bound is that wide because this session has both corners loaded, which puts the port budgets'
# reference register 0.36 ns earlier at the slow corner than sign-off does with one corner, so a port path that
# passes here can fail there. The hold margin is sign-off's 0.05 ns and 0.02 ns for the reroutes after the
# round.
set hold_margin 0.07
puts "[shorten_hold_cells 0.5 $hold_margin] hold delay cells shortened"

# Buffer long wires behind weak gates under the setup margin
# The margin covers the next reroute, which cost the blob table's memory enable 0.07 ns after a round that had
# left it at +0.03 ns.
set setup_margin 0.15
puts "[buffer_slow_drivers 0.6 $setup_margin sg13g2_buf_8 long_wire] long wires buffered"

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 1000

# Free the scan enable again, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# Repair hold at both corners
# Hold repair keeps 0.5 ns of setup slack on each path that it delays, because delay cells on the long
# det_sol net came out up to 0.53 ns slower once legalized, routed and extracted than this session's estimate.
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.5 -max_buffer_percent 5
puts "[mend_hold_endpoints $hold_margin 0.5 sg13g2_dlygate4sd1_1] hold endpoints delayed"

puts "== after repair, extracted wires and estimates on changed nets"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Legalize the changed cells and reroute their nets
legalize_and_reroute build/fbd_top/reports/${stem}_drc.rpt

if {![design_is_routed]} {
    error "the top has unrouted nets"
}
report_design_area

write_stage $out
