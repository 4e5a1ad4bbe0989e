# Clock-tree stage checks on a saved database, with one planted fault

source flow/libraries.tcl
source flow/clock_checks.tcl
read_db $::env(DATABASE)
source flow/layer_rc.tcl
suppress_message ODB 383
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set block [ord::get_db_block]
set fault $::env(FAULT)
puts "database $::env(DATABASE), fault: $fault"

# The database as read stands for the tree as built
set built [register_branch_cells]
set groups [gate_groups]
set leaf ""
foreach name [lsort [dict keys $built]] {
    if {[string match clkbuf_leaf_*_core_clk_regs $name]} {
        set leaf $name
        break
    }
}
if {$leaf eq ""} {
    puts "CTS CHECK FAIL: no leaf of the clk register tree in the database"
    exit 1
}

# Planted faults
switch $fault {
    none {}
    repeater {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $leaf/A] \
            -buffer_name wire_planted -net_name net_planted
        puts "planted: a repeater ahead of $leaf"
    }
    unloaded {
        set input [[[$block findInst $leaf] findITerm A] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_planted]
        $buffer setLocation {*}[[$block findInst $leaf] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect [odb::dbNet_create $block clknet_planted]
        puts "planted: a buf_4 without a load on [$input getName]"
    }
    gate {
        set gate [lindex [dict keys $groups] 0]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $gate/CLK] \
            -buffer_name clkbuf_gate_delay_planted -net_name clknet_gate_delay_planted
        puts "planted: a dlygate4sd3_1 ahead of $gate"
    }
    default {
        puts "CTS CHECK FAIL: unknown fault $fault"
        exit 1
    }
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Checks
set failures {}
set unloaded [unloaded_clock_cells]
puts "clock cells without a load: [llength $unloaded] [lrange $unloaded 0 9]"
if {[llength $unloaded] > 0} {
    lappend failures "[llength $unloaded] clock cells drive nothing"
}
set late [late_branch_cells $built]
puts "cells added to register branches: [llength $late] [lrange $late 0 9]"
if {[llength $late] > 0} {
    lappend failures "[llength $late] cells joined register branches"
}
set off [check_gate_offsets $groups $::env(GATE_BALANCE_LIMIT) $::env(REPORT)]
puts "gated group offsets over $::env(GATE_BALANCE_LIMIT) ns: [llength $off] [lrange $off 0 9]"
if {[llength $off] > 0} {
    lappend failures "[llength $off] gated group offsets over $::env(GATE_BALANCE_LIMIT) ns"
}

if {[llength $failures] > 0} {
    puts "CTS CHECK FAIL: [join $failures {, }]"
    exit 1
}
puts "CTS CHECK PASS: [dict size $groups] gated groups, [dict size $built] cells on register branches"
