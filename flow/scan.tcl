# Scan chains of dda_chip, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set band_height $::env(SCAN_BAND)

# Clock domain and edge of a register
# The clock pin is traced back through clock gates, buffers and inverters.
# A clock mux starts a tree of its own, which in shift mode carries clk
# with its own insertion delay, so each mux counts as a domain. The SPI
# output register shifts on the falling edge, behind an inverter.
proc clock_domain {iterm} {
    set net [$iterm getNet]
    set edge rise
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "no driver on clock net [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_IOPad* - sg13g2_mux2_* {
                return [list [$inst getName] $edge]
            }
            sg13g2_slgcp_* {
                set net [[$inst findITerm CLK] getNet]
            }
            sg13g2_buf_* {
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_inv_* {
                set net [[$inst findITerm A] getNet]
                set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
            default {
                error "unexpected cell $master on clock net [$net getName]"
            }
        }
    }
}

# Registers and their domains
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        lappend flops $inst
        lassign [clock_domain [$inst findITerm CLK]] domain([$inst getName]) edge([$inst getName])
    }
}

# Fixed successors
# A synchronizer's first stage takes data from another domain, a pad or a
# tie cell, and its output feeds only the data input of the next stage.
# That stage follows it in its chain, so that the first stage never feeds
# anything else and a chain never ends on it.
proc crossing_source {inst} {
    global domain
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_sdfrbpq_* $master]} {
        return [expr {$domain([$source getName]) ne $domain([$inst getName])}]
    }
    return [string match {sg13g2_IOPad*} $master] || [string match {sg13g2_tie*} $master]
}

foreach inst $flops {
    if {![crossing_source $inst]} {
        continue
    }
    set stage $inst
    while 1 {
        set loads {}
        foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal] && !([$iterm getInst] eq $stage && [[$iterm getMTerm] getName] eq "SCD")} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdfrbpq_* [[$next getMaster] getName]]
            || $next eq $stage || [info exists follows([$next getName])]} {
            break
        }
        if {$domain([$stage getName]) ne $domain([$next getName])} {
            error "synchronizer stage [$stage getName] to [$next getName] changes clock domain"
        }
        set successor([$stage getName]) $next
        set follows([$next getName]) 1
        set stage $next
    }
}

# The two spare flip-flops of a unit's group follow each other, so that
# only the ends of the pair need the hold delay cells below
foreach inst $flops {
    if {[regexp {^(spare_\w+_flop)1$} [$inst getName] -> group]} {
        set successor([$inst getName]) [$block findInst ${group}0]
        set follows(${group}0) 1
    }
}

# Segments: runs of fixed successors, kept whole
set segments {}
foreach inst $flops {
    if {[info exists follows([$inst getName])]} {
        continue
    }
    set segment [list $inst]
    while {[info exists successor([[lindex $segment end] getName])]} {
        lappend segment $successor([[lindex $segment end] getName])
    }
    lappend segments $segment
}
set stitched [tcl::mathop::+ {*}[lmap segment $segments {llength $segment}]]
if {$stitched != [llength $flops]} {
    error "segments hold $stitched of [llength $flops] registers (a ring of shift stages?)"
}

proc location {inst} {
    return [[$inst getBBox] xMin]
}

