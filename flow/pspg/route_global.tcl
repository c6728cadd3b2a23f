source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
open_stage 5_cts

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
source flow/pspg/rc_layers.tcl
dict for {layer resistance} $top_supply_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use
set_thread_count $threads

# the router may leave some overflow for detailed routing to clear, so that
# one pass of the whole level finishes in a working day
global_route -congestion_iterations $global_route_iterations -allow_congestion \
    -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing

global_route -start_incremental

# the SRAM clock leads on the routed estimate, set before the repairs. in run
# J, without repeaters on the feeds, this estimate was up to 90 ps off the
# extraction; in run L, with them, every lead was within 7.3 ps of it, and
# the leads that the ECO stage had to correct (lane 0 at -4.3 ps, bank 0 at
# 20.5 ps here) were already at or outside the window's edge. the ECO stage
# reads them again from the extracted wires. since the extraction put every
# SRAM 0 to 7.3 ps later than this estimate, a lead here must be 7 ps above
# the window's low edge, and a retuned one is aimed 5 ps above its middle.
# the nets of removed buffers stay on the estimator's list of stale nets
# until a placement estimate clears it
lassign $macro_clock_window window_low window_high
if {[retune_macro_clocks $macro_neighbors [expr {$macro_clock_early + 5}] [expr {$window_low + 7}] $window_high $clock_delay_buffer]} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    report_macro_clock_leads $macro_neighbors
}

# the first timing with routed wire lengths: routed detours leave small
# drivers on long wires, so slew and capacitance are repaired first. scan_en
# is free here, so that its net, which the detailed router must hold whole
# in every region it crosses, gets a buffer tree if placement left it whole.
unset_case_analysis [get_ports $scan_enable_port]
# routed wires ran 20% over these estimates on the longest nets of run H
# (flops driving 30 fF, 390 ps against the 320 ps limit), so the repair
# leaves that much slew and capacitance in hand
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports $scan_enable_port]
if {$route_setup_passes > 0} {
    repair_timing -setup -setup_margin $route_setup_margin -max_passes $route_setup_passes
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repaired.rpt
check_placement -verbose
global_connect
check_supplies

save_stage 5_1_global_route

estimate_parasitics -global_routing
report_macro_clock_leads $macro_neighbors
stage_reports 5_1_global_route
