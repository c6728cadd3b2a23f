source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
open_stage 5_1_global_route

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $threads

detailed_route -output_drc $build_dir/reports/5_route_drc.rpt \
    -droute_end_iter $router_iterations -or_seed 1 -verbose 1

# the kit has no antenna rules; the check runs all the same
check_antennas -report_file $build_dir/reports/5_route_antennas.rpt

save_stage 5_route
