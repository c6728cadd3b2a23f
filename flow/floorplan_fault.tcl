source flow/pspg/setup.tcl
source flow/pspg/pins.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
read_db $build_dir/$::env(CHECKED_STAGE).odb
set block [ord::get_db_block]
set fault $::env(FAULT)

switch $fault {
    rotate_macro {
        set inst [lindex [find_macros fakeram7_64x256] 0]
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        puts "[$inst getName] turned to R90"
    }
    swap_pins {
        set pins [lrange [expand_pins [dict get $south_pin_groups edge_stream]] 0 1]
        set boxes [lmap name $pins {[lindex [[$block findBTerm $name] getBPins] 0] getBoxes}]
        set first [lindex $boxes 0 0]
        set second [lindex $boxes 1 0]
        set shift [expr {[$second xMin] - [$first xMin]}]
        foreach name $pins offset [list $shift [expr {-$shift}]] {
            set bpin [lindex [[$block findBTerm $name] getBPins] 0]
            set box [lindex [$bpin getBoxes] 0]
            lassign [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] layer left bottom right top
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer [expr {$left + $offset}] $bottom [expr {$right + $offset}] $top
        }
        puts "[join $pins { and }] swapped"
    }
    wire_above {
        # one signal net gets a wire on M8, above the signal layers
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} break
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [[$block getTech] findLayer M8] ROUTED
        $encoder addPoint [dbu 100] [dbu 100]
        $encoder addPoint [dbu 110] [dbu 100]
        $encoder end
        puts "[$net getName] wired on M8"
    }
    default {
        error "unknown fault $fault"
    }
}
file mkdir $build_dir/fault
write_db $build_dir/fault/$fault.odb
