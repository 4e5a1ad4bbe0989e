# Synthesis of dda_chip with Yosys, mapped at the slow corner
yosys -import

set build $::env(BUILD_DIR)
set libs [split [string trim $::env(SLOW_LIBS)]]
set cell_lib [lindex $libs 0]
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# Read
foreach lib $libs {
    read_liberty -lib $lib
}
read_slang --keep-hierarchy --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# Every pad stays, read or not, since the ring and the package need it
select -module $::env(DESIGN)
setattr -set keep 1 t:sg13g2_IOPad*
select -clear

# Both tie cells of every ID bit stay, each on its own named net, so that
# the other cell of a pair is there for a metal revision
setattr -set keep 1 id_cells*/t:sg13g2_tie*
setattr -set keep 1 id_cells*/w:high id_cells*/w:low

# A register whose output wire is marked keep is a deliberate copy, for
# fanout, and must not be merged with its twins
select -set copies w:* a:keep %i {%ci1:+$dff[Q]} {t:$dff} %i
select -list @copies
splitcells @copies
select -set copies w:* a:keep %i {%ci1:+$dff[Q]} {t:$dff} %i
setattr -set keep 1 @copies
select -clear

# Coarse, keeping the units apart for the count
synth -top $::env(DESIGN) -run :fine
foreach unit $::env(SYNTH_UNITS) {
    setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
synth -top $::env(DESIGN) -flatten -run coarse:fine
synth -top $::env(DESIGN) -run fine:check -noabc

# Registers keep their RTL names, which the equivalence check matches on
splitnets
yosys rename -wire {t:$_*DFF*}

# Map
dfflibmap -liberty $cell_lib {*}$dont_use
opt_clean

set constraints $build/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell $::env(ABC_DRIVER)"
puts $out "set_load $::env(ABC_LOAD_FF)"
close $out

# The delay-oriented mapper with area recovery gives faster logic here
# than the default script at little extra area.
set script $build/abc.script
set out [open $script w]
puts $out "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $out
abc -script $script -liberty $cell_lib -constr $constraints {*}$dont_use

setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf sg13g2_buf_1 A X

# Count by unit, then flatten
# Buffers and tie cells are counted apart, as sign-off's logic cell count
# leaves them out.
proc count {selection} {
    regexp {\d+} [tee -q -s result.string select -count {*}$selection] number
    return $number
}
set units [split [string trim [tee -q -s result.string select -list-mod A:keep_hierarchy]] "\n"]
set rows {}
set totals {0 0 0 0}
foreach module [concat $units $::env(DESIGN)] {
    set cells [count "$module/t:sg13g2_* $module/t:sg13g2_IOPad* %d"]
    set buffers [count $module/t:sg13g2_buf_*]
    set ties [count $module/t:sg13g2_tie*]
    set flops [count $module/t:sg13g2_dfrbp*]
    set row [list [expr {$cells - $buffers - $ties}] $buffers $ties $flops]
    lappend rows [list [lindex [split $module \$] end] {*}$row]
    set totals [lmap total $totals value $row {expr {$total + $value}}]
}
set report [open $build/synth_units.txt w]
set layout "%-48s %8s %8s %6s %8s"
puts $report [format $layout instance logic buffers ties flops]
foreach row [lsort -index 0 $rows] {
    puts $report [format $layout {*}$row]
}
puts $report [format $layout total {*}$totals]
close $report
tee -o $build/synth_hierarchy.txt stat -liberty $cell_lib -top $::env(DESIGN)
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert
tee -o $build/synth_stat.txt stat -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
