# Spare cells of dda_chip, made after global placement and before the scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_kinds {nand2_1 nor2_1 inv_1 and2_1 or2_1 xor2_1 mux2_1 a21oi_1 o21ai_1}

# ECO strips
# Sixteen groups of spare gates line the two long edges of each ECO strip,
# beside the stack adders. Their inputs share tie-low cells, eight to a
# cell, and their outputs stay open.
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

# Unit groups
# Every unit in SPARE_UNITS gets a group of spare gates, a buf_4 and two
# scan flip-flops at the centre of mass of its cells. Flat synthesis keeps
# the unit's name only on registers, clock gates and wrapper cells, so
# those stand for the unit. A pattern with a * gives one group for each
# instance that matches it, such as each engine lane.
set units {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    set parts [split [string map {\\ {}} [$inst getName]] .]
    foreach pattern $::env(SPARE_UNITS) {
        set depth [llength [split $pattern .]]
        if {[llength $parts] <= $depth} {
            continue
        }
        set unit [join [lrange $parts 0 [expr {$depth - 1}]] .]
        if {[string match $pattern $unit]} {
            set box [$inst getBBox]
            set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
            set x_moment [expr {([$box xMin] + [$box xMax]) / 2.0 * $area}]
            set y_moment [expr {([$box yMin] + [$box yMax]) / 2.0 * $area}]
            dict lappend units $unit [list $x_moment $y_moment $area]
            break
        }
    }
}
foreach pattern $::env(SPARE_UNITS) {
    if {![llength [lsearch -all -inline -glob [dict keys $units] $pattern]]} {
        error "no cells of spare unit $pattern"
    }
}

