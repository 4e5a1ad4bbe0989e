# Hold mending after repair_timing, shared by the stages that route

# repair_timing -hold leaves an endpoint now and then (RSZ-0064), most
# often a scan input between two branches of the tree. Each such register
# or macro pin with setup to spare gets delay cells of its own in front,
# one at a time until its hold is met. Ports are left alone, because the
# forwarded ports' hold reads wrongly with both corners loaded. The caller
# legalizes the new cells inside its incremental routing. A caller that
# times on extracted parasitics passes estimate 0, since a new estimate
# would replace the extraction of every net; a delay cell's short new net
# is then timed without its wire.
proc mend_hold {margin setup_reserve cell prefix {estimate 1}} {
    set mended 0
    for {set round 0} {$round < 4} {incr round} {
        set items {}
        foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                         -slack_max [expr {$margin * 1e-9}]] {
            lappend items [list [get_full_name [$end pin]] [$end slack]]
        }
        set inserted 0
        foreach item $items {
            lassign $item name slack
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set setup [lindex [find_timing_paths -path_delay max -to $pin] 0]
            if {$setup eq "" || [$setup slack] < $setup_reserve * 1e-9} {
                puts [format "hold mending: %s left at %.3f ns, setup too short" $name [expr {$slack * 1e9}]]
                continue
            }
            set suffix [incr ::hold_mend_count]
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -buffer_name ${prefix}_$suffix -net_name ${prefix}_net_$suffix
            incr inserted
        }
        if {$inserted == 0} {
            break
        }
        incr mended $inserted
        if {$estimate} {
            estimate_parasitics -global_routing
        }
    }
    puts "hold mending: $mended delay cells"
}
set ::hold_mend_count 0
