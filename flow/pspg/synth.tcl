yosys -import
source flow/pspg/setup.tcl
file mkdir $build_dir/reports

set slow_libs [concat [cell_libs slow] $macro_libs]
set liberty_args [concat {*}[lmap lib $slow_libs {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap pattern $dont_use {list -dont_use $pattern}]]

# cells and macros as black boxes
foreach lib $slow_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $design -G LANES=$lanes {*}$::env(RTL_FILES)
hierarchy -check -top $design

# unpacked arrays become flops word by word before any memory pass can merge
# their words, so that each flop keeps the name of its RTL element
# (closed_buffer[1][116] rather than bit 233 of a merged closed_buffer[0])
yosys proc
memory_map
opt_clean

# generic synthesis, flat
synth -flatten -top $design -run :fine
synth -top $design -run fine: -noabc -extra-map $adder_map
yosys rename -wire
opt -purge

# flops to DFFHQN, whose scan twin SDFH replaces them at the floorplan
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${primary}VT_SS_nldm_220123.lib {*}$dont_use_args
opt

# gates at the slow corner, mapped for delay
setundef -zero
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $min_buffer 0]"
puts $file "set_load 3.9"
close $file
abc -D $clock_period_ps -script $abc_script -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

tee -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
