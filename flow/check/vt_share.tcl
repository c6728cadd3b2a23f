source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }

file mkdir $build_dir/reports
set report [open $build_dir/reports/vt_share.txt w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}
proc refuse {text} {
    global report
    say "threshold-voltage check cannot run: $text"
    close $report
    exit 1
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file isfile $database]} {
    refuse "no database at '$database'"
}
read_db $database
set block [ord::get_db_block]
say "threshold-voltage share"
say "database: $database"

# count by flavor; fill, decap and tap cells are left out, because they
# only fill rows and their number follows the free area, not the logic
set counts {L 0 R 0 SL 0}
set areas {L 0.0 R 0.0 SL 0.0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {![regexp {_(L|R|SL)$} [$master getName] -> flavor]} {
        dict incr unknown [$master getName]
        continue
    }
    dict incr counts $flavor
    dict set areas $flavor [expr {[dict get $areas $flavor] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    refuse "no standard cell in the database"
}
if {[dict size $unknown]} {
    refuse "masters without a flavor suffix: [dict keys $unknown]"
}
set total_area [tcl::mathop::+ {*}[dict values $areas]]

say [format "%-8s %9s %8s %12s %8s" flavor cells share "area (um2)" share]
foreach {flavor name} {L LVT R RVT SL SLVT} {
    set count [dict get $counts $flavor]
    set area [dict get $areas $flavor]
    say [format "%-8s %9d %7.2f%% %12.1f %7.2f%%" $name $count [expr {100.0 * $count / $total}] \
        $area [expr {100.0 * $area / $total_area}]]
}
say [format "%-8s %9d %8s %12.1f" total $total "" $total_area]
say "fill, decap and tap cells are not counted"

set share [expr {double([dict get $counts SL]) / $total}]
if {$share > 0.25} {
    say [format "MISS: SLVT share %.2f%% of standard cells is over 25%%" [expr {100 * $share}]]
    close $report
    exit 1
}
say [format "threshold-voltage check: passed, SLVT %.2f%% of standard cells (limit 25%%)" [expr {100 * $share}]]
close $report
