# Worst setup paths of one mode at one corner, from a routed database and its extraction

read_db $::env(DATABASE)
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    puts "WORST PATHS FAIL: no extraction at $::env(SPEF)"
    exit 1
}
read_spef $::env(SPEF)

# Report form
# report_checks sets the form of every later report, and its search must
# come before the one whose path ends the script keeps.
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1 -format full -fields {input_pins} -digits 5
sta::redirect_string_end

# Endpoints
# Every late check counts, as in the mode's setup figure: setup,
# recovery, output ports and the bounded crossings.
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 8}]
set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
    puts "WORST PATHS FAIL: no late path"
    exit 1
}

# Families
# Bits of one bus share a family, so the list names distinct paths and
# not the neighbours of the worst one.
proc family {name} {
    regsub {\[[0-9]+\]((\$[^/.]*)?(/[^/.]+)?)$} $name {[*]\1} name
    return $name
}

proc start_pin {end} {
    return [[[$end path] start_path] pin]
}

# Checks
# The worst end of each kind of check, a bounded path apart from a
# clocked one, as sign-off lists setup, recovery and output setup.
proc check_kind {end} {
    set kind [$end check_role]
    if {[$end is_path_delay]} {
        append kind ", bounded"
    }
    return $kind
}

array set families {}
array set checks {}
set order {}
set kinds {}
foreach end $ends {
    set kind [check_kind $end]
    if {![info exists checks($kind)]} {
        set checks($kind) $end
        lappend kinds $kind
    }
    set key "[family [get_full_name [start_pin $end]]] -> [family [get_full_name [$end pin]]]"
    if {![info exists families($key)]} {
        set families($key) [list $end 0]
        lappend order $key
    }
    lset families($key) 1 [expr {[lindex $families($key) 1] + 1}]
}

# Placement of a pin's cell or port
proc location {pin} {
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    if {[$pin is_top_level_port]} {
        set box [[sta::sta_to_db_port [$pin port]] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

proc pin_or_port {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    return $pin
}

# Path split
# The full report gives one line a pin: an output pin carries the delay
# of its cell, an input pin the delay of the wire that reaches it.
proc split_path {end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    set figures [dict create edge - launch - capture - external 0.0 crpr 0.0 check 0.0 cell 0.0 buffer 0.0 wire 0.0 stages 0]
    set side launch
    foreach line [split $text \n] {
        if {[dict get $figures edge] eq "-" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line - - time]} {
            dict set figures edge $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line - delay]} {
            dict set figures $side $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+input external delay} $line - delay]} {
            dict set figures external $delay
        } elseif {[regexp {data arrival time} $line]} {
            set side capture
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line - delay]} {
            dict set figures crpr $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(library (setup|recovery) time|output external delay)} $line - delay]} {
            dict set figures check $delay
        } elseif {$side eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line - delay - name cell]} {
            if {$cell eq "in"} {
                dict set figures cell [expr {[dict get $figures cell] + $delay}]
            } elseif {$cell eq "out"} {
                dict set figures wire [expr {[dict get $figures wire] + $delay}]
            } elseif {[[get_pins $name] is_driver]} {
                dict set figures cell [expr {[dict get $figures cell] + $delay}]
                dict incr figures stages
                if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
                    dict set figures buffer [expr {[dict get $figures buffer] + $delay}]
                }
            } else {
                dict set figures wire [expr {[dict get $figures wire] + $delay}]
            }
        }
    }
    return [list $figures $text]
}

# Report
set report [open $::env(REPORT) w]
puts $report "Worst late paths of mode $::env(MODE) at $::env(CORNER), [llength $ends] endpoints searched"
puts $report "Database $::env(DATABASE)"
puts $report "Extraction $::env(SPEF)"
puts $report ""
puts $report "Families, worst first (ns)"
puts $report [format "%-4s %9s %9s  %s" rank slack endpoints family]
set rank 0
foreach key $order {
    incr rank
    lassign $families($key) end members
    puts $report [format "%-4d %9.4f %9d  %s" $rank [expr {[$end slack] * 1e9}] $members $key]
    if {$rank >= 4 * $count} {
        break
    }
}

