source flow/pspg/setup.tcl
source flow/pspg/pins.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }

read_physical_libraries
read_corners
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# one tie cell a load, so that each sits beside its load after placement
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
        $inst setPlacementStatus NONE
    }
}

# scan flops
# every flop becomes its scan twin; SE follows scan_en and SI is tied low in
# groups until the scan stage stitches the chains
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $name -> base flavor] && [dict exists $scan_swap $base]} {
        lappend flops [list [$inst getName] $inst [dict get $scan_swap $base]_ASAP7_75t_$flavor]
    }
}
set db [ord::get_db]
set tie_master [$db findMaster [lindex $tie_low 0]]
set count 0
foreach entry [lsort -dictionary -index 0 $flops] {
    lassign $entry name inst scan_name
    if {$count % $scan_tie_group == 0} {
        set tie_net [odb::dbNet_create $block scan_tie_[expr {$count / $scan_tie_group}]]
        set tie [odb::dbInst_create $block $tie_master [$tie_net getName]]
        [$tie findITerm [lindex $tie_low 1]] connect $tie_net
    }
    set nets [lmap term {D CLK QN} {[$inst findITerm $term] getNet}]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach term {D CLK QN} net $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $term] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr count
}
puts "scan flops: $count, tie cells: [expr {($count + $scan_tie_group - 1) / $scan_tie_group}]"

# macros by role
set lane_srams [find_macros fakeram7_64x256]
set banks [find_macros fakeregfile_128x64]
set merger_srams [find_macros fakeram_256x128]
if {[llength $lane_srams] != $lanes || [llength $banks] != 8 || [llength $merger_srams] != 2} {
    stop "expected $lanes lane SRAMs, 8 banks and 2 merger SRAMs, found [llength $lane_srams], [llength $banks] and [llength $merger_srams]"
}
proc size_of {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [size_of [lindex $lane_srams 0]] lane_width lane_height
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of [lindex $merger_srams 0]] merger_width merger_height

# place_macro puts the pins on tracks, which can push a macro past the core
# edge by a fraction of a pitch; it is then stepped back inside
proc place_at {inst x y orientation} {
    global core_x core_y block
    set core [$block getCoreArea]
    set x [expr {$core_x + $x}]
    set y [expr {$core_y + $y}]
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus NONE
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        set over_x [microns [expr {max(0, [$box xMax] - [$core xMax])}]]
        set over_y [microns [expr {max(0, [$box yMax] - [$core yMax])}]]
        if {$over_x == 0 && $over_y == 0} break
        if {$over_x > 0} { set x [expr {$x - $over_x - 0.05}] }
        if {$over_y > 0} { set y [expr {$y - $over_y - 0.05}] }
    }
    $inst setPlacementStatus FIRM
}

# lane SRAMs stand in a west and an east column from the north edge down,
# pins toward the center. lanes past six stand along the north edge next to
# the columns, so the columns keep the south strip free.
proc place_macros {core_width core_height} {
    global lane_srams banks merger_srams lane_width lane_height bank_width bank_height
    global merger_width merger_height macro_halo bank_gap merger_gap lane_channel south_strip_min merger_floor merger_channel
    set column_lanes [expr {min([llength $lane_srams], 6)}]
    set west_count [expr {($column_lanes + 1) / 2}]
    set pitch [expr {$lane_height + 2 * $macro_halo}]
    set west_x 0.0
    set east_x [expr {$core_width - $lane_width}]
    for {set index 0} {$index < $column_lanes} {incr index} {
        set west [expr {$index < $west_count}]
        set row [expr {$west ? $west_count - 1 - $index : $column_lanes - 1 - $index}]
        set y [expr {$core_height - $lane_height - $row * $pitch}]
        place_at [lindex $lane_srams $index] [expr {$west ? $west_x : $east_x}] $y [expr {$west ? "MY" : "R0"}]
    }
    set strip [expr {$core_height - $west_count * $pitch + 2 * $macro_halo}]
    if {$strip < $south_strip_min} {
        error "south strip of [format %.1f $strip] um is below $south_strip_min um"
    }
    set inner_west [expr {$lane_width + 2 * $macro_halo}]
    set inner_east [expr {$east_x - 2 * $macro_halo}]
    foreach sram [lrange $lane_srams 6 end] side {west east} {
        if {$sram eq ""} break
        set x [expr {$side eq "west" ? $inner_west : $inner_east - $lane_width}]
        place_at $sram $x [expr {$core_height - $lane_height}] [expr {$side eq "west" ? "MY" : "R0"}]
    }

    # merger SRAMs stand east of the center just above the south strip,
    # near the formatter and the shot pins, pins facing each other across the
    # merger logic, a merger channel away from the east column. standing on
    # the strip rather than level with the columns' lowest SRAM, they leave
    # the upper east free for the logic of the lanes whose SRAMs stand there.
    set merger_east [expr {$inner_east - $merger_channel}]
    set merger_west [expr {$merger_east - 2 * $merger_width - $merger_gap}]
    set merger_y [expr {max($merger_floor, $south_strip_min + $macro_halo)}]
    if {$merger_y + $merger_height + $macro_halo > $core_height} {
        error "merger SRAMs at [format %.1f $merger_y] um reach past the core"
    }
    place_at [lindex $merger_srams 0] $merger_west $merger_y MY
    place_at [lindex $merger_srams 1] [expr {$merger_east - $merger_width}] $merger_y R0

    # banks stand in facing pairs, two pairs a row and two rows, with the
    # manager's logic in the channel of each pair. the group is centered
    # between the west lane channel and the merger.
    set pair_width [expr {2 * $bank_width + $bank_gap}]
    set group_width [expr {2 * $pair_width + 2 * $macro_halo}]
    set west_limit [expr {$inner_west + $lane_channel}]
    set east_limit [expr {$merger_west - 2 * $macro_halo}]
    if {[llength $lane_srams] > 6} {
        set top [expr {$core_height - $lane_height - 2 * $macro_halo}]
    } else {
        set top [expr {$core_height - 2 * $macro_halo}]
    }
    set left [expr {($west_limit + $east_limit - $group_width) / 2}]
    if {$left < $west_limit || $left + $group_width > $east_limit} {
        error "bank group of [format %.1f $group_width] um does not fit between [format %.1f $west_limit] and [format %.1f $east_limit] um"
    }
    for {set index 0} {$index < 8} {incr index} {
        set pair [expr {$index / 2}]
        set column [expr {$pair % 2}]
        set row [expr {$pair / 2}]
        set x [expr {$left + $column * ($pair_width + 2 * $macro_halo)}]
        if {$index % 2} { set x [expr {$x + $bank_width + $bank_gap}] }
        set y [expr {$top - $bank_height - $row * ($bank_height + 2 * $macro_halo)}]
        place_at [lindex $banks $index] $x $y [expr {$index % 2 ? "R0" : "MY"}]
    }
}

