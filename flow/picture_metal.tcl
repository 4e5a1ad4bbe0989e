# Layout picture of the metal revision: the changed nets and the cells
# around them, the other wires hidden

read_db $::env(METAL_DIR)/final.odb
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false

# Changed nets
set block [ord::get_db_block]
set changed [split [string trim [read [open $::env(METAL_DIR)/changed_nets.txt]]] "\n"]
foreach name $changed {
    select -type Net -name $name -highlight 0
}
puts "picture: [llength $changed] changed nets"

# The region of the change's pins, with margin
set xs {}
set ys {}
foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {15 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {double($value) / $dbu}}]
save_image -area $area -width 900 $::env(PICTURE)
