# Timing and electrical ECO of dda_chip on a routed database

# One round reads ECO_IN (a routed database and its extraction, named
# without suffix) and writes ECO_OUT. The flow runs two rounds, the
# second on the extraction of the first's routes, since the first times
# the nets that it adds on placement estimates only.
set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/$::env(ECO_IN).odb
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
}
source flow/layer_rc.tcl
suppress_message ODB 383
set block [ord::get_db_block]

set reports $build/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)

# Cells and connections before the edits, to find the nets whose wires
# must go
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

remove_fillers
global_route -start_incremental

# Parasitics
# Every net first gets the placement estimate, and then the extracted
# parasitics of the routes replace it, so that the nets that the repairs
# below create or change are estimated from their cells' places. Without
# the estimate such a net had no parasitics at all (EST-0027): a fanout
# buffer of the first release ECO met 330 fF on its route, and a select
# path that the extraction had at +0.89 ns came out at -0.38 ns. The
# global routes' estimate stopped repair_design here (RSZ-0074 on a pad
# net whose route reached one of its two pins).
# Each corner reads its own SPEF, scaled as sign-off scales the kit's
# nominal extraction (flow/extract.tcl).
estimate_parasitics -placement
read_spef -corner slow $build/$::env(ECO_IN).slow.spef
read_spef -corner fast $build/$::env(ECO_IN).fast.spef
report_checks -path_delay max -format end -group_path_count 5 -corner slow

