# each instance's layout, place and signal nets, by name. the kit's three
# threshold flavors of a cell differ in the implant layers of their
# obstructions only (pins, sizes and metal obstructions are equal in the
# LEFs), so a cell that changes flavor keeps its place and its wires and
# counts as unchanged here
proc eco_layout_name {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master {_ASAP7_75t}]
}

proc eco_signature {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    return [list [eco_layout_name [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient] $nets]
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

# the violations in a detailed router's report and the signal nets that its
# markers name; a report that cannot be read, or a marker net that the
# database lacks, stops the stage
proc drc_report_nets {block report} {
    if {![file readable $report]} { stop "no router report $report" }
    set file [open $report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^violation type: } $text]
    set nets {}
    foreach {line names} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
        foreach source [split [string trim $names]] {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { stop "router report $report names a net $name that the database lacks" }
            if {[$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    if {$violations != [regexp -all -line {^\s*bbox = } $text]} {
        stop "router report $report: [regexp -all -line {^\s*bbox = } $text] places for $violations violations"
    }
    return [list $violations [dict values $nets]]
}
