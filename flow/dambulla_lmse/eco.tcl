# ============================================================================
# eco.tcl : dambulla_lmse timing repair on the routed database
# ============================================================================

source flow/dambulla_lmse/setup.tcl
source flow/lib/flow.tcl
source flow/lib/timing.tcl
set_thread_count $num_threads

open_clocked_stage route
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corner_timing eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells that repair leaves alone are locked, so only new and resized cells
# move in legalisation
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $states
}
set before [cell_states $block]

global_route -start_incremental

set hold_cells          {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}
set hold_margin         5
set hold_buffer_percent 15

repair_design
repair_timing -setup -max_iterations $repair_iterations
unset_case_analysis [get_ports dft_scan_en]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
set_case_analysis 0 [get_ports dft_scan_en]

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed again
set after [cell_states $block]
set nets {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
set touched 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: [dict size $nets] nets on changed cells, $touched lose their wires"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# Passes are capped as in the routing stage
detailed_route -droute_end_iter 10 -or_seed 42 -verbose 1 \
  -output_drc $build_dir/reports/eco_drc.rpt

set report [open $build_dir/reports/eco_drc.rpt]
set markers [regexp -all -line {violation type} [read $report]]
close $report
puts "eco: $markers markers after detailed routing"

save_stage eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corner_timing eco
