source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]

# macros by role, one highlight color each
set roles [dict create fakeram7_64x256 lane fakeregfile_128x64 bank fakeram_256x128 merger]
set group 0
dict for {master role} $roles {
    select -type Inst -filter Master=$master -highlight $group
    incr group
}
gui::clear_selections

# labels: the banks are too narrow for a word, so they carry their number
# and the group a caption, and the merger SRAMs are named above
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $roles $master]} continue
    regexp {\[(\d+)} [$inst getName] -> index
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [dict get $roles $master] {
        lane { add_label -position [list $x $y] -color black -size 11 "lane $index" }
        bank { add_label -position [list $x $y] -color black -size 10 $index }
        merger { add_label -position [list $x [expr {[microns [$box yMax]] + 5}]] -color white -size 9 "merger $index" }
    }
}
set boxes [lmap bank [find_macros fakeregfile_128x64] {$bank getBBox}]
set left [microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]]
set bottom [microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]]
set top [microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
add_label -position [list [expr {$left - 3}] [expr {($bottom + $top) / 2}]] -anchor "right center" -color white -size 9 banks

set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
add_label -position {6 6} -anchor "left center" -color white -size 9 [format "die %.2f x %.2f um" $width $height]

# labels need the gui, which the Makefile starts offscreen, and there
# save_image writes nothing unless it is given the area
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
# IMAGE_NETS=1 keeps the routed signal and clock nets in view, without the
# supply grid, at twice the width, for the run records
# (build/pspg/STAGE_nets.png); make's pictures leave every net out
if {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS)} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -area [list 0 0 $width $height] -width 1280 $build_dir/$::env(STAGE)_nets.png
} else {
    gui::set_display_controls "Nets/*" visible false
    save_image -area [list 0 0 $width $height] -width 640 $build_dir/$::env(STAGE).png
}
