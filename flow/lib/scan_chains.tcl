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
