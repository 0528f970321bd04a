# PLATFORM
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_64x256.lef \
  $platform/lef/fakeram7_256x34.lef]

# SLOW CORNER LIBRARIES
# Same set as synthesis: flops from LVT, logic from LVT, RVT and SLVT, SRAMs last.
set lib_dir $platform/lib/NLDM
set liberty_files [list \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
  foreach family {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
    lappend liberty_files $lib_dir/asap7sc7p5t_${family}${vt}_SS_nldm_${date}.lib.gz
  }
}
lappend liberty_files $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_256x34.lib

foreach lef $lef_files {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}

# CELLS
# As in synthesis: no DFFHQx4, which has no scan twin, and no FAx1.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFFL* DHLx* DLLx* FAx1*}
set tap_master TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
