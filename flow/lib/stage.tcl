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
