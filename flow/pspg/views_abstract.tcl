source flow/pspg/setup.tcl
set handoff [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "6_final"}]
read_db $build_dir/$handoff.odb
file mkdir $build_dir/views

write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef

# netlists: the logical one without the cells that have no signal pin (fill
# and taps), the physical one with every cell and its supply pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build_dir/views/$design.v
write_verilog -include_pwr_gnd $build_dir/views/${design}_pg.v
