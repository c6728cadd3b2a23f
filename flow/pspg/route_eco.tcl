source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/pspg/eco_procs.tcl
source flow/pspg/eco_clock.tcl
# the routed database after the scan-shift session's threshold swaps, which
# kept every wire, so that the extraction of the routed database holds.
# ECO_SOURCE names that routed database: 5_clock, the clock session's
eco_source_stage
open_stage 5_eco_shift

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

# the repair estimates the nets it changes from their placement; every other
# net keeps its extracted parasitics. the global router must hold routes,
# since without them the first cell swap crashes in its callback
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $global_route_iterations -allow_congestion
estimate_parasitics -placement

# timing from the routed wires, extracted in a session of its own. the
# constraints are read once the wires are, as sign-off reads them: the port
# budgets count from the register nearest the mean clock arrival, which the
# constraints pick as they are read. read before the parasitics, they picked
# it from arrivals without wires, and on run N this stage read hold on two
# scan-input paths at +1.2 ps where sign-off read -4.0 ps. the extracted
# wires are read again after the constraints' loads
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_source.spef }
read_constraints $::env(FUNC_SDC)
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_source.spef }

set port_offset [reference_offset clk]
puts [format "eco: the port budgets' reference register lies up to %.1f ps from the mean clock arrival at a corner" $port_offset]
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco: routed slack setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# what each instance is and where, to find the nets that the edits touch,
# and which nets hold wires
set before [eco_snapshot $block]
set wired {}
set unwired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wired [$net getName] 1
    } elseif {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] >= 2} {
        incr unwired
    }
}
# the scan-shift session's hold buffers come placed, with their nets unrouted
puts "eco: $unwired signal nets with two or more pins and no wire"

# slew from the extracted wires. a net that misses the limit after the
# repair at global routing gets an SLVT driver, then a stronger driver of the
# same function and flavor, or an x4 buffer beside a driver that is already
# the strongest of its kind, in at most three rounds. the nets of every
# resized or new cell are routed again with the other edits
set extracted_spef [list slow $build_dir/$eco_source.spef fast $build_dir/$eco_source.spef]
# the limit is Liberty's 320 ps. after run L's ECO, sign-off found three pins
# at 324.9 to 328.1 ps that this check had not seen (its own extraction and
# the ECO's new wires), so the stage holds slew to 3% less
set_max_transition $eco_slew_limit [current_design]
set slew_buffers 0
for {set round 1} {$round <= 3} {incr round} {
    # capacitance too: run T's first sign-off found one driver 0.37 fF over
    # Liberty's 23.04 fF limit (_294288_, an OR gate's output). the report's
    # -violators lists no capacitance violator at all (on run U's 5_eco_1
    # extraction it listed none, where -max_count listed that pin at -0.48
    # fF), so the worst pins of each check are listed and the violated ones
    # taken
    tee -quiet -variable slew_report {report_check_types -max_slew -max_capacitance -max_count 1000 -no_line_splits}
    set pins [regexp -all -inline -line {^\S+(?=\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$)} $slew_report]
    set slow_nets {}
    foreach pin $pins {
        set net NULL
        if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
            if {$inst ne "NULL"} { set net [[$inst findITerm $term_name] getNet] }
        } else {
            set bterm [$block findBTerm $pin]
            if {$bterm ne "NULL"} { set net [$bterm getNet] }
        }
        if {$net eq "NULL"} { stop "slew repair: $pin is neither a pin nor a port" }
        if {[$net getFirstOutput] ne "NULL"} { dict set slow_nets [$net getName] 1 }
    }
    puts "eco: slew round $round, [llength $pins] pins over the limit on [dict size $slow_nets] nets"
    if {![dict size $slow_nets]} break

    # an SLVT driver first, which keeps the wires; a stronger one in the
    # next round if that was not enough
    set stronger {}
    set buffered {}
    set faster 0
    foreach net_name [dict keys $slow_nets] {
        set inst [[[$block findNet $net_name] getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        set other [regsub {_[A-Z]+$} $master _SL]
        if {$other ne $master && [get_lib_cells -quiet $other] ne ""} {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $other] 0]
            incr faster
            continue
        }
        if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_([A-Z]+)$} $master -> base strength flavor]} {
            stop "slew repair: no drive strength in the name of $master"
        }
        set current [string map {p . f {}} [regsub {^p} $strength {0p}]]
        set best ""
        foreach lib_cell [get_lib_cells ${base}x*_ASAP7_75t_$flavor] {
            set candidate [get_name $lib_cell]
            if {![regexp "^[string map {. \\.} $base]x(p?\[0-9\]+(?:p\[0-9\]+)?f?)_ASAP7_75t_$flavor\$" $candidate -> other]} continue
            set value [string map {p . f {}} [regsub {^p} $other {0p}]]
            set barred 0
            foreach pattern $dont_use {
                if {[string match $pattern $candidate] && ![string match $pattern $master]} { set barred 1 }
            }
            if {$barred || $value <= $current} continue
            if {$best eq "" || $value < $best_value} { set best $candidate; set best_value $value }
        }
        if {$best ne ""} {
            dict set stronger [$inst getName] $best
        } else {
            dict set buffered $net_name BUFx4_ASAP7_75t_$flavor
        }
    }

    # buffers first, since the estimator takes no new cell after a swap
    dict for {net_name buffer} $buffered {
        incr slew_buffers
        insert_buffer -buffer_cell [lindex [get_lib_cells $buffer] 0] -net [get_nets $net_name] \
            -buffer_name eco_slew_buffer_$slew_buffers -net_name eco_slew_net_$slew_buffers
    }
    dict for {inst_name master} $stronger {
        replace_cell [get_cells $inst_name] [lindex [get_lib_cells $master] 0]
    }
    puts "eco: slew round $round, $faster drivers to SLVT, [dict size $stronger] made stronger, [dict size $buffered] buffers added"
    estimate_parasitics -placement
    foreach {corner spef} $extracted_spef { read_spef -corner $corner $spef }
}

