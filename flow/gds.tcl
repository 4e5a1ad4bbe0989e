# DEF of dda_chip, and what the stream-out holds the GDS to

set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(GDS_ODB)] ? $::env(GDS_ODB) : "$build/final.odb"}]
set stem [expr {[info exists ::env(GDS_STEM)] ? $::env(GDS_STEM) : "$build/stream"}]
read_db $database
set block [ord::get_db_block]

write_def $stem.def

# Cuts of every via, by cut layer
# KLayout drops a via whose definition it cannot find with no more than a
# warning, so the stream-out compares these counts with its own.
proc add_cuts {counts_name via} {
    upvar $counts_name counts
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            dict incr counts [$layer getName]
        }
    }
}

set counts {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_VIA} {
                add_cuts counts [$decoder getVia]
            } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                add_cuts counts [$decoder getTechVia]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            add_cuts counts $via
        }
    }
}
puts "cuts by layer: $counts"

# Master classes, which decide where fill may go
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] [$master getType]
}

# Keep-out boxes: every routing obstruction of the block, in microns
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keepout [format {["%s", %s]} [[$box getTechLayer] getName] \
        [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] ", "]]
}

set file [open $stem.json w]
puts $file "{"
puts $file "  \"cuts\": {[join [lmap {layer count} $counts {format {"%s": %d} $layer $count}] {, }]},"
puts $file "  \"masters\": {[join [lmap {name type} $masters {format {"%s": "%s"} $name $type}] {, }]},"
puts $file "  \"keepout\": \[[join $keepout {, }]\]"
puts $file "}"
close $file
