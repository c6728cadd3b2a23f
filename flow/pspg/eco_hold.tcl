source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/pspg/eco_procs.tcl
source flow/pspg/eco_hold_procs.tcl

# hold margin on the release database, one mode a session: scan shift from
# the release's final database, then the functional mode from its result.
# the release's routed wires stay, with their extraction; a cell that
# changes threshold flavor keeps its wires, and new buffers are placed here
# with their nets unrouted, which the ECO's routing session routes
set mode $::env(ECO_MODE)
set source_stage [dict get {scan_shift 6_final func 7_hold_shift} $mode]
set target_stage [dict get {scan_shift 7_hold_shift func 7_hold_edit} $mode]
set spef $build_dir/6_final.spef

read_three_corners
read_db $build_dir/$source_stage.odb
set block [ord::get_db_block]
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
read_mode $mode $spef

proc slack_line {label} {
    global eco_corners
    set figures [lmap corner $eco_corners {
        format "%s setup %.1f hold %.1f" $corner [worst_slack $corner max] [worst_slack $corner min]
    }]
    puts "eco hold $::mode: $label: [join $figures {, }]"
}
proc reread_wires {} {
    global eco_corners spef
    estimate_parasitics -placement
    foreach corner $eco_corners { read_spef -corner $corner $spef }
}

set port_offset [reference_offset clk]
puts [format "eco hold $mode: the port budgets' reference register lies up to %.1f ps from the mean clock arrival at a corner" $port_offset]
slack_line "start"
set margin [expr {$hold_goal + $eco_hold_goal_margin}]
set start_ends [hold_endpoints $margin]
set counts {}
foreach entry $start_ends { dict incr counts [dict get $entry class] }
puts "eco hold $mode: [llength $start_ends] endpoints under $margin ps ([join [lmap {class count} $counts {string cat $class " " $count}] {, }])"

# threshold swaps first, which keep every wire: the combinational cells of
# a short path one flavor slower where setup keeps 25 ps, else its
# launching register, or from a port the capturing register's leaf buffer.
# the setup swaps below answer for the paths of the registers moved
set before [eco_snapshot $block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set swaps [hold_by_flavor $margin [expr {$margin + $port_offset}] 25 6 1]
if {[dict size [eco_changed_instances $block $before]]} {
    stop "a threshold swap changed an instance's layout"
}
if {$swaps} {
    reread_wires
}
slack_line "after $swaps threshold swaps"

# setup on the paths of moved registers
set setup_swaps [swap_to_margin $eco_setup_margin 15 200]
if {$setup_swaps} {
    reread_wires
}
slack_line "after $setup_swaps setup swaps"

# what the swaps leave gets hold buffers at the capturing end
set hold_buffers 0
if {[sta::worst_slack_cmd min] * 1e12 < $margin} {
    set hold_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold\d+$}]]
    repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent
    set hold_buffers [expr {[llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold\d+$}]] - $hold_before}]
}
slack_line "after $hold_buffers hold buffers"

# new cells go where fill stood, with every cell of the start in place, also
# one whose net a new buffer cut (the first run of this session let the
# legalizer move such a hold buffer, hold4536, which the frozen placement
# rejects); the fill is placed again by the final session
set changed [eco_changed_instances $block $before]
if {[dict size $changed]} {
    remove_fillers
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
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
    puts "eco hold $mode: [dict size $changed] instances changed their layout, [llength $touched] nets lose their wires"
    reread_wires
}
set end_ends [hold_endpoints $margin]
puts "eco hold $mode: [llength $end_ends] endpoints under $margin ps at the end"
foreach entry [lrange [lsort -real -index 0 [lmap entry $end_ends {list [dict get $entry slack] $entry}]] 0 19] {
    set entry [lindex $entry 1]
    puts [format "eco hold $mode:   %6.1f ps %-7s %-8s %s -> %s" [dict get $entry slack] [dict get $entry corner] \
        [dict get $entry class] [dict get $entry start] [dict get $entry end]]
}

# the session's changes by instance, for the run record and the picture
set changes [open $build_dir/reports/${target_stage}_changes.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    if {![dict exists $masters [$inst getName]]} {
        puts $changes "new [$inst getName] $master"
    } elseif {[dict get $masters [$inst getName]] ne $master} {
        puts $changes "swap [$inst getName] [dict get $masters [$inst getName]] $master"
    }
}
close $changes
save_stage $target_stage
