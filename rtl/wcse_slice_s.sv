// Slice for SIMDs 2 and 3, hardened with its register-file pins on the south edge.
module wcse_slice_s (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,
  output logic          rf_rd_valid,
  output logic [9:0]    rf_rd_addr,
  input  logic [1023:0] rf_rd_data,
  output logic          rf_wr_valid,
  output logic [9:0]    rf_wr_addr,
  output logic [1023:0] rf_wr_data,
  input  logic          cmd_valid,
  input  logic          cmd_restore,
  input  logic [255:0]  cmd_live_mask,
  input  logic [31:0]   cmd_lane_mask,
  input  logic [95:0]   cmd_seg_map,
  input  logic [8:0]    cmd_beats,
  output logic          cmd_done,
  output logic          drain_req,
  input  logic          drain_grant,
  input  logic          drain_ready,
  output logic          drain_valid,
  output logic [1023:0] drain_data,
  output logic          drain_last,
  input  logic          fill_valid,
  input  logic [1023:0] fill_data,
  output logic          fill_credit
);

  wcse_slice u_slice (.*);

endmodule
