# Placement of dda_chip: global, repair and detailed

set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/2_pdn.odb
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
}
source flow/layer_rc.tcl
read_sdc constraints/func.sdc

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTING_ADJUSTMENT)

# Global placement
# Timing-driven mode stops in OpenSTA (an assertion in findRequireds) once
# the forwarded clocks are defined on their output ports, so placement is
# by wire length and repair works on the legal placement.
global_placement -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Spare cells, then the scan chains, which take in the spare flip-flops
source flow/spares.tcl
source flow/scan.tcl

# Read registers at the macro pins
# Placement by wire length left the burst banks' read registers about
# 100 um from their pins (251 um at most), and such a wire loads A_DOUT
# past its 64 fF limit. Each output's load, and the register behind it,
# is therefore moved across the halo from its pin before repair, and
# detailed placement legalizes them there.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set moved 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [$pin xCenter]
        if {[$pin yCenter] - [$box yMin] < [$box yMax] - [$pin yCenter]} {
            set y [expr {[$box yMin] - $halo - $row_height}]
            set step [expr {-$row_height}]
        } else {
            set y [expr {[$box yMax] + $halo}]
            set step $row_height
        }
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {$cell eq $macro} {
                continue
            }
            $cell setLocation $x $y
            incr moved
            foreach output [$cell getITerms] {
                set next [$output getNet]
                if {![$output isOutputSignal] || $next eq "NULL"} {
                    continue
                }
                set sinks [lsearch -all -inline -not [lmap sink [$next getITerms] {
                    expr {[$sink getInst] eq $cell ? "" : [$sink getInst]}
                }] ""]
                if {[llength $sinks] == 1 && [string match *df* [[[lindex $sinks 0] getMaster] getName]]} {
                    [lindex $sinks 0] setLocation $x [expr {$y + $step}]
                    incr moved
                }
            }
        }
    }
}
puts "read registers moved to their macro pins: $moved cells"
source flow/id_cells.tcl

# global_connect skips dont_touch cells, so the spares are joined first.
# The spare flip-flops stay free until the clock tree is built, because the
# tree builder stops on a dont_touch sink.
global_connect
set_dont_touch [get_cells -filter "ref_name != $::env(SPARE_FLOP)" spare_*]

estimate_parasitics -placement

# Repair
# The test controls are let free for the electrical repair, so that the
# scan enable and test mode nets get their buffer trees, and held again for
# timing repair in functional mode. A slow input slew can push a gate's
# output past a macro pin's 0.6 ns limit unseen, so the flow alone holds
# every net to a tighter slew than the kit's.
unset_case_analysis [get_ports {test_mode scan_en}]
set_max_transition $::env(MAX_SLEW) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# Repair buffers need their supply pins joined too. The spares are joined
# already, and global_connect warns once for each of them.
suppress_message ODB 383
global_connect
unsuppress_message ODB 383

# Reports
# The reports hold each pin to the kit's own slew limit again
set_max_transition 1000 [current_design]
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    > $reports/place_setup.txt
report_worst_slack -max > $reports/place_slack.txt
report_tns -max >> $reports/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
puts [exec cat $reports/place_slack.txt]
report_design_area

write_db $build/3_place.odb
