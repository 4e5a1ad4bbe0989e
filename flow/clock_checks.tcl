# Clock arrivals and the clock-tree stage's checks, also read by tests/cts

# Latest (max) or earliest (min) rising arrival of a clock at a pin in one
# scene, in ns
proc clock_arrival {pin clock scene {side max}} {
    set vertex [lindex [$pin vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $scene \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
            set time [expr {[$path arrival] * 1e9}]
            if {$arrival eq "" || ($side eq "max" && $time > $arrival) || ($side eq "min" && $time < $arrival)} {
                set arrival $time
            }
        }
    }
    $paths finish
    return $arrival
}

# Sink pins of one clock by kind: registers, clock gates and macros
proc clock_sinks {clock} {
    set sinks [dict create registers {} gates {} macros {}]
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock"] {
        set cell [get_name [[$pin instance] cell]]
        if {[string match RM_IHPSG13_* $cell]} {
            dict lappend sinks macros $pin
        } else {
            dict lappend sinks registers $pin
        }
    }
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_name [[$pin instance] cell]] eq "sg13g2_slgcp_1"
            && [clock_arrival $pin $clock slow] ne ""} {
            dict lappend sinks gates $pin
        }
    }
    return $sinks
}

# Gated groups
# The registers behind a clock gate, found by tracing the gate's output
# through buffers and inverters
proc gated_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } else {
                set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
                    lappend registers $pin
                }
            }
        }
    }
    return $registers
}

proc mean_arrival {pins clock scene} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $clock $scene]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : ""}]
}

proc gate_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
            && [clock_arrival [sta::find_pin [$inst getName]/CLK] clk slow] ne ""} {
            dict set groups [$inst getName] [gated_registers $inst]
        }
    }
    return $groups
}

proc free_registers {groups} {
    set gated [dict create]
    foreach registers [dict values $groups] {
        foreach pin $registers {
            dict set gated [get_full_name $pin] 1
        }
    }
    set free {}
    foreach pin [dict get [clock_sinks clk] registers] {
        if {![dict exists $gated [get_full_name $pin]]} {
            lappend free $pin
        }
    }
    return $free
}

proc free_mean {groups {scene slow}} {
    return [mean_arrival [free_registers $groups] clk $scene]
}

# Each gated group's mean arrival less the free registers' mean, in ns
proc group_offsets {groups scene} {
    set free [free_mean $groups $scene]
    set offsets [dict create]
    dict for {gate registers} $groups {
        dict set offsets $gate [expr {[mean_arrival $registers clk $scene] - $free}]
    }
    return $offsets
}

# Offsets of the gated groups
# Writes each group's offset from the free registers' mean at slow and at
# fast, and returns the groups more than the limit off at either corner.
proc check_gate_offsets {groups limit file} {
    set free {}
    foreach scene {slow fast} {
        dict set free $scene [free_mean $groups $scene]
    }
    set report [open $file w]
    puts $report [format "clk free registers: mean arrival %.3f ns at slow, %.3f ns at fast" \
        [dict get $free slow] [dict get $free fast]]
    puts $report "Offsets from the free registers' mean, checked at both corners against $limit ns"
    puts $report [format "%-70s %9s %8s %8s %8s" gate registers mean offset fast]
    set off {}
    dict for {gate registers} $groups {
        set mean [mean_arrival $registers clk slow]
        set offset [expr {$mean - [dict get $free slow]}]
        set fast_offset [expr {[mean_arrival $registers clk fast] - [dict get $free fast]}]
        puts $report [format "%-70s %9d %8.3f %+8.3f %+8.3f" $gate [llength $registers] $mean $offset $fast_offset]
        if {abs($offset) > $limit} {
            lappend off "$gate slow [format %+.3f $offset]"
        }
        if {abs($fast_offset) > $limit} {
            lappend off "$gate fast [format %+.3f $fast_offset]"
        }
    }
    close $report
    return $off
}

