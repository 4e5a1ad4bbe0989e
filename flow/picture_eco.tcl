# Layout pictures of the late ECO database: the chip, and the stack channels with the new cells

read_db $::env(ECO_DIR)/final.odb
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false

# New cells in the first highlight group
set block [ord::get_db_block]
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match late_eco_* $name] || [string match *_top*SDFF* $name]} {
        lappend new_cells $inst
    }
}
puts "picture: [llength $new_cells] new cells"
select -type Inst -name late_eco_* -highlight 0
select -type Inst -name *_top*SDFF* -highlight 0

save_image -area [list 0 0 {*}[lrange [ord::get_die_area] 2 3]] -width 600 $::env(PICTURE)

# One stack channel, lane 0's, with the signal wires hidden
set xs {}
set ys {}
foreach inst $new_cells {
    if {[string match *lane0* [$inst getName]] || [string match *lane\\\[0* [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {60 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {double($value) / $dbu}}]
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
save_image -area $area -width 1200 $::env(PICTURE_REGION)
