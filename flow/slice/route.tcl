source flow/common/settings.tcl

read_db $build/4_cts.odb
set block [ord::get_db_block]
source flow/common/timing.tcl
set report $reports/5_route.corners.rpt
file delete -force $report
read_constraints_behind_tree {estimate_parasitics -placement}
set_effort high
set_opt_config -close_reachable 1

# GLOBAL ROUTE
# Signals on M2 to M6 (the supply pins are on M6, and no wire may go above it),
# trunks of the clock on M4 to M6. The platform's 25% cut of the layers'
# capacity left 4,500 to 6,600 tracks of overflow, most at the mouths of the
# SRAM channels; at 10% a few gcell edges remain.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.10
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
puts "overflow left: [grt::crowded]"
estimate_parasitics -global_routing
puts "GLOBAL ROUTE"
report_corner_slack $report

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold 6
detailed_placement
global_route -end_incremental
puts "overflow left: [grt::crowded]"
estimate_parasitics -global_routing
puts "REPAIRED ON GLOBAL ROUTES"
report_corner_slack $report
set stage 5_1_grt
source flow/common/reports.tcl
write_db $build/5_1_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set antennas [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "antenna violations: $antennas"

# REPAIR ON EXTRACTED WIRES
# Rounds of repair, routing and extraction; rounds that lose are undone.
proc extract_for_corners {} {
  upvar #0 platform platform build build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_route.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build/5_route.spef
  }
}
extract_for_corners
puts "DETAILED ROUTE"
report_corner_slack $report
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_margin 6 \
  -route_args {-bottom_routing_layer M2 -top_routing_layer M6}
set_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
extract_for_corners
puts "REPAIRED ON EXTRACTED WIRES"
report_corner_slack $report

set stage 5_route
write_db $build/5_route.odb
