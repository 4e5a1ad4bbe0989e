# Final database and netlist of the metal revision

set build $::env(BUILD_DIR)
read_db $build/splice.odb
write_db $build/final.odb
write_verilog $build/final.v
