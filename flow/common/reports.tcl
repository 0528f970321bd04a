# REPORTS
set prefix $reports/$stage
file delete -force $prefix.rpt

# Area and utilization
tee -file $prefix.rpt -append {report_design_area}

# Threshold voltage mix of the standard cells, taps left out
set vt_counts [dict create L 0 R 0 SL 0]
set std_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
    incr std_cells
  }
}
set vt_line "standard cells $std_cells:"
dict for {vt count} $vt_counts {
  append vt_line [format " %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / max(1, $std_cells)}]]
}
tee -file $prefix.rpt -append [list puts $vt_line]

# Timing at the slow corner, 5% OCV, the constraints' uncertainty
if {[llength [all_clocks]] > 0 && $stage ne "2_floorplan"} {
  tee -file $prefix.rpt -append {report_worst_slack -max -digits 1}
  tee -file $prefix.rpt -append {report_wns -digits 1}
  tee -file $prefix.rpt -append {report_tns -digits 1}
  tee -file $prefix.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout}
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pin} \
    -digits 1 > $prefix.paths.rpt
  report_failing_paths -format tsv -max_count 200 -file $prefix.failing.tsv
}
