# each instance's master, place and signal nets, by name
proc eco_signature {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

proc eco_snapshot {block} {
    set snapshot {}
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [eco_signature $inst]
    }
    return $snapshot
}

# instances that are new, or differ in master, place or connection
proc eco_changed_instances {block before} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [eco_signature $inst]} {
            dict set changed $name 1
        }
    }
    return $changed
}

# nets on the pins of changed, new and removed instances, before and after
proc eco_touched_nets {block before changed} {
    set names {}
    foreach name [dict keys $changed] {
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 3] { dict set names $net 1 }
        }
        foreach net [lindex [eco_signature [$block findInst $name]] 3] { dict set names $net 1 }
    }
    dict for {name signature} $before {
        if {[$block findInst $name] eq "NULL"} {
            foreach net [lindex $signature 3] { dict set names $net 1 }
        }
    }
    set nets {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend nets $net }
    }
    return $nets
}