# Gated branches on the extraction
# The clock-tree stage balances the gated groups on global routes, and on
# release 1.3's candidate base (b861c52) sign-off's extraction then read
# 50 of 118 groups 0.101 to 0.169 ns ahead of the free registers at slow,
# though all were within 0.071 ns at fast. Each base round therefore
# times the groups on the extraction it has read and moves each gate that
# lies off at slow by one step, where the step brings it nearer:
# - an early gate gets a trim buffer in front of its clock pin, beside it,
#   as the tree stage's balance does. On the first round of the
#   development run such a buffer moved its group 0.08 to 0.19 ns at slow
#   (0.11 ns in the middle) and 0.04 to 0.07 ns at fast, so it goes in
#   only when the group is more than GATE_ECO_INSERT early, about half a
#   step;
# - a late gate behind a trim buffer of its own loses it when the delay
#   from the buffer's input to the gate's clock pin, taken off the offset,
#   leaves the group nearer the free registers, and a late gate behind a
#   tree-stage delay cell gets a trim buffer there when it is more than
#   GATE_BALANCE_LIMIT late.
# The insertions come before the removals: an insertion after a removal
# by delete_instance and delete_net stopped with EST-0104, and so did
# repair_design after such removals, so the resizer's remove_buffers
# takes the trim buffer out, named singly (given no cell it strips every
# buffer).
# The second round corrects the first on the extraction of its routes. A
# late ECO's rounds leave the tree alone.
proc rebalance_gates {groups report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slow [group_offsets $groups slow]
    set fast [group_offsets $groups fast]
    set steps [dict create]
    set early 0
    set late 0
    dict for {gate offset} $slow {
        dict set steps $gate -
        if {$offset >= -$::env(GATE_ECO_INSERT)} {
            continue
        }
        lassign [[$block findInst $gate] getLocation] x y
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(GATE_TRIM_CELL) \
            -load_pins [get_pins $gate/CLK] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clkbuf_gate_delay -net_name clknet_gate_delay]]
        [[$buffer findITerm A] getNet] setSigType CLOCK
        [[$buffer findITerm X] getNet] setSigType CLOCK
        dict set steps $gate "+[$buffer getName]"
        incr early
    }
    sta::worst_slack_cmd max
    dict for {gate offset} $slow {
        if {$offset <= $::env(GATE_BALANCE_WINDOW)} {
            continue
        }
        set pin [get_pins $gate/CLK]
        set driver [lindex [lmap iterm [[[[$block findInst $gate] findITerm CLK] getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$driver eq "" || ![string match clkbuf_gate_delay* [$driver getName]]
            || [llength [[[$driver findITerm X] getNet] getITerms]] != 2} {
            continue
        }
        set driver_name [$driver getName]
        set master [[$driver getMaster] getName]
        if {$master eq $::env(GATE_TRIM_CELL)} {
            set step [expr {[clock_arrival $pin clk slow] - [clock_arrival [get_pins $driver_name/A] clk slow]}]
            if {abs($offset - $step) >= abs($offset)} {
                continue
            }
            # On the base of d376a9c, remove_buffers stopped with GRT-0703
            # on one trim buffer after it had joined the buffer's two nets,
            # since the merge of their global routes found no segment at
            # the buffer's pin. The joined net is routed again with the
            # others whose pins changed, and the unconnected buffer goes
            # after the repairs.
            if {[catch {remove_buffers [get_cells $driver_name]} message]} {
                set buffer [$block findInst $driver_name]
                if {![string match *GRT-0703* $message]
                    || ($buffer ne "NULL" && ([[$buffer findITerm A] getNet] ne "NULL"
                                              || [[$buffer findITerm X] getNet] ne "NULL"))} {
                    error $message
                }
                puts "gate balance: $driver_name taken out of its net, its route merge stopped ($message)"
                if {$buffer ne "NULL"} {
                    lappend ::unconnected_buffers $driver_name
                }
            }
            dict set steps $gate [format "-%s (%.3f ns)" $driver_name $step]
        } elseif {$offset > $::env(GATE_BALANCE_LIMIT)} {
            replace_cell [get_cells $driver_name] $::env(GATE_TRIM_CELL)
            dict set steps $gate "$driver_name $master to $::env(GATE_TRIM_CELL)"
        } else {
            continue
        }
        incr late
    }
    set report [open $report_file w]
    puts $report [format "clk free registers: mean arrival %.3f ns at slow, %.3f ns at fast, on the extraction" \
        [free_mean $groups slow] [free_mean $groups fast]]
    puts $report [format "%-70s %8s %8s %s" gate slow fast step]
    dict for {gate offset} $slow {
        puts $report [format "%-70s %+8.3f %+8.3f %s" $gate $offset [dict get $fast $gate] [dict get $steps $gate]]
    }
    close $report
    puts [format "gated groups on the extraction: slow %+.3f to %+.3f ns, fast %+.3f to %+.3f ns;\
        %d early gates delayed, %d late gates advanced" \
        [tcl::mathfunc::min {*}[dict values $slow]] [tcl::mathfunc::max {*}[dict values $slow]] \
        [tcl::mathfunc::min {*}[dict values $fast]] [tcl::mathfunc::max {*}[dict values $fast]] $early $late]
}
set unconnected_buffers {}
if {![info exists ::env(ECO_HOLD_CELLS)]} {
    source flow/clock_checks.tcl
    sta::worst_slack_cmd max
    rebalance_gates [gate_groups] $reports/$::env(ECO_OUT)_gates.txt
}

# Repairs
# Extraction gives long nets up to twice the capacitance that the global
# routes promised, so a few drivers break their slew and capacitance
# limits and the paths through them lose setup. Those come first, then
# setup, then hold in each mode. New nets are timed on placement
# estimates until the next extraction, and those fall short of the routes:
# a fanout buffer of the smallest size met 398 fF on its route and slowed a
# select net by 1.5 ns, and with that size left out a buf_2 on the same
# split met 386 fF and left the path at -0.60 ns (placement estimate under
# the extraction, on the release database of 8de0568). The ECO's buffers
# are therefore of size 4 and up.
# A late ECO's repairs act only on its own cells and on nets with a pin of
# one: on the mended RTL's late ECO (6c2e3ae), repair_design resized a
# base fanout buffer for a slew within the margin, and legalization moved
# it a row, which the frozen base forbids.
set frozen_objects {}
if {[info exists ::env(ECO_HOLD_CELLS)]} {
    foreach inst [$block getInsts] {
        if {![string match $::env(ECO_HOLD_CELLS) [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend frozen_objects $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} {
            continue
        }
        set own 0
        foreach iterm [$net getITerms] {
            if {[string match $::env(ECO_HOLD_CELLS) [[$iterm getInst] getName]]} {
                set own 1
                break
            }
        }
        if {!$own} {
            $net setDoNotTouch 1
            lappend frozen_objects $net
        }
    }
    puts "late ECO: [llength $frozen_objects] base cells and nets held from the repairs"
}
set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
set_max_transition $::env(MAX_SLEW) [current_design]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_max_transition 1000 [current_design]

# SRAM outputs
# repair_design leaves a net that an SRAM output drives over its 64 fF
# (the corrected views' A_DOUT limit): on the release database of f4afc98
# burst bank 1's A_DOUT[61] reached 69 fF on its rerouted wire to one mux
# in both rounds. Such an output gets a buffer beside its pin, outside the
# macro, with the cap margin that the repairs keep.
proc buffer_macro_outputs {limit margin cell prefix} {
    set scene [sta::find_scene slow]
    set block [ord::get_db_block]
    set count 0
    foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [$net capacitance $scene max] <= $limit * (1.0 - $margin / 100.0)} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set box [[$iterm getInst] getBBox]
        set dbu [$block getDbUnitsPerMicron]
        # Pins on the lower edge get the buffer below the macro, others above
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - 3 * $dbu}]
        } else {
            set y [expr {[$box yMax] + 3 * $dbu}]
        }
        set loads [get_pins -of_objects $net -filter "direction == input"]
        incr count
        puts [format "macro output %s: %.1f fF, buffered" [get_full_name $pin] [expr {[$net capacitance $scene max] * 1e15}]]
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
    puts "macro outputs: $count buffered"
}
buffer_macro_outputs 0.064e-12 $::env(ECO_CAP_MARGIN) [lindex [get_lib_cells */sg13g2_buf_4] 0] \
    macro_out_$::env(ECO_OUT)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
