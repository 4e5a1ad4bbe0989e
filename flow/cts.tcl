# Clock trees of dda_chip, then timing repair against them

set build $::env(BUILD_DIR)
source flow/libraries.tcl
source flow/clock_checks.tcl
read_db $build/3_place.odb
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
}
source flow/layer_rc.tcl

# The spare cells are dont_touch and joined to the supplies already, and
# global_connect would warn once for each of them
suppress_message ODB 383

read_sdc constraints/func.sdc
set block [ord::get_db_block]

# SRAM clock pins
# The macro clock pins leave the clock net while the trees are built, so
# that the tree builder balances the registers alone. They go back on an
# earlier branch below.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
        [$inst findITerm A_CLK] disconnect
    }
}

# Register trees
# The kit's fanout limit of eight holds on clock nets too, so clusters
# are eight sinks at most. The adc_clk and spi_sclk trees start at their
# clock muxes. The builder gives the root buffer to every root and to the
# buffers it forces into branches shorter than the buffer distance, which
# are the leaves of most gated trees, so the root buffer is the smallest
# with which those hold CLOCK_SLEW_TARGET (buf_4 left them at 0.27 ns).
# Clock gates are clustered like registers, because the default diameter
# let one buf_4 drive gates 2 mm apart. Without -no_obstruction_aware the
# builder moved branch points off the stack macros by up to 800 um.
set tree_options {}
if {!$::env(CTS_DUMMY_LOADS)} {
    lappend tree_options -dont_use_dummy_load
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -tree_buf $::env(CTS_TREE_BUFFER) -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -no_obstruction_aware \
    -apply_ndr none {*}$tree_options
set_dont_touch [get_cells -filter "ref_name == $::env(SPARE_FLOP)" spare_*]

# Port budgets and exceptions follow the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Clock fanout
# On a gated net whose sinks lie close together the H-tree's branches are
# shorter than the buffer distance, so the builder hangs all leaf buffers
# on the root: 16 or 32 loads where the kit allows eight. Each
# such driver gets a level of tree buffers, one for each group of at most
# eight loads, the groups split in halves across their longer side.
proc load_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $index $loads]
    set half [expr {[llength $loads] / 2}]
    return [concat [load_groups [lrange $loads 0 [expr {$half - 1}]] $limit] \
                [load_groups [lrange $loads $half end] $limit]]
}

proc split_clock_fanout {limit cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set index 0
        foreach group [load_groups $loads $limit] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $dbu)}]
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell \
                -load_pins [lmap load $group {sta::find_pin [lindex $load 0]}] -location [list $x $y] \
                -buffer_name clkbuf_split -net_name clknet_split]]
            [[$buffer findITerm X] getNet] setSigType CLOCK
            incr index
        }
        puts [format "clock fanout: %s split from %d loads into %d groups" [$net getName] [llength $loads] $index]
        incr split
    }
    return $split
}

split_clock_fanout $::env(CLOCK_FANOUT_LIMIT) $::env(CTS_TREE_BUFFER)
detailed_placement
estimate_parasitics -placement

# Tree as built
# From here on only the balance step's delay cells in front of clock
# gates may join a register branch, and the stage checks that at its end.
sta::worst_slack_cmd max
set built_cells [register_branch_cells]
set gate_groups [gate_groups]
set free_built [free_registers $gate_groups]
set built_arrivals [lmap pin $free_built {
    set arrival [clock_arrival $pin clk slow]
    expr {$arrival eq "" ? [continue] : $arrival}
}]
puts [format "tree as built: %d cells on register branches, free clk registers %.3f / %.3f / %.3f ns at slow" \
    [dict size $built_cells] [tcl::mathfunc::min {*}$built_arrivals] \
    [expr {[tcl::mathop::+ {*}$built_arrivals] / [llength $built_arrivals]}] [tcl::mathfunc::max {*}$built_arrivals]]

