# Late ECO of dda_chip: the patched RTL built into the signed-off database

# No tool computes a functional patch, so its cells are built here from
# its logic, on nets that the routed database already has, and the base
# flow's ECO rounds then repair and route them.
set build $::env(BUILD_DIR)
source flow/libraries.tcl
source flow/late_eco_region.tcl
read_db $::env(BASE_DB)
suppress_message ODB 383
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Connections before the edits, to find the nets whose wires must go
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Base cells locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
global_route -start_incremental

# Logic of a net
# A net's value is computed from its driver's Liberty function, back to
# the nets given values, through combinational cells only.
proc pin_function {master pin} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
        return ""
    }
    set port [$cell find_liberty_port $pin]
    if {$port eq "NULL" || $port eq ""} {
        return ""
    }
    return [$port function]
}

proc net_value {net values depth} {
    set name [$net getName]
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    set driver [$net getFirstOutput]
    if {$depth == 0 || $driver eq "NULL"} {
        return x
    }
    set inst [$driver getInst]
    set function [pin_function [$inst getMaster] [[$driver getMTerm] getName]]
    if {$function eq "" || [regexp {I[QN]} $function]} {
        return x
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set input [$iterm getNet]
        if {$input eq "NULL"} {
            return x
        }
        set value [net_value $input $values [expr {$depth - 1}]]
        if {$value eq "x"} {
            return x
        }
        lappend inputs [list [[$iterm getMTerm] getName] $value]
    }
    # Longer pin names first, so that A1 is not read as A
    set map {}
    foreach item [lsort -decreasing -command {apply {{a b} {
        expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}
    }}} $inputs] {
        lappend map {*}$item
    }
    return [expr [string map [concat $map {+ | * &}] $function]]
}

# Truth table of a net over source nets, in binary order of the sources
proc truth_table {net sources} {
    set table {}
    set count [llength $sources]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set values {}
        for {set index 0} {$index < $count} {incr index} {
            dict set values [[lindex $sources $index] getName] [expr {($row >> ($count - 1 - $index)) & 1}]
        }
        lappend table [net_value $net $values 16]
    }
    return $table
}

# Nets up to three cells downstream of a net, registers and macros aside
proc fanout_nets {net} {
    set found {}
    set front [list $net]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] getType] ne "CORE"
                    || [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
                        lappend found [$output getNet]
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# An existing net with the given function of the sources, or its
# complement: returns the net and 1 for the function, 0 for the complement
proc find_net {sources function} {
    set table {}
    set count [llength $sources]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set bits [lmap index [lsearch -all $sources *] {expr {($row >> ($count - 1 - $index)) & 1}}]
        lappend table [apply $function $bits]
    }
    set complement [lmap value $table {expr {!$value}}]
    foreach net [fanout_nets [lindex $sources 0]] {
        set found [truth_table $net $sources]
        if {$found eq $table} {
            return [list $net 1]
        }
        if {$found eq $complement} {
            return [list $net 0]
        }
    }
    return {}
}

# Names from hierarchical Verilog keep their brackets escaped in OpenDB
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc output_net {name} {
    return [[[find_inst $name] findITerm Q] getNet]
}

# New cells and nets
# Cells go to the nearest row start at their target, and detailed
# placement legalizes them with every base cell locked.
set new_cells {}
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x [[$block getCoreArea] xMin]
set core_y [[$block getCoreArea] yMin]

proc add_cell {kind name x y connections} {
    set master [$::db findMaster sg13g2_$kind]
    set inst [odb::dbInst_create $::block $master [escaped $name]]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    set y [expr {$::core_y + round(double($y - $::core_y) / $::row_height) * $::row_height}]
    set x [expr {$::core_x + round(double($x - $::core_x) / $::site_width) * $::site_width}]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block [escaped $name]]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

