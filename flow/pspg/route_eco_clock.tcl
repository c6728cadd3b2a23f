source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/pspg/eco_procs.tcl
source flow/pspg/eco_clock.tcl
# the clock session of the ECO stage, on the routed database and its
# extraction: the clock edits of eco_clock.tcl, whose nets are then routed
# with every other wire held and extracted, so that the timing sessions
# after it read the edited tree from its wires. in run S's trial with these
# edits in the functional session, their nets were estimated from placement
# (the branch buffer's input net from the old extraction, without its new
# branch), and the final database read hold at -7.9 ps on shift paths into
# registers of that buffer's siblings, which the session had read at +1.4 ps
# ECO_SOURCE names the routed database of the round: 5_route, then the
# previous round's
eco_source_stage
open_stage $eco_source

set block [ord::get_db_block]
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
source flow/pspg/rc_layers.tcl
dict for {layer resistance} $top_supply_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use
set_thread_count $threads

# the estimator needs routes in the global router, as in the other sessions
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $global_route_iterations -allow_congestion
estimate_parasitics -placement

# the constraints are read once the wires are, as in the other sessions
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_source.spef }
read_constraints $::env(FUNC_SDC)
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_source.spef }
puts [format "eco clock: routed slack setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_macro_clock_leads $macro_neighbors

set before [eco_snapshot $block]
set clock_insertion_aim 345
set clock_edits [retap_detoured_feeds $macro_neighbors $macro_clock_early $macro_tap_lead [lindex $macro_clock_window 0]]
incr clock_edits [move_detoured_branches 100]
incr clock_edits [move_branch_registers clk 25]
# the registers over the insertion delay, once the edits above are
# estimated; the aim leaves 5 ps of the specification's 350 ps in hand
if {$clock_edits} {
    estimate_parasitics -placement
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_source.spef }
}
incr clock_edits [pull_late_branches clk $clock_insertion_aim 30]
puts "eco clock: $clock_edits clock edits"

if {$clock_edits} {
    estimate_parasitics -placement
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_source.spef }
    puts [format "eco clock: estimated slack after the edits setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    report_macro_clock_leads $macro_neighbors

    # only the moved cells are legalized
    set changed [eco_changed_instances $block $before]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    set changed [eco_changed_instances $block $before]
    set touched [eco_touched_nets $block $before $changed]
    foreach net $touched { odb::dbWire_destroy [$net getWire] }
    puts "eco clock: [dict size $changed] instances changed, [llength $touched] nets to route again"
}
global_connect
check_supplies
save_stage 5_clock_edit
