# Final database, netlist and DEF of dda_chip

set build $::env(BUILD_DIR)
read_db $build/6_route.odb
global_connect

write_db $build/final.odb
write_verilog $build/final.v
write_def $build/final.def
