# clock edits of the ECO stage on the routed database, ahead of its other
# repairs. run S's extraction showed two kinds of clock net that the flow's
# estimates had not seen: nets that the router took far round the bank
# cluster, and registers that the tree builder had hung on branch nets.
#
# * lane 0's SRAM feed ran 182 um for its feed buffer's 54 um to the first
#   repeater, round the south of the bank cluster, 137 ps at SS, and left the
#   SRAM 3.0 ps ahead of its registers after every chain cell went to SLVT.
# * the branch buffer clkbuf_5_28__f_u_aem.sweep_clock, east of bank 7,
#   drove its eight leaf buffers in the channel between banks 2 and 3 over
#   161 um of wire (49 um of pin span), 118 ps at SS, and their 78 manager
#   registers were the latest of clk at 396 ps.
# * two merger registers and one lane register hung on branch nets, 31 to
#   43 ps before the median register.
#
# over the banks the routing layers of the clock (M5 to M7) carry the macro
# grid's dense M5 straps and its vias to M6; the router went round them.

# routed length of a net's wire, um
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    set length 0
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            incr length [expr {max([$shape getDX], [$shape getDY])}]
        }
    }
    return [microns $length]
}

# half the perimeter of a net's pins, um
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} { return 0.0 }
    return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# a net's wire is a detour when it is more than two and a half times as
# long as its pins' span and longer than a distance that no detour matters
# under. in run S the two nets above ran 3.3 and 3.4 times their span; the
# next clock nets of the register tree ran up to 2.1 times theirs
proc detoured {net} {
    set length [routed_length $net]
    return [expr {$length > 40.0 && $length > 2.5 * [pin_span $net]}]
}

# a name eco_clock_KIND_N that no net or instance of the block has yet, so
# that a second round of edits names its own
proc fresh_clock_name {kind} {
    set block [ord::get_db_block]
    for {set index 1} {1} {incr index} {
        set name eco_clock_${kind}_$index
        if {[$block findNet ${name}_net] eq "NULL" && [$block findInst $name] eq "NULL"} { return $name }
    }
}

# the pins of a net move to a new net, so that the estimator takes its
# parasitics from placement: the extracted SPEF, which the stage reads again
# after each estimate, still holds the old net's detour
proc renew_clock_net {net name} {
    set block [ord::get_db_block]
    set new [odb::dbNet_create $block $name]
    $new setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $new
    }
    odb::dbNet_destroy $net
    return $new
}

# the macro outlines grown by their halo, in database units
proc macro_boxes {} {
    global macro_halo
    set grow [dbu $macro_halo]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    return $boxes
}

proc segment_crosses {x1 y1 x2 y2 boxes} {
    set low_x [expr {min($x1, $x2)}]
    set high_x [expr {max($x1, $x2)}]
    set low_y [expr {min($y1, $y2)}]
    set high_y [expr {max($y1, $y2)}]
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$high_x >= $bx1 && $low_x <= $bx2 && $high_y >= $by1 && $low_y <= $by2} { return 1 }
    }
    return 0
}

# an L-shaped path between two points, in either order of its legs, that
# crosses no macro
proc clear_path {x1 y1 x2 y2 boxes} {
    if {![segment_crosses $x1 $y1 $x1 $y2 $boxes] && ![segment_crosses $x1 $y2 $x2 $y2 $boxes]} { return 1 }
    if {![segment_crosses $x1 $y1 $x2 $y1 $boxes] && ![segment_crosses $x2 $y1 $x2 $y2 $boxes]} { return 1 }
    return 0
}

# the clock buffer nearest to a point that sees the edge no later than a
# time and has a path to the point round the macros, searched from a net
# through buffers only, as the clock-tree stage searches for a tap
proc clear_clock_tap {root x y latest exclude boxes} {
    set best ""
    set best_distance -1
    set nets [list $root]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [string match macro_clock_* [$inst getName]]} continue
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL"} continue
            lappend nets $output
            if {[$inst getName] eq $exclude} continue
            if {[pin_arrival "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"] > $latest} continue
            lassign [$inst getLocation] inst_x inst_y
            if {![clear_path $inst_x $inst_y $x $y $boxes]} continue
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    return $best
}