# Gated branches
# The tree builder balances each gated net on its own, so the registers
# behind a clock gate arrive about 0.5 ns ahead of the free ones at slow.
# Delay cells go in front of each gate's clock pin, all gates in one pass
# and the tree timed again after each, until every gated group's mean
# arrival lies within GATE_BALANCE_WINDOW of the free registers' mean.
#
# Each pass puts one delay cell ahead of each early gate, beside the gate
# so that the legalizer keeps it there, and takes delay away from each
# late gate
proc balance_gates {groups passes {corrections {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set target [free_mean $groups]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set inserted 0
        set offsets {}
        dict for {gate registers} $groups {
            set correction [expr {[dict exists $corrections $gate] ? [dict get $corrections $gate] : 0.0}]
            dict set offsets $gate [expr {$target - [mean_arrival $registers clk slow] - $correction}]
        }
        dict for {gate early} $offsets {
            if {$early <= $::env(GATE_BALANCE_WINDOW)} {
                continue
            }
            set cell [expr {$early > $::env(GATE_DELAY_STEP) ? $::env(GATE_DELAY_CELL) : $::env(GATE_TRIM_CELL)}]
            lassign [[$block findInst $gate] getLocation] x y
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $gate/CLK] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clkbuf_gate_delay -net_name clknet_gate_delay]]
            [[$buffer findITerm A] getNet] setSigType CLOCK
            [[$buffer findITerm X] getNet] setSigType CLOCK
            incr inserted
        }

        # A late gate behind one of these delay cells gets a smaller cell,
        # or loses a trim buffer, and any other late gate takes its clock
        # from one tree buffer further up where that net has room under
        # the fanout limit. The moves come after the insertions, which
        # time the nets they make.
        dict for {gate early} $offsets {
            if {$early >= -$::env(GATE_BALANCE_WINDOW)} {
                continue
            }
            set clock_pin [[$block findInst $gate] findITerm CLK]
            set driver [lindex [lmap iterm [[$clock_pin getNet] getITerms] {
                expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
            if {$driver eq "" || [[$driver findITerm A] getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins $gate/CLK]
            set driver_name [$driver getName]
            set driver_master [[$driver getMaster] getName]
            if {[string match clkbuf_gate_delay* $driver_name] && $driver_master eq $::env(GATE_DELAY_CELL)} {
                replace_cell [get_cells $driver_name] $::env(GATE_TRIM_CELL)
            } elseif {[string match clkbuf_gate_delay* $driver_name]} {
                set lower [get_nets -of_objects $pin]
                set upper [get_nets -of_objects [get_pins $driver_name/A]]
                disconnect_pin $lower $pin
                delete_instance [get_cells $driver_name]
                delete_net $lower
                connect_pin $upper $pin
            } elseif {[string match sg13g2_buf_* $driver_master]
                      && [llength [[[$driver findITerm A] getNet] getITerms]] <= $::env(CLOCK_FANOUT_LIMIT)} {
                set lower [get_nets -of_objects $pin]
                disconnect_pin $lower $pin
                connect_pin [get_nets -of_objects [get_pins $driver_name/A]] $pin

                # A leaf left without loads goes, so that no clock buffer
                # drives nothing
                if {[llength [get_pins -quiet -of_objects $lower -filter "direction == input"]] == 0} {
                    disconnect_pin $lower [get_pins $driver_name/X]
                    delete_instance [get_cells $driver_name]
                    delete_net $lower
                }
            } else {
                continue
            }
            incr inserted
        }
        if {$inserted == 0} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set target [free_mean $groups]
        puts [format "gate balance: %d gates moved, free registers at %.3f ns" $inserted $target]
    }
}

puts [format "clk free registers: mean arrival %.3f ns at slow, %d gates" [free_mean $gate_groups] [dict size $gate_groups]]
balance_gates $gate_groups $::env(GATE_BALANCE_PASSES)
detailed_placement
estimate_parasitics -placement

# Macro branch
# The macro clock pins hang on a trunk of their own from the clock pad,
# with repeaters every MACRO_TRUNK_WIRE. Each facing pair of macros
# has one buffer in its channel, and the pairs nearer the pad get delay
# buffers ahead of theirs until every macro clock pin lies
# MACRO_CLOCK_LEAD ahead of the registers' mean at the slow corner. That
# lead covers the macros' hold on data and mask (1.05 ns at slow) and adds
# to the read margin.
set middle [expr {[[$block getDieArea] xMax] / 2}]
set pairs {}
foreach column {0 1} {
    set in_column {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {([$box xMin] < $middle) == ($column == 0)} {
            lappend in_column [list [$box yMin] $inst]
        }
    }
    set in_column [lmap item [lsort -integer -index 0 $in_column] {lindex $item 1}]
    lappend pairs [lrange $in_column 0 1] [lrange $in_column 2 3]
}

set pad_output [[$block findInst u_pad_clk] findITerm p2c]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_TRUNK_BUFFER)] clkbuf_macro_root]
$root setLocation [[$pad_output getBBox] xMin] [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 20]}]
$root setPlacementStatus PLACED
set trunk [odb::dbNet_create $block clknet_macro_root]
$trunk setSigType CLOCK
[$root findITerm A] connect [$pad_output getNet]
[$root findITerm X] connect $trunk

