source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }

# one corner a session, because with several loaded the fast view takes the
# slow clock-to-output
set corner $::env(VIEW_CORNER)
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_spef $build_dir/6_final.spef

# the model's arcs start at the ports, without the driver that the
# constraints assume
set_drive 0 [all_inputs]

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
