# Antenna repair, filler cells and detailed routing of dda_chip

set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/5_grt.odb
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
}
source flow/layer_rc.tcl
suppress_message ODB 383

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_LAYER) $::env(GRT_ADJUST_UPPER)

set reports $build/reports
file mkdir $reports

# Antennas on the global routes
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect

# Filler cells
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b)
# against neighbouring wires.
filler_placement $::env(FILL_CELLS)
global_connect

# Detailed routing
# The layers are the global router's, Metal2 to Metal5, with Metal1 for
# pin access.
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas that the detailed routes left get diodes and another pass
for {set round 0} {$round < $::env(ANTENNA_ROUTE_ROUNDS)} {incr round} {
    if {[check_antennas] == 0} {
        break
    }
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/route_antennas.txt

write_db $build/6_route.odb
