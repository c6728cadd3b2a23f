source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
read_db $build_dir/7_hold.odb
set block [ord::get_db_block]

# the ECO's cells over the die: swapped cells in one color, new hold
# buffers in another, from the sessions' lists of changes
set group 0
foreach kind {swap new} {
    foreach stage {7_hold_shift 7_hold_edit} {
        set file [open $build_dir/reports/${stage}_changes.txt]
        foreach line [split [read $file] \n] {
            if {[lindex $line 0] ne $kind} continue
            select -type Inst -name [lindex $line 1] -highlight $group
            # cells are a few pixels wide at this scale, so new ones get a label
            if {$kind eq "new"} {
                set box [[$block findInst [lindex $line 1]] getBBox]
                add_label -position [list [microns [$box xMin]] [microns [$box yMax]]] -anchor "bottom left" -color yellow -size 9 [lindex $line 1]
            }
        }
        close $file
    }
    incr group
}
gui::clear_selections
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
add_label -position {100 100} -anchor "left center" -color white -size 10 "hold-margin ECO: swapped cells (green) and new hold buffers (named)"
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
save_image -area [list 0 0 $width $height] -width 1280 $build_dir/7_hold_changes.png
