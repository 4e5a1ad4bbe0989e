# Final database and netlist of dda_chip

set build $::env(BUILD_DIR)
read_db $build/8_eco.odb
global_connect

# Yosys cannot read a netlist in which a net and an instance share a name,
# as insert_buffer leaves them when it is given one name for both. The
# flow's scripts give nets names of their own; any net that still shares
# an instance's name gets a suffix here
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from instances"

write_db $build/final.odb
write_verilog $build/final.v
