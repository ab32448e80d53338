# ============================================================================
# floorplan.tcl : dambulla_lmse outline, macros, taps and pins
# ============================================================================

source flow/dambulla_lmse/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl
set_thread_count $num_threads

read_libraries
read_physical
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops $scan_master dft_scan_en

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set dev    [find_macros fakeram7_256x32    u_dev_bank   8]
set dom    [find_macros fakeram7_256x32    u_dom_bank   2]
set qctx   [find_macros fakeram_256x128    u_qctx       2]
set stage  [find_macros fakeregfile_64x64  u_stage      4]
set filter [find_macros fakeregfile_128x64 u_filter_way 4]

lassign [macro_size [lindex $dev 0]]    ram_width ram_height
lassign [macro_size [lindex $qctx 0]]   qctx_width qctx_height
lassign [macro_size [lindex $stage 0]]  stage_width stage_height
lassign [macro_size [lindex $filter 0]] filter_width filter_height
set ram_pair    [expr {2 * $ram_width + $channel}]
set qctx_pair   [expr {2 * $qctx_width + $channel}]
set stage_pair  [expr {2 * $stage_width + $channel}]
set filter_pair [expr {2 * $filter_width + $channel}]

# Utilization counts the scan flops and the macros
set cell_area  [std_cell_area]
set macro_area [macro_area]
set core_area  [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]

# The north row (device column, context pair, domain pair) and the south
# filter pairs set the least width, the device stacks the least height
set least_width  [expr {max(2 * $ram_pair + $qctx_pair, $ram_pair + $channel + 2 * $filter_pair + $stage_pair)}]
set least_height [expr {4 * $ram_height + 3 * $stack_gap + $channel}]
set core_width  [snap_up [expr {max($core_width, $least_width)}] 0.432]
set core_height [snap_up [expr {max($aspect * $core_width, $least_height)}] 2.16]

set core_x $die_margin
set core_y $die_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Device-ID banks: west column, top of the edge, stacks listed bottom up
set column_bottom [expr {$core_height - 4 * $ram_height - 3 * $stack_gap}]
place_facing_pair [lreverse [lrange $dev 0 3]] [lreverse [lrange $dev 4 7]] 0 $column_bottom

# Queue context and domain-ID pairs: north edge, east of the device column
place_facing_pair [lrange $qctx 0 0] [lrange $qctx 1 1] $ram_pair [expr {$core_height - $qctx_height}]
place_facing_pair [lrange $dom 0 0] [lrange $dom 1 1] [expr {$ram_pair + $qctx_pair}] \
  [expr {$core_height - $ram_height}]

# Filter ways: south edge, two pairs side by side in the centre, a full
# channel clear of the device column that reaches below their top
set centre_width [expr {$core_width - $ram_pair - $stage_pair}]
set filter_x [expr {$ram_pair + max($channel, ($centre_width - 2 * $filter_pair) / 2)}]
place_facing_pair [lrange $filter 0 0] [lrange $filter 1 1] $filter_x 0
place_facing_pair [lrange $filter 2 2] [lrange $filter 3 3] [expr {$filter_x + $filter_pair}] 0

# Staging buffer: east column at mid height
place_facing_pair [lrange $stage 0 1] [lrange $stage 2 3] [expr {$core_width - $stage_pair}] \
  [expr {$core_height / 2 - $stage_height}]

# ----------------------------------------------------------------------------
# Blockages and taps
# ----------------------------------------------------------------------------

block_narrow_gaps $channel
block_channel_mouths [lrange $dev 0 3] [lrange $dev 4 7] $mouth_depth
block_channel_mouths [lrange $qctx 0 0] [lrange $qctx 1 1] $mouth_depth
block_channel_mouths [lrange $dom 0 0] [lrange $dom 1 1] $mouth_depth
block_channel_mouths [lrange $filter 0 0] [lrange $filter 1 1] $mouth_depth
block_channel_mouths [lrange $filter 2 2] [lrange $filter 3 3] $mouth_depth
block_channel_mouths [lrange $stage 0 1] [lrange $stage 2 3] $mouth_depth

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set clear [expr {2 * $units}]

# West: dirty events below the clock, lookup above
set macro_box_cache [macro_boxes]
place_port west clk [expr {[over_macro west $middle] ? "M6" : "M4"}] $middle
place_edge_pins west [ports_matching dirty_*] [$core yMin] [expr {$middle - $clear}] [dict get $pin_layers west]
place_edge_pins west [ports_matching lkup_*] [expr {$middle + $clear}] [$core yMax] [dict get $pin_layers west]

# East: read channel low, write channel high
set east_order [concat [ports_matching axi_r*] [ports_matching axi_ar* axi_aresetn] [ports_matching axi_aresetn] \
                       [ports_matching axi_b*] [ports_matching axi_w*] [ports_matching axi_aw*]]
place_edge_pins east $east_order [$core yMin] [$core yMax] [dict get $pin_layers east]

# North: scan ports spread so each chain starts and ends above its own strip
set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_ports dft_scan_in\[$chain\] dft_scan_out\[$chain\]
}
set others [ports_matching $north_groups $scan_ports]
set total [expr {[llength $others] + [llength $scan_ports]}]
set north_order {}
foreach slot [lsort -integer [lmap port $scan_ports {
  set chain [lindex [split $port {[]}] 1]
  set share [expr {[string match *in* $port] ? 0.3 : 0.7}]
  expr {int(($chain + $share) * $total / $scan_chains)}
}]] {
  dict set taken $slot 1
}
set scan_queue $scan_ports
for {set slot 0} {$slot < $total} {incr slot} {
  if {[dict exists $taken $slot]} {
    lappend north_order [lindex $scan_queue 0]
    set scan_queue [lrange $scan_queue 1 end]
  } else {
    lappend north_order [lindex $others 0]
    set others [lrange $others 1 end]
  }
}
place_edge_pins north $north_order [$core xMin] [$core xMax] [dict get $pin_layers north]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "core            %.3f x %.3f um" $core_width $core_height]
puts $report [format "cell area       %.1f um2 (after scan swap)" $cell_area]
puts $report [format "macro area      %.1f um2" $macro_area]
puts $report [format "utilization     %.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $build_dir/reports/floorplan.txt]

save_stage floorplan
