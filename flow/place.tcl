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

# Scan chains
source flow/scan.tcl

# Spare cells
# Sixteen groups of spare gates line the two long edges of each ECO strip,
# beside the stack adders. Their inputs share tie-low cells, eight to a
# cell, and their outputs stay open. There are no spare flip-flops, since a
# dont_touch flip-flop stops the clock tree builder.
set block [ord::get_db_block]
set db [ord::get_db]
set stack_west {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $::env(STACK_MACROS) [$inst getName]]} {
        lappend stack_west [[$inst getBBox] xMin]
    }
}
set stack_west [tcl::mathfunc::min {*}$stack_west]
set core_east [[$block getCoreArea] xMax]
set strips {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $stack_west && [$box xMax] == $core_east} {
        lappend strips [list [$box yMin] [$box yMax]]
    }
}
if {[llength $strips] != 2} {
    error "expected two ECO strips, found [llength $strips]"
}
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set spare_kinds {nand2_1 nor2_1 inv_1 and2_1 or2_1 xor2_1 mux2_1 a21oi_1 o21ai_1}
set groups_per_edge 8
set group_pitch [expr {($core_east - $stack_west) / $groups_per_edge}]
set tie_master [$db findMaster sg13g2_tielo]
set lane 0
foreach strip [lsort -integer -index 0 $strips] {
    lassign $strip strip_low strip_high
    for {set group 0} {$group < 2 * $groups_per_edge} {incr group} {
        set prefix [format spare_lane%d_group%02d $lane $group]
        set kinds $spare_kinds
        if {$group % 4 == 0} {
            lappend kinds buf_2
        }
        set cells {}
        set width 0
        set loads 8
        set ties 0
        foreach kind $kinds {
            set spare [odb::dbInst_create $block [$db findMaster sg13g2_$kind] ${prefix}_$kind]
            foreach iterm [$spare getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {$loads == 8} {
                    incr ties
                    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$ties]
                    set low [odb::dbNet_create $block ${prefix}_low$ties]
                    [$tie findITerm L_LO] connect $low
                    lappend cells $tie
                    set loads 0
                }
                $iterm connect $low
                incr loads
            }
            lappend cells $spare
        }
        foreach cell $cells {
            incr width [[$cell getMaster] getWidth]
        }

        # Lower edge first, then upper edge, west to east
        set y [expr {$group < $groups_per_edge ? $strip_low - $row_height : $strip_high}]
        set x [expr {$stack_west + ($group % $groups_per_edge) * $group_pitch + ($group_pitch - $width) / 2}]
        foreach cell $cells {
            $cell setOrient [dict get $row_orient $y]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr x [[$cell getMaster] getWidth]
        }
    }
    incr lane
}

# Read registers at the macro pins
# Placement by wire length left the burst banks' read registers about
# 100 um from their pins (251 um at most), and such a wire loads A_DOUT
# past its 64 fF limit. Each output's load, and the register behind it,
# is therefore moved across the halo from its pin before repair, and
# detailed placement legalizes them there.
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

# global_connect skips dont_touch cells, so the spares are joined first
global_connect
set_dont_touch [get_cells spare_*]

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
