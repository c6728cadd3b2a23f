source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
read_db $build_dir/2_floorplan.odb

source flow/pspg/pdn_grid.tcl
pdngen

# the platform gives M8 and M9 no resistance, which the grid check needs
dict for {layer resistance} $top_supply_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
check_supplies

save_stage 3_pdn
