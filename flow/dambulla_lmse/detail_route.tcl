# ============================================================================
# detail_route.tcl : dambulla_lmse detailed routing on M2 to M7
# ============================================================================

source flow/dambulla_lmse/setup.tcl
source flow/lib/flow.tcl
set_thread_count $num_threads

read_libraries
read_db $build_dir/global_route.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# In run r03 the markers fell to 6 by the fifth pass and stayed there to the
# sixteenth (4 minutes a pass): the passes are capped, and what is left goes
# to the ECO stage and the sign-off's rule check
detailed_route -droute_end_iter 10 -or_seed 42 -verbose 1 \
  -output_drc $build_dir/reports/route_drc.rpt

set report [open $build_dir/reports/route_drc.rpt]
set markers [regexp -all -line {violation type} [read $report]]
close $report
puts "route: $markers markers after detailed routing"
save_stage route
