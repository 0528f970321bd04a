set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $::env(TOP_THREADS)

source $flow_dir/corners.tcl
read_db $out/4_cts.odb
source $flow_dir/wire_rc.tcl
set_dont_use $dont_use_cells
set report $reports/5_route.corners.rpt
file delete -force $report
read_constraints_behind_tree {estimate_parasitics -placement}
set_effort high
set_opt_config -close_reachable 1

# GLOBAL ROUTE
# Signals and clocks on M2 to M7. The slices' abstracts block every layer up
# to M6 over them, so the band and the channels carry all of the top's wiring.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
puts "overflow left: [grt::crowded]"
estimate_parasitics -global_routing
puts "GLOBAL ROUTE"
report_corner_slack $report

# REPAIR ON GLOBAL ROUTES
# Setup only. The global routes put the top's clock tree some 75 ps later at the fast corner
# than the extracted wires do, so hold repair here would pad the slices' outputs for misses
# that the extracted layout does not have. Hold is repaired on the extracted wires below.
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental
puts "overflow left: [grt::crowded]"
estimate_parasitics -global_routing
puts "REPAIRED ON GLOBAL ROUTES"
report_corner_slack $report
write_db $out/5_1_grt.odb
write_def $out/5_1_grt.def

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
finish_violations route
set antennas [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "antenna violations: $antennas"

# REPAIR ON EXTRACTED WIRES
proc extract_for_corners {} {
  upvar #0 platform platform out out
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/5_route.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $out/5_route.spef
  }
}
extract_for_corners
puts "DETAILED ROUTE"
report_corner_slack $report
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_margin 6 \
  -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
set_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
extract_for_corners
puts "REPAIRED ON EXTRACTED WIRES"
report_corner_slack $report

write_db $out/5_route.odb
