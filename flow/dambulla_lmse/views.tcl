# ============================================================================
# views.tcl : dambulla_lmse hand-off views, an abstract LEF and one Liberty
#             timing model for one corner (VIEW_CORNER = ss or ff)
# ============================================================================
#
# Each corner is written in a session of its own: with both corners loaded,
# the fast model takes the slow corner's clock-to-output delays, which hides
# hold misses at the top level.

source flow/dambulla_lmse/setup.tcl
source flow/lib/flow.tcl
set_thread_count $num_threads

if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni {ss ff}} {
  fail "VIEW_CORNER must be ss or ff"
}
set corner $::env(VIEW_CORNER)
set views  $build_dir/views
file mkdir $views

# One corner's cell libraries; the macros have a typical view only
suppress_message STA 1212
foreach lib [string map [list _SS_ _[string toupper $corner]_] $std_libs] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The model is written from the functional constraints without their driving
# cells: write_timing_model counts the clock port's driver into every arc,
# which would make the block's hold times look better at the top than they
# are. The top level applies its own drivers.
set sdc_in  [open $sdc_func]
set sdc_txt [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_txt \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  fail "no set_driving_cell found in $sdc_func: the view script is out of date"
}
set sdc_views $views/func_no_drivers_$corner.sdc
set sdc_out [open $sdc_views w]
puts $sdc_out [join $kept \n]
close $sdc_out

set ::clock_tree_built 1
read_sdc $sdc_views
set_propagated_clock [all_clocks]

# Parasitics extracted from the routed wires; a database without them would
# give a model with no wire delay
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  fail "$build_dir/final.odb has no routed nets"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps with the views' constraints" $corner $setup $hold]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"

# The abstract is the same at both corners; the slow session writes it
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: $views/$design.lef"
}
