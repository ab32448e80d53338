# ============================================================================
# synth_guard.tcl : Yosys synthesis of the ECO 1 write guard alone
# ============================================================================

# The steps and settings of the block's synthesis, for one module
yosys -import
source flow/$::env(DESIGN)/setup.tcl

set guard      lmse_write_guard
set guard_file $::env(GUARD_FILE)
set out_file   $::env(GUARD_OUT)

foreach lib [concat $std_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $guard --ignore-assertions $guard_file
setattr -unset init
hierarchy -check -top $guard

synth -flatten -top $guard -run :fine -extra-map $lcu_map
synth -top $guard -run fine: -noabc -extra-map $lcu_map
opt -purge

set constraint_file [open $out_file.constr w]
puts $constraint_file "set_driving_cell $abc_driver"
puts $constraint_file "set_load $abc_load"
close $constraint_file

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $out_file.constr -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y

tee -o $out_file.check check -assert -mapped
tee -o $out_file.stat stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_file