# Of the given nets, the one whose driver lies nearest and that has room
# for another load under the fanout limit of 8. With none free, a net
# whose fanout repair may split is taken anyway, unless strict.
proc roomy_net {nets x y strict} {
    set best ""
    set best_distance 0
    foreach full {0 1} {
        foreach net [lsort -unique $nets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            if {!$full && [load_count $net] >= 8} {
                continue
            }
            set box [[$driver getInst] getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne "" || $strict} {
            break
        }
        puts "note: no net with room for another load among [llength [lsort -unique $nets]], nearest taken"
    }
    return $best
}

proc load_count {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}

# A clock leaf drives registers and the tree's dummy loads only
proc is_leaf {net} {
    if {[$net getFirstOutput] eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [load_count [$output getNet]] > 0} {
                return 0
            }
        }
    }
    return 1
}

proc pin_nets {cells pin} {
    lmap inst $cells {
        set net [[$inst findITerm $pin] getNet]
        expr {$net eq "NULL" ? [continue] : $net}
    }
}

# Of a net and its copies behind buffers, the one with a load inside the
# ECO region nearest to a point, and that load's x. A register placed
# there keeps the new branch of a distant net inside the region.
proc channel_copy {net region x y} {
    set best [list $net $x]
    set best_distance ""
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach copy $front {
            foreach iterm [$copy getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
                if {![inside_region $region $inst]} {
                    continue
                }
                set box [$inst getBBox]
                set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best [list $copy [$box xMin]]
                    set best_distance $distance
                }
            }
        }
        set front $next
    }
    return $best
}

# Source of a net through buffers and delay cells
proc buffer_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Base scan chains, as the placement stage wrote them
set chain_rows {}
set chain_file [open $::env(BASE_CHAINS)]
gets $chain_file header
while {[gets $chain_file line] >= 0} {
    lappend chain_rows [split $line \t]
}
close $chain_file

# ECO strips and region
# Each stack channel keeps a strip of rows under a hard blockage for the
# ECO, which must still be empty.
set region [eco_region $block]
set strips {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach lane_box $region {
        lassign $lane_box x_low y_low x_high y_high
        if {[$box xMin] == $x_low && [$box xMax] == $x_high && [$box yMin] > $y_low && [$box yMax] < $y_high} {
            lappend strips [list [$box yMin] [$box yMax] $blockage]
        }
    }
}
if {[llength $strips] != 2} {
    error "expected two ECO strips, found [llength $strips]"
}
set strips [lsort -integer -index 0 $strips]
foreach strip $strips {
    lassign $strip y_low y_high blockage
    set crowd 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMax] > $y_low && [$box yMin] < $y_high
            && [$box xMax] > [[$blockage getBBox] xMin] && [$box xMin] < [[$blockage getBBox] xMax]} {
            puts "in the ECO strip: [$inst getName]"
            incr crowd
        }
    }
    puts "ECO strip y [um $y_low] to [um $y_high]: $crowd cells"
    if {$crowd} {
        error "the ECO strip at y [um $y_low] holds $crowd cells"
    }
    odb::dbBlockage_destroy $blockage
}

set chain_out [open $build/scan_chains.tsv w]
puts $chain_out $header
set inserted {}

