# Final database and netlist of dda_chip

set build $::env(BUILD_DIR)
read_db $build/7_eco.odb
global_connect

write_db $build/final.odb
write_verilog $build/final.v
