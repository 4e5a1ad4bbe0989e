# Placement of dda_chip: global, repair and detailed

set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/2_pdn.odb
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/func.sdc

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTING_ADJUSTMENT)

# Global placement
# Timing-driven mode stops in OpenSTA (an assertion in findRequireds) once
# the forwarded clocks are defined on their output ports, so placement is
# by wire length and repair works on the legal placement.
global_placement -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)
estimate_parasitics -placement

# Repair
# The test controls are let free for the electrical repair, so that the
# scan enable and test mode nets get their buffer trees, and held again for
# timing repair in functional mode. A slow input slew can push a gate's
# output past a macro pin's 0.6 ns limit unseen, so the flow alone holds
# every net to a tighter slew than the kit's.
unset_case_analysis [get_ports {test_mode scan_en}]
set_max_transition $::env(MAX_SLEW) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# Repair buffers need their supply pins joined too
global_connect

# Reports
# The reports hold each pin to the kit's own slew limit again
set_max_transition 1000 [current_design]
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    > $reports/place_setup.txt
report_worst_slack -max > $reports/place_slack.txt
report_tns -max >> $reports/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
puts [exec cat $reports/place_slack.txt]
report_design_area

write_db $build/3_place.odb
