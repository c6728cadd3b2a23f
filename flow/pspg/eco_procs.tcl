# procedures of the ECO stage's sessions on the routed database

# the routed database that the timing sessions start from, with its
# extraction beside it: ECO_SOURCE, or the detailed router's 5_route
proc eco_source_stage {} {
    global eco_source
    set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
}

# with both corners loaded the constraints pick the register nearest the mean
# at both, while sign-off, one corner a session, picks the nearest at each;
# a path from or to a port is held to the hold margin plus that register's
# largest distance from a corner's mean
proc reference_offset {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set worst 0.0
    set labels [array names ::clock_arrival::chosen "$name,*"]
    if {![llength $labels]} { stop "no port budget of $clock counts from a reference register" }
    foreach label $labels {
        set rising [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($label) vertices] 0] rise 1]
        dict for {corner time} [dict get $rising $name] {
            set worst [expr {max($worst, abs($time - [dict get $means $corner]) * 1e12)}]
        }
    }
    return $worst
}
# hold by threshold swaps, which keep the wires: on each path under its
# margin the combinational cells go one flavor slower (SLVT to LVT, LVT to
# RVT) where their output keeps setup slack in hand, round by round. hold
# buffers need a routing pass, which on run N's routed database took 75
# minutes for its first iteration alone, for three buffers
# with registers set, a path whose combinational cells have no slower
# flavor left has its launching register moved one flavor slower, which
# slows its clock to output for every path that it starts, or, from a port,
# its capturing register's leaf buffer moved to SLVT; the caller answers for
# setup and hold on the paths of the registers moved
proc hold_by_flavor {margin port_margin setup_guard rounds {registers 0}} {
    set swaps 0
    set slower {SL L L R}
    for {set round 1} {$round <= $rounds} {incr round} {
        set limit [sta::time_sta_ui [expr {max($margin, $port_margin) * 1e-12}]]
        set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $limit]
        # a later timing query frees the path ends, so what is needed of them
        # is read first. a path's pins run from the endpoint back to the
        # clock source
        set paths [lmap path_end $ends {
            set start [get_property $path_end startpoint]
            list [$path_end slack] \
                [expr {[$start is_top_level_port] || [[get_property $path_end endpoint] is_top_level_port]}] \
                [[$path_end path] pins] [expr {[$start is_top_level_port] ? "" : [$start instance]}]
        }]
        set cells {}
        set short 0
        set stuck 0
        foreach entry $paths {
            lassign $entry slack port pins launch
            if {$slack * 1e12 >= ($port ? $port_margin : $margin)} continue
            incr short
            set found 0
            foreach pin $pins {
                if {![$pin is_driver] || [$pin is_top_level_port]} continue
                set inst [$pin instance]
                set master [get_property $inst ref_name]
                if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master]} continue
                if {![regexp {_([A-Z]+)$} $master -> flavor] || ![dict exists $slower $flavor]} continue
                set other [regsub {_[A-Z]+$} $master _[dict get $slower $flavor]]
                if {[get_lib_cells -quiet $other] eq ""} continue
                if {[sta::time_ui_sta [get_property $pin slack_max]] * 1e12 < $setup_guard} continue
                set db_inst [sta::sta_to_db_inst $inst]
                set clock_cell 0
                foreach iterm [$db_inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
                }
                if {$clock_cell} continue
                dict set cells [get_full_name $inst] $other
                set found 1
            }
            # a path from a port has no register to slow: its capturing
            # register's leaf buffer goes to SLVT instead, which brings that
            # register's clock and those of its leaf neighbors earlier
            if {!$found && $registers && $launch eq ""} {
                set leaf [clock_leaf_buffer [sta::sta_to_db_inst [[lindex $pins 0] instance]]]
                if {$leaf ne ""} {
                    set master [[$leaf getMaster] getName]
                    set other [regsub {_[A-Z]+$} $master _SL]
                    if {$other ne $master && [get_lib_cells -quiet $other] ne ""} {
                        dict set cells [$leaf getName] $other
                        set found 1
                    }
                }
            }
            if {!$found && $registers && $launch ne ""} {
                set master [get_property $launch ref_name]
                if {[regexp {^SDF.*_([A-Z]+)$} $master -> flavor] && [dict exists $slower $flavor]} {
                    set other [regsub {_[A-Z]+$} $master _[dict get $slower $flavor]]
                    if {[get_lib_cells -quiet $other] ne ""} {
                        dict set cells [get_full_name $launch] $other
                        set found 1
                    }
                }
            }
            if {!$found} { incr stuck }
        }
        puts [format "eco: hold round %d, %d paths under their margin (%.1f ps, %.1f ps from or to a port), %d cells one flavor slower, %d paths with none left" \
            $round $short $margin $port_margin [dict size $cells] $stuck]
        if {![dict size $cells]} break
        dict for {name other} $cells {
            replace_cell [get_cells $name] [lindex [get_lib_cells $other] 0]
            incr swaps
        }
    }
    return $swaps
}


# the plain clock buffer that drives a register's clock pin, or ""
proc clock_leaf_buffer {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getFirstOutput] eq "NULL"} { return "" }
    set driver [[[$clock getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [string match macro_clock_* [$driver getName]]} { return "" }
    return $driver
}
