# procedures of the hold-margin ECO and its reports

# sign-off judges hold at SS, TT and FF, so these sessions load all three;
# no clock of the design is generated, so no latency mixes corners
set eco_corners {slow typical fast}

# the goal of the ECO's own sign-off configuration, and the margin that its
# sessions hold on their own extraction. on the release database the final
# stage read hold at +1.2 ps where sign-off read +1.4 ps
set hold_goal 6
set eco_hold_goal_margin 1

proc read_three_corners {} {
    global macro_libs platform_dir all_flavors eco_corners
    source $platform_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners {*}$eco_corners
    foreach corner $eco_corners {
        foreach lib [concat [cell_libs $corner $all_flavors] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# the mode's constraints between two reads of the extracted wires, as the
# final stage reads them; in scan shift the clock gates' test pins stay
# unknown to the timer, as in the release's shift session
proc read_mode {mode spef} {
    global eco_corners design
    foreach corner $eco_corners { read_spef -corner $corner $spef }
    set ::clock_tree_built 1
    if {$mode eq "scan_shift"} {
        set_logic_dc [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
        suppress_message STA 1521
        read_constraints constraints/${design}_scan_shift.sdc
        unsuppress_message STA 1521
    } else {
        read_constraints constraints/${design}_func.sdc
    }
    foreach corner $eco_corners { read_spef -corner $corner $spef }
}

# worst slack of a corner in ps
proc worst_slack {corner side} {
    set path_ends [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path_end $path_ends {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { stop "no $side path at the $corner corner" }
    return $worst
}

# the class of a hold path: a scan stitch into a scan input pin, a path to
# an output port, to an SRAM pin, from an input port, or between registers
proc hold_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[$end is_top_level_port]} { return output }
    if {[get_property $end lib_pin_name] eq "SI"} { return stitch }
    if {[[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} { return sram }
    if {[$start is_top_level_port]} { return input }
    return register
}

# every endpoint under a hold slack at some corner, with its worst corner,
# as dicts of end, start, class, corner and slack in ps
proc hold_endpoints {limit} {
    global eco_corners
    set found {}
    foreach corner $eco_corners {
        set path_ends [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$limit * 1e-12}]]]
        foreach path_end $path_ends {
            set end [get_full_name [get_property $path_end endpoint]]
            set slack [expr {[$path_end slack] * 1e12}]
            if {[dict exists $found $end] && [dict get $found $end slack] <= $slack} continue
            dict set found $end [dict create end $end start [get_full_name [get_property $path_end startpoint]] \
                class [hold_class $path_end] corner $corner slack $slack]
        }
    }
    return [dict values $found]
}

# setup by threshold swaps: the combinational cells of the worst path go to
# SLVT where their output keeps hold slack in hand, path by path, until the
# margin holds or a path has nothing left to swap. the release's ECO session
# holds the same procedure, which stays as it is with the release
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
