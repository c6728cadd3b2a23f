source flow/pspg/setup.tcl
read_db $build_dir/$::env(STAGE).odb
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/$::env(STAGE).png