foreach object $frozen_objects {
    $object setDoNotTouch 0
}

set forwarded_nets [get_nets -of_objects [get_pins {u_pad_*_delay_*/A u_pad_fe_data*/c2p u_pad_fe_strobe/c2p u_pad_wf_data*/c2p u_pad_wf_valid/c2p}]]
set_dont_touch $forwarded_nets
source flow/hold.tcl

# A late ECO names the pattern of its own cells in ECO_HOLD_CELLS, and its
# rounds then repair hold only on paths through those cells
proc repair_hold {prefix} {
    if {[info exists ::env(ECO_HOLD_CELLS)]} {
        mend_eco_hold $::env(ECO_HOLD_CELLS) $::env(ECO_HOLD_MARGIN) $::env(MEND_SETUP_RESERVE) \
            $::env(HOLD_DELAY_CELL) $prefix
        return
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    mend_hold $::env(ECO_HOLD_MARGIN) $::env(MEND_SETUP_RESERVE) $::env(HOLD_DELAY_CELL) $prefix 0
}
repair_hold hold_eco
foreach mode {shift capture} {
    read_sdc constraints/test.sdc
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    repair_hold hold_eco_$mode
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_dont_touch $forwarded_nets
puts "ECO: timing after the repairs, functional mode"
report_checks -path_delay max -format end -group_path_count 5 -corner slow
# fe_clk and wf_clk left out, as in the stage reports
report_groups "" -path_delay min -format end -group_path_count 5 -scenes fast

foreach name $unconnected_buffers {
    odb::dbInst_destroy [$block findInst $name]
}
puts "gate balance: [llength $unconnected_buffers] unconnected trim buffers deleted"

# Only new and changed cells move while they are legalized
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        lappend changed $inst
    }
}
check_placement -verbose
global_connect

# The wires of every net whose cells or connections changed go, merged
# nets of removed buffers included, and those nets are routed again
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
}
puts "ECO: [llength $changed] cells new, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

filler_placement $::env(FILL_CELLS)
global_connect
set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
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
check_antennas -report_file $reports/eco_antennas.txt

write_db $build/$::env(ECO_OUT).odb