# Patch, lane by lane
for {set lane 0} {$lane < 2} {incr lane} {
    set prefix u_core.u_detect_stack.g_lane\[$lane\].u_lane
    lassign [lindex $strips $lane] strip_low strip_high
    set strip_rows [expr {($strip_high - $strip_low) / $row_height}]
    set row_y [lmap index {0 1 2 3 4} {expr {$strip_low + min($index, $strip_rows - 1) * $row_height}}]
    set macros [lmap bank {0 1} {find_inst $prefix.g_bank\[$bank\].u_sram.u_macro}]
    if {"NULL" in $macros} {
        error "lane $lane: macros not found"
    }
    set lane_flops {}
    foreach inst [$block getInsts] {
        if {[string first [escaped $prefix.] [$inst getName]] == 0 && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
            lappend lane_flops $inst
        }
    }

    # Clear: of the nets that the write registers' data inputs take, through
    # the buffers of their trees, the one that sets the mask register, which
    # loads one on a clear. Its active level is read from that register.
    set roots {}
    for {set bit 0} {$bit < 64} {incr bit} {
        set data_net [buffer_root [[[find_inst $prefix.write_data\[$bit\]\$_SDFF_PP0_] findITerm D] getNet]]
        foreach iterm [[[$data_net getFirstOutput] getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                dict lappend roots [[buffer_root [$iterm getNet]] getName] [$iterm getNet]
            }
        }
    }
    set mask_next [buffer_root [[[find_inst $prefix.write_mask_low\$_SDFF_PP1_] findITerm D] getNet]]
    set mask_low [output_net $prefix.mask_low_2\$_DFF_P_]
    set clear_active ""
    foreach item [lsort -integer -decreasing -index 1 [lmap {root nets} $roots {list $root [llength $nets]}]] {
        set root [lindex $item 0]
        set table [truth_table $mask_next [list [$block findNet $root] $mask_low]]
        if {$table eq {0 1 1 1}} {
            set clear_active 1
        } elseif {$table eq {1 1 0 1}} {
            set clear_active 0
        } else {
            continue
        }
        set clear_root $root
        set clear_nets [dict get $roots $root]
        break
    }
    if {$clear_active eq ""} {
        error "lane $lane: no net of the write registers' data inputs sets the mask register"
    }
    set clear_nets [lsort -unique $clear_nets]
    puts "lane $lane: clear on [llength $clear_nets] nets from $clear_root, active [expr {$clear_active ? "high" : "low"}]"


    # Nets that the new registers share with their neighbours
    set clock_root [buffer_root [[[find_inst $prefix.write_data\[31\]\$_SDFF_PP0_] findITerm CLK] getNet]]
    set leaves {}
    foreach net [lsort -unique [pin_nets $lane_flops CLK]] {
        if {[buffer_root $net] eq $clock_root && [is_leaf $net]} {
            lappend leaves $net
        }
    }

    for {set half 0} {$half < 2} {incr half} {
        set top [expr {32 * $half + 31}]
        set sum_flop [find_inst $prefix.write_data\[$top\]\$_SDFF_PP0_]
        set sum_net [[$sum_flop findITerm Q] getNet]
        lassign [$sum_flop getLocation] x
        set macro_box [[lindex $macros 0] getBBox]
        set x [expr {max([$macro_box xMin], min($x, [$macro_box xMax] - 40 * $dbu))}]
        set y [lindex $row_y [expr {4 * $half}]]

        # Stored bit: the read-data mux's output, or its complement
        set sources [list [output_net $prefix.g_bank\[0\].captured\[$top\]\$_DFF_P_] \
                         [output_net $prefix.g_bank\[1\].captured\[$top\]\$_DFF_P_] \
                         [output_net $prefix.select_2\[[expr {$top / 4}]\]\$_DFF_P_]]
        set stored [find_net $sources {{bits} {lassign $bits first second select; expr {$select ? $second : $first}}}]

        # Added bit: bit 31 of the power that the half's masks select
        set sources [list [output_net $prefix.u_square_low.power\[31\]\$_DFF_P_] \
                         [output_net $prefix.u_square_high.power\[31\]\$_DFF_P_] \
                         [output_net $prefix.mask_low_2\$_DFF_P_] \
                         [output_net $prefix.mask_high_2\$_DFF_P_]]
        if {$half == 0} {
            set added [find_net $sources {{bits} {lassign $bits low high mask_low mask_high; expr {$mask_low && !$mask_high ? $high : $low}}}]
        } else {
            set added [find_net $sources {{bits} {lassign $bits low high mask_low mask_high; expr {$mask_high && !$mask_low ? $low : $high}}}]
        }
        if {$stored eq ""} {
            error "lane $lane half $half: no net for the stored bit $top"
        }
        # Synthesis may have folded the addend's select into the adder, and
        # then the ECO builds its own from the mask registers
        if {$added eq ""} {
            lassign $sources power_low power_high mask_low mask_high
            set select [add_net late_eco_lane${lane}_addend${half}_selection]
            set added [add_net late_eco_lane${lane}_addend${half}_top]
            if {$half == 0} {
                add_cell nor2b_1 late_eco_lane${lane}_addend${half}_select $x $y [list A $mask_high B_N $mask_low Y $select]
                add_cell mux2_1 late_eco_lane${lane}_addend${half}_mux $x $y [list A0 $power_low A1 $power_high S $select X $added]
            } else {
                add_cell nor2b_1 late_eco_lane${lane}_addend${half}_select $x $y [list A $mask_low B_N $mask_high Y $select]
                add_cell mux2_1 late_eco_lane${lane}_addend${half}_mux $x $y [list A0 $power_high A1 $power_low S $select X $added]
            }
            set added [list $added 1]
        }
        puts [format "lane %d half %d: stored bit on %s%s, added bit on %s%s, sum bit on %s" $lane $half \
            [expr {[lindex $stored 1] ? "" : "~"}] [[lindex $stored 0] getName] \
            [expr {[lindex $added 1] ? "" : "~"}] [[lindex $added 0] getName] [$sum_net getName]]

        # Overflow registers
        # Each loads its bit, or zero while the clear is active. The gate
        # in front depends on the levels of the bit's net and the clear.
        set tie [add_net late_eco_lane${lane}_half${half}_high]
        add_cell tiehi late_eco_lane${lane}_half${half}_tie $x $y [list L_HI $tie]
        set registers {}
        foreach kind {stored addend} source [list $stored $added] {
            lassign $source bit_net bit_level
            lassign [channel_copy $bit_net $region $x $y] bit_net register_x
            set d_net [add_net late_eco_lane${lane}_${kind}_top${half}_next]
            set clear_net [roomy_net $clear_nets $register_x $y 0]
            set gate late_eco_lane${lane}_${kind}_top${half}_load
            switch $clear_active$bit_level {
                11 {add_cell nor2b_1 $gate $register_x $y [list A $clear_net B_N $bit_net Y $d_net]}
                10 {add_cell nor2_1 $gate $register_x $y [list A $clear_net B $bit_net Y $d_net]}
                01 {add_cell and2_1 $gate $register_x $y [list A $clear_net B $bit_net X $d_net]}
                00 {add_cell nor2b_1 $gate $register_x $y [list A $bit_net B_N $clear_net Y $d_net]}
            }
            set q_net [add_net $prefix.${kind}_top\[$half\]]
            set leaf [roomy_net $leaves $register_x $y 1]
            set scan_enable [roomy_net [pin_nets $lane_flops SCE] $register_x $y 0]
            if {$leaf eq "" || $scan_enable eq ""} {
                error "lane $lane: no clock leaf or scan enable with room near x [um $register_x]"
            }
            lappend registers [add_cell sdfrbpq_1 $prefix.${kind}_top\[$half\]\$_SDFF_PP0_ $register_x $y \
                [list CLK $leaf D $d_net Q $q_net RESET_B $tie SCE $scan_enable]]
            puts [format "lane %d: %s_top\[%d\] at x %s from %s, on clock leaf %s (%d sinks), scan enable %s" $lane $kind $half \
                [um $register_x] [$bit_net getName] [$leaf getName] [load_count $leaf] [$scan_enable getName]]
        }
        lassign [lmap register $registers {[$register findITerm Q] getNet}] stored_top addend_top

        # Overflow of the half, inverted
        set either [add_net late_eco_lane${lane}_overflow${half}_either]
        set carry [add_net late_eco_lane${lane}_overflow${half}_carry]
        set overflow_low [add_net $prefix.g_saturate\[$half\].overflow_n]
        add_cell nand2_1 late_eco_lane${lane}_overflow${half}_both $x $y [list A $stored_top B $addend_top Y $either]
        add_cell nand2_1 late_eco_lane${lane}_overflow${half}_sum $x $y [list A $either B $sum_net Y $carry]
        add_cell o21ai_1 late_eco_lane${lane}_overflow${half} $x $y [list A1 $stored_top A2 $addend_top B1 $carry Y $overflow_low]

        # Forced bits
        # One gate for each net on the din pins of the two macros, in the
        # strip across the channel from the pins. Its output takes the pins.
        set forced {}
        for {set bit [expr {32 * $half}]} {$bit <= $top} {incr bit} {
            set pins {}
            foreach macro $macros {
                set iterm [$macro findITerm A_DIN\[$bit\]]
                dict lappend pins [[$iterm getNet] getName] $iterm
            }
            set copy 0
            dict for {name iterms} $pins {
                set word_name $prefix.write_word\[$bit\]
                if {[dict size $pins] > 1} {
                    append word_name _$copy
                }
                set word [add_net $word_name]
                set pin_x [expr {round([tcl::mathop::+ {*}[lmap iterm $iterms {expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}}]] / double([llength $iterms]))}]
                set gate [add_cell nand2b_1 late_eco_lane${lane}_word${bit}_$copy $pin_x [lindex $row_y 2] \
                    [list A_N [$block findNet $name] Y $word]]
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect $word
                }
                lappend forced [list $pin_x $gate]
                incr copy
            }
        }

        # Overflow buffers, each for up to eight gates in order of x
        set forced [lsort -integer -index 0 $forced]
        set groups [expr {([llength $forced] + 7) / 8}]
        set size [expr {([llength $forced] + $groups - 1) / $groups}]
        set group 0
        for {set first 0} {$first < [llength $forced]} {incr first $size} {
            set part [lrange $forced $first [expr {$first + $size - 1}]]
            set center [expr {round([tcl::mathop::+ {*}[lmap item $part {lindex $item 0}]] / double([llength $part]))}]
            set branch [add_net late_eco_lane${lane}_overflow${half}_branch$group]
            add_cell buf_4 late_eco_lane${lane}_overflow${half}_buffer$group $center [lindex $row_y [expr {1 + 2 * $half}]] \
                [list A $overflow_low X $branch]
            foreach item $part {
                [[lindex $item 1] findITerm B] connect $branch
            }
            incr group
        }
        puts "lane $lane half $half: [llength $forced] forcing gates, $group overflow buffers"

        # Scan: the two registers follow the sum register in its chain
        set index [lsearch -exact -index 2 $chain_rows [$sum_flop getName]]
        if {$index < 0} {
            error "[$sum_flop getName] is in no scan chain"
        }
        set row [lindex $chain_rows $index]
        set next_row [lindex $chain_rows [expr {$index + 1}]]
        if {$next_row ne "" && [lindex $next_row 0] eq [lindex $row 0]} {
            set next [$block findInst [lindex $next_row 2]]
            set scan_input [$next findITerm [expr {[lindex $next_row 3] eq "lockup" ? "D" : "SCD"}]]
        } else {
            set gate [[[[$block findInst u_pad_scan_out[lindex $row 0]] findITerm c2p] getNet] getFirstOutput]
            set scan_input [[$gate getInst] findITerm A]
        }
        set source [$scan_input getNet]
        $scan_input disconnect
        foreach register $registers {
            [$register findITerm SCD] connect $source
            set source [[$register findITerm Q] getNet]
        }
        $scan_input connect $source
        dict set inserted [$sum_flop getName] [lmap register $registers {$register getName}]
        puts "lane $lane half $half: chain [lindex $row 0] after [$sum_flop getName]"
    }
}