# Free rows for a group
# Rows stop at the macro halos and the keep-out, and the ECO strips are
# hard blockages, so a group goes where rows run under every line of it
# and no hard blockage crosses it.
set row_spans {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend row_spans $y [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc group_fits {x y lines} {
    global row_spans hard_blockages row_height
    foreach width $lines {
        set fits 0
        if {[dict exists $row_spans $y]} {
            foreach span [dict get $row_spans $y] {
                if {[lindex $span 0] <= $x && $x + $width <= [lindex $span 1]} {
                    set fits 1
                }
            }
        }
        foreach box $hard_blockages {
            lassign $box x_low y_low x_high y_high
            if {$x < $x_high && $x + $width > $x_low && $y < $y_high && $y + $row_height > $y_low} {
                set fits 0
            }
        }
        if {!$fits} {
            return 0
        }
        incr y $row_height
    }
    return 1
}

# Group contents
# The 21 inputs of the gates and the buffer go on tie-low cells, and the
# flip-flops' D and RESET_B on a tie-high cell, since a spare flip-flop held
# in reset would cut its chain. No tie drives more than SPARE_TIE_LOADS
# inputs, which leaves a pin under the kit's fanout limit of eight for a
# later constant.
set tie_loads $::env(SPARE_TIE_LOADS)
set clock_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set line_limit [expr {round(25 * $dbu)}]
set search_radius [expr {round(($::env(SPARE_REACH) - 20) * $dbu)}]
set search_step [expr {round(5 * $dbu / $site_width) * $site_width}]
set core [$block getCoreArea]

proc tie_pins {block prefix master output kind pins limit} {
    set ties [expr {([llength $pins] + $limit - 1) / $limit}]
    set per_tie [expr {([llength $pins] + $ties - 1) / $ties}]
    set cells {}
    for {set index 0} {$index < $ties} {incr index} {
        set tie [odb::dbInst_create $block $master ${prefix}_tie_${kind}$index]
        set net [odb::dbNet_create $block ${prefix}_${kind}$index]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins [expr {$index * $per_tie}] [expr {($index + 1) * $per_tie - 1}]] {
            $iterm connect $net
        }
        lappend cells $tie
    }
    return $cells
}

foreach unit [lsort [dict keys $units]] {
    # Group name from the unit's path, u_core.u_fft_engine.g_lane[0].u_lane
    # giving fft_engine_lane0
    regsub {^u_core\.} $unit {} name
    regsub -all {(^|\.)u_} $name {\1} name
    regsub -all {g_\w+\[(\d+)\]\.(\w+)} $name {\2\1} name
    set prefix spare_[string map {. _} $name]
    set cells {}
    set low_pins {}
    set high_pins {}
    for {set index 0} {$index < 2} {incr index} {
        set flop [odb::dbInst_create $block $flop_master ${prefix}_flop$index]
        set q [odb::dbNet_create $block ${prefix}_flop${index}_q]
        [$flop findITerm Q] connect $q
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SCE] connect $scan_enable
        lappend high_pins [$flop findITerm D] [$flop findITerm RESET_B]
        lappend cells $flop
    }
    foreach kind [concat $spare_kinds buf_4] {
        set spare [odb::dbInst_create $block [$db findMaster sg13g2_$kind] ${prefix}_$kind]
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                lappend low_pins $iterm
            }
        }
        lappend cells $spare
    }
    lappend cells {*}[tie_pins $block $prefix [$db findMaster sg13g2_tielo] L_LO low $low_pins $tie_loads]
    lappend cells {*}[tie_pins $block $prefix [$db findMaster sg13g2_tiehi] L_HI high $high_pins $tie_loads]

    # Lines of at most 25 um, stacked upwards
    set lines {}
    set line {}
    set width 0
    foreach cell $cells {
        set cell_width [[$cell getMaster] getWidth]
        if {[llength $line] && $width + $cell_width > $line_limit} {
            lappend lines [list $width $line]
            set line {}
            set width 0
        }
        lappend line $cell
        incr width $cell_width
    }
    lappend lines [list $width $line]
    set widths [lmap item $lines {lindex $item 0}]
    set group_width [tcl::mathfunc::max {*}$widths]
    set group_height [expr {[llength $lines] * $row_height}]

    # Centre of mass, then the nearest place where the group fits. The
    # search stops 20 um inside SPARE_REACH to leave the legalizer room.
    set x_sum 0.0
    set y_sum 0.0
    set area 0.0
    foreach item [dict get $units $unit] {
        lassign $item x_moment y_moment cell_area
        set x_sum [expr {$x_sum + $x_moment}]
        set y_sum [expr {$y_sum + $y_moment}]
        set area [expr {$area + $cell_area}]
    }
    set centre_x [expr {$x_sum / $area}]
    set centre_y [expr {$y_sum / $area}]
    set x_start [expr {[$core xMin] + round(($centre_x - $group_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set y_start [expr {[$core yMin] + round(($centre_y - $group_height / 2 - [$core yMin]) / $row_height) * $row_height}]
    set candidates {}
    set rows_out [expr {$search_radius / $row_height}]
    set steps_out [expr {$search_radius / $search_step}]
    for {set dy [expr {-$rows_out * $row_height}]} {$dy <= $search_radius} {incr dy $row_height} {
        for {set dx [expr {-$steps_out * $search_step}]} {$dx <= $search_radius} {incr dx $search_step} {
            set x [expr {$x_start + $dx}]
            set y [expr {$y_start + $dy}]
            set distance [expr {hypot($x + $group_width / 2 - $centre_x, $y + $group_height / 2 - $centre_y)}]
            if {$distance <= $search_radius} {
                lappend candidates [list $distance $x $y]
            }
        }
    }
    set place {}
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        if {[group_fits $x $y $widths]} {
            set place $candidate
            break
        }
    }
    if {$place eq {}} {
        error "no room for spare group $prefix within [expr {$search_radius / $dbu}] um of $unit"
    }
    lassign $place distance x y
    foreach item $lines {
        set cell_x $x
        foreach cell [lindex $item 1] {
            $cell setOrient [dict get $row_orient $y]
            $cell setLocation $cell_x $y
            $cell setPlacementStatus PLACED
            incr cell_x [[$cell getMaster] getWidth]
        }
        incr y $row_height
    }
    puts [format "spare group %s: %d cells at (%.1f, %.1f) um, %.1f um from the centre of %s" \
        $prefix [llength $cells] [expr {$x / double($dbu)}] [expr {[lindex $place 2] / double($dbu)}] \
        [expr {$distance / $dbu}] $unit]
}
