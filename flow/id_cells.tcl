# ID tie cells beside the gates that read them

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set units [$block getDbUnitsPerMicron]

# Rows and obstructions
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set obstructions {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend obstructions [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} || [string match spare_* [$inst getName]]} {
        lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_slot {x_low y_low x_high y_high} {
    foreach box $::nearby {
        lassign $box left bottom right top
        if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} {
            return 0
        }
    }
    return 1
}

# Registers and tie cells by bit, from their names without escapes
set registers {}
set pairs {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp {u_reg_file\.tx_word\[(\d+)\]} $name -> bit] && [string match sg13g2_sdfrbpq_* $master]} {
        dict lappend registers $bit $inst
    } elseif {[regexp {u_id_cells\.g_bit\[(\d+)\]\.u_(high|low)$} $name -> bit kind]} {
        dict set pairs $bit $kind $inst
    }
}

# Pairs by bit
set placed 0
set report {}
for {set bit 0} {$bit < 16} {incr bit} {
    if {![dict exists $registers $bit] || [llength [dict get $registers $bit]] != 1
        || ![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
        error "ID bit $bit: no single tx_word register or no pair of tie cells"
    }
    set register [lindex [dict get $registers $bit] 0]
    set high [dict get $pairs $bit high]
    set low [dict get $pairs $bit low]
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]

    # The read-value logic in front of tx_word lies 100 to 250 um from the
    # registers, so the pair goes beside the gate that reads its used cell.
    # Flipping the bit then moves that gate's pin by a few um.
    set readers {}
    foreach cell [list $high $low] {
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend readers [$load getInst]
                    }
                }
            }
        }
    }
    if {[llength $readers] != 1} {
        error "ID bit $bit: [llength $readers] gates read the pair, not one"
    }
    set reader [lindex $readers 0]
    set box [$reader getBBox]
    set target_x [$box xMax]
    set target_y [$box yMin]
    set window [expr {100 * $units}]
    set nearby {}
    foreach obstruction $obstructions {
        lassign $obstruction left bottom right top
        if {$left < $target_x + $window && $right > $target_x - $window
            && $bottom < $target_y + $window && $top > $target_y - $window} {
            lappend nearby $obstruction
        }
    }

    # Nearest free sites to the gate's east end, in rows above and below
    set best {}
    foreach row $rows {
        lassign $row y row_low row_high orient
        if {abs($y - $target_y) > 8 * $row_height} {
            continue
        }
        set start [expr {$row_low + round(double($target_x - $row_low) / $site_width) * $site_width}]
        for {set step 0} {$step < 40} {incr step} {
            foreach x [list [expr {$start + $step * $site_width}] [expr {$start - ($step + 1) * $site_width - $width}]] {
                if {$x < $row_low || $x + $width > $row_high} {
                    continue
                }
                set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
                if {[llength $best] && $distance >= [lindex $best 0]} {
                    continue
                }
                if {[free_slot $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
                    set best [list $distance $x $y $orient]
                }
            }
        }
    }
    if {![llength $best]} {
        error "ID bit $bit: no free sites within eight rows of [$reader getName]"
    }
    # The pair is made FIRM, so that legalization and the later stages
    # leave it beside its gate
    lassign $best distance x y orient
    foreach cell [list $high $low] {
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        set cell_box [$cell getBBox]
        lappend obstructions [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
        incr x [[$cell getMaster] getWidth]
    }
    incr placed
    set register_box [$register getBBox]
    set register_distance [expr {abs([$register_box xMin] - [lindex $best 1]) + abs([$register_box yMin] - $y)}]
    lappend report [format "ID bit %2d: pair at (%.2f, %.2f) um, %.2f um from %s (%s), %.0f um from tx_word\[%d\]" $bit \
        [expr {double([lindex $best 1]) / $units}] [expr {double($y) / $units}] \
        [expr {double($distance) / $units}] [$reader getName] [[$reader getMaster] getName] \
        [expr {double($register_distance) / $units}] $bit]
}
puts [join $report "\n"]
puts "ID tie cells placed: $placed pairs"
