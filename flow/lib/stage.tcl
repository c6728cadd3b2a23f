proc read_physical_libraries {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# slow and fast corners; the macros have one typical view, read into both
proc read_corners {} {
    global macro_libs platform_dir
    source $platform_dir/liberty_suppressions.tcl
    # the fast views lack a few arcs of the slow ones, and the macro views
    # are read once a corner, both of which the timer reports as warnings
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat [cell_libs $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc open_stage {name} {
    global build_dir
    read_corners
    read_db $build_dir/$name.odb
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc stop {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

# a constraint that matches nothing is only a warning in the timer, so any
# warning or error while the file is read stops the flow
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    set problems [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $messages]
    if {[llength $problems]} {
        stop "$sdc: [join $problems {; }]"
    }
}

# unconstrained endpoints, unclocked registers, ports without delays, loops
proc check_constraints {} {
    tee -variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
            -no_output_delay -multiple_clock -loops -generated_clocks
    }
    if {[string trim $report] ne ""} {
        stop "timing setup is incomplete"
    }
}

proc check_supplies {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} result]} {
            stop "power grid of $net: $result"
        }
    }
}

# the clock buffer nearest to a point whose output sees the edge no later
# than a given time, searched through buffers only, so that a macro stays
# behind the clock gates it had. arrivals are kept from the first search,
# because a chain's few added loads hardly move them and each new search
# after an edit costs a timing update.
proc nearest_clock_buffer {root x y latest} {
    set best ""
    set best_distance -1
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [string match macro_clock_* [$inst getName]]} continue
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL"} continue
            lappend nets $output
            if {![info exists ::tap_arrival([$inst getName])]} {
                set ::tap_arrival([$inst getName]) [pin_arrival "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"]
            }
            if {$::tap_arrival([$inst getName]) > $latest} continue
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    return $best
}

# a buffer between a net and some of its loads, which it then drives
proc clock_chain_buffer {master source loads name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    return $net
}

# latest clock arrival at a pin at the slow corner, in ps
proc pin_arrival {name} {
    # the path iterator reads arrivals without searching, so search first
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    set latest 0
    dict for {clock corners} $times {
        if {[dict exists $corners slow]} { set latest [expr {max($latest, [dict get $corners slow] * 1e12)}] }
    }
    return $latest
}

