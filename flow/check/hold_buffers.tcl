source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }

file mkdir $build_dir/reports
set report [open $build_dir/reports/hold_buffers.txt w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}
proc refuse {text} {
    global report
    say "hold-buffer check cannot run: $text"
    close $report
    exit 1
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file isfile $database]} {
    refuse "no database at '$database'"
}
read_db $database
set block [ord::get_db_block]
say "hold-buffer area"
say "database: $database"

# hold repair runs once the tree is built, and the clock port then drives
# root buffers alone
set clock_net [[$block findBTerm clk] getNet]
set loads [lmap iterm [$clock_net getITerms] { [$iterm getInst] getMaster }]
if {![llength $loads] || [llength [lsearch -all -inline -not -regexp [lmap master $loads {$master getName}] {^BUF}]]} {
    refuse "no clock tree: the net of port clk drives more than root buffers"
}

# repair_timing names its hold buffers hold1, hold2 and so on. Fill, decap
# and tap cells are left out of the standard-cell area, because they only
# fill rows and their area follows the free space.
set cell_area 0.0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters [$master getName]
    }
}
if {$cell_area == 0} {
    refuse "no standard cell in the database"
}

say [format "standard-cell area: %.1f um2 (macros, fill, decap and tap cells left out)" $cell_area]
say "hold buffers by master:"
if {![dict size $hold_masters]} {
    say "  none"
}
foreach master [lsort [dict keys $hold_masters]] {
    say [format "  %-28s %7d" $master [dict get $hold_masters $master]]
}
set share [expr {$hold_area / $cell_area}]
say [format "hold buffers: %d, %.1f um2, %.2f%% of the standard-cell area (limit 10%%)" \
    [tcl::mathop::+ 0 {*}[dict values $hold_masters]] $hold_area [expr {100 * $share}]]

if {$share >= 0.10} {
    say "MISS: hold buffers take 10% of the standard-cell area or more"
    close $report
    exit 1
}
say "hold-buffer check: passed"
close $report
