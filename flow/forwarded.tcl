# Forwarded ports of one stage's database, timed with one corner loaded

# With both corners loaded OpenSTA gives the generated clocks fe_clk and
# wf_clk the slow corner's latency at the fast corner too, so the fast
# hold at their data ports reads about -4.5 ns in the stage sessions. The
# stages leave those two clocks' path groups out of their figures, and
# this session times the ports alone with CORNER, as sign-off does. A
# routed database reads its extraction, the others the placement estimate.
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $build/$::env(STAGE_DB).odb
set rc [open flow/layer_rc.tcl]
foreach line [split [read $rc] \n] {
    if {[string match "* -corner $corner *" $line]} {
        eval $line
    }
}
close $rc
suppress_message ODB 383

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set spef $build/$::env(STAGE_DB).$corner.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics extraction
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set report [open $build/reports/$::env(STAGE_DB)_forwarded_$corner.txt w]
puts $report "Forwarded ports of $::env(STAGE_DB), $corner corner alone, $parasitics"
puts $report [format "%-8s %-4s %10s %s" clock side slack endpoint]
foreach clock {fe_clk wf_clk} {
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -path_group $clock -group_path_count 1]
        if {[llength $ends] != 1} {
            error "no $side path in group $clock"
        }
        set end [lindex $ends 0]
        puts $report [format "%-8s %-4s %10.3f %s" $clock $side [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
    }
}
close $report
puts [exec cat $build/reports/$::env(STAGE_DB)_forwarded_$corner.txt]
