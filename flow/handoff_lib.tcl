# Timing model of dda_chip at one corner, in the functional mode

read_db $::env(DATABASE)
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}

# write_timing_model counts a port's driving cell into every arc that
# starts at the port, the clock's included, so the constraints are read
# here without set_driving_cell and the model's user adds the board's drive.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set driveless $::env(OUTPUT).sdc
set copy [open $driveless w]
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $copy $line
    }
}
close $copy
read_sdc $driveless
file delete $driveless

# The forwarded clocks are generated clocks on output ports, for which
# write_timing_model writes arcs related to the port itself that no reader
# takes. Deleting them gives fe_clk and wf_clk their arcs from clk.
delete_generated_clock [get_clocks {fe_clk wf_clk}]
set_propagated_clock [all_clocks]

read_spef $::env(SPEF)
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name dda_chip_$::env(CORNER) -cell_name dda_chip $::env(OUTPUT)

# write_timing_model ends the cell's area line without its semicolon and
# has no option for it, so the line is mended in the written file.
set model [open $::env(OUTPUT)]
set text [read $model]
close $model
regsub -line {^([ \t]*area : [-+.0-9eE]+)[ \t]*$} $text {\1;} text
if {![regexp -line {^[ \t]*area : [-+.0-9eE]+;$} $text]} {
    error "$::env(OUTPUT) has no area statement"
}
set model [open $::env(OUTPUT) w]
puts -nonewline $model $text
close $model
