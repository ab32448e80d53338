# ============================================================================
# setup.tcl : dambulla_lmse settings for every stage
# ============================================================================

set design      dambulla_lmse
set platform    $::env(FLOW_HOME)/platforms/asap7
set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT comes first, so flops and tie cells are RVT
set vt_flavours {R L SL}
set vt_names    {R RVT L LVT SL SLVT}

set lib_dir $platform/lib/NLDM
set std_libs {}
foreach vt $vt_flavours {
  set name [dict get $vt_names $vt]
  lappend std_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}
set dff_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# SLVT is kept out of mapping, so the 25% cap is left to repair
set synth_libs [lsearch -all -inline -not $std_libs *_SLVT_*]

# The macros ship a typical view only
set macro_masters {fakeram7_256x32 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $platform/lef/$master.lef
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set std_lefs {}
foreach vt $vt_flavours {
  lappend std_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped later
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DHL* DLL*}
set clock_period 909
set abc_driver   BUFx2_ASAP7_75t_R
set abc_load     3.898
set lcu_map      $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set tie_high     {TIEHIx1_ASAP7_75t_R H}
set tie_low      {TIELOx1_ASAP7_75t_R L}
set tie_high_pin TIEHIx1_ASAP7_75t_R/H
set tie_low_pin  TIELOx1_ASAP7_75t_R/L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site           asap7sc7p5t
set utilization    0.53
set aspect         1.3
set die_margin     2.16
set channel        14.0
set macro_halo     1.0
set mouth_depth    4.0
set track_grid     0.048
set stack_gap      0.096
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25
set scan_master    SDFHx1_ASAP7_75t_R
set scan_chains    8
set scan_band      5.4

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set north_groups {cfg_* qctl_* rst_n dft_*}
set pin_layers   {west {M4 M6} north {M5 M7} east {M4 M6}}

# ----------------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------------

set min_layer       M2
set max_layer       M7
set min_clock_layer M4
set place_density   0.62
set sdc_func        constraints/dambulla_lmse.func.sdc

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Uncapped, placement repair took 3,100 iterations and 4 minutes from a
# WNS of -417 ps, so the cap binds only on a much worse netlist
set repair_iterations 5000
set slvt_limit        0.25
