source flow/common/settings.tcl

read_db $build/5_route.odb
set block [ord::get_db_block]
source flow/common/timing.tcl
set report $reports/6_final.corners.rpt
file delete -force $report $reports/6_final.checks.rpt

# FILL
# Every gap in the rows gets a filler of its neighbours' threshold voltage,
# so that the wells, implants and rails run unbroken. Decap cells are left
# out, since after routing they can break spacing to the wires on M1. The
# row ends kept free beside the SRAMs lose their blockages first: left empty,
# they cut the wells of short rows off from every tap.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect

# CHECKS
# Each check's count goes to the report; any fault stops the stage.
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
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/6_final.grid_$net.rpt} message]} {
    puts $message
    incr faults [checked "grid $net" 1]
  } else {
    checked "grid $net" 0
  }
}

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
if {$faults > 0} {
  error "$faults faults in the final checks, see $reports/6_final.checks.rpt"
}

# TIMING ON EXTRACTED WIRES
# One extraction, read for each corner on its own
proc extract_for_corners {} {
  upvar #0 platform platform build build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/final.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build/final.spef
  }
}
read_constraints_behind_tree extract_for_corners
puts "EXTRACTED"
report_corner_slack $report

set stage 6_final
source flow/common/reports.tcl
foreach scene [sta::scenes] {
  tee -file $report -append [list report_clock_latency -corner [$scene name] -digits 1]
  tee -file $report -append [list report_clock_skew -corner [$scene name] -digits 1]
  tee -file $report -append [list report_check_types -corner [$scene name] -max_slew -max_capacitance -max_fanout -digits 1]
}
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout input_pin} -digits 1 > $reports/6_final.hold_paths.rpt