# pins go on M5 tracks. the three south interfaces are spread over the
# core width with a gap between them; the north pins are centered.
proc place_pins {die_width die_height} {
    global south_pin_groups north_pins interface_gap_tracks pin_layer pin_depth die_margin north_pin_pitch
    set layer [[ord::get_db_tech] findLayer $pin_layer]
    set track_pitch [microns [$layer getPitchX]]
    set track_offset [microns [$layer getOffsetX]]
    set width [microns [$layer getWidth]]
    set groups [dict values $south_pin_groups]
    set south [concat {*}[lmap group $groups {expand_pins $group}]]
    set slots [expr {[llength $south] - 1 + ([llength $groups] - 1) * $interface_gap_tracks / 4.0}]
    set span [expr {$die_width - 2 * $die_margin}]
    set step [expr {int(floor($span / $slots / $track_pitch))}]
    set used [expr {$step * $track_pitch * $slots}]
    set track [expr {round(($die_width - $used) / 2 / $track_pitch)}]
    foreach group $groups {
        foreach pin [expand_pins $group] {
            set x [expr {$track_offset + $track * $track_pitch}]
            place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {$pin_depth / 2}]] -pin_size [list $width $pin_depth]
            incr track $step
        }
        incr track [expr {int($step * $interface_gap_tracks / 4.0) - $step}]
    }
    set north [expand_pins $north_pins]
    set step [expr {round($north_pin_pitch / $track_pitch)}]
    set track [expr {round(($die_width / 2 - $track_offset) / $track_pitch) - $step * ([llength $north] - 1) / 2}]
    foreach pin $north {
        set x [expr {$track_offset + $track * $track_pitch}]
        place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {$die_height - $pin_depth / 2}]] -pin_size [list $width $pin_depth]
        incr track $step
    }
}

proc build_floorplan {core_width core_height} {
    global block site die_margin macro_halo tap_cell tap_distance platform_dir core_x core_y
    set die_width [expr {$core_width + 2 * $die_margin}]
    set die_height [expr {$core_height + 2 * $die_margin}]
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
    source $platform_dir/openRoad/make_tracks.tcl
    set core [$block getCoreArea]
    set core_x [microns [$core xMin]]
    set core_y [microns [$core yMin]]
    place_pins $die_width $die_height
    place_macros [microns [$core dx]] [microns [$core dy]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set halo [dbu $macro_halo]
            odb::dbBox_create $inst $halo $halo $halo $halo
        }
    }
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
}

proc remove_taps {} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
            odb::dbInst_destroy $inst
        }
    }
}

# outline
# the core is sized for 54% utilization of cells, taps and macros, and the
# die around it is 3:2. taps are counted from a first build and the outline
# is derived again with them.
set areas [block_area $block]
set fixed_area [expr {[dict get $areas cells] + [dict get $areas macros]}]
set tap_area 0.0
foreach pass {1 2} {
    set core_area [expr {($fixed_area + $tap_area) / $target_utilization}]
    set margin [expr {2 * ($aspect_ratio - 1) * $die_margin}]
    set core_height [expr {(-$margin + sqrt($margin ** 2 + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
    set core_height [expr {round($core_height / $row_height) * $row_height}]
    set die_height [expr {$core_height + 2 * $die_margin}]
    set core_width [expr {round(($aspect_ratio * $die_height - 2 * $die_margin) / $site_width) * $site_width}]
    if {$pass == 2} remove_taps
    if {[catch {build_floorplan $core_width $core_height} message]} {
        stop "floorplan: $message"
    }
    set tap_area [dict get [block_area $block] taps]
    set util [utilization $block]
    puts [format "pass %d: core %.2f x %.2f um, utilization %.2f%%" $pass $core_width $core_height [expr {100 * $util}]]
}
if {abs($util - $target_utilization) > $utilization_tolerance} {
    stop [format "utilization %.2f%% is off the target %.1f%%" [expr {100 * $util}] [expr {100 * $target_utilization}]]
}

check_macros $block

set core [$block getCoreArea]
set report [open $build_dir/reports/2_floorplan.txt w]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]] [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
dict for {kind area} [block_area $block] { puts $report [format "%s area %.1f um2" $kind $area] }
puts $report [format "utilization %.2f%%" [expr {100 * $util}]]
close $report

save_stage 2_floorplan
