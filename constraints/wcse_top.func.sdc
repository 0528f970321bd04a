# CLOCKS
set clk_period 666.7
set reg_clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# MODE
# Functional use: the scan muxes select D, and scan_mode leaves the clamps
# and the slice reset to the power sequence.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry 10% on either side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x34}]

# DRIVERS AND LOADS
# The top's timing views are written with timing_views set, and then without port
# drivers, since the clock driver would otherwise be counted into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set l2_outputs [get_ports {l2_awvalid l2_awid* l2_awaddr* l2_awlen* l2_awsize* l2_awburst*
  l2_wvalid l2_wdata* l2_wstrb* l2_wlast l2_bready l2_arvalid l2_arid* l2_araddr* l2_arlen*
  l2_arsize* l2_arburst* l2_rready}]
set_load 10 $l2_outputs

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set reg_clk_ref [at_mean_arrival reg_clk]

# REGISTER FILES
set rf_budget 270
set rf_inputs [get_ports rf*_rd_data*]
set rf_outputs [get_ports {rf*_rd_valid rf*_rd_addr* rf*_wr_valid rf*_wr_addr* rf*_wr_data*}]
set_input_delay {*}$clk_ref -max $rf_budget $rf_inputs
set_input_delay {*}$clk_ref -min 0 $rf_inputs
set_output_delay {*}$clk_ref -max $rf_budget $rf_outputs
set_output_delay {*}$clk_ref -min 0 $rf_outputs

# DISPATCHER
set disp_budget 300
set disp_inputs [get_ports {disp_req_valid disp_req_op* disp_req_wave* disp_req_simd* disp_req_count*
  disp_req_lane_mask* disp_req_pc* disp_req_exec_mask*}]
set disp_outputs [get_ports {disp_req_ready disp_rsp_*}]
set_input_delay {*}$clk_ref -max $disp_budget $disp_inputs
set_input_delay {*}$clk_ref -min 0 $disp_inputs
set_output_delay {*}$clk_ref -max $disp_budget $disp_outputs
set_output_delay {*}$clk_ref -min 0 $disp_outputs

# L2
set l2_budget 330
set l2_inputs [get_ports {l2_awready l2_wready l2_bvalid l2_bid* l2_bresp* l2_arready
  l2_rvalid l2_rid* l2_rdata* l2_rresp* l2_rlast}]
set_input_delay {*}$clk_ref -max $l2_budget $l2_inputs
set_input_delay {*}$clk_ref -min 0 $l2_inputs
set_output_delay {*}$clk_ref -max $l2_budget $l2_outputs
set_output_delay {*}$clk_ref -min 0 $l2_outputs

# REGISTER PORT
set csr_budget 2500
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$reg_clk_ref -max $csr_budget $csr_inputs
set_input_delay {*}$reg_clk_ref -min 0 $csr_inputs
set_output_delay {*}$reg_clk_ref -max $csr_budget $csr_outputs
set_output_delay {*}$reg_clk_ref -min 0 $csr_outputs

# SCAN
# Idle in functional use, but the last flop of each chain still drives
# scan_out: half a period on each side, on the chain's own clock. Chain 4 is
# the reg_clk chain.
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
  scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
  scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set_input_delay {*}$clk_ref -max [expr {$clk_period / 2}] $scan_clk_inputs
set_input_delay {*}$clk_ref -min 0 $scan_clk_inputs
set_output_delay {*}$clk_ref -max [expr {$clk_period / 2}] $scan_clk_outputs
set_output_delay {*}$clk_ref -min 0 $scan_clk_outputs
set_input_delay {*}$reg_clk_ref -max [expr {$reg_clk_period / 2}] [get_ports {scan_in[4]}]
set_input_delay {*}$reg_clk_ref -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$reg_clk_ref -max [expr {$reg_clk_period / 2}] [get_ports {scan_out[4]}]
set_output_delay {*}$reg_clk_ref -min 0 [get_ports {scan_out[4]}]

# RESETS
# rst_n and reg_rst_n are asserted asynchronously and reach only the clear
# pins of their reset synchronizers. The path is bounded to one clk period
# with no clock latency, and its hold is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n reg_rst_n}]
# Release is asynchronous to the clock, so no hold relation exists.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CROSSINGS BETWEEN reg_clk AND clk
# The two clocks are asynchronous. Every path between them is bounded to one
# clk period without clock latency, and none has a hold check.
set crossing_bound $clk_period

# Isolation and table commit requests enter clk through two-stage synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] \
  -to [get_cells {u_power.u_iso_sync.first_stage* u_lookup.u_commit_sync.first_stage*}]
# The requests are sampled asynchronously by the first stage.
set_false_path -hold -from [get_clocks reg_clk] \
  -to [get_cells {u_power.u_iso_sync.first_stage* u_lookup.u_commit_sync.first_stage*}]

# Commit acknowledge and the status bits enter reg_clk through two-stage synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] \
  -to [get_cells u_csr.u_*_sync.first_stage*]
# The acknowledge and status bits are sampled asynchronously by the first stage.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_csr.u_*_sync.first_stage*]

# The table holding registers, the base registers and the commit kind are held
# stable by the commit handshake from the request until its acknowledge, and
# clk reads them only in the commit slot in between.
set_max_delay -ignore_clock_latency $crossing_bound \
  -from [get_cells {u_csr.mask_q* u_csr.pc_low_q* u_csr.pc_high_q* u_csr.valid_q* u_csr.commit_bases_q* u_csr.hdr_low_q* u_csr.hdr_high_q* u_csr.data_low_q* u_csr.data_high_q*}] -to [get_clocks clk]
# Stable while read, so no hold relation exists.
set_false_path -hold \
  -from [get_cells {u_csr.mask_q* u_csr.pc_low_q* u_csr.pc_high_q* u_csr.valid_q* u_csr.commit_bases_q* u_csr.hdr_low_q* u_csr.hdr_high_q* u_csr.data_low_q* u_csr.data_high_q*}] -to [get_clocks clk]
