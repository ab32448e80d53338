# ============================================================================
# final.tcl : dambulla_lmse fill, supplies and the final database
# ============================================================================

source flow/dambulla_lmse/setup.tcl
source flow/lib/flow.tcl
set_thread_count $num_threads

read_libraries
read_db $build_dir/$::env(FINAL_INPUT).odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The placer matches each gap's filler to the implant of the cells beside
# it, so every flavour in use needs its own (DPL-0050 without the LVT ones)
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
puts "final: [llength [[ord::get_db_block] getInsts]] instances with fill"
