set out $::env(TOP_OUT)
set reports $out/reports
set corner $::env(TOP_VIEW_CORNER)
set_thread_count $::env(TOP_THREADS)
set report $reports/views_$corner.rpt
file delete -force $report

# LIBERTY, ONE CORNER
# Each view is written in a session with its corner alone, since with several
# corners loaded the fast view gets the slow clock-to-output and hides hold.
set platform $::env(TOP_PLATFORM)
set lib_dir $platform/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach family {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${family}${vt}_${tag}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# The SRAM views are in ns and pF, so they come after a cell library has set ps and fF.
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_256x34.lib
foreach slow_view $::env(TOP_SLICE_LIBS) {
  read_liberty [string map [list _slow.lib _$corner.lib] $slow_view]
}

# FINAL LAYOUT
read_db $out/final.odb
read_spef $out/final.spef

# CONSTRAINTS
# The functional constraints without port drivers: timing_views leaves out
# set_driving_cell, whose clock driver would otherwise be counted into every
# arc. The port delays count from the mean clock arrival on the extracted tree.
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

tee -file $report -append {report_clock_latency -digits 1}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}

# TIMING MODEL
write_timing_model -library_name wcse_top_$corner -cell_name wcse_top $out/wcse_top_$corner.lib

# ABSTRACT
# Written once, from the final layout: signal pins where they were placed, every
# layer in use blocked over the die.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/wcse_top.lef
}
