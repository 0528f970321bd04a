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

# LIBRARIES
# Same set as synthesis: flops from LVT, logic from LVT, RVT and SLVT, SRAMs last.
# CORNERS names the corners of the session (slow by default). The SRAMs have one
# view, which serves every corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set lib_dir $platform/lib/NLDM
proc corner_liberty_files {lib_dir corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib]
  foreach vt {LVT RVT SLVT} {
    foreach family {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
      lappend files $lib_dir/asap7sc7p5t_${family}${vt}_${tag}_nldm_${date}.lib.gz
    }
  }
  lappend files $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_256x34.lib
}

foreach lef $lef_files {
  read_lef $lef
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty [corner_liberty_files $lib_dir $corner] {
      read_liberty -corner $corner $liberty
    }
  }
} else {
  foreach liberty [corner_liberty_files $lib_dir $corners] {
    read_liberty $liberty
  }
}

# CELLS
# As in synthesis: no DFFHQx4, which has no scan twin, and no FAx1.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFFL* DHLx* DLLx* FAx1*}
set tap_master TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
