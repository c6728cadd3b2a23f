source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(FAULT)

proc standard_cells {block} {
    lmap inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
        set inst
    }
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

switch $fault {
    no_clock_tree {
        # buffers below both clock ports, through the clock gates, root first
        set buffers {}
        set queue [list [[$block findBTerm clk] getNet] [[$block findBTerm clk_axi] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(BUF|ICG)} $master]} continue
                set output [[output_iterm $inst] getNet]
                if {$output eq "NULL"} continue
                if {[string match BUF* $master]} { lappend buffers $inst }
                lappend queue $output
            }
        }
        foreach inst $buffers {
            set input [[$inst getFirstInput] getNet]
            set output [[output_iterm $inst] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] eq $inst} continue
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
        puts "[llength $buffers] clock buffers removed"
    }
    slow_sram_clock {
        # four delay cells ahead of one SRAM clock pin add about 300 ps at
        # the fast corner, well over the skew limit
        set sram [lindex [find_macros fakeram7_64x256] 0]
        set pin [$sram findITerm clk]
        set net [$pin getNet]
        set box [$sram getBBox]
        set delay [$db findMaster HB4xp67_ASAP7_75t_L]
        $pin disconnect
        for {set index 0} {$index < 4} {incr index} {
            set cell [odb::dbInst_create $block $delay fault_clock_delay_$index]
            $cell setLocation [$box xMin] [$box yMin]
            $cell setPlacementStatus PLACED
            [$cell getFirstInput] connect $net
            set net [odb::dbNet_create $block fault_clock_net_$index]
            [output_iterm $cell] connect $net
        }
        $pin connect $net
        puts "4 delay cells ahead of [$sram getName]/clk"
    }
    extra_hold_buffers {
        # large buffers named as hold repair names its own, until they
        # take 11% of the standard-cell area
        set cell_area 0.0
        set hold_area 0.0
        foreach inst [standard_cells $block] {
            set master [$inst getMaster]
            set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {^hold\d+$} [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
        }
        set buffer [$db findMaster BUFx24_ASAP7_75t_R]
        set area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
        set core [$block getCoreArea]
        set number 1
        set added 0
        while {$hold_area < 0.11 * $cell_area} {
            while {[$block findInst hold$number] ne "NULL"} { incr number }
            set inst [odb::dbInst_create $block $buffer hold$number]
            $inst setLocation [$core xMin] [$core yMin]
            $inst setPlacementStatus PLACED
            set hold_area [expr {$hold_area + $area}]
            set cell_area [expr {$cell_area + $area}]
            incr added
        }
        puts "$added hold buffers added"
    }
    slvt_cells {
        # cells with an SLVT twin swapped until they make 30% of the standard cells
        read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        set cells [standard_cells $block]
        set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
        set swapped 0
        foreach inst $cells {
            if {$swapped >= $wanted} break
            if {![regsub {_(L|R)$} [[$inst getMaster] getName] _SL name]} continue
            set twin [$db findMaster $name]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
        }
        puts "$swapped of [llength $cells] cells swapped to SLVT"
    }
    default {
        error "unknown fault $fault"
    }
}
file mkdir $build_dir/fault
write_db $build_dir/fault/$fault.odb