set index 0
foreach pair $pairs {
    lassign $pair lower upper
    set channel_low [[$lower getBBox] yMax]
    set channel_high [[$upper getBBox] yMin]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] clkbuf_macro_$index]
    $buffer setLocation [[[$lower findITerm A_CLK] getBBox] xMin] \
        [expr {$channel_low + ($channel_high - $channel_low) / 3}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clknet_macro_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $branch
    [$lower findITerm A_CLK] connect $branch
    [$upper findITerm A_CLK] connect $branch
    incr index
}
estimate_parasitics -placement

# Repeaters go on the macro trunk's own nets alone. repair_clock_nets
# would act on every clock net, and in release 1.1 it put a repeater on
# lane 0's launching branch, which no balance saw, worth 0.21 ns of setup.
# The resizer picks buf_4 and buf_8 for those repeaters, which made the
# far pair 0.7 ns late, so they take MACRO_TRUNK_BUFFER instead.
set trunk_length [sta::distance_ui_sta $::env(MACRO_TRUNK_WIRE)]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
foreach net [get_nets clknet_macro_*] {
    rsz::repair_net_cmd $net $trunk_length 0.0 0.0
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        replace_cell [get_cells [$inst getName]] $::env(MACRO_TRUNK_BUFFER)
    }
}
detailed_placement
estimate_parasitics -placement

