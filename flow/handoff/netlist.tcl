# Physical netlist

set out $::env(OUT)
read_db $::env(SOURCE_DIR)/6_final.odb

# Write every instance with its supply pins, fill, diodes and partitions included, for the chip's LVS
write_verilog -include_pwr_gnd $out
puts "wrote $out with [llength [[ord::get_db_block] getInsts]] instances"