# One row a path, its full report kept for the end
proc path_row {report label end} {
    lassign [split_path $end] figures text
    set start [start_pin $end]
    set launch [dict get $figures launch]
    set edge [dict get $figures edge]
    set data [expr {[$end data_arrival_time] * 1e9 - ($edge eq "-" ? 0.0 : $edge) \
        - ($launch eq "-" ? 0.0 : $launch) - [dict get $figures external]}]
    set from [location $start]
    set to [location [$end pin]]
    set distance [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    puts $report [format "%-4s %8.4f %8s %8s %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %6d %8.0f" \
        $label [expr {[$end slack] * 1e9}] $launch [dict get $figures capture] \
        [dict get $figures crpr] [expr {[$end data_arrival_time] * 1e9}] \
        [expr {[$end data_required_time] * 1e9}] $data [dict get $figures cell] \
        [dict get $figures buffer] [dict get $figures wire] [dict get $figures check] \
        [dict get $figures stages] $distance]
    puts $report "     [get_full_name $start] -> [get_full_name [$end pin]]"
    return $text
}

proc table_head {report} {
    puts $report "Launch and capture are clock latencies. Data runs from the launching"
    puts $report "clock pin or from the input delay, and its cells include the buffers."
    puts $report [format "%-4s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %6s %8s" \
        rank slack launch capture crpr arrival required data cell buffers wire check stages distance]
}

puts $report ""
puts $report "Worst path of each of the first $count families (ns, um)"
table_head $report
set details {}
set rank 0
foreach key [lrange $order 0 [expr {$count - 1}]] {
    incr rank
    lappend details [path_row $report $rank [lindex $families($key) 0]]
}

puts $report ""
puts $report "Worst path of each kind of check (ns, um)"
table_head $report
set rank 0
foreach kind $kinds {
    incr rank
    lappend details [path_row $report c$rank $checks($kind)]
    puts $report "     $kind"
}

set worst [lindex $families([lindex $order 0]) 0]
set expanded [list [get_full_name [start_pin $worst]] [get_full_name [$worst pin]]]
set summary "WORST PATHS: [lindex $order 0], [format %.4f [expr {[$worst slack] * 1e9}]] ns"

# Named paths
# An entry is an endpoint pin, or a startpoint pin and an endpoint pin,
# so one pair can be read in two databases. Each search here ends the
# path ends of the one before, so every row is written before the next.
if {[info exists ::env(PATHS)] && [llength $::env(PATHS)] > 0} {
    puts $report ""
    puts $report "Worst path of each named pair or endpoint (ns, um)"
    table_head $report
    set rank 0
    foreach entry $::env(PATHS) {
        incr rank
        set through {}
        if {[llength $entry] == 2} {
            set through [list -through [pin_or_port [lindex $entry 0]]]
        }
        set pin [pin_or_port [lindex $entry end]]
        if {[llength $pin] != 1 || ([llength $through] > 0 && [llength [lindex $through 1]] != 1)} {
            puts $report "n$rank   no pin in $entry"
            continue
        }
        set found [find_timing_paths -path_delay max {*}$through -to $pin -group_path_count 1]
        if {[llength $found] == 0} {
            puts $report "n$rank   no late path for $entry"
            continue
        }
        set end [lindex $found 0]
        lappend details [path_row $report n$rank $end]
        lappend expanded [get_full_name [start_pin $end]] [get_full_name [$end pin]]
    }
}

puts $report ""
puts $report "Paths in full"
foreach text $details {
    puts $report $text
}

# Clock paths
# The worst path and the named ones again, with both clock paths, to show
# where the launching and capturing branches part.
puts $report ""
puts $report "Clock paths of the worst path and of the named ones"
close $report
foreach {start end} $expanded {
    report_checks -path_delay max -through [pin_or_port $start] -to [pin_or_port $end] \
        -format full_clock_expanded -fields {input_pins} -digits 5 >> $::env(REPORT)
}
puts $summary
