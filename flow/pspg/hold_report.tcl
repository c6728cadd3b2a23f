source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/pspg/eco_hold_procs.tcl

# hold and setup of one mode at SS, TT and FF on a database's extracted
# wires, with the endpoints under the hold goal counted by class
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "$build_dir/$stage.spef"}]
if {![file isfile $spef]} { stop "no extracted parasitics at $spef" }
read_three_corners
read_db $build_dir/$stage.odb
read_mode $mode $spef

set goal $hold_goal
set report_file $build_dir/reports/${stage}_hold_$mode.txt
set report [open $report_file w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}

say "hold and setup of $stage in the $mode mode on [file tail $spef], goal $goal ps"
foreach corner $eco_corners {
    set setup [worst_slack $corner max]
    set hold [worst_slack $corner min]
    say [format "%s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
}
set under [hold_endpoints $goal]
set counts {}
foreach entry $under {
    dict incr counts [dict get $entry class]
}
say "[llength $under] endpoints under $goal ps at some corner"
foreach class [lsort [dict keys $counts]] {
    say "  $class: [dict get $counts $class]"
}
set ranked [lsort -real -index 0 [lmap entry $under {list [dict get $entry slack] $entry}]]
foreach item [lrange $ranked 0 79] {
    set entry [lindex $item 1]
    say [format "  %6.1f ps %-7s %-8s %s -> %s" [dict get $entry slack] [dict get $entry corner] \
        [dict get $entry class] [dict get $entry start] [dict get $entry end]]
}
close $report
