# scan inputs and scan outputs reached from a net through buffers and
# inverters. Hold repair can put dozens of buffers on a scan path, and a
# chain flop may also drive a functional output port, which ends no chain.
proc scan_sinks {net {depth 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend sinks $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 256} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend sinks {*}[scan_sinks [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend sinks [$bterm getName] }
    }
    return $sinks
}

# the clock port behind a register, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] : [$driver getFirstInput]}]
        set net [$input getNet]
    }
    return ""
}

proc check_chains {block scan_flops} {
    global scan_chains
    set seen [dict create]
    set lengths [dict create]
    set chains [tcl::mathop::+ {*}[dict values $scan_chains]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            miss "scan_in\[$chain\] drives no chain"
            continue
        }
        set net [$bterm getNet]
        set domains {}
        set length 0
        while 1 {
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                miss "chain $chain branches or breaks after $length flops ([llength $sinks] next stages)"
                break
            }
            set sink [lindex $sinks 0]
            if {[string match scan_out* $sink]} {
                if {$sink ne "scan_out\[$chain\]"} { miss "chain $chain ends at $sink" }
                break
            }
            if {[dict exists $seen [$sink getName]]} {
                miss "[$sink getName] is in two chains"
                break
            }
            dict set seen [$sink getName] $chain
            lappend domains [clock_port $sink]
            incr length
            set net [[$sink findITerm QN] getNet]
        }
        set domains [lsort -unique $domains]
        puts "  chain $chain: $length flops on [join $domains {, }]"
        if {[llength $domains] != 1} {
            miss "chain $chain mixes clock domains: $domains"
        } else {
            dict incr lengths [lindex $domains 0]
        }
    }
    dict for {domain count} $scan_chains {
        set found [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : 0}]
        if {$found != $count} { miss "$found chains on $domain, expected $count" }
    }
    if {[dict size $seen] != [llength $scan_flops]} {
        miss "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are in no chain"
    }
}

# registers of a reset pipeline must not end a chain, because sign-off's
# crossing check then sees the scan output as a second synchronizer load
proc synchronizer_stage {inst} {
    return [regexp {reset_(pin|stage)|in_reset|u_reset_stage} [$inst getName]]
}

proc net_of {iterm block name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# chains by location: each domain's flops are cut west to east into equal
# stripes, and each chain runs south down the stripe's west half and back
# north up its east half, so that it starts and ends near the north pins
proc stitch_chains {block report} {
    global scan_chains
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend domains [clock_port $inst] $inst
    }

    set chain 0
    set lines {}
    dict for {domain count} $scan_chains {
        if {![dict exists $domains $domain]} { stop "no scan flops on $domain" }
        set flops {}
        foreach inst [dict get $domains $domain] {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
        set flops [lsort -integer -index 1 $flops]
        set total [llength $flops]
        for {set stripe 0} {$stripe < $count} {incr stripe} {
            set first [expr {$stripe * $total / $count}]
            set last [expr {($stripe + 1) * $total / $count - 1}]
            set members [lrange $flops $first $last]
            set half [expr {[llength $members] / 2}]
            set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
            set up [lsort -integer -increasing -index 2 [lrange $members $half end]]
            set order [lmap entry [concat $down $up] {lindex $entry 0}]

            # the last flop of a chain is no reset pipeline stage
            set end [expr {[llength $order] - 1}]
            for {set index $end} {$index > 0 && [synchronizer_stage [lindex $order $index]]} {incr index -1} {}
            if {$index != $end} {
                set swap [lindex $order $index]
                lset order $index [lindex $order $end]
                lset order $end $swap
            }

            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            set net [$scan_in getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in\[$chain\]"]
                $scan_in connect $net
            }
            foreach inst $order {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $net
                set net [net_of [$inst findITerm QN] $block "scan_link_[$inst getId]"]
            }

            # the port keeps its buffer, which now takes the last flop's output
            set scan_out [$block findBTerm "scan_out\[$chain\]"]
            set port_buffer ""
            foreach iterm [[$scan_out getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
            }
            if {$port_buffer eq ""} { stop "scan_out\[$chain\] has no driver" }
            set input [$port_buffer getFirstInput]
            $input disconnect
            $input connect $net

            lappend lines "chain $chain [llength $order] $domain"
            incr chain
        }
    }

    # tie cells left without loads
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match TIELO* [[$inst getMaster] getName]]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }

    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts "scan chains: [join $lines {; }]; tie cells removed: $removed"
}