# the core clock's skew over its registers and SRAM clock pins at the slow
# corner, which the specification holds to 80 ps: run N's final database read
# 80.6 ps, between a merger register on a short branch (earliest) and a
# manager register on a long one (latest). the leaf buffers of the registers
# at the extremes change threshold flavor, which keeps every wire: RVT holds
# the earliest back, SLVT brings the latest forward, on the side that needs
# fewer buffers. the SRAM pins lead by design, and their chains are not
# touched here.
proc clock_sink_arrivals {clock} {
    global macro_clock_pins
    set block [ord::get_db_block]
    set arrivals {}
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} { stop "skew: no register on $clock has an arrival" }
    dict for {pin corners} [dict get $all $clock] {
        if {[dict exists $corners slow]} { dict set arrivals $pin [expr {[dict get $corners slow] * 1e12}] }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term $macro_clock_pins {
            set iterm [$inst findITerm $term]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins "[$inst getName]/$term"]
            dict set arrivals $pin [pin_arrival "[$inst getName]/$term"]
        }
    }
    return $arrivals
}

# the clock buffer that drives a sink, or "" for an SRAM chain's driver, a
# clock gate or anything else
proc leaf_buffer {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return "" }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [string match macro_clock_* [$driver getName]]} { return "" }
    return $driver
}

