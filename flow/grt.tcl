# Global routing of dda_chip

set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/4_cts.odb
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
}
source flow/layer_rc.tcl

# The spare cells are dont_touch and joined to the supplies already, and
# global_connect would warn once for each of them
suppress_message ODB 383

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Layers and capacity
# Metal2 and Metal3 keep most of their tracks for pin access and the
# detailed router, which slows down most where Metal2 is crowded.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_LAYER) $::env(GRT_ADJUST_UPPER)

set reports $build/reports
file mkdir $reports
global_route -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose

# Repair on the routes
# Setup reads up to 0.8 ns worse on the global routes than on placement
# estimates, mostly on long fanout chains of small buffers, a few macro
# inputs pass their slew limit, and a few macro data inputs lose their
# hold at the fast corner. All get one round here, and the cells that move
# are routed again.
estimate_parasitics -global_routing
set_max_transition $::env(MAX_SLEW) [current_design]
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_max_transition 1000 [current_design]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The forwarded ports stay out of hold repair, as in the clock tree stage
set forwarded_nets [get_nets -of_objects [get_pins {u_pad_*_delay_*/A u_pad_fe_data*/c2p u_pad_fe_strobe/c2p u_pad_wf_data*/c2p u_pad_wf_valid/c2p}]]
set_dont_touch $forwarded_nets
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
source flow/hold.tcl
mend_hold $::env(GRT_HOLD_MARGIN) $::env(MEND_SETUP_RESERVE) $::env(HOLD_DELAY_CELL) hold_grt

# Hold in the test modes
# The ADC tree runs ahead of the clk tree in shift and capture, and the
# synchronizers' first stages lose about 0.15 ns of hold on the routes.
# A test mode's repair cannot see the functional setup of the paths it
# lengthens. From scan_in0 to the ADC FIFO's first scan register the
# window between shift hold at fast and the functional crossing bound at
# slow is narrower than one dlygate4sd3_1 (0.3 ns at fast, 0.7 ns at
# slow): on the placed database of 57bdc6a the eighth such cell met hold
# at +0.24 ns and left setup at -0.16 ns. These repairs therefore use the
# finer cells only.
set_dont_use [get_lib_cells */$::env(TEST_HOLD_COARSE_CELL)]
foreach mode {shift capture} {
    read_sdc constraints/test.sdc
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
    mend_hold $::env(GRT_HOLD_MARGIN) $::env(MEND_SETUP_RESERVE) $::env(HOLD_DELAY_CELL) hold_grt_$mode
}
unset_dont_use [get_lib_cells */$::env(TEST_HOLD_COARSE_CELL)]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_dont_touch $forwarded_nets
global_route -start_incremental
detailed_placement
# The repairs can leave a few edges over capacity, which the detailed
# router resolves, so the incremental pass reports them and goes on
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
global_connect

# Timing on the routes
estimate_parasitics -global_routing
set report [open $reports/grt_slack.txt w]
foreach scene {slow fast} {
    foreach side {max min} {
        puts $report [format "%-5s %s worst slack %.3f ns" $scene $side [worst_slack $side $scene]]
    }
}
puts $report "fe_clk and wf_clk groups left out: reports/5_grt_forwarded.txt times them one corner a session"
close $report
puts [exec cat $reports/grt_slack.txt]
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    > $reports/grt_setup.txt
report_groups $reports/grt_hold.txt -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt

write_db $build/5_grt.odb
