source flow/pspg/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
open_stage $::env(STAGE)

# extraction drops the router's patches, so this session saves no database
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$::env(STAGE).spef.tmp
file rename -force $build_dir/$::env(STAGE).spef.tmp $build_dir/$::env(STAGE).spef
