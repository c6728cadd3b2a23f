proc expand_pins {names} {
    set pins {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> port first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend pins "$port\[$bit\]"
            }
        } else {
            lappend pins $name
        }
    }
    return $pins
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# instances of a master, in dictionary order of their names (lane 2 before lane 10)
proc find_macros {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc block_area {block} {
    set areas {cells 0.0 macros 0.0 taps 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            set kind taps
        } else {
            set kind cells
        }
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    return $areas
}

proc core_area {block} {
    set core [$block getCoreArea]
    return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

proc utilization {block} {
    set areas [block_area $block]
    return [expr {([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / [core_area $block]}]
}

# every macro fixed inside the core, turned only as the fins allow, and
# clear of the other macros' halos
proc check_macros {block} {
    global legal_orientations macro_halo
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set core [$block getCoreArea]
    set gap [dbu $macro_halo]
    foreach inst $macros {
        set box [$inst getBBox]
        puts [format "%-40s %-20s %-5s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
        if {![$inst isFixed]} {
            stop "[$inst getName] is not placed and fixed"
        }
        if {[$inst getOrient] ni $legal_orientations} {
            stop "[$inst getName] is placed [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stop "[$inst getName] lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] + $gap && [$second xMin] < [$box xMax] + $gap &&
                [$box yMin] < [$second yMax] + $gap && [$second yMin] < [$box yMax] + $gap} {
                stop "[$inst getName] and [$other getName] overlap or lie inside a halo"
            }
        }
    }
}
