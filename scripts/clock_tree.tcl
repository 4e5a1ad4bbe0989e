# Clock insertion delay at one corner, from the routed database and its extraction

read_db $::env(DATABASE)
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    puts "CLOCK TREE FAIL: no extraction at $::env(SPEF)"
    exit 1
}
read_spef $::env(SPEF)

# Branch of a sink
# A sink is gated when a clock gate drives its leaf through buffers and
# inverters only. The clock muxes and the forwarding flops end the walk.
proc sink_branch {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return free
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *lgcp* $master]} {
            return gated
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return free
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return free
}

# The clock gate that drives a gated sink's leaf, through buffers and
# inverters only
proc sink_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *lgcp* $master]} {
            return [[$driver getInst] getName]
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Sinks
# Flip-flops, latches and clock gates by their clock pin, macros by CLK.
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
        set pin A_CLK
    } elseif {[string match *lgcp* $name]} {
        set kind gate
        set pin CLK
    } elseif {[regexp {^sg13g2_(dfrbp|sdfrbp|dfrbpq|sdfrbpq|dllrq|dlhq|dlhrq|dllr|dlhr)} $name]} {
        set kind [expr {[string match sg13g2_dl* $name] ? "latch" : "register"}]
        set pin [expr {[string match sg13g2_dl* $name] ? ([string match sg13g2_dll* $name] ? "GATE_N" : "GATE") : "CLK"}]
    } else {
        continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    lappend sinks [list $inst $kind $iterm]
}

# Arrivals
# The late arrival at the clock pin's rising edge is the insertion delay.
# Behind an inverted clock (the SPI's falling-edge registers) that edge
# comes half a period later, and every tree here is shorter than half of
# its period. A sink that no clock reaches, or that has no arrival, fails
# the check.
set failures 0
array set arrivals {}
array set group_arrivals {}
foreach sink $sinks {
    lassign $sink inst kind iterm
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        if {$kind ne "latch"} {
            puts "no clock at [get_full_name $pin]"
            incr failures
        }
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "no arrival at [get_full_name $pin]"
        incr failures
        continue
    }
    set branch [expr {$kind eq "register" ? [sink_branch $iterm] : "-"}]
    set module [lindex [split [$inst getName] .] 1]
    if {![string match u_* $module]} {
        set module other
    }
    foreach clock $clocks {
        set clock_name [get_name $clock]
        set half [expr {[get_property $clock period] / 2.0}]
        if {$arrival >= $half} {
            set arrival [expr {$arrival - $half}]
            set branch inverted
        }
        lappend arrivals($clock_name,$kind,$branch) $arrival
        if {$kind eq "register"} {
            lappend arrivals($clock_name,module,$module/$branch) $arrival
        }
        if {$clock_name eq "clk" && $branch eq "gated"} {
            lappend group_arrivals([sink_gate $iterm]) $arrival
        }
    }
}

# Report
proc summary {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [format "%6d %8.3f %8.3f %8.3f %8.3f" [llength $values] $low \
        [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

puts "Clock insertion delay at $::env(CORNER) (ns, late rising arrival at the clock pin)"
puts [format "%-10s %-8s %-22s %6s %8s %8s %8s %8s" clock kind branch sinks min mean max spread]
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
    set all {}
    foreach key [lsort [array names arrivals $clock,*]] {
        lassign [split $key ,] - kind branch
        if {$kind eq "module"} {
            continue
        }
        puts [format "%-10s %-8s %-22s %s" $clock $kind $branch [summary $arrivals($key)]]
        lappend all {*}$arrivals($key)
    }
    if {[llength $all] > 0} {
        puts [format "%-10s %-8s %-22s %s" $clock all - [summary $all]]
    }
}
puts ""
puts "Registers by module and branch"
foreach key [lsort [array names arrivals *,module,*]] {
    lassign [split $key ,] clock - branch
    puts [format "%-10s %-8s %-22s %s" $clock register $branch [summary $arrivals($key)]]
}

# Gated groups
# Each clock gate's registers on clk, by their mean arrival against the
# free registers' mean, held to the clock-tree stage's limit at this
# corner (GATE_BALANCE_LIMIT).
set limit $::env(GATE_BALANCE_LIMIT)
set groups_over 0
if {[info exists arrivals(clk,register,free)] && [array size group_arrivals] > 0} {
    set free_values $arrivals(clk,register,free)
    set free_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$free_values]] / [llength $free_values]}]
    set offsets {}
    foreach gate [lsort [array names group_arrivals]] {
        set values $group_arrivals($gate)
        set offset [expr {[::tcl::mathop::+ {*}$values] / [llength $values] - $free_mean}]
        lappend offsets $offset
        if {abs($offset) > $limit} {
            puts [format "gated group off by more than %.3f ns: %s (%d registers) %+.3f ns" \
                $limit $gate [llength $values] $offset]
            incr groups_over
        }
    }
    puts ""
    puts [format "Gated groups of clk: %d, mean arrival %+.3f to %+.3f ns from the free registers' %.3f ns, %d over %.3f ns" \
        [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $free_mean $groups_over $limit]
} else {
    puts "no gated or free registers on clk"
    incr failures
}

# Every clock of the mode that reaches the core must reach a sink.
foreach clock {clk adc_clk spi_sclk} {
    if {[llength [array names arrivals $clock,register,*]] == 0} {
        puts "no register sink on clock $clock"
        incr failures
    }
}
if {[llength [array names arrivals clk,macro,*]] == 0} {
    puts "no macro sink on clock clk"
    incr failures
}

# Tree structure
# No clock buffer may drive nothing, and no wire-length repeater of the
# resizer (wire*, max_length*) may sit on a register branch.
source flow/clock_checks.tcl
set structure 0
foreach cell [unloaded_clock_cells] {
    puts "clock cell without a load: $cell"
    incr structure
}
foreach name [lsort [dict keys [register_branch_cells]]] {
    if {[regexp {^(wire|max_length)[0-9]+$} $name]} {
        puts "wire-length repeater on a register branch: $name"
        incr structure
    }
}

if {$failures > 0 || $structure > 0 || $groups_over > 0} {
    puts "CLOCK TREE FAIL: $failures sinks or clocks without an arrival, $structure faults of the tree's structure,\
        $groups_over gated groups over $limit ns"
    exit 1
}
puts "CLOCK TREE PASS: [llength $sinks] sinks"
