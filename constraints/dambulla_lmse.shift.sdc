# ============================================================================
# dambulla_lmse.shift.sdc : scan shift mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# Scan shift is on. Holding the enable high times the chains through
# every scan mux and keeps each clock gate open.
set_case_analysis 1 [get_ports dft_scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only: their arcs are derated by 10%
# each way, and their 50 ps setup and hold checks are timed as 55 ps
# (block specification, section 7). A check derate scales the check
# itself, the late one setup and the early one hold, so both are 1.10.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late  1.10 -cell_check $macro_cells

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set west_in   [get_ports -filter "direction == input"  {lkup_* dirty_*}]
set west_out  [get_ports -filter "direction == output" {lkup_* dirty_*}]
set north_in  [get_ports -filter "direction == input"  {cfg_* qctl_* rst_n dft_*}]
set north_out [get_ports -filter "direction == output" {cfg_* qctl_* dft_*}]
set east_in   [get_ports -filter "direction == input"  {axi_*}]
set east_out  [get_ports -filter "direction == output" {axi_*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $west_in $north_in $east_in]
set_load 3 $west_out
set_load 5 $north_out
set_load 8 $east_out

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west: lookup port and dirty events
set_input_delay  {*}$outside -min 0   $west_in
set_input_delay  {*}$outside -max 365 $west_in
set_output_delay {*}$outside -min 0   $west_out
set_output_delay {*}$outside -max 365 $west_out

# north: configuration, queue control, reset and test
set_input_delay  {*}$outside -min 0   $north_in
set_input_delay  {*}$outside -max 410 $north_in
set_output_delay {*}$outside -min 0   $north_out
set_output_delay {*}$outside -max 410 $north_out

# east: AXI4 manager
set_input_delay  {*}$outside -min 0   $east_in
set_input_delay  {*}$outside -max 500 $east_in
set_output_delay {*}$outside -min 0   $east_out
set_output_delay {*}$outside -max 500 $east_out