# ECO scan chains
set positions {}
foreach row $chain_rows {
    lassign $row chain position name kind clock
    foreach instance [concat [list $name] [expr {[dict exists $inserted $name] ? [dict get $inserted $name] : {}}]] {
        set kind_out [expr {$instance eq $name ? $kind : "flop"}]
        dict incr positions $chain 0
        puts $chain_out "$chain\t[dict get $positions $chain]\t$instance\t$kind_out\t$clock"
        dict incr positions $chain
    }
}
close $chain_out

# Legalization, with every base cell locked
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set outside 0
foreach inst $new_cells {
    if {![inside_region $region $inst]} {
        puts "outside the ECO region after legalization: [$inst getName]"
        incr outside
    }
}
if {$outside} {
    error "$outside new cells outside the ECO region"
}

# The wires of every net whose connections changed go, and those nets
# and the new ones get global routes. The first ECO round routes them.
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne [net_pins $net]} {
        lappend nets $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental -congestion_report_file $reports/late_eco_congestion.rpt
set unguided 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getGuides]] == 0} {
            incr unguided
        }
    }
}
puts "late ECO: [llength $new_cells] cells new, [llength $nets] base nets reconnected, $unguided pins of new cells on nets without global routes"
set counts {}
foreach inst $new_cells {
    dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
    puts [format "  %-22s %4d" $master $count]
}

write_db $build/6_patch.odb
