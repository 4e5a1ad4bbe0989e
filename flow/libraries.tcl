# Timing views, shared by every OpenROAD stage

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Forwarded ports
# With both corners loaded OpenSTA gives the generated clocks fe_clk and
# wf_clk the slow corner's latency at the fast corner too, and the fast
# hold at their data ports reads about -4.5 ns where the fast corner alone
# reads +0.4 ns. The stage figures leave those two path groups out, and
# flow/forwarded.tcl times the ports one corner a session.
set forwarded_clocks {fe_clk wf_clk}

proc worst_slack {side scene} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        if {[get_name [$end target_clk]] ni $::forwarded_clocks} {
            lappend slacks [$end slack]
        }
    }
    return [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]
}

proc report_groups {file args} {
    if {$file ne ""} {
        sta::redirect_file_begin $file
    }
    foreach clock [all_clocks] {
        if {[get_name $clock] ni $::forwarded_clocks} {
            report_checks -path_group [get_name $clock] {*}$args
        }
    }
    report_checks -path_group asynchronous {*}$args
    if {$file ne ""} {
        sta::redirect_file_end
    }
}