proc trim_clock_skew {clock aim insertion rounds} {
    set swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set arrivals [clock_sink_arrivals $clock]
        set ranked [lsort -real -stride 2 -index 1 $arrivals]
        set first [lindex $ranked 1]
        set last [lindex $ranked end]
        set skew [expr {$last - $first}]
        puts [format "eco: %s skew %.1f ps and insertion delay %.1f ps at the slow corner (earliest %s, latest %s), aims %.1f and %.1f ps" \
            $clock $skew $last [get_full_name [lindex $ranked 0]] [get_full_name [lindex $ranked end-1]] $aim $insertion]
        if {$skew <= $aim && $last <= $insertion} break
        # leaf buffers of the sinks too early for the latest, and of those too
        # late for the earliest; a side with a sink that hangs on no plain
        # buffer, or on one that has no slower (faster) flavor, is passed over
        set sides {}
        foreach side {early late} flavor {R SL} {
            set buffers {}
            set stuck 0
            dict for {pin time} $arrivals {
                if {$side eq "early" ? ($time >= $last - $aim || $last > $insertion) : $time <= min($first + $aim, $insertion)} continue
                set driver [leaf_buffer $pin]
                if {$driver eq ""} { set stuck 1; break }
                set master [[$driver getMaster] getName]
                set other [regsub {_[A-Z]+$} $master _$flavor]
                if {$other eq $master || [get_lib_cells -quiet $other] eq ""} {
                    # a late leaf that is already SLVT leaves the others to change
                    if {$side eq "late"} continue
                    set stuck 1
                    break
                }
                dict set buffers $driver $other
            }
            if {!$stuck && [dict size $buffers]} { dict set sides $side $buffers }
        }
        if {![dict size $sides]} {
            puts "eco: no leaf buffer at either end of the $clock tree can change its flavor"
            break
        }
        set side [lindex [lsort -integer -index 1 [lmap {side buffers} $sides {list $side [dict size $buffers]}]] 0 0]
        dict for {driver other} [dict get $sides $side] {
            replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells $other] 0]
            incr swaps
        }
        puts "eco: skew round $round, [dict size [dict get $sides $side]] leaf buffers of the $side sinks to [expr {$side eq "early" ? "RVT" : "SLVT"}]"
    }
    return $swaps
}
set skew_aim 74
# the latest register against the specification's insertion delay of
# 350 ps, with the same margin; an early side that would only slow the
# others is not taken while the latest is over it
set insertion_aim 345
if {[trim_clock_skew clk $skew_aim $insertion_aim 4]} {
    estimate_parasitics -placement
    foreach {corner spef} $extracted_spef { read_spef -corner $corner $spef }
}

# registers still over the insertion aim: round by round, the lowest buffer
# above each one's leaf that is not yet SLVT goes to SLVT, up to the clock
# gates and below the tree's trunk (buffers whose output sees the edge
# before a floor time), which keeps every wire. in run S's first round of
# clock edits 821 registers of clk stood over 345 ps, behind the register
# tree's level 4 and 5 buffers west and south of the bank cluster
proc pull_late_registers {clock aim rounds floor extracted_spef} {
    set swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set buffers {}
        set late 0
        set latest 0
        dict for {pin time} [clock_sink_arrivals $clock] {
            set latest [expr {max($latest, $time)}]
            if {$time <= $aim} continue
            incr late
            set inst [leaf_buffer $pin]
            while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]] && ![string match macro_clock_* [$inst getName]]} {
                set master [[$inst getMaster] getName]
                if {[pin_arrival "[$inst getName]/Y"] < $floor} break
                set other [regsub {_[A-Z]+$} $master _SL]
                if {$other ne $master && [get_lib_cells -quiet $other] ne ""} {
                    dict set buffers [$inst getName] $other
                    break
                }
                set inst [input_driver $inst]
            }
        }
        puts [format "eco: %s round %d, %d registers over %.1f ps (latest %.1f ps), %d buffers above them to SLVT" \
            $clock $round $late $aim $latest [dict size $buffers]]
        if {![dict size $buffers]} break
        dict for {name other} $buffers {
            replace_cell [get_cells $name] [lindex [get_lib_cells $other] 0]
            incr swaps
        }
        estimate_parasitics -placement
        foreach {corner spef} $extracted_spef { read_spef -corner $corner $spef }
    }
    return $swaps
}
pull_late_registers clk $insertion_aim 4 200 $extracted_spef

