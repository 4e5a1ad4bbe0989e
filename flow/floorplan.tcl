# Floorplan of dda_chip: outline, pad ring, macro columns and the keep-out

set build $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
source flow/libraries.tcl
read_verilog $build/synth.v
link_design $::env(DESIGN)
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
}
source flow/layer_rc.tcl
read_sdc constraints/func.sdc

# ABC buffers go now, and repair puts back only those that placement needs
remove_buffers

# Scan-ready flip-flops
# Every flip-flop becomes its scan twin before the grid exists, with the
# scan enable on SCE and, until the chains are stitched, its own output on
# SCD. The instance keeps its name, which equivalence matches on.
set block [ord::get_db_block]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dfrbp_* $master]} {
        error "$master has no scan twin with the same pins"
    }
    if {![regexp {^sg13g2_dfrbpq_([12])$} $master -> drive]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_$drive] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $nets Q]
}

# Tie cells
# Synthesis leaves one tie cell of each kind in each unit. Its loads are
# shared out in name order, so that the bits of one register share a cell,
# eight to a cell (the kit's fanout limit). Macro pins go four to a cell in
# the order of their place along the macro edge, since a tie cell is too
# weak for a wire along eight of them.
foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set macro [expr {[[$inst getMaster] getType] eq "BLOCK"}]
        set place [[[$iterm getMTerm] getBBox] xMin]
        lappend loads [list [format "%d %s %09d" $macro [$inst getName] $place] $macro $iterm]
    }
    set groups {}
    set group {}
    set kind 0
    foreach load [lsort -dictionary -index 0 $loads] {
        lassign $load key macro iterm
        if {[llength $group] && ([llength $group] == ($kind ? 4 : 8) || $macro != $kind)} {
            lappend groups $group
            set group {}
        }
        set kind $macro
        lappend group $iterm
    }
    lappend groups $group
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name [$tie getName]_$index
        set copy [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$copy findITerm [[$output getMTerm] getName]] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# Outline
