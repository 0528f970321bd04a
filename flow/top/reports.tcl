set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

proc file_text {path} {
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  return $text
}

# GEOMETRY
# The band runs from the lowest top of the south slices up to slice 0. Gcells over a slice
# are not part of it.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[string match wcse_slice_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend slice_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
set slice_boxes [lsort -real -index 1 $slice_boxes]
set band_top [lindex $slice_boxes end 1]
set band_bottom [tcl::mathfunc::min {*}[lmap box [lrange $slice_boxes 0 end-1] {lindex $box 3}]]

proc over_slice {x0 y0 x1 y1} {
  foreach box $::slice_boxes {
    lassign $box sx0 sy0 sx1 sy1
    if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
      return 1
    }
  }
  return 0
}

# AREA
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
report_design_area > $reports/area.rpt
puts [format "AREA cells %.0f um2 (taps included) in %.0f um2 of rows: %.1f %%; macros %.0f um2" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}] $macro_area]

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt
report_failing_paths -format tsv -max_count 500 -file $reports/failing_paths.tsv
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt
puts "TIMING setup at placement: [file_text $reports/wns.rpt], [file_text $reports/tns.rpt] (ps)"

# CONGESTION
# A quarter of each layer is held back, as the band's track count assumes.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 200 -congestion_report_file $reports/congestion.rpt -verbose

# Each marker of the report is one congested gcell edge. Those inside the band are counted apart.
set markers 0
set band_markers 0
set band_tracks 0
set text [file_text $reports/congestion.rpt]
foreach {match excess x0 y0 x1 y1} [regexp -all -inline {congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
  incr markers
  if {$y0 >= $band_bottom && $y1 <= $band_top && ![over_slice $x0 $y0 $x1 $y1]} {
    incr band_markers
    incr band_tracks $excess
  }
}
puts [format "CONGESTION band %.1f to %.1f um: %d gcell edges over capacity by %d tracks; %d edges in the whole report" \
  $band_bottom $band_top $band_markers $band_tracks $markers]

# STATIC DROP
# Vectorless, with the sources at the bump points. The slices draw no current in this view.
set supply 0.63
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -fed_at_ports -error_file $reports/grid_$net.rpt
  analyze_power_grid -net $net -fed_at_ports -voltage_file $reports/ir_$net.csv
  set nominal [expr {$net eq "VSS" ? 0.0 : $supply}]
  set worst 0.0
  foreach line [lrange [split [file_text $reports/ir_$net.csv] "\n"] 1 end] {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $nominal))}]
  }
  puts [format "IR %s worst static drop %.1f mV, %.2f %% of %.2f V" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply]
}
