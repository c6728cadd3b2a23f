source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
set mode $::env(VIEW_MODE)
set constraints constraints/${design}_$mode.sdc

# both corners, as in the flow, so that the reference register of each port
# budget is the one nearest the mean arrival at both
set handoff [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "6_final"}]
open_stage $handoff
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$handoff.spef }

# the clock gates' test pins stay unknown to the timer, as in the timing
# models: held at 1 in scan shift they leave the registers behind the gates
# without a rising clock edge, and the budgets would count from a wrong mean
set_logic_dc [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
suppress_message STA 1521
set ::clock_tree_built 1
read_constraints $constraints
unsuppress_message STA 1521

# the budgets come out with their reference pins and values, without the
# sign-off helper that computed them
file mkdir $build_dir/views
set output $build_dir/views/${design}_$mode.sdc
write_sdc -no_timestamp -digits 3 $output

# write_sdc leaves out the units, and it repeats each macro derate once for
# each corner's copy of the macro views
set source [open $constraints]
regexp -line {^set_units .*$} [read $source] units
close $source
set written [open $output]
set lines [split [string trimright [read $written]] \n]
close $written
set kept [list $units]
set seen {}
foreach line $lines {
    if {[regexp {/opt/signoff|at_mean_arrival|clock_arrival} $line]} {
        stop "$output still refers to the sign-off helper: $line"
    }
    if {[dict exists $seen $line]} continue
    if {![string match #* $line]} { dict set seen $line 1 }
    lappend kept $line
}
set cleaned [open $output w]
puts $cleaned [join $kept \n]
close $cleaned