# the SRAM clock leads, once the trims above have set their neighbors' arrivals:
# in run S's first try of the clock edits the leads were set before the trims,
# which then brought bank 7's neighbors forward to 14.5 ps ahead of it
# SRAM clock leads from the extracted wires, first by the threshold flavor
# of the chain's cells, which keeps every wire: SLVT to bring the pin
# earlier, RVT to hold it back. in run M the extraction put banks 4 and 5
# 12.5 and 9.6 ps behind the global-route estimate, and the buffer that the
# ECO removed from each cost a routing pass of 80 minutes.
set lead_aim_low [expr {[lindex $macro_clock_window 0] + 5}]
set lead_aim_high [expr {[lindex $macro_clock_window 1] - 5}]
set flavor_swaps 0
dict for {name entry} [macro_clock_leads $macro_neighbors] {
    set lead [dict get $entry lead]
    # a lead within 2 ps of the window's edges is taken in too, since the
    # routing of this stage's other changes moves the neighbors a little
    if {$lead >= [lindex $macro_clock_window 0] + 2 && $lead <= [lindex $macro_clock_window 1] - 2} continue
    set flavor [expr {$lead < [lindex $macro_clock_window 0] + 2 ? "SL" : "R"}]
    set id ""
    foreach iterm [[dict get $entry net] getITerms] {
        if {[$iterm isOutputSignal]} { regexp {^macro_clock_(\d+)_0$} [[$iterm getInst] getName] -> id }
    }
    if {$id eq ""} { stop "$name: its clock pins do not hang on its chain's driver" }

    # driver and delay buffers first, from the SRAM back, then the feed
    set chain {}
    set inst [$block findInst macro_clock_${id}_0]
    while {$inst ne "NULL" && [regexp "^macro_clock_${id}_" [$inst getName]]} {
        lappend chain $inst
        set source [[[$inst findITerm A] getNet] getFirstOutput]
        set inst [expr {$source eq "NULL" ? "NULL" : [$source getInst]}]
    }
    # the neighbors keep their arrival, so only the SRAM's pin is read again
    set pin "$name/[[[lindex [dict get $entry pins] 0] getMTerm] getName]"
    set swapped 0
    foreach inst $chain {
        if {$lead >= $lead_aim_low && $lead <= $lead_aim_high} break
        set master [[$inst getMaster] getName]
        set other [regsub {_[A-Z]+$} $master _$flavor]
        if {$other eq $master || [get_lib_cells -quiet $other] eq ""} continue
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $other] 0]
        incr swapped
        set lead [expr {[dict get $entry mean] - [pin_arrival $pin]}]
    }
    incr flavor_swaps $swapped
    puts [format "clock: %s leads its registers by %.1f ps (window %s to %s) after %d of its %d chain cells went to %s" \
        $name $lead {*}$macro_clock_window $swapped [llength $chain] $flavor]
}

if {$flavor_swaps} {
    estimate_parasitics -placement
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_source.spef }
}

# a lead that the flavors cannot bring into the window gets delay buffers
# or loses some. the nets of removed buffers stay on the estimator's list
# of stale nets until a placement estimate clears it, and the extracted
# wires are then read again
if {[retune_macro_clocks $macro_neighbors $macro_clock_early {*}$macro_clock_window $clock_delay_buffer]} {
    estimate_parasitics -placement
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_source.spef }
}


# setup by threshold swaps of our own. the combinational cells of the worst
# path go to SLVT where their output keeps hold slack in hand, path by
# path, until the margin holds or a path has nothing left to swap.
# repair_timing's own swaps left the swapped cells' nets without their
# wires (45 nets of run M's routed database, which sign-off's lvs found
# open), and swapping every cell of a path took hold from -2.3 to -10.3 ps
proc swap_to_margin {margin hold_guard limit} {
    set swaps 0
    for {set pass 0} {$pass < $limit} {incr pass} {
        if {[sta::worst_slack_cmd max] * 1e12 >= $margin} break
        set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
        set cells {}
        foreach pin [[$path_end path] pins] {
            if {![$pin is_driver] || [$pin is_top_level_port]} continue
            set name [get_full_name [$pin instance]]
            set master [get_property [$pin instance] ref_name]
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master] || [string match *_SL $master]} continue
            set other [regsub {_[A-Z]+$} $master _SL]
            if {[get_lib_cells -quiet $other] eq ""} continue
            if {[sta::time_ui_sta [get_property $pin slack_min]] * 1e12 < $hold_guard} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set clock_cell 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
            }
            if {$clock_cell} continue
            lappend cells $name $other
        }
        if {![llength $cells]} break
        foreach {name other} $cells {
            replace_cell [get_cells $name] [lindex [get_lib_cells $other] 0]
            incr swaps
        }
    }
    puts [format "eco: %d cells to SLVT on %d paths, setup %.1f ps, hold %.1f ps" $swaps $pass \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    return $swaps
}

