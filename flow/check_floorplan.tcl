source flow/pspg/setup.tcl
source flow/pspg/pins.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }

set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
set start_db $build_dir/3_pdn.odb
set misses 0
proc miss {message} {
    global misses
    puts "MISS: $message"
    incr misses
}
proc fact {message} {
    puts "  $message"
}

puts "settings: flow/pspg/setup.tcl, flow/pspg/pins.tcl"
puts "placed database: $placed_db"
puts "database at the start of placement: $start_db"
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization at the start of placement
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
set start_util [utilization $start_block]
puts [format "utilization at the start of placement: %.2f%% (target %.1f%%, tolerance %.1f points)" \
    [expr {100 * $start_util}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
if {abs($start_util - $target_utilization) > $utilization_tolerance} {
    miss "utilization at the start of placement is off the target"
}
set start_core [$start_block getCoreArea]
if {[$start_core xMin] != [$core xMin] || [$start_core yMin] != [$core yMin] || [$start_core xMax] != [$core xMax] || [$start_core yMax] != [$core yMax]} {
    miss "the placed core differs from the one that placement started with"
}

# fill and decap cells of the last stages take whatever room is left, so
# they are left out of the utilization after placement
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "utilization after placement: %.2f%% without %.1f um2 of fill and decap cells" \
    [expr {100 * ([utilization $block] - $fill_area / [core_area $block])}] $fill_area]

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "outline %.2f x %.2f um (%.4f), core %.2f x %.2f um" \
    [microns [$die dx]] [microns [$die dy]] $ratio [microns [$core dx]] [microns [$core dy]]]
if {abs($ratio / $aspect_ratio - 1) > 0.002} {
    miss "the outline is not 3:2 with the long edge south"
}

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
puts "macros: [llength $macros] (expected [expr {$lanes + 10}])"
if {[llength $macros] != $lanes + 10} {
    miss "macro count differs from LANES + 10"
}
set halo [dbu $macro_halo]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set keepout [$inst getHalo]
    fact [format "%-40s %-20s %-5s %-6s at %8.2f %8.2f" $name [[$inst getMaster] getName] \
        [$inst getOrient] [$inst getPlacementStatus] [microns [$box xMin]] [microns [$box yMin]]]
    if {[$inst getOrient] ni $legal_orientations} {
        miss "$name is placed [$inst getOrient]; only $legal_orientations keep the fin direction"
    }
    if {![$inst isFixed]} {
        miss "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    if {$keepout eq "NULL" || [$keepout xMin] < $halo || [$keepout yMin] < $halo || [$keepout xMax] < $halo || [$keepout yMax] < $halo} {
        miss "$name has no halo of $macro_halo um on every side"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] + $halo && [$second xMin] < [$box xMax] + $halo &&
            [$box yMin] < [$second yMax] + $halo && [$second yMin] < [$box yMax] + $halo} {
            miss "$name overlaps [$other getName] or its halo"
        }
    }
}

# keep-outs: no row and no standard cell within a halo
set keepouts [lmap inst $macros {
    set box [$inst getBBox]
    list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
proc intrudes {x1 y1 x2 y2} {
    global keepouts
    foreach keepout $keepouts {
        lassign $keepout name left bottom right top
        if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} { return $name }
    }
    return ""
}
set row_hits 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[intrudes [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne ""} { incr row_hits }
}
set cell_hits {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set name [intrudes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$name ne ""} { lappend cell_hits "[$inst getName] in $name" }
}
puts "rows within a macro halo: $row_hits, cells within a macro halo: [llength $cell_hits]"
if {$row_hits} { miss "$row_hits rows reach into macro halos" }
# global placement leaves cells unlegalized, so only a legal placement is held to the halos
if {[info exists ::env(CHECKED_STAGE)] && $::env(CHECKED_STAGE) eq "4_1_global"} {
    puts "cells within halos not judged: $placed_db is globally placed, not legalized"
} elseif {[llength $cell_hits]} {
    miss "cells inside macro halos: [lrange $cell_hits 0 4]"
}

# pins: south in the committed order, north centered, no other edge
set south {}
set north {}
set max_layer [[$tech findLayer $max_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        miss "[$bterm getName] has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $max_layer} {
        miss "[$bterm getName] is on [$layer getName], above $max_signal_layer"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
        lappend south [list $x [$bterm getName]]
    } elseif {[$box yMax] == [$die yMax]} {
        lappend north [list $x [$bterm getName]]
    } else {
        miss "[$bterm getName] is not on the south or north edge"
    }
}
set south_order [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
set north_order [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
set south_expected [concat {*}[lmap group [dict values $south_pin_groups] {expand_pins $group}]]
set north_expected [expand_pins $north_pins]
puts "south pins: [llength $south_order] (expected $south_pin_count), north pins: [llength $north_order] (expected $north_pin_count)"
if {[llength $south_expected] != $south_pin_count || [llength $north_expected] != $north_pin_count} {
    miss "the committed pin file lists [llength $south_expected] south and [llength $north_expected] north pins"
}
foreach {edge placed expected} [list south $south_order $south_expected north $north_order $north_expected] {
    if {$placed eq $expected} {
        fact "$edge pins are in the committed order"
        continue
    }
    foreach have $placed want $expected index [lsearch -all $expected *] {
        if {$have ne $want} {
            miss "$edge pin $index from the west is $have, the committed order has $want"
            break
        }
    }
}
if {[llength $north]} {
    set xs [lmap entry $north {lindex $entry 0}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set center [expr {([$die xMin] + [$die xMax]) / 2.0}]
    puts [format "north pins centered at %.2f um, die center %.2f um" [microns $middle] [microns $center]]
    if {abs($middle - $center) > [dbu $north_pin_pitch]} {
        miss "north pins are not centered"
    }
}

# routing layers
puts "signal layers [join $signal_layers -], clock layers [join $clock_layers -], supply layers $supply_layers"
foreach range [list $signal_layers $clock_layers] {
    foreach name $range {
        set level [[$tech findLayer $name] getRoutingLevel]
        if {$level < 1 || $level > $max_layer} {
            miss "routing layer $name lies outside M1 to $max_signal_layer"
        }
    }
}
set wired_above 0
set wired_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # the decoder walks the wire's paths, segments and vias; its layer is the
    # one that the wire stands on after each step
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_layer} {
            incr wired_above
            break
        }
    }
    incr wired_nets
}
puts "signal nets with wires: $wired_nets"
if {$wired_above} { miss "$wired_above signal nets are routed above $max_signal_layer" }

# scan chains
set scan_flops {}
set tied 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend scan_flops $inst
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        miss "[$inst getName] has an open scan input"
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} { incr tied }
    }
}
set expected_chains [tcl::mathop::+ {*}[dict values $scan_chains]]
puts "scan flops: [llength $scan_flops], scan inputs tied low: $tied"
if {$tied == [llength $scan_flops]} {
    puts "scan chains are not stitched yet ($expected_chains expected: $scan_chains)"
} elseif {$tied > 0} {
    miss "$tied scan flops are left out of the chains"
} else {
    check_chains $block $scan_flops
}

if {$misses} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: passed"
