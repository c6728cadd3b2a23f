set design pspg
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pspg"}]
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# libraries
# the first threshold flavor gives the flops, ties and buffers. synthesis
# maps to the first two; SLVT is left to the timing repair from placement on,
# which swaps it in only on failing paths, to hold the specification's 25%
set vt_flavors {L R}
set repair_flavors {SL}
set all_flavors [concat $vt_flavors $repair_flavors]
set corner_files {slow SS fast FF typical TT}
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
set macro_masters {fakeram7_64x256 fakeregfile_128x64 fakeram_256x128}

proc cell_libs {corner {flavors ""}} {
    global lib_dir vt_flavors corner_files lib_dates
    if {$flavors eq ""} { set flavors $vt_flavors }
    set tag [dict get $corner_files $corner]
    set files {}
    foreach flavor $flavors {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_[dict get $lib_dates $group].lib.gz]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
    }
    return $files
}

set macro_libs [lmap master $macro_masters {file join $lib_dir $master.lib}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor $all_flavors {file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef}]
set macro_lefs [lmap master $macro_masters {file join $platform_dir lef $master.lef}]

# synthesis
set primary [lindex $vt_flavors 0]
set clock_period_ps 941.176
# DFFHQx4 has no scan twin, and no design register is a latch or has an
# asynchronous reset
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set tie_low [list TIELOx1_ASAP7_75t_$primary L]
set tie_high [list TIEHIx1_ASAP7_75t_$primary H]
set min_buffer [list BUFx2_ASAP7_75t_$primary A Y]
# prefix adders, then a mapping script that trades area for delay
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_tie_group 16
set scan_chains {clk 11 clk_axi 1}

# floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set target_utilization 0.54
set utilization_tolerance 0.005
set aspect_ratio 1.5
set die_margin 2.16
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_$primary
set tap_distance 25
set south_strip_min 8.0
# the channel between a lane column and the merger SRAMs (LANE_CHANNEL
# overrides it for floorplan studies)
set lane_channel [expr {[info exists ::env(LANE_CHANNEL)] ? $::env(LANE_CHANNEL) : 40.0}]
# the channel between the east column and the merger SRAMs, where the logic of
# the east lanes sits (MERGER_CHANNEL overrides it for floorplan studies)
set merger_channel [expr {[info exists ::env(MERGER_CHANNEL)] ? $::env(MERGER_CHANNEL) : $lane_channel}]
set bank_gap 14.0
set merger_gap 16.0
# the merger SRAMs stand this far above the core's south edge, over the
# south strip's units, near the formatter and the shot pins (MERGER_FLOOR
# overrides it for floorplan studies)
set merger_floor [expr {[info exists ::env(MERGER_FLOOR)] ? $::env(MERGER_FLOOR) : 24.0}]
set legal_orientations {R0 MX MY R180}
set pin_layer M5
set pin_depth 0.3
set north_pin_pitch 1.008

# power grid
set supply_layers {M8 M9}
set top_supply_resistance {M8 8.4e-3 M9 8.9e-3}

# routing
set signal_layers {M2 M7}
set clock_layers {M5 M7}
set max_signal_layer M7
# capacity held back from the global router by layer. with 0.15 on every
# layer run J's first routing put 52% of M2 and 45% of M3 in use and 14%, 13%
# and 1% of M5 to M7; these values halve the demand on M2 for 3% more wire
set global_route_adjustment {M2 0.6 M3 0.5 M4 0.3 M5 0.15 M6 0.15 M7 0.15}
set global_route_iterations 20
# plain fill only: decap cells placed after routing can break spacing to the wires
# each threshold flavor has its own implant, so each needs its own fill
set fill_cells [concat {*}[lmap flavor $all_flavors {lmap name {FILLERxp5 FILLER} {string cat ${name}_ASAP7_75t_ $flavor}}]]
set rcx_rules $platform_dir/rcx_patterns.rules

# placement
set place_density 0.62
set cell_padding 1

# clock tree
set clock_estimate_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_$primary
set clock_buffers [list BUFx4_ASAP7_75t_$primary BUFx8_ASAP7_75t_$primary BUFx12f_ASAP7_75t_$primary]
set clock_delay_buffer BUFx4_ASAP7_75t_$primary
set clock_feed_buffer BUFx8_ASAP7_75t_$primary
set clock_gate_cell ICGx4_ASAP7_75t_$primary
# farthest that a register may sit from its clock buffer, um
set clock_leaf_reach 60
set macro_clock_pins {clk wclk rclk}
set macro_clock_early 30
# the lead that routing and the ECO hold each SRAM clock pin to, in ps
set macro_clock_window {15 45}
set macro_neighbors 64
set macro_tap_lead 60
# longest wire of an SRAM clock feed from its tap, um: a single feed buffer
# drove up to 181 um in run J, and the two parasitic estimates put its delay
# 100 ps apart
set macro_feed_spacing 50
set hold_margin 5
# hold margin from global routing on: run H lost 11 ps of hold between the
# global-route estimate and extraction, and sign-off also reads the typical corner
set route_hold_margin 12
set hold_buffer_percent 8
set cts_setup_passes 2
set eco_setup_passes 4
# setup margin of the ECO's threshold swaps on the extracted wires, ps:
# sign-off read run L's ECO result 2.4 ps worse than the ECO's own estimate
set eco_setup_margin 5
# slew limit of the ECO stage, ps
set eco_slew_limit 310
# hold margin of the ECO on the extracted wires, ps
set eco_hold_margin 5
# routing attempts of the ECO stage after DRT-1231 before it stops
set eco_route_attempts 8
# slew and capacitance margin of the design repair at global routing, percent
set route_slew_margin 20
# setup margin of the repair at global routing, ps: on run L's routed
# database the estimate with the fitted layer values read the worst setup
# slack 5.6 ps better than the extraction, with a spread of 11.4 ps over the
# worst endpoints, so that repair to zero left the routed block about 6 ps
# short
set route_setup_margin 10
set route_setup_passes [expr {[info exists ::env(ROUTE_SETUP_PASSES)] ? $::env(ROUTE_SETUP_PASSES) : 4}]
# at 170,000 cells the first iteration takes about 45 minutes on 8 threads and
# each later one 10 to 20, so the router stops after 12 with what is left
set router_iterations [expr {[info exists ::env(ROUTER_ITERATIONS)] ? $::env(ROUTER_ITERATIONS) : 12}]
