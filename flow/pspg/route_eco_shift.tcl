source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/pspg/eco_procs.tcl
eco_source_stage
open_stage $eco_source

# hold in scan shift, the mode that the other sessions of the flow never
# load: sign-off read run N's ECO result at -4.0 ps in this mode, on the
# paths from scan_in[10] and scan_in[1] to the first register of their
# chains, which the ECO session, in the functional mode with the scan enable
# left free, had read at +1.2 ps. the cells of each path under its margin go
# one threshold flavor slower, which keeps every wire, and what the swaps
# leave gets hold buffers, whose nets the ECO session routes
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

# a cell swap needs routes in the global router, or its callback crashes
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $global_route_iterations -allow_congestion
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_source.spef }

# the clock gates' test pins stay unknown to the timer, as in the views: held
# at 1 they leave the registers behind the gates without a rising clock edge
set_logic_dc [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
suppress_message STA 1521
read_constraints constraints/${design}_scan_shift.sdc
unsuppress_message STA 1521
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_source.spef }

set port_offset [reference_offset clk]
puts [format "eco shift: the port budgets' reference register lies up to %.1f ps from the mean clock arrival at a corner" $port_offset]
puts [format "eco shift: routed slack setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# the margin of this mode: on run N's routed database (the same as run O's)
# this session read the worst shift hold at -4.2 ps where sign-off read
# -4.0 ps and the scan-shift view -4.6 ps, so its figure stands within a
# fraction of a picosecond of sign-off's, and 1 ps is held. (2 ps in run O's
# third ECO attempt left one path at +1.3 ps for a hold buffer, and its
# routing pass broke clk_axi's port net in the router's third iteration,
# DRT-0206, as in the second attempt; the router's failure is open.) setup in this
# mode has the 10 ns shift period; the functional session that follows
# answers for setup on the paths of registers slowed here
set shift_hold_margin 1
set before [eco_snapshot $block]
set swaps [hold_by_flavor $shift_hold_margin [expr {$shift_hold_margin + $port_offset}] 25 6 1]
if {[dict size [eco_changed_instances $block $before]]} {
    stop "a threshold swap changed an instance's layout"
}
if {$swaps} {
    estimate_parasitics -placement
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_source.spef }
}
puts [format "eco shift: %d threshold swaps, slack setup %.1f ps, hold %.1f ps" $swaps \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# what the swaps leave gets hold buffers in this mode. they are legalized
# here, with every other cell in place, and their nets lose their wires, so
# that the ECO session's router routes them with its own edits
if {[sta::worst_slack_cmd min] * 1e12 < $shift_hold_margin} {
    repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $hold_buffer_percent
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
    puts "eco shift: [dict size $changed] instances changed, [llength $touched] nets to route again"
    puts [format "eco shift: after the hold buffers slack setup %.1f ps, hold %.1f ps" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
report_checks -path_delay min -format end -group_path_count 10
save_stage 5_eco_shift