# Strips
# Each chain takes an upright strip of the core, cut at the segments'
# heads in order of x, with a quarter of the registers. The chains must
# stay within one register of each other, so a segment that would overfill
# a strip goes to the next one, and the single registers behind it fill the
# strip exactly.
set ordered [lsort -integer -command {apply {{a b} {
    expr {[[[lindex $a 0] getBBox] xMin] - [[[lindex $b 0] getBBox] xMin]}
}}} $segments]
set total [llength $flops]
set quotas {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend quotas [expr {$total / $chain_count + ($index < $total % $chain_count)}]
}
set strips {}
set strip {}
set count 0
set deferred {}
foreach segment $ordered {
    set last_strip [expr {[llength $strips] == $chain_count - 1}]
    if {!$last_strip && $count + [llength $segment] > [lindex $quotas [llength $strips]]} {
        lappend deferred $segment
        continue
    }
    lappend strip $segment
    incr count [llength $segment]
    if {!$last_strip && $count == [lindex $quotas [llength $strips]]} {
        lappend strips $strip
        set strip $deferred
        set count [tcl::mathop::+ 0 {*}[lmap item $deferred {llength $item}]]
        set deferred {}
    }
}
lappend strips [concat $strip $deferred]
set sizes [lmap item $strips {tcl::mathop::+ 0 {*}[lmap segment $item {llength $segment}]}]
if {[llength $strips] != $chain_count || [tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
    error "registers split into strips of $sizes, not $chain_count within one register"
}

# Order inside a strip
# The chain runs south along the strip's west half and north along its
# east half, in bands of SCAN_BAND um that it crosses in alternate
# directions, so that it starts and ends near the north pads.
proc band_order {segments west_half} {
    global band_height
    set keyed {}
    foreach segment $segments {
        set box [[lindex $segment 0] getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set band [expr {int($y / 1000.0 / $band_height)}]
        if {$west_half} {
            set band [expr {-$band}]
        }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $segment]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Registers of one tree stay together, those on the falling edge first.
# A chain whose falling-edge registers come after rising-edge ones would
# shift one stage short, so every falling-edge register must be in the
# first tree of its chain.
set domain_order {u_core.u_spi_clock_mux.u_cell u_core.u_adc_clock_mux.u_cell u_pad_clk}
set chains {}
foreach strip $strips {
    set xs [lmap segment $strip {[[lindex $segment 0] getBBox] xMin}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set chain {}
    foreach clock $domain_order {
        set part {}
        foreach clock_edge {fall rise} {
            set west {}
            set east {}
            foreach segment $strip {
                set head [[lindex $segment 0] getName]
                if {$domain($head) ne $clock || $edge($head) ne $clock_edge} {
                    continue
                }
                if {[[[lindex $segment 0] getBBox] xMin] < $middle} {
                    lappend west $segment
                } else {
                    lappend east $segment
                }
            }
            lappend part {*}[band_order $west 1] {*}[band_order $east 0]
        }
        if {[llength $part]} {
            lappend chain [concat {*}$part]
        }
    }
    set rising 0
    foreach inst [concat {*}$chain] {
        if {$edge([$inst getName]) eq "rise"} {
            set rising 1
        } elseif {$rising} {
            error "falling-edge register [$inst getName] follows a rising-edge one"
        }
    }
    lappend chains $chain
}
foreach segment $segments {
    if {[lsearch -exact $domain_order $domain([[lindex $segment 0] getName])] < 0} {
        error "register [[lindex $segment 0] getName] is in an unknown domain"
    }
}

# Stitching
# Each chain starts at its scan_in pad and ends at its scan_out pad. At a
# change of domain a latch that is open while the launching clock is low
# holds the last bit for half a cycle, so that the next tree's skew
# cannot cause a hold miss. Its reset is tied off. A falling-edge register
# already launches half a cycle ahead of the next rising edge, so it needs
# no latch.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set chain_file [open $::env(BUILD_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tkind\tclock"
set index 0
foreach chain $chains {
    set pad_in [$block findInst u_pad_scan_in$index]
    set pad_out [$block findInst u_pad_scan_out$index]
    set source [[$pad_in findITerm p2c] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block scan_in_$index]
        [$pad_in findITerm p2c] connect $source
    }
    set position 0
    set registers 0
    set latches 0
    foreach part $chain {
        foreach inst $part {
            set scan_input [$inst findITerm SCD]
            $scan_input disconnect
            $scan_input connect $source
            set source [[$inst findITerm Q] getNet]
            puts $chain_file "$index\t$position\t[$inst getName]\tflop\t$domain([$inst getName])/$edge([$inst getName])"
            incr position
            incr registers
        }
        if {$part eq [lindex $chain end]} {
            break
        }
        set last [lindex $part end]
        if {$edge([$last getName]) eq "fall"} {
            continue
        }
        set name scan_lockup_${index}_$latches
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set high [odb::dbNet_create $block ${name}_high]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D] connect $source
        set source [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $source
        lassign [$last getLocation] x y
        foreach cell [list $latch $tie] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        puts $chain_file "$index\t$position\t$name\tlockup\t$domain([$last getName])/low"
        incr position
        incr latches
    }

    # The chain ends on the A input of its output gate, in place of the
    # gate's tie cell, which goes when it drives nothing else
    set gate [[[$pad_out findITerm c2p] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match sg13g2_and2_* [[[$gate getInst] getMaster] getName]]} {
        error "scan_out$index is not driven by its output gate"
    }
    set output [[$gate getInst] findITerm A]
    set old [$output getNet]
    $output disconnect
    $output connect $source
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    puts [format "scan chain %d: %d registers, %d lockup latches" $index $registers $latches]
    incr index
}
close $chain_file

# Spare pairs
# A spare flip-flop becomes dont_touch once the tree is built, and the
# resizer then stops with an error where a hold repair needs a buffer at
# its SCD pin. So a delay cell goes in front of each spare SCD now, and one
# behind the pair, which hold the shift paths into, inside and out of the
# pair against any skew between the clock branches.
set delay_master [$db findMaster $::env(SPARE_HOLD_CELL)]
set delays 0
foreach inst $flops {
    set name [$inst getName]
    if {![regexp {^spare_\w+_flop([01])$} $name -> position]} {
        continue
    }
    lassign [$inst getLocation] x y
    set scan_input [$inst findITerm SCD]
    set output [[$inst findITerm Q] getNet]
    foreach side [expr {$position == 0 ? {in out} : {in}}] {
        set delay [odb::dbInst_create $block $delay_master scan_hold_${name}_$side]
        set delayed [odb::dbNet_create $block scan_hold_${name}_${side}_net]
        [$delay findITerm X] connect $delayed
        if {$side eq "in"} {
            [$delay findITerm A] connect [$scan_input getNet]
            $scan_input disconnect
            $scan_input connect $delayed
        } else {
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $delayed
                }
            }
            [$delay findITerm A] connect $output
        }
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        incr delays
    }
}
puts "spare pairs: $delays hold delay cells"