# an SRAM whose lead is under the window and whose feed wire is a detour
# gets its feed buffer moved beside a tap with a path round the macros to
# the feed's load. the tap is found as the clock-tree stage finds one (no
# later than the neighbors' mean less the early time and the tap lead);
# the chain's delay buffers and flavors are set afterwards as for any SRAM
proc retap_detoured_feeds {neighbors early tap_lead low} {
    set block [ord::get_db_block]
    set boxes [macro_boxes]
    set moved 0
    dict for {name entry} [macro_clock_leads $neighbors] {
        if {[dict get $entry lead] >= $low} continue
        set id ""
        foreach iterm [[dict get $entry net] getITerms] {
            if {[$iterm isOutputSignal]} { regexp {^macro_clock_(\d+)_0$} [[$iterm getInst] getName] -> id }
        }
        if {$id eq ""} { stop "$name: its clock pins do not hang on its chain's driver" }
        set feed [$block findInst macro_clock_${id}_feed]
        if {$feed eq "NULL"} { stop "$name: its chain has no feed buffer macro_clock_${id}_feed" }
        set output [[$feed getFirstOutput] getNet]
        set load ""
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { set load [$iterm getInst] }
        }
        set length [routed_length $output]
        if {![detoured $output]} {
            puts [format "clock: %s leads by %.1f ps; its feed wire runs %.0f um for %.0f um of pins, no detour" \
                $name [dict get $entry lead] $length [pin_span $output]]
            continue
        }
        set tap_iterm [[[$feed findITerm A] getNet] getFirstOutput]
        set old_tap [expr {$tap_iterm eq "NULL" ? "" : [[$tap_iterm getInst] getName]}]
        lassign [$load getLocation] load_x load_y
        set root [[$block findBTerm clk] getNet]
        set tap [clear_clock_tap $root $load_x $load_y [expr {[dict get $entry mean] - $early - $tap_lead}] $old_tap $boxes]
        if {$tap eq ""} {
            puts [format "clock: %s: no tap with a path round the macros to %s" $name [$load getName]]
            continue
        }
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect [[$tap getFirstOutput] getNet]
        lassign [$tap getLocation] tap_x tap_y
        $feed setLocation $tap_x $tap_y
        $feed setPlacementStatus PLACED
        renew_clock_net $output [fresh_clock_name feed_$id]_net
        incr moved
        puts [format "clock: %s led by %.1f ps, its feed wire ran %.0f um for %.0f um of pins from %s; the feed now hangs on %s at (%.1f, %.1f) um, %.0f um from %s" \
            $name [dict get $entry lead] $length [pin_span [[$feed getFirstOutput] getNet]] $old_tap [$tap getName] \
            [microns $tap_x] [microns $tap_y] [microns [expr {abs($tap_x - $load_x) + abs($tap_y - $load_y)}]] [$load getName]]
    }
    return $moved
}

# a branch buffer of the register tree whose output wire is a detour of
# over a set length moves, with the tree builder's dummy loads on its net,
# to the middle of its other loads; its input wire grows by less than its
# output wire shrinks
proc move_detoured_branches {min_length} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set length [routed_length $net]
        if {$length < $min_length || ![detoured $net]} continue
        set loads {}
        set dummies {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match clkload* [[$iterm getInst] getName]]} { lappend dummies [$iterm getInst] } else { lappend loads [$iterm getInst] }
        }
        if {![llength $loads]} continue
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign [$load getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        lassign [$inst getLocation] old_x old_y
        set span [pin_span $net]
        foreach cell [concat [list $inst] $dummies] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        incr moved
        set new [renew_clock_net $net [fresh_clock_name branch]_net]
        puts [format "clock: %s drove %d loads over %.0f um of wire for %.0f um of pins; moved with %d dummy loads from (%.1f, %.1f) to (%.1f, %.1f) um" \
            [$inst getName] [llength $loads] $length $span [llength $dummies] [microns $old_x] [microns $old_y] [microns $x] [microns $y]]
    }
    return $moved
}