# setup by threshold swaps first, since a cell that changes flavor keeps
# its wires: on run M's routed database 37 swaps on 3 paths took setup from
# -6.1 to +7.0 ps and left hold as it was. sizing follows only where swaps
# leave a miss; buffering, buffer removal and cloning would build their nets
# from the rebuilt guides, whose trees miss pins (RSZ-0074)
set swap_hold_guard 15
swap_to_margin $eco_setup_margin $swap_hold_guard 200

# the swapped cells' nets stand stale in the estimator, which then refuses
# repair_timing (EST-0104) until a placement estimate clears them and the
# extracted wires are read again
estimate_parasitics -placement
foreach {corner spef} $extracted_spef { read_spef -corner $corner $spef }
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0 -max_passes $eco_setup_passes -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
}
# hold in the functional mode, with the scan enable at 0 as sign-off reads
# that mode; the scan-shift session has held the shift paths in their own
# mode. (with the enable left free, as at global routing, run O's fifth ECO
# attempt put a hold buffer on a shift path at +1.3 ps, which the shift
# session had read above its margin.) first by threshold swaps, then by
# buffers where those leave a miss; the buffers need a routing pass
set hold_setup_guard 25
# the hold margin on the extracted wires. setup.tcl's 5 ps was a guess; the
# figures since: this stage read run M's ECO result at +1.7 ps where sign-off
# read +1.6 ps, and the scan-shift session read run N's routing at -4.2 ps
# where sign-off read -4.0 ps; each hold buffer costs a routing pass of the
# whole die, and run O's
# first routing pass for 8 buffers broke clk_axi's port net (DRT-0206).
# 1 ps is held, as in the shift session: with 2 ps run O's sixth attempt
# put a hold buffer on the one path left at +1.3 ps (a scan input pin that
# the functional mode times too), and with it a routing pass
set eco_hold_margin 1
# a path whose logic has no slower flavor left slows its launching register
# or, from a port, speeds its capturing register's leaf, and the setup swaps
# below answer for the paths of the registers moved (in run O's fourth ECO
# attempt two such paths would otherwise have taken hold buffers, and with
# them a routing pass)
if {[hold_by_flavor $eco_hold_margin [expr {$eco_hold_margin + $port_offset}] $hold_setup_guard 6 1]} {
    estimate_parasitics -placement
    foreach {corner spef} $extracted_spef { read_spef -corner $corner $spef }
    puts [format "eco: after the hold swaps setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
set hold_buffers [expr {[sta::worst_slack_cmd min] * 1e12 < $eco_hold_margin}]
if {$hold_buffers} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}
swap_to_margin $eco_setup_margin $swap_hold_guard 200
puts [format "eco: repaired slack setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# a net that lost its wire in a repair is routed again as well
set lost 0
dict for {name flag} $wired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} { incr lost }
}
set changed [eco_changed_instances $block $before]
puts "eco: [dict size $changed] instances changed their layout, $lost nets lost their wires"
if {[dict size $changed] || $lost || $unwired} {
    # only new and resized cells move while they are legalized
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

    # the detailed router keeps every wire it finds, so the touched nets lose theirs
    set changed [eco_changed_instances $block $before]
    set touched [eco_touched_nets $block $before $changed]
    foreach net $touched { odb::dbWire_destroy [$net getWire] }
    puts "eco: [dict size $changed] instances changed, [llength $touched] nets to route again"
    # the nets without a wire are routed in a session of its own
    # (route_eco_hold.py), with every other wire held. run S's in-place
    # routing of 225 nets here, which loaded every routed net into the
    # router's clips, was killed for want of memory at 49 GB on 8 threads,
    # and on 4 threads its first iteration took 23 minutes and left 552
    # violations; the hold-margin ECO's pass, which holds the other wires,
    # routed its nets at 5.6 GB in run R
}
global_connect
check_supplies
save_stage 5_eco_edit
