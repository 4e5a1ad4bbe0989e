# Hold mending after repair_timing, shared by the stages that route

# repair_timing -hold leaves an endpoint now and then (RSZ-0064), most
# often a scan input between two branches of the tree. Each register or
# macro pin below the margin (ns) with setup to spare gets delay cells of
# its own in front, one at a time until its hold is met. Every endpoint
# under the margin is read, not a fixed number of the worst. Ports are left alone, because the
# forwarded ports' hold reads wrongly with both corners loaded. The caller
# legalizes the new cells inside its incremental routing. A caller that
# times on extracted parasitics passes estimate 0, since a new estimate
# would replace the extraction of every net; a delay cell's short new net
# is then timed without its wire.
proc mend_hold {margin setup_reserve cell prefix {estimate 1}} {
    set mended 0
    for {set round 0} {$round < 4} {incr round} {
        set items {}
        foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                         -slack_max $margin] {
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

# Hold repair of a late ECO
# The ECO's rounds may add cells only beside its own, and repair_timing
# -hold buffers wherever it likes, so it does not run there. Every path
# below the margin (ns) is read, not only each endpoint's worst, since an
# endpoint's worst path can run through base cells alone while a path
# through the ECO's cells is short too. A path that passes a cell that
# matches pattern gets a delay cell ahead of that cell's input pin on the
# path, the one nearest the endpoint, placed on the cell. An endpoint with
# no such path is left as the base signed it off, and one below zero is
# listed, for sign-off's hold check to fail on.
proc mend_eco_hold {pattern margin setup_reserve cell prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mended 0
    for {set round 0} {$round < 4} {incr round} {
        set targets {}
        set worst [dict create]
        set through [dict create]
        set paths [dict create]

        # The slack limit is in the user's time unit (ns)
        foreach end [find_timing_paths -path_delay min -group_path_count 100000 \
                         -endpoint_path_count $::env(ECO_HOLD_PATHS) -unique_paths_to_endpoint \
                         -slack_max $margin] {
            if {[get_name [$end target_clk]] in $::forwarded_clocks} {
                continue
            }
            set name [get_full_name [$end pin]]
            set slack [expr {[$end slack] * 1e9}]
            dict incr paths $name
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }

            # Data pins from the endpoint back to the launch clock
            set target ""
            foreach pin [[$end path] pins] {
                if {[sta::is_clock $pin]} {
                    break
                }
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
                    continue
                }
                if {[string match $pattern [get_full_name [$pin instance]]]} {
                    set target [get_full_name $pin]
                    break
                }
            }
            if {$target eq ""} {
                continue
            }
            dict set through $name 1
            puts [format "hold: %s at %.3f ns through %s" $name $slack $target]
            if {$target ni $targets} {
                lappend targets $target
            }
        }

        dict for {name count} $paths {
            if {$count >= $::env(ECO_HOLD_PATHS)} {
                error "hold: $name has $count paths below $margin ns, as many as the walk reads (ECO_HOLD_PATHS)"
            }
        }

        set left 0
        dict for {name slack} $worst {
            if {[dict exists $through $name]} {
                continue
            }
            incr left
            if {$round > 0} {
                continue
            }
            if {$slack < 0.0} {
                puts [format "hold violated: %s at %.3f ns, no ECO cell on its paths, left" $name $slack]
            } else {
                puts [format "hold: %s at %.3f ns, no ECO cell on its paths, left as signed off" $name $slack]
            }
        }

        set inserted 0
        foreach target $targets {
            set pin [get_pins $target]
            set setup [lindex [find_timing_paths -path_delay max -through $pin] 0]
            if {$setup ne "" && [$setup slack] < $setup_reserve * 1e-9} {
                puts [format "hold mending: %s left, setup through it %.3f ns" $target [expr {[$setup slack] * 1e9}]]
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            lassign [[$iterm getInst] getLocation] x y
            # insert_buffer numbers the names itself
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${prefix}_ -net_name ${prefix}_net_
            set delay [[[$iterm getNet] getFirstOutput] getInst]
            puts "hold mending: [$delay getName] ([[$delay getMaster] getName]) ahead of $target"
            incr inserted
        }
        if {$inserted == 0} {
            break
        }
        incr mended $inserted
    }
    puts "hold mending: $mended delay cells beside ECO cells, $left endpoints below the margin left"
}
