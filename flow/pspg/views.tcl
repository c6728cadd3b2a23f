source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# one corner a session, because with several loaded the fast view takes the
# slow clock-to-output
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs $corner $all_flavors] $macro_libs] {
    read_liberty $lib
}
set handoff [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "6_final"}]
read_db $build_dir/$handoff.odb
read_spef $build_dir/$handoff.spef

# the constraints are read from a copy without set_driving_cell, because
# write_timing_model counts the driver into every arc, the clock port's too.
# set_drive 0 does not undo a driving cell in the timer.
set source [open constraints/${design}_$mode.sdc]
set constraints [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints
set undriven $build_dir/views_${mode}_${corner}_undriven.sdc
set copy [open $undriven w]
puts -nonewline $copy $constraints
close $copy

# the clock gates' test pins are left unknown to the timer. held at 1, they
# switch on the ICG's conditional CLK to GCLK arc, which has a falling edge
# only, and OpenSTA then drops the plain arc, so the registers behind the
# gates lose their rising clock edge. each gate warns that its pin differs
# from the propagated value, which would stop the read.
set_logic_dc [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
suppress_message STA 1521
set ::clock_tree_built 1
read_constraints $undriven
unsuppress_message STA 1521

# slack summary
file mkdir $build_dir/reports $build_dir/views
set summary [open $build_dir/reports/views_${mode}_${corner}_slack.txt w]
puts $summary [format "%s %s: setup %s ps (TNS %s ps), hold %s ps (TNS %s ps)" $mode $corner \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
close $summary

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $build_dir/views/${design}_${mode}_$corner.lib
