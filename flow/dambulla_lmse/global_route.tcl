# ============================================================================
# global_route.tcl : dambulla_lmse global routing and routed-estimate repair
# ============================================================================

source flow/dambulla_lmse/setup.tcl
source flow/lib/flow.tcl
source flow/lib/timing.tcl
set_thread_count $num_threads

open_clocked_stage cts
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock buffers far from their loads
# ----------------------------------------------------------------------------

# The tree builder leaves some level buffers at their tree's tap, up to
# 73 um outside the box of the buffers they drive. In run r17 the register
# tree's clkbuf_4_9_0 drove five leaf buffers 43 to 83 um west of it,
# through 42 ps of wire and 145 ps of slew at SS: its flops were the
# latest of the die (302.6 ps, skew 80.6 ps against 80) and its port
# registers 49.1 ps from the mean (limit 45.45). In run r21 the gated
# tree's clkbuf_4_11_0, 39 um from its loads, took 107 ps to its leaf on
# the routed estimate and clocked the die's latest flops. Each such buffer
# of either tree moves, with the dummy loads of its net, to the nearest
# point of its loads' box, before the tree is routed. Moved to the box's
# centre in run r18, clkbuf_4_8_0_clk_regs gained 60 um of input wire and
# its branch came later.
set far_limit 25.0
set moved_cells {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set dummies {}
  foreach pin [$net getITerms] {
    set load [$pin getInst]
    if {$load eq $inst} {
      continue
    }
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
      continue
    }
    set box [$load getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outside [expr {(max(0, $x_low - $x, $x - $x_high) + max(0, $y_low - $y, $y - $y_high)) / 1000.0}]
  if {$outside <= $far_limit} {
    continue
  }
  set target_x [expr {min(max($x, $x_low), $x_high)}]
  set target_y [expr {min(max($y, $y_low), $y_high)}]
  foreach cell [list $inst {*}$dummies] {
    $cell setLocation $target_x $target_y
    lappend moved_cells $cell
  }
  puts [format "global_route: clock buffer %s moved from %.1f, %.1f to %.1f, %.1f, %.1f um outside its loads" \
    [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$target_x / 1000.0}] \
    [expr {$target_y / 1000.0}] $outside]
}

# Only the moved cells are legalised
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "global_route: [llength $moved_cells] clock tree cells moved to their loads"

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Run r03 routed with 0.25 on every layer: M2 and M3 carried 34% and 43% of
# their tracks against 16% on M4, and the first detailed-routing pass left
# 17,439 markers, most of them on M2 and M3 (end-of-line keep-out, shorts)
# beside the cells' pins. M2 and M3 are held back harder so that the longer
# wires climb to M4 and above, where tracks are free.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

# M6 is the only horizontal layer over the macros above their M4
# obstructions, so every clock trunk into the west column's channel crosses
# the device-ID stack on it. Its straps at 2.7 um take 28% of its tracks, and
# with the 0.25 reserve on top the router saw those crossings as full: in
# run r05 the two trunks into the channel ran 252 and 260 um for bounding
# boxes of 118 and 149 um, and the channel's flops were clocked at 370 ps
# after routing against 300 ps at the clock stage. With 0.1 on M6 and M7
# the same clock-stage database routed its latest sink at 302.9 ps on the
# routed estimate, against 401.0 ps with 0.25. M6 and M7 carry 20% and 11%
# of their tracks, so detailed routing has room.
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.1

# An incremental update that leaves overflow would rip up every net
# through the overflowed cells, clock trunks among them, and route them
# again around the new cells, so overflow is allowed and reported, and
# left to detailed routing
pin_access
global_route -congestion_iterations 100 -verbose -allow_congestion \
  -congestion_report_file $build_dir/reports/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corner_timing global_route_before_repair

# ----------------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------------

# HB1 and HB2 only, as in the clock stage. The margins cover the change
# from the routed estimate to extraction: a run that ended this stage at
# setup WNS +0.8 ps and hold WNS -17.7 ps read -13.6 ps and -4.8 ps at
# sign-off, and runs r20 and r21 ended it at +20.1 and +20.2 ps and read
# -0.9 and -8.7 ps once routed and extracted, so setup is repaired to
# 35 ps
set hold_cells          {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}
set setup_margin        35
set hold_margin         15
set hold_buffer_percent 15

# Repair skips a net held by case analysis, so the scan enable is freed for
# the electrical repair: held, its tree to the clock gates' test-enable
# pins reached 0.52 ns of slew after extraction (limit 0.32 ns)
# Slew is repaired to 80% of its limit: in one run 11 enable and
# test-enable pins of clock gate copies, on nets repaired here to the
# limit, read up to 0.369 ns after extraction (limit 0.32 ns)
set slew_margin 20

unset_case_analysis [get_ports dft_scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports dft_scan_en]
repair_timing -setup -setup_margin $setup_margin -max_iterations $repair_iterations

unset_case_analysis [get_ports dft_scan_en]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
set_case_analysis 0 [get_ports dft_scan_en]

# The tree's buffers and dummy loads stay where and as they are, so that
# no tree net is routed again among the hold buffers. Legalisation had
# flipped five cells of the trunk into the west column's channel in run
# r07, and the trunk was routed again at 207 um against 176 um. Its flops
# were clocked 30 to 35 ps later after extraction in runs r07 and r08.
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend tree_cells $inst
    }
  }
}
puts "global_route: [llength [lsort -unique $tree_cells]] clock tree cells held in place"

# Only the nets that legalisation touches are routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/congestion_repair.rpt

# Legalisation and rerouting can leave a hold buffer on a long wire: in run
# r04 an HB2 drove 23 fF with 530 ps of slew, and setup fell from -18.7 to
# -179.2 ps. Slew and setup are repaired once more without removing
# buffers, so the hold buffers stay.
estimate_parasitics -global_routing
unset_case_analysis [get_ports dft_scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports dft_scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_iterations $repair_iterations
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/congestion_repair.rpt
check_placement -verbose
foreach inst [lsort -unique $tree_cells] {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -global_routing
report_corner_timing global_route

save_stage global_route