# Clock cells
# Buffers, inverters and delay cells that the clock reaches, found by
# walking forward from every net marked as a clock net
proc is_clock_cell {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]
}

proc clock_cells {} {
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    set cells [dict create]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_clock_cell [[$inst getMaster] getName]]} {
                continue
            }
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

# Clock buffers whose output reaches no pin
proc unloaded_clock_cells {} {
    set unloaded {}
    dict for {name inst} [clock_cells] {
        set loads 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            incr loads [llength [[$output getNet] getBTerms]]
        }
        if {$loads == 0} {
            lappend unloaded "$name ([[$inst getMaster] getName])"
        }
    }
    return $unloaded
}

# Register branches
# Every buffer, inverter, delay cell and clock gate between a clock source
# and the clock pin of a flip-flop or latch. The walk stops at any other
# driver (a pad, a clock mux, a divider flip-flop). The SRAM clock pins
# hang on the macro trunk and are left out.
proc register_branch_cells {} {
    set cells [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[string match RM_IHPSG13_* [get_name [[$pin instance] cell]]]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $cells [$inst getName]]} {
                break
            }
            if {[is_clock_cell $master]} {
                set input [$inst findITerm A]
            } elseif {[string match *lgcp* $master]} {
                set input [$inst findITerm CLK]
            } else {
                break
            }
            dict set cells [$inst getName] $inst
            set net [$input getNet]
        }
    }
    return $cells
}

# Cells that changed a register branch after the tree builder: every cell
# on a branch that was not there once the tree was built, except the
# balance step's delay cells, each of which drives clock gates or another
# such delay cell alone
proc late_branch_cells {built} {
    set late {}
    dict for {name inst} [register_branch_cells] {
        if {[dict exists $built $name]} {
            continue
        }
        set balance [string match clkbuf_gate_delay* $name]
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] getName] ne "sg13g2_slgcp_1" && ![string match clkbuf_gate_delay* [$load getName]]} {
                set balance 0
            }
        }
        if {!$balance} {
            lappend late "$name ([[$inst getMaster] getName])"
        }
    }
    return $late
}

# Launch and capture clocks of the worst setup paths
# Writes the launch clock's late arrival at the startpoint, the capture
# clock's early arrival at the endpoint's clock pin and their difference
# for the worst endpoints at slow, the forwarded clocks left out.
proc report_worst_clocks {count file} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
                     -endpoint_path_count 1 -sort_by_slack] {
        set clock [$end target_clk]
        if {$clock eq "NULL" || [get_name $clock] ni $::forwarded_clocks} {
            lappend ends $end
        }
    }
    set report [open $file w]
    puts $report "Worst setup paths at slow, clock arrivals from the clock's source (ns)"
    puts $report [format "%8s %8s %8s %8s  %s" slack launch capture skew "startpoint -> endpoint"]
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        set start [get_property $end startpoint]
        set launch ""
        set launch_pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "is_register_clock"]
        if {[llength $launch_pins] == 1 && [get_property $end startpoint_clock] ne "NULL"} {
            set launch [clock_arrival $launch_pins [get_name [get_property $end startpoint_clock]] slow max]
        }
        set capture ""
        if {[$end is_check]} {
            set capture [clock_arrival [get_property $end endpoint_clock_pin] \
                [get_name [get_property $end endpoint_clock]] slow min]
        }
        set skew [expr {$launch ne "" && $capture ne "" ? [format %+.3f [expr {$launch - $capture}]] : "-"}]
        puts $report [format "%+8.3f %8s %8s %8s  %s -> %s" [expr {[$end slack] * 1e9}] \
            [expr {$launch eq "" ? "-" : [format %.3f $launch]}] \
            [expr {$capture eq "" ? "-" : [format %.3f $capture]}] $skew \
            [get_full_name $start] [get_full_name [get_property $end endpoint]]]
    }
    close $report
}
