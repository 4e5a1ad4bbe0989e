# ECO region of dda_chip's late ECO, and the check that new cells stay in it

# The region is each stack lane's channel, between its two macros and
# across the column's full width: the ECO strip in its middle and the rows
# at the macros' data-input pins.
proc eco_region {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match $::env(STACK_MACROS) [$inst getName]]} {
            lappend macros [list [[$inst getBBox] yMin] $inst]
        }
    }
    if {[llength $macros] != 4} {
        error "expected four stack macros, found [llength $macros]"
    }
    set macros [lmap item [lsort -integer -index 0 $macros] {lindex $item 1}]
    set west [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]]
    set east [[$block getCoreArea] xMax]
    set boxes {}
    foreach {lower upper} $macros {
        lappend boxes [list $west [[$lower getBBox] yMax] $east [[$upper getBBox] yMin]]
    }
    return $boxes
}

proc inside_region {boxes inst} {
    set box [$inst getBBox]
    foreach region $boxes {
        lassign $region x_low y_low x_high y_high
        if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
            return 1
        }
    }
    return 0
}

# Cells of the block that the base database lacks, fill aside, and those
# of them outside the region
proc new_cells {block base_block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[$base_block findInst [$inst getName]] eq "NULL" && ![[$inst getMaster] isFiller]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc check_region {block base_block} {
    set boxes [eco_region $block]
    set dbu [$block getDbUnitsPerMicron]
    set cells [new_cells $block $base_block]
    set outside {}
    foreach inst $cells {
        if {![inside_region $boxes $inst]} {
            lappend outside $inst
        }
    }
    foreach inst [lrange $outside 0 19] {
        lassign [$inst getLocation] x y
        puts [format "outside the ECO region: %s (%s) at (%.2f, %.2f)" [$inst getName] \
            [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[llength $cells] == 0} {
        puts "ECO REGION FAIL no new cells"
        return 1
    }
    if {[llength $outside]} {
        puts "ECO REGION FAIL [llength $outside] of [llength $cells] new cells outside the stack channels"
        return 1
    }
    puts "ECO REGION PASS [llength $cells] new cells, all in the stack channels"
    return 0
}

# Stand-alone: ECO_CHECK_DB against BASE_DB
if {[info exists ::env(ECO_CHECK_DB)]} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(BASE_DB)
    read_db $::env(ECO_CHECK_DB)
    exit [check_region [ord::get_db_block] [[$base_db getChip] getBlock]]
}