# each macro's clock pins go back on their own clock, through the nearest
# buffer of its tree and a local chain of delay buffers, so that they see the
# edge a set time before the nearest registers of the same unit. the tap
# leads that time by a margin that the chain's feed and wire take up.
# each chain starts with a feed buffer beside its tap, which drives the long
# wire to the macro, so that the tap sees one input pin and the registers
# below it keep their arrival. every macro then gets one buffer beside it,
# then a second, whose step sets how many more follow; each round costs one
# timing update.
proc hang_macro_clocks {macro_clocks early neighbors buffer feed tap_lead halo} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set registers {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {![dict exists $corners slow]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            lappend registers [list [$inst getName] {*}[$inst getLocation] [expr {[dict get $corners slow] * 1e12}]]
        }
    }

    set macros {}
    dict for {key net} $macro_clocks {
        lassign $key name term
        dict lappend macros $name [list $term $net]
    }
    set chains {}
    dict for {name terms} $macros {
        set inst [$block findInst $name]
        set box [[$inst findITerm [lindex $terms 0 0]] getBBox]
        set pin_x [$box xMin]
        set pin_y [$box yMin]

        # neighbors: the registers of the same unit nearest to the clock pin
        regexp {^(g_\w+\\\[\d+\\\]\.)?u_[a-z]+} $name unit
        set candidates {}
        foreach register $registers {
            lassign $register register_name x y arrival
            if {[string first "$unit." $register_name] != 0} continue
            lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $arrival]
        }
        if {![llength $candidates]} { stop "$name: no registers of $unit among [llength $registers] with a clock arrival" }
        set nearest [lrange [lsort -integer -index 0 $candidates] 0 [expr {$neighbors - 1}]]
        set arrivals [lmap entry $nearest {lindex $entry 1}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

        set tap [nearest_clock_buffer [lindex $terms 0 1] $pin_x $pin_y [expr {$mean - $early - $tap_lead}]]

        # the chain stands in the row beside the pin, outside the keep-out
        set outline [$inst getBBox]
        set offset [dbu [expr {$halo + 1.0}]]
        set chain_x [expr {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x ? [$outline xMin] - $offset : [$outline xMax] + $offset}]
        set net [expr {$tap eq "" ? [lindex $terms 0 1] : [[$tap getFirstOutput] getNet]}]
        set pins [lmap entry $terms {$inst findITerm [lindex $entry 0]}]
        foreach pin $pins { $pin connect $net }
        lassign [expr {$tap eq "" ? [list $chain_x $pin_y] : [$tap getLocation]}] feed_x feed_y
        set net [clock_chain_buffer $feed $net $pins macro_clock_[$inst getId]_feed $feed_x $feed_y]
        set net [clock_chain_buffer $buffer $net $pins macro_clock_[$inst getId]_0 $chain_x $pin_y]
        dict set chains $name [dict create pins $pins net $net count 1 x $chain_x y $pin_y id [$inst getId] \
            first "[$inst getName]/[lindex $terms 0 0]" target [expr {$mean - $early}] mean $mean \
            reach [microns [lindex $nearest end 0]] tap [expr {$tap eq "" ? "the root" : [$tap getName]}] arrivals {}]
    }

    foreach round {first second last} {
        estimate_parasitics -placement
        dict for {name chain} $chains {
            set arrival [pin_arrival [dict get $chain first]]
            dict set chains $name arrivals [concat [dict get $chains $name arrivals] $arrival]
            set more 0
            if {$round eq "first" && $arrival < [dict get $chain target] - 8} {
                set more 1
            } elseif {$round eq "second" && [dict get $chain count] == 2} {
                lassign [lrange [dict get $chains $name arrivals] end-1 end] before after
                set step [expr {max($after - $before, 1.0)}]
                set more [expr {max(0, int(round(([dict get $chain target] - $after) / $step)))}]
            }
            for {set index 0} {$index < $more} {incr index} {
                set count [dict get $chains $name count]
                dict set chains $name net [clock_chain_buffer $buffer [dict get $chains $name net] [dict get $chain pins] \
                    macro_clock_[dict get $chain id]_$count [dict get $chain x] [dict get $chain y]]
                dict set chains $name count [expr {$count + 1}]
            }
        }
    }
    dict for {name chain} $chains {
        puts [format "clock: %s at %.1f ps through %s and %d buffers; its %d nearest registers (within %.0f um) at %.1f ps on average" \
            $name [lindex [dict get $chain arrivals] end] [dict get $chain tap] [dict get $chain count] $neighbors \
            [dict get $chain reach] [dict get $chain mean]]
    }
}

# delay buffers at a clock's root until its mean register arrival reaches
# the reference clock's at the slow corner. the first buffer also takes the
# wire to the tree's root, so the step of the second sets how many follow.
proc balance_clock {clock reference buffer} {
    set target [mean_clock_arrival $reference slow]
    set arrivals [list [mean_clock_arrival $clock slow]]
    set step 0
    while {[lindex $arrivals end] < $target - 5 && $step < 24} {
        if {$step < 2} {
            set count 1
        } else {
            set delay [expr {[lindex $arrivals 2] - [lindex $arrivals 1]}]
            set count [expr {$delay > 1 ? max(1, int(round(($target - [lindex $arrivals end]) / $delay))) : 1}]
        }
        for {set index 0} {$index < $count} {incr index} {
            set net [[[ord::get_db_block] findBTerm $clock] getNet]
            set root ""
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { set root [$iterm getInst] } }
            lassign [$root getLocation] x y
            insert_buffer -net [$net getName] -buffer_cell $buffer \
                -buffer_name ${clock}_delay_$step -net_name ${clock}_delay_net_$step \
                -location [list [microns $x] [microns $y]]
            incr step
        }
        estimate_parasitics -placement
        lappend arrivals [mean_clock_arrival $clock slow]
    }
    puts [format "clock: %s mean arrival %.1f ps after %d delay buffers, %s %.1f ps" $clock [lindex $arrivals end] $step $reference $target]
}

proc stage_reports {stage} {
    global build_dir
    set report $build_dir/reports/${stage}_timing.txt
    file delete $report
    foreach command {
        {report_worst_slack -max -digits 1}
        {report_tns -max -digits 1}
        {report_worst_slack -min -digits 1}
        {report_tns -min -digits 1}
        {report_design_area}
        {report_clock_skew -digits 1}
        {report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end}
        {report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end}
        {report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1}
    } {
        tee -file $report -append $command
    }
}
