# Top abstract

set out $::env(OUT)
read_db $::env(SOURCE_DIR)/6_final.odb

# Write the pins on their edges, the supply straps as pins and one obstruction for each occupied layer
write_abstract_lef -bloat_occupied_layers $out
puts "wrote $out"
