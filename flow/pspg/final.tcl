source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
open_stage 5_eco

set block [ord::get_db_block]

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# extracted timing. the constraints are read after the wires, as sign-off
# reads them, since the port budgets' reference register is picked from the
# clock arrivals as they are read, and once more after their loads
dict for {layer resistance} $top_supply_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
# one file for each corner, since the kit has one set of extraction rules
foreach corner {slow fast} { read_spef -corner $corner $build_dir/6_final.spef }
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
foreach corner {slow fast} { read_spef -corner $corner $build_dir/6_final.spef }
stage_reports 6_final