sta::worst_slack_cmd max
set total 0.0
set count 0
foreach pin [dict get [clock_sinks clk] registers] {
    set arrival [clock_arrival $pin clk slow]
    if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
    }
}
set macro_target [expr {$total / $count - $::env(MACRO_CLOCK_LEAD)}]
puts "clk registers: mean arrival [format %.3f [expr {$total / $count}]] ns at slow"
# Delay buffers until a pair is within 50 ps of the target, eight at most
set index 0
foreach pair $pairs {
    set clock_pin [sta::find_pin [[lindex $pair 0] getName]/A_CLK]
    set stage 0
    while {[clock_arrival $clock_pin clk slow] < $macro_target - 0.05 && $stage < 8} {
        insert_buffer -buffer_cell $::env(MACRO_DELAY_BUFFER) -load_pins [get_pins clkbuf_macro_$index/A] \
            -buffer_name clkbuf_macro_${index}_delay_$stage -net_name clknet_macro_${index}_delay_$stage
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        incr stage
    }
    puts [format "macro pair %d: %d delay buffers, clock at %.3f ns, target %.3f ns" \
        $index $stage [clock_arrival $clock_pin clk slow] $macro_target]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Forwarded ports
# The output pads take up to 0.5 ns longer for the forwarded clock's rise
# than for a data fall, so a chain of delay cells goes in front of each
# data pad. Its length is set from single-corner timing, because with both
# corners loaded OpenSTA gives a generated clock the slow corner's latency
# at the fast corner, and the ports are kept from hold repair here.
set forwarded_pads [get_cells {u_pad_fe_data* u_pad_fe_strobe u_pad_wf_data* u_pad_wf_valid}]
foreach pad $forwarded_pads {
    set pad_name [get_name $pad]
    set input [get_pins $pad_name/c2p]
    for {set stage 0} {$stage < $::env(FORWARD_DELAY_CELLS)} {incr stage} {
        insert_buffer -buffer_cell $::env(FORWARD_DELAY_CELL) -load_pins $input \
            -buffer_name ${pad_name}_delay_$stage -net_name ${pad_name}_delay_net_$stage
    }
}
detailed_placement
set forwarded_nets [get_nets -of_objects [get_pins {u_pad_*_delay_*/A u_pad_fe_data*/c2p u_pad_fe_strobe/c2p u_pad_wf_data*/c2p u_pad_wf_valid/c2p}]]
set_dont_touch $forwarded_nets

# Repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# Reports, functional mode
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
set report [open $reports/cts_slack.txt w]
foreach scene {slow fast} {
    foreach side {max min} {
        puts $report [format "%-5s %s worst slack %.3f ns" $scene $side [worst_slack $side $scene]]
    }
}
puts $report "fe_clk and wf_clk groups left out: reports/4_cts_forwarded.txt times them one corner a session"
close $report
puts [exec cat $reports/cts_slack.txt]
set report [open $reports/cts_clocks.txt w]
puts $report "Clock arrival at the sinks (ns, latest rising edge, from the clock's source)"
puts $report [format "%-10s %-10s %6s %8s %8s %8s %8s" clock sinks count scene min mean max]
foreach clock {clk adc_clk spi_sclk} {
    dict for {kind pins} [clock_sinks $clock] {
        foreach scene {slow fast} {
            set arrivals {}
            foreach pin $pins {
                set arrival [clock_arrival $pin $clock $scene]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
            if {[llength $arrivals] == 0} {
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $report [format "%-10s %-10s %6d %8s %8.3f %8.3f %8.3f" $clock $kind [llength $arrivals] $scene \
                [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
        }
    }
}
close $report
puts [exec cat $reports/cts_clocks.txt]

report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    > $reports/cts_setup.txt
report_groups $reports/cts_hold.txt -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

# Global routes for the balance
# The placement estimate gives every clock wire the resistance per um of
# a short routed net, vias included, so it makes the long nets of the
# gate tree slow. Three lane 0 stack groups whose gates hang on a 1.5 mm
# net ended 0.15 to 0.18 ns early on the global routes. Each group's
# offset is therefore corrected by the difference between the two
# estimates, and the check reads the global routes.
proc route_clock_nets {} {
    set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
    set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
    set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
    set_global_routing_layer_adjustment Metal4-$::env(MAX_LAYER) $::env(GRT_ADJUST_UPPER)
    global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
}

route_clock_nets
set routed [group_offsets $gate_groups slow]
estimate_parasitics -placement
sta::worst_slack_cmd max
set corrections [dict map {gate offset} [group_offsets $gate_groups slow] {
    expr {[dict get $routed $gate] - $offset}
}]
puts [format "route corrections of the gated groups: %+.3f to %+.3f ns" \
    [tcl::mathfunc::min {*}[dict values $corrections]] [tcl::mathfunc::max {*}[dict values $corrections]]]

# The repairs and the legalizer move cells on the gated branches, so the
# gates are balanced once more before the check
balance_gates $gate_groups $::env(GATE_BALANCE_PASSES) $corrections

# Gated branch check
# A gated group more than GATE_BALANCE_LIMIT off the free registers' mean
# at slow or at fast on the global routes stops the stage. It runs in
# functional mode, before the test modes' constraints are read.
route_clock_nets
set off [check_gate_offsets $gate_groups $::env(GATE_BALANCE_LIMIT) $reports/cts_gates.txt]
if {[llength $off] > 0} {
    puts [exec cat $reports/cts_gates.txt]
    error "[llength $off] gated group offsets over $::env(GATE_BALANCE_LIMIT) ns: [lrange $off 0 4]"
}
puts "gated groups: [dict size $gate_groups] within $::env(GATE_BALANCE_LIMIT) ns of the free registers at slow and fast"

# Clock cells by size and role
# A leaf drives a clock pin, a level drives clock cells alone. The slew is
# the worst at the cell's loads at slow on the global routes.
set roles [dict create]
set over {}
dict for {name inst} [clock_cells] {
    set role level
    set worst 0.0
    foreach iterm [[[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![is_clock_cell [[[$iterm getInst] getMaster] getName]]} {
            set role leaf
        }
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach slew [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    dict lappend roles "[[$inst getMaster] getName] $role" $worst
    if {$worst > $::env(CLOCK_SLEW_TARGET)} {
        lappend over [list $worst $name [[$inst getMaster] getName] $role]
    }
}
set report [open $reports/cts_tree.txt w]
puts $report "Clock cells by size and role, worst slew at their loads at slow (ns)"
puts $report [format "%-24s %-6s %6s %8s %8s" cell role count mean max]
foreach key [lsort [dict keys $roles]] {
    set slews [dict get $roles $key]
    puts $report [format "%-24s %-6s %6d %8.3f %8.3f" {*}$key [llength $slews] \
        [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [tcl::mathfunc::max {*}$slews]]
}
puts $report "\n[llength $over] cells over the tree's slew target of $::env(CLOCK_SLEW_TARGET) ns"
foreach item [lsort -real -decreasing -index 0 $over] {
    puts $report [format "%8.3f %-60s %-14s %s" {*}$item]
}
set pin_slews {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock"] {
    lappend pin_slews [get_property $pin slew_max_rise]
}
puts $report [format "\nclk register clock pins: slew %.3f ns mean, %.3f ns worst at slow" \
    [expr {[tcl::mathop::+ {*}$pin_slews] / [llength $pin_slews]}] [tcl::mathfunc::max {*}$pin_slews]]
close $report
puts [exec cat $reports/cts_tree.txt]

# Clocks of the worst paths, on the placement estimate like the slack above
estimate_parasitics -placement
sta::worst_slack_cmd max
report_worst_clocks 5 $reports/cts_worst_clocks.txt
puts [exec cat $reports/cts_worst_clocks.txt]

# Test modes
# OpenROAD stops once a second mode's scenes get parasitics, so the shift
# and capture constraints are read over the functional ones for a last
# hold repair each. In both every domain runs on clk through trees that
# are not balanced against each other.
foreach mode {shift capture} {
    read_sdc constraints/test.sdc
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
unset_dont_touch $forwarded_nets
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set report [open $reports/cts_slack.txt a]
foreach scene {slow fast} {
    puts $report [format "%-5s min worst slack %.3f ns in capture" $scene [worst_slack min $scene]]
}
close $report
puts [exec cat $reports/cts_slack.txt]
report_design_area

# Tree checks
# Every clock buffer drives a load, and no cell joined a register branch
# after the tree builder but the balance step's delay cells in front of
# clock gates. The fanout split above belongs to building the tree.
set unloaded [unloaded_clock_cells]
set late [late_branch_cells $built_cells]
puts "clock cells without a load: [llength $unloaded]; cells added to register branches after the tree: [llength $late]"
if {[llength $unloaded] > 0} {
    error "[llength $unloaded] clock cells drive nothing: [lrange $unloaded 0 9]"
}
if {[llength $late] > 0} {
    error "[llength $late] cells joined register branches after the tree builder: [lrange $late 0 9]"
}

write_db $build/4_cts.odb
