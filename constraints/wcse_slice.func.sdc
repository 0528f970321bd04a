# CLOCKS
set clk_period 666.7
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional use: the scan muxes select D.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The staging SRAMs have a typical view only, so they carry 10% on either side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
# The timing views of the hardened slice are written with timing_views set, and then
# without port drivers, since the clock driver would otherwise be counted into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]

# REGISTER FILE
# The top's 270 ps, 60 ps of clamp and port buffer in the top, and 40 ps for the
# clock offset between the levels.
set rf_budget 370
set rf_inputs [get_ports rf_rd_data*]
set rf_outputs [get_ports {rf_rd_valid rf_rd_addr* rf_wr_valid rf_wr_addr* rf_wr_data*}]
set_input_delay {*}$clk_ref -max $rf_budget $rf_inputs
set_input_delay {*}$clk_ref -min 0 $rf_inputs
set_output_delay {*}$clk_ref -max $rf_budget $rf_outputs
set_output_delay {*}$clk_ref -min 0 $rf_outputs

# TOP SIDE
# Flop to flop across the boundary. Each side takes half the period plus 10 ps,
# so that the slices may be clocked up to 40 ps off the top's mean.
set top_budget [expr {$clk_period / 2 + 10.0}]
set top_inputs [get_ports {rst_n cmd_valid cmd_restore cmd_live_mask* cmd_lane_mask* cmd_seg_map* cmd_beats*
  drain_grant drain_ready fill_valid fill_data*}]
set top_outputs [get_ports {cmd_done drain_req drain_valid drain_data* drain_last fill_credit}]
set_input_delay {*}$clk_ref -max $top_budget $top_inputs
set_input_delay {*}$clk_ref -min 0 $top_inputs
set_output_delay {*}$clk_ref -max $top_budget $top_outputs
set_output_delay {*}$clk_ref -min 0 $top_outputs

# SCAN
# Idle in functional use, but timed like the other top-side ports, since the
# last flop of each chain still drives scan_out.
set_input_delay {*}$clk_ref -max $top_budget [get_ports scan_in*]
set_input_delay {*}$clk_ref -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_ref -max $top_budget [get_ports scan_out*]
set_output_delay {*}$clk_ref -min 0 [get_ports scan_out*]
