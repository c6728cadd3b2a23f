source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/pspg/eco_hold_procs.tcl
read_three_corners
read_db $build_dir/7_hold_route.odb

# fill where the ECO left rows open, and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
save_stage 7_hold
write_def $build_dir/7_hold.def
write_verilog $build_dir/7_hold.v
write_verilog -include_pwr_gnd $build_dir/7_hold_pg.v

# extraction, as in the release's final stage
dict for {layer resistance} $top_supply_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_hold.spef.tmp
file rename -force $build_dir/7_hold.spef.tmp $build_dir/7_hold.spef
