# ============================================================================
# pdn.tcl : dambulla_lmse power grid, M1 rails to the M9 mesh
# ============================================================================

source flow/dambulla_lmse/setup.tcl
source flow/lib/flow.tcl
set_thread_count $num_threads

read_db $build_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps over cells and macros alike. The static drop peaked at the macros'
# supply pins (4.90% on VDD at a staging buffer in one run), where a macro's
# current ran along the M6 straps to the next M7 strap. On that run's final
# database, with the sign-off command's own drop analysis run by hand on
# each grid: M6 at 2.7 um and M7 at 5.4 um took the worst drop to 2.36% on
# VDD and 2.66% on VSS; M7 at 5.4 um alone to 2.81% and 3.13%; M6 at 2.7 um
# alone to 3.59% on VDD; macro M5 straps at 1.08 um to 4.62%
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4  -offset 2.0

# power-only mesh at the layers' widest straps, 1.0 um apart as the spacing
# table asks of wide metal. With the currents at SS, 1.6 um straps 0.8 um
# apart gave 2.91% on VDD and 3.28% on VSS at a filter way; 2.0 um gave
# 2.14% and 2.48%, and no signal routes there
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs these cuts tighter than the DRC deck allows (V6 spacing 45 nm,
# V8 in the GDS), so the cut pitch is set by hand
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The macros take M5 straps of their own, twice as dense as the core's, and
# reach the core's M6 from them. With the core's 5.4 um pitch an 8.36 um
# wide macro met one or two straps of each supply (run r04: 4.77% on VDD
# and 4.50% on VSS at macro supply pins); with these, 4.90% and 3.83% in
# the next run, whose VDD drop lay in the M6 and M7 straps above
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
puts "pdn: [llength [[[ord::get_db_block] findNet VDD] getSWires]] VDD and [llength [[[ord::get_db_block] findNet VSS] getSWires]] VSS special wires"

save_stage pdn