# a register that hangs on a branch net of the tree (one that drives clock
# buffers too) and sees the edge more than a set time before the median
# register of its clock moves to the nearest leaf buffer on that net
proc move_branch_registers {clock early_by} {
    set block [ord::get_db_block]
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        if {[dict exists $corners slow]} { dict set arrivals $pin [expr {[dict get $corners slow] * 1e12}] }
    }
    set sorted [lsort -real [dict values $arrivals]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set moved 0
    dict for {pin time} $arrivals {
        if {$time > $median - $early_by} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set leaves {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![string match macro_clock_* [$inst getName]]} { lappend leaves $inst }
        }
        if {![llength $leaves]} continue
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect [[$best getFirstOutput] getNet]
        incr moved
        puts [format "clock: %s at %.1f ps (median %.1f ps) hung on the branch net %s; now on %s, %.0f um away" \
            [get_full_name $pin] $time $median [$net getName] [$best getName] [microns $best_distance]]
    }
    return $moved
}

# register arrivals of a clock at the slow corner, in ps, by pin
proc register_arrivals {clock} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        if {[dict exists $corners slow]} { dict set arrivals $pin [expr {[dict get $corners slow] * 1e12}] }
    }
    return $arrivals
}

# the instance that drives an instance's input pin through a net, or ""
proc input_driver {inst} {
    set input [$inst getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} { return "" }
    return [[[$input getNet] getFirstOutput] getInst]
}

# the registers over the specification's insertion delay: run S's trial of
# the edits above left 299 registers of clk over 350 ps, behind five branch
# buffers, the latest 360.6 ps. a branch buffer above a late register's leaf
# buffer whose loads have their middle farther than a distance from it moves
# there with its dummy loads, as above (clkbuf_5_29__f_u_aem.sweep_clock,
# 52 um east of the leaves that it drives in the channel between banks 2 and
# 3). copies of a branch buffer beside its far loads, driven from its input
# net, were tried in the first round of run S and made the late registers
# later (377.8 ps): each copy's input wire loaded the branch buffer's parent
# and delayed all its siblings by up to 25 ps. the functional session brings
# the rest forward by threshold flavor
proc pull_late_branches {clock aim distance} {
    set block [ord::get_db_block]
    set limit [dbu $distance]
    set branches {}
    dict for {pin time} [register_arrivals $clock] {
        if {$time <= $aim} continue
        set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$leaf eq "NULL"} continue
        set leaf [$leaf getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} continue
        set branch [input_driver $leaf]
        if {$branch eq "" || ![string match clkbuf_* [$branch getName]] || ![string match BUF* [[$branch getMaster] getName]]} continue
        dict lappend branches [$branch getName] [$leaf getName]
        if {![dict exists $branches [$branch getName],time] || $time > [dict get $branches [$branch getName],time]} {
            dict set branches [$branch getName],time $time
        }
    }
    set edits 0
    foreach name [lsort [dict keys $branches]] {
        if {[string match *,time $name]} continue
        set late_leaves [lsort -unique [dict get $branches $name]]
        set latest [dict get $branches $name,time]
        set branch [$block findInst $name]
        set net [[$branch getFirstOutput] getNet]
        set loads {}
        set dummies {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match clkload* [[$iterm getInst] getName]]} { lappend dummies [$iterm getInst] } else { lappend loads [$iterm getInst] }
        }
        lassign [$branch getLocation] branch_x branch_y
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign [$load getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set middle_x [expr {$sum_x / [llength $loads]}]
        set middle_y [expr {$sum_y / [llength $loads]}]
        if {abs($middle_x - $branch_x) + abs($middle_y - $branch_y) > $limit} {
            foreach cell [concat [list $branch] $dummies] {
                $cell setLocation $middle_x $middle_y
                $cell setPlacementStatus PLACED
            }
            incr edits
            renew_clock_net $net [fresh_clock_name late]_net
            puts [format "clock: %s, with %d late leaf buffers (latest register %.1f ps), moved %.0f um to the middle of its %d loads at (%.1f, %.1f) um" \
                $name [llength $late_leaves] $latest [microns [expr {abs($middle_x - $branch_x) + abs($middle_y - $branch_y)}]] \
                [llength $loads] [microns $middle_x] [microns $middle_y]]
            continue
        }
        puts [format "clock: %s, with %d late leaf buffers (latest register %.1f ps), has the middle of its loads within %.0f um: unchanged" \
            $name [llength $late_leaves] $latest $distance]
    }
    return $edits
}
