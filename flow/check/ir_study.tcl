# static drop study on a placed or routed database: each instance draws the
# power that a sign-off run's power table gives it (power/instances.tsv, in
# watts), each macro the specification's estimate on top (as sign-off adds
# it), and each supply net is fed over its block pins on M9. with IR_GRID
# the grid is first removed and rebuilt from that file of grid definitions
# (a variant of flow/pspg/pdn_grid.tcl), so that a grid can be judged before
# a run is built with it. this is a design study: sign-off's ir check is the
# judgment. writes, for each net, the worst drop and the drop by 20 um tile
# to $build_dir/reports/ir_study_NET.txt
#   IR_DB      database to read
#   IR_POWER   power table of a sign-off run
#   IR_GRID    optional grid definitions to rebuild the grid from
#   IR_TAG     optional name of the study, default "as built"
#   IR_NETS    optional list of supply nets, default VDD VSS
source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
# no Liberty is read: with it, the solver put about 250 mV of drop on every
# standard-cell rail of run L, with the same figures of power
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tag [expr {[info exists ::env(IR_TAG)] ? $::env(IR_TAG) : "as built"}]

if {[info exists ::env(IR_GRID)]} {
    pdngen -ripup
    pdngen -reset
    source $::env(IR_GRID)
    pdngen
}

# resistances: the technology LEF has none, so the platform's values per um
# are read into the database (a sheet resistance from each layer's minimum
# width, and each cut's resistance), and M8 and M9, which the platform leaves
# at zero, get M7's sheet resistance
set file [open $platform_dir/setRC.tcl]
foreach {line kind layer value} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} [read $file]] {
    set tech_layer [$tech findLayer $layer]
    if {$kind eq "layer"} {
        # kohm per um at the minimum width
        $tech_layer setResistance [expr {$value * 1e3 * [$tech_layer getWidth] / [$tech getDbUnitsPerMicron]}]
    } else {
        # kohm per cut
        $tech_layer setResistance [expr {$value * 1e3}]
    }
}
close $file
foreach layer {M8 M9} { [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance] }
puts "ir study: resistances [lmap layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {list $layer [format %.3f [[$tech findLayer $layer] getResistance]]}]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {[[$tech findLayer $layer] getResistance] <= 0} { stop "ir study: $layer has no resistance" }
}

# the specification's macro power estimates, in mW
set macro_mw {fakeram7_64x256 5.0 fakeram_256x128 5.0 fakeregfile_128x64 3.0}
set file [open $::env(IR_POWER)]
gets $file header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    stop "$::env(IR_POWER): unexpected header $header"
}
set watts {}
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $file
# a cell with an output must have a figure; fill and taps have none
set logic {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set outputs 0
        foreach mterm [$master getMTerms] { if {[$mterm getIoType] eq "OUTPUT"} { incr outputs } }
        dict set logic [$master getName] [expr {$outputs > 0}]
    }
}
set missing 0
set total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        if {[dict get $logic $master]} { incr missing }
        continue
    }
    set power [dict get $watts $name]
    if {[dict exists $macro_mw $master]} { set power [expr {$power + [dict get $macro_mw $master] * 1e-3}] }
    set total [expr {$total + $power}]
    psm::set_inst_power $inst [sta::cmd_scene] $power
}
if {$missing > 0} { stop "$missing placed cells have no power in $::env(IR_POWER)" }
puts [format "ir study (%s): %.1f mW in all" $tag [expr {$total * 1e3}]]

foreach net_name [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : {VDD VSS}}] {
    set_pdnsim_net_voltage -net VDD -voltage 0.7
    set_pdnsim_net_voltage -net VSS -voltage 0
    set csv $build_dir/reports/ir_study_$net_name.csv
    analyze_power_grid -net $net_name -voltage_file $csv -enable_em -em_outfile $build_dir/reports/ir_study_${net_name}_current.csv
    set file [open $csv]
    gets $file
    set worst 0.0
    set where ""
    set tiles {}
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst term layer x y volts
        set drop [expr {$net_name eq "VDD" ? 0.7 - $volts : $volts}]
        set tile [list [expr {int($x / 20) * 20}] [expr {int($y / 20) * 20}]]
        if {![dict exists $tiles $tile] || [dict get $tiles $tile] < $drop} { dict set tiles $tile $drop }
        if {$drop > $worst} { set worst $drop; set where "$inst ($x, $y)" }
    }
    close $file
    set out [open $build_dir/reports/ir_study_$net_name.txt w]
    puts $out [format "ir study (%s), %s: worst drop %.1f mV (%.2f%% of 0.7 V) at %s" $tag $net_name [expr {$worst * 1e3}] [expr {$worst / 0.7 * 100}] $where]
    foreach tile [lsort -command {apply {{a b} {expr {[dict get $::tiles_for_sort $b] > [dict get $::tiles_for_sort $a] ? 1 : -1}}}} [dict keys [set ::tiles_for_sort $tiles]]] {
        puts $out [format "tile %s: %.1f mV" $tile [expr {[dict get $tiles $tile] * 1e3}]]
    }
    close $out
    puts [format "ir study (%s), %s: worst drop %.1f mV (%.2f%%) at %s" $tag $net_name [expr {$worst * 1e3}] [expr {$worst / 0.7 * 100}] $where]
}
