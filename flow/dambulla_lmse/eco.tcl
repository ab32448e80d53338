# ============================================================================
# eco.tcl : dambulla_lmse timing repair on the routed database
# ============================================================================

source flow/dambulla_lmse/setup.tcl
source flow/lib/flow.tcl
source flow/lib/timing.tcl
source flow/lib/eco.tcl
set_thread_count $num_threads

open_clocked_stage route
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# Extraction orders every wire and drops its patches (RECT), which left
# 21,688 M2 minimum-area markers in sign-off's routing check of a database
# saved after it. The wires are kept here as DEF and restored from it.
write_def $build_dir/eco_before.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_corners $build_dir/eco_before.spef
report_corner_timing eco_before
report_corner_hold eco_before

# Nets that repair adds or changes are estimated from placement, and every
# other net keeps its extracted parasitics. Without a source, repair saw no
# wire on its own nets (EST-0027), and on run r05 the hold buffers that it
# took as free cost 15 ps of setup once routed.
est::set_parasitics_src placement

# ----------------------------------------------------------------------------
# State before repair
# ----------------------------------------------------------------------------

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_states $block]
set nets_before  [net_pins $block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set hold_cells          {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}
set setup_margin        5
set hold_margin         5
set hold_buffer_percent 15

# Slew is repaired to 90% of its limit. In run r11 two hold buffers
# (HB2xp67) placed at global routing each drove a 46 um net that the
# routed estimate gave 8.4 fF and 206 ps at SS; extracted, with the
# coupling to its neighbours, it held 13.5 fF and its loads saw 0.337 ns
# (limit 0.32 ns). A net that repair changes here is estimated from
# placement until it is routed, with the same estimate.
set slew_margin 10

unset_case_analysis [get_ports dft_scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports dft_scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_iterations $repair_iterations

unset_case_analysis [get_ports dft_scan_en]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
set_case_analysis 0 [get_ports dft_scan_en]

# Cells that repair left alone are locked, so that only new and resized
# cells move when they are legalised
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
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
report_corner_timing eco_estimate

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed, or when one of its cells was
# added, resized or moved; every other net keeps its wires
set cells_after [cell_states $block]
set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set changed_cells $name 1
  }
}
set nets_after [net_pins $block]
set touched {}
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed 0
  if {![dict exists $nets_before $name]} {
    set changed 1
    incr new_nets
  } elseif {[dict get $nets_before $name] ne [dict get $nets_after $name]} {
    set changed 1
  } else {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "eco: [dict size $changed_cells] new, resized or moved cells; [llength $touched] of [dict size $nets_after] nets to route again ($new_nets new)"

set held [def_net_routing $build_dir/eco_before.def]
foreach name $touched {
  dict unset held $name
}
dict for {name routing} $held {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  encode_def_routing $block $net $routing
}
puts "eco: [dict size $held] held nets get their wires back as routed"

set file [open $build_dir/eco_nets.txt w]
puts $file [join $touched \n]
close $file

# The routing session reads the DEF, and the last step this database
save_stage eco_repair
write_def $build_dir/eco_repair.def
