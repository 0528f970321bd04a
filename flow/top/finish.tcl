set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $::env(TOP_THREADS)

source $flow_dir/corners.tcl
read_db $out/5_eco.odb
source $flow_dir/wire_rc.tcl
set_dont_use $dont_use_cells
set report $reports/6_final.corners.rpt
file delete -force $report $reports/6_final.checks.rpt

# FILL
# Fillers of every threshold voltage, and no decap, which can break spacing
# to the routed wires on M1.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect

# CHECKS
proc checked {name count} {
  upvar #0 reports reports
  set channel [open $reports/6_final.checks.rpt a]
  puts $channel [format "%-28s %d" $name $count]
  close $channel
  puts "CHECK $name: $count"
  return $count
}
set faults 0
if {[catch {check_placement -verbose -report_file_name $reports/6_final.placement.rpt} message]} {
  puts $message
  incr faults [checked placement 1]
} else {
  checked placement 0
}
detailed_route -check_only -output_drc $reports/6_final.drc.rpt
incr faults [checked "router DRC" [drt::detailed_route_num_drvs]]
incr faults [checked antennas [check_antennas -report_file $reports/6_final.antenna.rpt]]
incr faults [checked wiring [check_wiring]]
# Each slice's VDD_SW grid is an island with bumps of its own, which the package joins, so
# an island counts as fed where it holds a bump pin.
foreach net {VDD VDD_SW VSS} {
  set fed [expr {$net eq "VDD_SW" ? "-fed_at_ports" : ""}]
  if {[catch {check_power_grid -net $net {*}$fed -error_file $reports/6_final.grid_$net.rpt} message]} {
    puts $message
    incr faults [checked "grid $net" 1]
  } else {
    checked "grid $net" 0
  }
}

# FINAL DATABASE
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
# Faults are judged against the open items by the final-check target, after
# the timing and the views are written.
puts "FINAL CHECKS: $faults faults, see $reports/6_final.checks.rpt"

# TIMING ON EXTRACTED WIRES
proc extract_for_corners {} {
  upvar #0 platform platform out out
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/final.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $out/final.spef
  }
}
read_constraints_behind_tree extract_for_corners
puts "EXTRACTED"
report_corner_slack $report
foreach scene [sta::scenes] {
  report_clock_skew -corner [$scene name] -digits 1 >> $report
  report_check_types -corner [$scene name] -max_slew -max_capacitance -max_fanout -digits 1 >> $report
}
# The scan control trees, whose slews the functional constraints leave unseen
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
set channel [open $report a]
puts $channel "Scan control ports free"
close $channel
foreach scene [sta::scenes] {
  report_check_types -corner [$scene name] -max_slew -digits 1 >> $report
}
set_case_analysis 0 $scan_controls
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_final.paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final.hold_paths.rpt
report_wns -digits 1 > $reports/wns.rpt