# The core's corner sits on the site grid (0.48 by 3.78 um), so its offset
# differs by a fraction of a site between the axes.
set core_side $::env(CORE_SIDE)
set core_x $::env(CORE_X_OFFSET)
set core_y $::env(CORE_Y_OFFSET)
set die_side [expr {$core_side + 2 * $core_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]
set core_east [expr {$core_x + $core_side}]
set core_north [expr {$core_y + $core_side}]

# The platform's tracks miss the cell grid, so Metal1 to Metal5 get the
# site pitch across and the row pitch divided by nine up and down.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Supply nets
# The rules are kept in the database, and the pad ring's abutting rails
# must find them before connect_by_abutment.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad ring
# Pad rows start 140 um inside the die edge (70 um seal ring offset and a
# 70 um bond pad), and pads are 180 um deep.
set ring_offset 140
set pad_depth 180
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $ring_offset

# Places a group of pads at a fixed pitch, upwards or rightwards from the
# first pad's lower or left edge, or the other way for a negative pitch
proc place_group {row first pitch names} {
    set location $first
    foreach name $names {
        place_pad -row $row -location $location u_pad_$name
        set location [expr {$location + $pitch}]
    }
}

# Every pad keeps at least 10 um of filler to its neighbours, because
# some supply pads break the kit's rules where they abut another pad.
set row_start [expr {$ring_offset + $pad_depth}]
set row_end [expr {$die_side - $ring_offset - $pad_depth}]
set pad_pitch 90
set top_pad [expr {$row_end - $pad_pitch}]
set bottom_pad [expr {$row_start + 10}]
set keepout_south [expr {$core_north - $::env(KEEPOUT_SIDE)}]
set keepout_west [expr {$core_east - $::env(KEEPOUT_SIDE)}]

# West, bottom to top: the ADC group from the top corner down
place_group IO_WEST $top_pad -$pad_pitch {
    iovdd_west0 adc_burst adc_gate
    adc_i7 adc_i6 adc_i5 adc_i4 adc_i3 adc_i2 adc_i1 adc_i0
    adc_clk
    adc_q7 adc_q6 adc_q5 adc_q4 adc_q3 adc_q2 adc_q1 adc_q0
    vss_west0
}
place_group IO_WEST [expr {$bottom_pad + $pad_pitch}] -$pad_pitch {vdd_west0 iovss_west0}

# South, left to right: the command port in the middle
place_group IO_SOUTH $bottom_pad $pad_pitch {
    vdd_south0 vss_south0 iovdd_south0 iovss_south0
}
place_group IO_SOUTH [expr {$die_side / 2 - 5 * $pad_pitch + 5}] $pad_pitch {
    fe_data0 fe_data1 fe_data2 fe_data3 fe_strobe fe_clk
    fe_data4 fe_data5 fe_data6 fe_data7
}
place_group IO_SOUTH $top_pad -$pad_pitch {
    iovdd_south1 iovss_south1 vdd_south1 vss_south1
}

# East, bottom to top: waveform and SPI just below the keep-out, and only
# supplies beside it
place_group IO_EAST $bottom_pad $pad_pitch {
    vdd_east0 vss_east0 iovss_east0 iovdd_east0
}
place_group IO_EAST [expr {$keepout_south - $pad_pitch}] -$pad_pitch {
    spi_sclk spi_cs_n spi_mosi spi_miso wf_clk wf_valid
    wf_data7 wf_data6 wf_data5 wf_data4 wf_data3 wf_data2 wf_data1 wf_data0
    irq
}
place_group IO_EAST $top_pad -$pad_pitch {iovdd_east1 iovss_east1}

# North, left to right: the clock pad at the middle of the edge
place_group IO_NORTH [expr {$die_side / 2 - 9 * $pad_pitch - 40}] $pad_pitch {
    vdd_north0 vss_north0 iovdd_north0
    scan_in0 scan_in1 scan_in2 scan_in3 scan_en test_mode clk rst_n
    scan_out0 scan_out1 scan_out2 scan_out3
}
place_group IO_NORTH $top_pad -$pad_pitch {iovss_north0 vss_north1 vdd_north1}

place_corners sg13g2_Corner
place_io_fill -row IO_NORTH {*}$::env(IO_FILLERS)
place_io_fill -row IO_SOUTH {*}$::env(IO_FILLERS)
place_io_fill -row IO_EAST {*}$::env(IO_FILLERS)
place_io_fill -row IO_WEST {*}$::env(IO_FILLERS)
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows

# Macro columns
# Burst macros go flush with the core's west and south edges and stack
# macros flush with its east and south edges. Each column holds two
# facing pairs: the lower macro mirrored so that its pins face up, the
# upper one with its pins down, and the read registers in the channel.
set burst {}
set stack {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    if {[string match $::env(BURST_MACROS) $name]} {
        lappend burst $name
    } elseif {[string match $::env(STACK_MACROS) $name]} {
        lappend stack $name
    } else {
        error "macro $name belongs to neither column"
    }
}
if {[llength $burst] != 4 || [llength $stack] != 4} {
    error "expected four burst and four stack macros, found [llength $burst] and [llength $stack]"
}

set macro_width 784.48
set macro_height 336.46
set channel $::env(PAIR_CHANNEL)
set gap $::env(PAIR_GAP)
set rows_y [list \
    $core_y \
    [expr {$core_y + $macro_height + $channel}] \
    [expr {$core_y + 2 * $macro_height + $channel + $gap}] \
    [expr {$core_y + 3 * $macro_height + 2 * $channel + $gap}]]
set orientations {MX R0 MX R0}
set column_x [list $core_x [expr {$core_east - $macro_width}]]

foreach column [list [lsort -dictionary $burst] [lsort -dictionary $stack]] x $column_x {
    foreach name $column y $rows_y orientation $orientations {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    }
}

# Room for the late ECO
# A strip along the middle of each stack channel is kept free of cells, so
# that the saturation logic of the read-modify-write adders can later go
# right beside them. It is a hard blockage because the detailed placer
# stalls on partial ones.
set stack_x [lindex $column_x 1]
set row_height 3.78
foreach lower {0 2} {
    set middle [expr {[lindex $rows_y $lower] + $macro_height + $channel / 2}]
    set rows [expr {round(($middle - $::env(ECO_STRIP) / 2 - $core_y) / $row_height)}]
    set strip_low [expr {$core_y + $rows * $row_height}]
    create_blockage -region [list $stack_x $strip_low $core_east [expr {$strip_low + $::env(ECO_STRIP)}]]
}

# Keep-out at the northeast core corner: no rows, no cells, and no wire
# on Metal1 to Metal5
set keepout [list $keepout_west $keepout_south $core_east $core_north]
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $keepout {ord::microns_to_dbu $value}]
}

# Rows stop at the halo around each macro and at the keep-out. cut_rows
# sees only the macros, so the rows that reach into the keep-out are cut
# back to its west edge here.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set keepout_x [ord::microns_to_dbu $keepout_west]
set keepout_y [ord::microns_to_dbu $keepout_south]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
        continue
    }
    set site [$row getSite]
    set sites [expr {($keepout_x - [$box xMin]) / [$site getWidth]}]
    if {$sites > 0} {
        odb::dbRow_create $block [$row getName]_west $site [$box xMin] [$box yMin] \
            [$row getOrient] [$row getDirection] $sites [$row getSpacing]
    }
    odb::dbRow_destroy $row
}

write_db $build/1_floorplan.odb
