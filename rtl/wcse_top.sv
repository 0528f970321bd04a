// Wave context save and restore engine of one compute unit.
module wcse_top
  import wcse_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [20:0]   scan_in,
  output logic [20:0]   scan_out,

  input  logic          disp_req_valid,
  output logic          disp_req_ready,
  input  logic [1:0]    disp_req_op,
  input  logic [5:0]    disp_req_wave,
  input  logic [1:0]    disp_req_simd,
  input  logic [7:0]    disp_req_count,
  input  logic [31:0]   disp_req_lane_mask,
  input  logic [43:0]   disp_req_pc,
  input  logic [31:0]   disp_req_exec_mask,
  output logic          disp_rsp_valid,
  output logic [1:0]    disp_rsp_op,
  output logic [5:0]    disp_rsp_wave,
  output logic [2:0]    disp_rsp_status,
  output logic [95:0]   disp_rsp_seg_map,
  output logic [43:0]   disp_rsp_pc,
  output logic [31:0]   disp_rsp_exec_mask,

  output logic          rf0_rd_valid,
  output logic [9:0]    rf0_rd_addr,
  input  logic [1023:0] rf0_rd_data,
  output logic          rf0_wr_valid,
  output logic [9:0]    rf0_wr_addr,
  output logic [1023:0] rf0_wr_data,
  output logic          rf1_rd_valid,
  output logic [9:0]    rf1_rd_addr,
  input  logic [1023:0] rf1_rd_data,
  output logic          rf1_wr_valid,
  output logic [9:0]    rf1_wr_addr,
  output logic [1023:0] rf1_wr_data,
  output logic          rf2_rd_valid,
  output logic [9:0]    rf2_rd_addr,
  input  logic [1023:0] rf2_rd_data,
  output logic          rf2_wr_valid,
  output logic [9:0]    rf2_wr_addr,
  output logic [1023:0] rf2_wr_data,
  output logic          rf3_rd_valid,
  output logic [9:0]    rf3_rd_addr,
  input  logic [1023:0] rf3_rd_data,
  output logic          rf3_wr_valid,
  output logic [9:0]    rf3_wr_addr,
  output logic [1023:0] rf3_wr_data,

  output logic          l2_awvalid,
  input  logic          l2_awready,
  output logic [1:0]    l2_awid,
  output logic [47:0]   l2_awaddr,
  output logic [7:0]    l2_awlen,
  output logic [2:0]    l2_awsize,
  output logic [1:0]    l2_awburst,
  output logic          l2_wvalid,
  input  logic          l2_wready,
  output logic [1023:0] l2_wdata,
  output logic [127:0]  l2_wstrb,
  output logic          l2_wlast,
  input  logic          l2_bvalid,
  output logic          l2_bready,
  input  logic [1:0]    l2_bid,
  input  logic [1:0]    l2_bresp,
  output logic          l2_arvalid,
  input  logic          l2_arready,
  output logic [1:0]    l2_arid,
  output logic [47:0]   l2_araddr,
  output logic [7:0]    l2_arlen,
  output logic [2:0]    l2_arsize,
  output logic [1:0]    l2_arburst,
  input  logic          l2_rvalid,
  output logic          l2_rready,
  input  logic [1:0]    l2_rid,
  input  logic [1023:0] l2_rdata,
  input  logic [1:0]    l2_rresp,
  input  logic          l2_rlast,

  input  logic          csr_req,
  input  logic          csr_write,
  input  logic [7:0]    csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack,
  output logic [31:0]   csr_rdata
);


  // RESETS
  logic                 clk_rst_n;
  logic                 reg_rst_sync_n;
  logic [3:0]           slice_rst_n_q;
  logic                 slice_clear_n;
  logic                 slice_release_n;

  // ISOLATION
  // One clamp-enable copy per slice for its narrow ports, and one for each
  // quarter of its three wide ports.
  localparam int CLAMP_GROUPS = 13;

  logic [4*CLAMP_GROUPS-1:0] clamp_pass;
  logic                 clamp_closed;
  logic                 slice_hold;
  logic                 iso_requested;
  logic                 iso_done;
  logic                 any_live;
  logic                 busy;
  logic                 merge_idle;
  logic                 fill_idle;

  // REGISTER PORT
  logic                 iso_request;
  logic [47:0]          hdr_base_hold;
  logic [47:0]          data_base_hold;
  logic [47:0]          hdr_base;
  logic [47:0]          data_base;
  logic [3:0]           commit_bases;
  logic [255:0]         table_mask;
  logic [43:0]          table_pc;
  logic                 table_valid;
  logic                 commit_request;
  logic                 commit_ack;
  logic                 commit_pending;
  logic                 commit_slot;

  // HEAD REQUEST
  logic                 head_valid;
  logic [1:0]           head_op;
  logic [5:0]           head_wave;
  logic [1:0]           head_simd;
  logic [7:0]           head_count;
  logic [31:0]          head_lane_mask;
  logic [43:0]          head_pc;
  logic [31:0]          head_exec_mask;
  logic                 head_advance;
  logic                 next_valid;
  logic [5:0]           next_wave;
  logic                 head_load;
  logic [5:0]           load_wave;
  logic                 load_skid;
  logic [5:0]           skid_wave;
  logic                 lookup_hit;
  logic [255:0]         lookup_mask;

  // SAVE FIELDS
  logic                 save_valid;
  logic [1:0]           save_simd;
  logic [5:0]           save_wave;
  logic [43:0]          save_pc;
  logic [31:0]          save_exec_mask;
  logic [7:0]           save_count;
  logic [31:0]          save_lane_mask;
  logic [95:0]          save_seg_map;
  logic [8:0]           save_beats;
  logic [5:0]           save_lanes;
  logic [255:0]         save_alloc;

  // RESTORE CONTEXT
  logic [3:0]           restore_start;
  logic [3:0][5:0]      context_wave;
  logic [3:0][7:0]      context_count;
  logic [3:0][31:0]     context_lane_mask;
  logic [3:0][5:0]      context_lanes;
  logic [3:0][95:0]     context_seg_map;
  logic [3:0]           context_map_ready;

  // COMPLETIONS
  logic [3:0]           save_done;
  logic [3:0]           save_error;
  logic [3:0]           save_done_ack;
  logic                 restore_done;
  logic [1:0]           restore_simd;
  logic                 restore_ok;
  logic [43:0]          restore_pc;
  logic [31:0]          restore_exec_mask;
  logic                 restore_done_ack;

  // COMMANDS
  logic                 command_request;
  logic [255:0]         command_live_mask;
  logic [31:0]          command_lane_mask;
  logic [95:0]          command_seg_map;
  logic [8:0]           command_beats;
  logic                 command_grant;
  logic [3:0]           cmd_valid;
  logic [1:0]           cmd_restore;
  logic [1:0][255:0]    cmd_live_mask;
  logic [1:0][31:0]     cmd_lane_mask;
  logic [1:0][95:0]     cmd_seg_map;
  logic [1:0][8:0]      cmd_beats;
  logic                 start_valid;
  logic [1:0]           start_simd;
  logic [5:0]           start_wave;
  logic [43:0]          start_pc;
  logic [31:0]          start_exec_mask;
  logic [7:0]           start_count;
  logic [255:0]         start_live_mask;
  logic [31:0]          start_lane_mask;
  logic [8:0]           start_beats;

  // SLICE PINS
  logic [3:0]           slice_rd_valid;
  logic [3:0][ROW_W-1:0] slice_rd_addr;
  logic [3:0][ROW_BITS-1:0] slice_rd_data;
  logic [3:0]           slice_wr_valid;
  logic [3:0][ROW_W-1:0] slice_wr_addr;
  logic [3:0][ROW_BITS-1:0] slice_wr_data;
  logic [3:0]           slice_cmd_done;
  logic [3:0]           slice_drain_req;
  logic [3:0]           slice_drain_valid;
  logic [3:0][ROW_BITS-1:0] slice_drain_data;
  logic [3:0]           slice_drain_last;
  logic [3:0]           slice_fill_credit;
  logic [3:0][3:0]      slice_scan_out;
  logic [3:0]           cmd_done;
  logic [3:0]           drain_req;
  logic [3:0]           drain_valid;
  logic [3:0][ROW_BITS-1:0] drain_data;
  logic [3:0]           drain_last;
  logic [3:0]           fill_credit;
  logic [3:0]           drain_grant;
  logic [3:0]           drain_ready;
  logic [3:0]           fill_valid;
  logic [1:0][ROW_BITS-1:0] fill_data;

  // RESET SYNCHRONIZERS
  wcse_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst_n     (clk_rst_n)
  );

  wcse_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .rst_n     (reg_rst_sync_n)
  );

  // SLICE RESETS
  // One flop per slice, placed next to it; the slice leaves reset only when
  // both rst_n and the isolation sequence allow it. The flop is cleared with
  // the engine's reset without waiting for a clock edge, so that no slice
  // starts from an unknown state while the top is in reset. scan_mode holds
  // the clear and the slice reset released.
  assign slice_clear_n = clk_rst_n || scan_mode;
  assign slice_release_n = scan_mode || (clk_rst_n && !slice_hold);

  for (genvar s = 0; s < 4; s++) begin : g_slice_reset
    wcse_reset_hold u_hold (
      .clk       (clk),
      .clear_n   (slice_clear_n),
      .release_n (slice_release_n),
      .rst_n     (slice_rst_n_q[s])
    );
  end

  // REGISTER PORT
  wcse_csr u_csr (
    .reg_clk        (reg_clk),
    .rst_n          (reg_rst_sync_n),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .iso_request    (iso_request),
    .hdr_base       (hdr_base_hold),
    .data_base      (data_base_hold),
    .table_mask     (table_mask),
    .table_pc       (table_pc),
    .table_valid    (table_valid),
    .commit_request (commit_request),
    .commit_bases   (commit_bases),
    .commit_ack     (commit_ack),
    .iso_done       (iso_done),
    .busy           (busy)
  );

  // POWER SEQUENCE
  wcse_power #(
    .COPIES (4 * CLAMP_GROUPS)
  ) u_power (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_mode     (scan_mode),
    .iso_request   (iso_request),
    .any_live      (any_live),
    .merge_idle    (merge_idle),
    .fill_idle     (fill_idle),
    .iso_requested (iso_requested),
    .clamp_pass    (clamp_pass),
    .clamp_closed  (clamp_closed),
    .slice_hold    (slice_hold),
    .iso_done      (iso_done)
  );

  // LOOKUP
  wcse_lookup u_lookup (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .disp_req_valid     (disp_req_valid),
    .disp_req_ready     (disp_req_ready),
    .disp_req_op        (disp_req_op),
    .disp_req_wave      (disp_req_wave),
    .disp_req_simd      (disp_req_simd),
    .disp_req_count     (disp_req_count),
    .disp_req_lane_mask (disp_req_lane_mask),
    .disp_req_pc        (disp_req_pc),
    .disp_req_exec_mask (disp_req_exec_mask),
    .head_valid         (head_valid),
    .head_op            (head_op),
    .head_wave          (head_wave),
    .head_simd          (head_simd),
    .head_count         (head_count),
    .head_lane_mask     (head_lane_mask),
    .head_pc            (head_pc),
    .head_exec_mask     (head_exec_mask),
    .head_advance       (head_advance),
    .next_valid         (next_valid),
    .next_wave          (next_wave),
    .head_load          (head_load),
    .load_wave          (load_wave),
    .load_skid          (load_skid),
    .skid_wave          (skid_wave),
    .commit_request     (commit_request),
    .commit_ack         (commit_ack),
    .commit_pending     (commit_pending),
    .commit_slot        (commit_slot),
    .commit_bases       (commit_bases),
    .table_mask         (table_mask),
    .table_pc           (table_pc),
    .table_valid        (table_valid),
    .hdr_base_hold      (hdr_base_hold),
    .data_base_hold     (data_base_hold),
    .hdr_base           (hdr_base),
    .data_base          (data_base),
    .lookup_hit         (lookup_hit),
    .lookup_mask        (lookup_mask)
  );

  // DESCRIPTORS AND DECISIONS
  wcse_desc u_desc (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_op            (head_op),
    .head_wave          (head_wave),
    .head_simd          (head_simd),
    .head_count         (head_count),
    .head_lane_mask     (head_lane_mask),
    .head_pc            (head_pc),
    .head_exec_mask     (head_exec_mask),
    .head_advance       (head_advance),
    .next_valid         (next_valid),
    .next_wave          (next_wave),
    .head_load          (head_load),
    .load_wave          (load_wave),
    .load_skid          (load_skid),
    .skid_wave          (skid_wave),
    .port_wave          (disp_req_wave),
    .commit_pending     (commit_pending),
    .commit_slot        (commit_slot),
    .iso_requested      (iso_requested),
    .iso_done           (iso_done),
    .clamp_closed       (clamp_closed),
    .any_live           (any_live),
    .busy               (busy),
    .save_valid         (save_valid),
    .save_simd          (save_simd),
    .save_wave          (save_wave),
    .save_pc            (save_pc),
    .save_exec_mask     (save_exec_mask),
    .save_count         (save_count),
    .save_lane_mask     (save_lane_mask),
    .save_seg_map       (save_seg_map),
    .save_beats         (save_beats),
    .save_lanes         (save_lanes),
    .save_alloc         (save_alloc),
    .restore_start      (restore_start),
    .context_wave       (context_wave),
    .context_count      (context_count),
    .context_lane_mask  (context_lane_mask),
    .context_lanes      (context_lanes),
    .context_seg_map    (context_seg_map),
    .context_map_ready  (context_map_ready),
    .save_done          (save_done),
    .save_error         (save_error),
    .save_done_ack      (save_done_ack),
    .restore_done       (restore_done),
    .restore_simd       (restore_simd),
    .restore_ok         (restore_ok),
    .restore_pc         (restore_pc),
    .restore_exec_mask  (restore_exec_mask),
    .restore_done_ack   (restore_done_ack),
    .disp_rsp_valid     (disp_rsp_valid),
    .disp_rsp_op        (disp_rsp_op),
    .disp_rsp_wave      (disp_rsp_wave),
    .disp_rsp_status    (disp_rsp_status),
    .disp_rsp_seg_map   (disp_rsp_seg_map),
    .disp_rsp_pc        (disp_rsp_pc),
    .disp_rsp_exec_mask (disp_rsp_exec_mask)
  );

  // COMMAND BROADCAST
  wcse_bcast u_bcast (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .save_valid        (save_valid),
    .save_hit          (lookup_hit),
    .save_mask         (lookup_mask),
    .save_alloc        (save_alloc),
    .save_simd         (save_simd),
    .save_wave         (save_wave),
    .save_pc           (save_pc),
    .save_exec_mask    (save_exec_mask),
    .save_count        (save_count),
    .save_lane_mask    (save_lane_mask),
    .save_seg_map      (save_seg_map),
    .save_beats        (save_beats),
    .save_lanes        (save_lanes),
    .restore_request   (command_request),
    .restore_simd      (restore_simd),
    .restore_live_mask (command_live_mask),
    .restore_lane_mask (command_lane_mask),
    .restore_seg_map   (command_seg_map),
    .restore_beats     (command_beats),
    .restore_grant     (command_grant),
    .cmd_valid         (cmd_valid),
    .cmd_restore       (cmd_restore),
    .cmd_live_mask     (cmd_live_mask),
    .cmd_lane_mask     (cmd_lane_mask),
    .cmd_seg_map       (cmd_seg_map),
    .cmd_beats         (cmd_beats),
    .start_valid       (start_valid),
    .start_simd        (start_simd),
    .start_wave        (start_wave),
    .start_pc          (start_pc),
    .start_exec_mask   (start_exec_mask),
    .start_count       (start_count),
    .start_live_mask   (start_live_mask),
    .start_lane_mask   (start_lane_mask),
    .start_beats       (start_beats)
  );

  // DRAIN MERGE AND L2 WRITE
  wcse_merge u_merge (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .slice_rst_n     (slice_rst_n_q),
    .drain_req       (drain_req),
    .drain_valid     (drain_valid),
    .drain_last      (drain_last),
    .drain_data      (drain_data),
    .cmd_done        (cmd_done),
    .drain_grant     (drain_grant),
    .drain_ready     (drain_ready),
    .start_valid     (start_valid),
    .start_simd      (start_simd),
    .start_wave      (start_wave),
    .start_pc        (start_pc),
    .start_exec_mask (start_exec_mask),
    .start_count     (start_count),
    .start_live_mask (start_live_mask),
    .start_lane_mask (start_lane_mask),
    .start_beats     (start_beats),
    .hdr_base        (hdr_base),
    .data_base       (data_base),
    .save_done       (save_done),
    .save_error      (save_error),
    .save_done_ack   (save_done_ack),
    .idle            (merge_idle),
    .l2_awvalid      (l2_awvalid),
    .l2_awready      (l2_awready),
    .l2_awid         (l2_awid),
    .l2_awaddr       (l2_awaddr),
    .l2_awlen        (l2_awlen),
    .l2_wvalid       (l2_wvalid),
    .l2_wready       (l2_wready),
    .l2_wdata        (l2_wdata),
    .l2_wlast        (l2_wlast),
    .l2_bvalid       (l2_bvalid),
    .l2_bready       (l2_bready),
    .l2_bid          (l2_bid),
    .l2_bresp        (l2_bresp)
  );

  assign l2_awsize = AXI_SIZE_128B;
  assign l2_awburst = AXI_BURST_INCR;
  assign l2_wstrb = '1;

  // L2 READ AND FILL
  wcse_fill u_fill (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .slice_rst_n       (slice_rst_n_q),
    .restore_start     (restore_start),
    .context_wave      (context_wave),
    .context_count     (context_count),
    .context_lane_mask (context_lane_mask),
    .context_lanes     (context_lanes),
    .context_seg_map   (context_seg_map),
    .context_map_ready (context_map_ready),
    .restore_done      (restore_done),
    .restore_simd      (restore_simd),
    .restore_ok        (restore_ok),
    .restore_pc        (restore_pc),
    .restore_exec_mask (restore_exec_mask),
    .restore_done_ack  (restore_done_ack),
    .command_request   (command_request),
    .command_live_mask (command_live_mask),
    .command_lane_mask (command_lane_mask),
    .command_seg_map   (command_seg_map),
    .command_beats     (command_beats),
    .command_grant     (command_grant),
    .cmd_done          (cmd_done),
    .fill_credit       (fill_credit),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .hdr_base          (hdr_base),
    .data_base         (data_base),
    .idle              (fill_idle),
    .l2_arvalid        (l2_arvalid),
    .l2_arready        (l2_arready),
    .l2_arid           (l2_arid),
    .l2_araddr         (l2_araddr),
    .l2_arlen          (l2_arlen),
    .l2_rvalid         (l2_rvalid),
    .l2_rready         (l2_rready),
    .l2_rid            (l2_rid),
    .l2_rdata          (l2_rdata),
    .l2_rresp          (l2_rresp)
  );

  assign l2_arsize = AXI_SIZE_128B;
  assign l2_arburst = AXI_BURST_INCR;

  // SCAN
  // The top's own chains are stitched after placement.
  assign scan_out[4:0] = 5'd0;

  // SLICE 0
  wcse_slice_w u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n_q[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8:5]),
    .scan_out      (slice_scan_out[0]),
    .rf_rd_valid   (slice_rd_valid[0]),
    .rf_rd_addr    (slice_rd_addr[0]),
    .rf_rd_data    (slice_rd_data[0]),
    .rf_wr_valid   (slice_wr_valid[0]),
    .rf_wr_addr    (slice_wr_addr[0]),
    .rf_wr_data    (slice_wr_data[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_restore   (cmd_restore[0]),
    .cmd_live_mask (cmd_live_mask[0]),
    .cmd_lane_mask (cmd_lane_mask[0]),
    .cmd_seg_map   (cmd_seg_map[0]),
    .cmd_beats     (cmd_beats[0]),
    .cmd_done      (slice_cmd_done[0]),
    .drain_req     (slice_drain_req[0]),
    .drain_grant   (drain_grant[0]),
    .drain_ready   (drain_ready[0]),
    .drain_valid   (slice_drain_valid[0]),
    .drain_data    (slice_drain_data[0]),
    .drain_last    (slice_drain_last[0]),
    .fill_valid    (fill_valid[0]),
    .fill_data     (fill_data[0]),
    .fill_credit   (slice_fill_credit[0])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp0_rd_valid (
    .pass (clamp_pass[CLAMP_GROUPS*0]),
    .d    (slice_rd_valid[0]),
    .q    (rf0_rd_valid)
  );

  wcse_clamp #(.WIDTH(10)) u_clamp0_rd_addr (
    .pass (clamp_pass[CLAMP_GROUPS*0]),
    .d    (slice_rd_addr[0]),
    .q    (rf0_rd_addr)
  );

  wcse_clamp #(.WIDTH(1024), .GROUPS(4)) u_clamp0_rd_data (
    .pass (clamp_pass[CLAMP_GROUPS*0+1 +: 4]),
    .d    (rf0_rd_data),
    .q    (slice_rd_data[0])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp0_wr_valid (
    .pass (clamp_pass[CLAMP_GROUPS*0]),
    .d    (slice_wr_valid[0]),
    .q    (rf0_wr_valid)
  );

  wcse_clamp #(.WIDTH(10)) u_clamp0_wr_addr (
    .pass (clamp_pass[CLAMP_GROUPS*0]),
    .d    (slice_wr_addr[0]),
    .q    (rf0_wr_addr)
  );

  wcse_clamp #(.WIDTH(1024), .GROUPS(4)) u_clamp0_wr_data (
    .pass (clamp_pass[CLAMP_GROUPS*0+5 +: 4]),
    .d    (slice_wr_data[0]),
    .q    (rf0_wr_data)
  );

  wcse_clamp #(.WIDTH(1)) u_clamp0_cmd_done (
    .pass (clamp_pass[CLAMP_GROUPS*0]),
    .d    (slice_cmd_done[0]),
    .q    (cmd_done[0])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp0_drain_req (
    .pass (clamp_pass[CLAMP_GROUPS*0]),
    .d    (slice_drain_req[0]),
    .q    (drain_req[0])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp0_drain_valid (
    .pass (clamp_pass[CLAMP_GROUPS*0]),
    .d    (slice_drain_valid[0]),
    .q    (drain_valid[0])
  );

  wcse_clamp #(.WIDTH(1024), .GROUPS(4)) u_clamp0_drain_data (
    .pass (clamp_pass[CLAMP_GROUPS*0+9 +: 4]),
    .d    (slice_drain_data[0]),
    .q    (drain_data[0])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp0_drain_last (
    .pass (clamp_pass[CLAMP_GROUPS*0]),
    .d    (slice_drain_last[0]),
    .q    (drain_last[0])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp0_fill_credit (
    .pass (clamp_pass[CLAMP_GROUPS*0]),
    .d    (slice_fill_credit[0]),
    .q    (fill_credit[0])
  );

  wcse_clamp #(.WIDTH(4)) u_clamp0_scan_out (
    .pass (clamp_pass[CLAMP_GROUPS*0]),
    .d    (slice_scan_out[0]),
    .q    (scan_out[8:5])
  );

  // SLICE 1
  wcse_slice_w u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n_q[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[12:9]),
    .scan_out      (slice_scan_out[1]),
    .rf_rd_valid   (slice_rd_valid[1]),
    .rf_rd_addr    (slice_rd_addr[1]),
    .rf_rd_data    (slice_rd_data[1]),
    .rf_wr_valid   (slice_wr_valid[1]),
    .rf_wr_addr    (slice_wr_addr[1]),
    .rf_wr_data    (slice_wr_data[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_restore   (cmd_restore[0]),
    .cmd_live_mask (cmd_live_mask[0]),
    .cmd_lane_mask (cmd_lane_mask[0]),
    .cmd_seg_map   (cmd_seg_map[0]),
    .cmd_beats     (cmd_beats[0]),
    .cmd_done      (slice_cmd_done[1]),
    .drain_req     (slice_drain_req[1]),
    .drain_grant   (drain_grant[1]),
    .drain_ready   (drain_ready[1]),
    .drain_valid   (slice_drain_valid[1]),
    .drain_data    (slice_drain_data[1]),
    .drain_last    (slice_drain_last[1]),
    .fill_valid    (fill_valid[1]),
    .fill_data     (fill_data[0]),
    .fill_credit   (slice_fill_credit[1])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp1_rd_valid (
    .pass (clamp_pass[CLAMP_GROUPS*1]),
    .d    (slice_rd_valid[1]),
    .q    (rf1_rd_valid)
  );

  wcse_clamp #(.WIDTH(10)) u_clamp1_rd_addr (
    .pass (clamp_pass[CLAMP_GROUPS*1]),
    .d    (slice_rd_addr[1]),
    .q    (rf1_rd_addr)
  );

  wcse_clamp #(.WIDTH(1024), .GROUPS(4)) u_clamp1_rd_data (
    .pass (clamp_pass[CLAMP_GROUPS*1+1 +: 4]),
    .d    (rf1_rd_data),
    .q    (slice_rd_data[1])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp1_wr_valid (
    .pass (clamp_pass[CLAMP_GROUPS*1]),
    .d    (slice_wr_valid[1]),
    .q    (rf1_wr_valid)
  );

  wcse_clamp #(.WIDTH(10)) u_clamp1_wr_addr (
    .pass (clamp_pass[CLAMP_GROUPS*1]),
    .d    (slice_wr_addr[1]),
    .q    (rf1_wr_addr)
  );

  wcse_clamp #(.WIDTH(1024), .GROUPS(4)) u_clamp1_wr_data (
    .pass (clamp_pass[CLAMP_GROUPS*1+5 +: 4]),
    .d    (slice_wr_data[1]),
    .q    (rf1_wr_data)
  );

  wcse_clamp #(.WIDTH(1)) u_clamp1_cmd_done (
    .pass (clamp_pass[CLAMP_GROUPS*1]),
    .d    (slice_cmd_done[1]),
    .q    (cmd_done[1])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp1_drain_req (
    .pass (clamp_pass[CLAMP_GROUPS*1]),
    .d    (slice_drain_req[1]),
    .q    (drain_req[1])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp1_drain_valid (
    .pass (clamp_pass[CLAMP_GROUPS*1]),
    .d    (slice_drain_valid[1]),
    .q    (drain_valid[1])
  );

  wcse_clamp #(.WIDTH(1024), .GROUPS(4)) u_clamp1_drain_data (
    .pass (clamp_pass[CLAMP_GROUPS*1+9 +: 4]),
    .d    (slice_drain_data[1]),
    .q    (drain_data[1])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp1_drain_last (
    .pass (clamp_pass[CLAMP_GROUPS*1]),
    .d    (slice_drain_last[1]),
    .q    (drain_last[1])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp1_fill_credit (
    .pass (clamp_pass[CLAMP_GROUPS*1]),
    .d    (slice_fill_credit[1]),
    .q    (fill_credit[1])
  );

  wcse_clamp #(.WIDTH(4)) u_clamp1_scan_out (
    .pass (clamp_pass[CLAMP_GROUPS*1]),
    .d    (slice_scan_out[1]),
    .q    (scan_out[12:9])
  );

  // SLICE 2
  wcse_slice_s u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n_q[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[16:13]),
    .scan_out      (slice_scan_out[2]),
    .rf_rd_valid   (slice_rd_valid[2]),
    .rf_rd_addr    (slice_rd_addr[2]),
    .rf_rd_data    (slice_rd_data[2]),
    .rf_wr_valid   (slice_wr_valid[2]),
    .rf_wr_addr    (slice_wr_addr[2]),
    .rf_wr_data    (slice_wr_data[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_restore   (cmd_restore[1]),
    .cmd_live_mask (cmd_live_mask[1]),
    .cmd_lane_mask (cmd_lane_mask[1]),
    .cmd_seg_map   (cmd_seg_map[1]),
    .cmd_beats     (cmd_beats[1]),
    .cmd_done      (slice_cmd_done[2]),
    .drain_req     (slice_drain_req[2]),
    .drain_grant   (drain_grant[2]),
    .drain_ready   (drain_ready[2]),
    .drain_valid   (slice_drain_valid[2]),
    .drain_data    (slice_drain_data[2]),
    .drain_last    (slice_drain_last[2]),
    .fill_valid    (fill_valid[2]),
    .fill_data     (fill_data[1]),
    .fill_credit   (slice_fill_credit[2])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp2_rd_valid (
    .pass (clamp_pass[CLAMP_GROUPS*2]),
    .d    (slice_rd_valid[2]),
    .q    (rf2_rd_valid)
  );

  wcse_clamp #(.WIDTH(10)) u_clamp2_rd_addr (
    .pass (clamp_pass[CLAMP_GROUPS*2]),
    .d    (slice_rd_addr[2]),
    .q    (rf2_rd_addr)
  );

  wcse_clamp #(.WIDTH(1024), .GROUPS(4)) u_clamp2_rd_data (
    .pass (clamp_pass[CLAMP_GROUPS*2+1 +: 4]),
    .d    (rf2_rd_data),
    .q    (slice_rd_data[2])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp2_wr_valid (
    .pass (clamp_pass[CLAMP_GROUPS*2]),
    .d    (slice_wr_valid[2]),
    .q    (rf2_wr_valid)
  );

  wcse_clamp #(.WIDTH(10)) u_clamp2_wr_addr (
    .pass (clamp_pass[CLAMP_GROUPS*2]),
    .d    (slice_wr_addr[2]),
    .q    (rf2_wr_addr)
  );

  wcse_clamp #(.WIDTH(1024), .GROUPS(4)) u_clamp2_wr_data (
    .pass (clamp_pass[CLAMP_GROUPS*2+5 +: 4]),
    .d    (slice_wr_data[2]),
    .q    (rf2_wr_data)
  );

  wcse_clamp #(.WIDTH(1)) u_clamp2_cmd_done (
    .pass (clamp_pass[CLAMP_GROUPS*2]),
    .d    (slice_cmd_done[2]),
    .q    (cmd_done[2])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp2_drain_req (
    .pass (clamp_pass[CLAMP_GROUPS*2]),
    .d    (slice_drain_req[2]),
    .q    (drain_req[2])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp2_drain_valid (
    .pass (clamp_pass[CLAMP_GROUPS*2]),
    .d    (slice_drain_valid[2]),
    .q    (drain_valid[2])
  );

  wcse_clamp #(.WIDTH(1024), .GROUPS(4)) u_clamp2_drain_data (
    .pass (clamp_pass[CLAMP_GROUPS*2+9 +: 4]),
    .d    (slice_drain_data[2]),
    .q    (drain_data[2])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp2_drain_last (
    .pass (clamp_pass[CLAMP_GROUPS*2]),
    .d    (slice_drain_last[2]),
    .q    (drain_last[2])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp2_fill_credit (
    .pass (clamp_pass[CLAMP_GROUPS*2]),
    .d    (slice_fill_credit[2]),
    .q    (fill_credit[2])
  );

  wcse_clamp #(.WIDTH(4)) u_clamp2_scan_out (
    .pass (clamp_pass[CLAMP_GROUPS*2]),
    .d    (slice_scan_out[2]),
    .q    (scan_out[16:13])
  );

  // SLICE 3
  wcse_slice_s u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n_q[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[20:17]),
    .scan_out      (slice_scan_out[3]),
    .rf_rd_valid   (slice_rd_valid[3]),
    .rf_rd_addr    (slice_rd_addr[3]),
    .rf_rd_data    (slice_rd_data[3]),
    .rf_wr_valid   (slice_wr_valid[3]),
    .rf_wr_addr    (slice_wr_addr[3]),
    .rf_wr_data    (slice_wr_data[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_restore   (cmd_restore[1]),
    .cmd_live_mask (cmd_live_mask[1]),
    .cmd_lane_mask (cmd_lane_mask[1]),
    .cmd_seg_map   (cmd_seg_map[1]),
    .cmd_beats     (cmd_beats[1]),
    .cmd_done      (slice_cmd_done[3]),
    .drain_req     (slice_drain_req[3]),
    .drain_grant   (drain_grant[3]),
    .drain_ready   (drain_ready[3]),
    .drain_valid   (slice_drain_valid[3]),
    .drain_data    (slice_drain_data[3]),
    .drain_last    (slice_drain_last[3]),
    .fill_valid    (fill_valid[3]),
    .fill_data     (fill_data[1]),
    .fill_credit   (slice_fill_credit[3])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp3_rd_valid (
    .pass (clamp_pass[CLAMP_GROUPS*3]),
    .d    (slice_rd_valid[3]),
    .q    (rf3_rd_valid)
  );

  wcse_clamp #(.WIDTH(10)) u_clamp3_rd_addr (
    .pass (clamp_pass[CLAMP_GROUPS*3]),
    .d    (slice_rd_addr[3]),
    .q    (rf3_rd_addr)
  );

  wcse_clamp #(.WIDTH(1024), .GROUPS(4)) u_clamp3_rd_data (
    .pass (clamp_pass[CLAMP_GROUPS*3+1 +: 4]),
    .d    (rf3_rd_data),
    .q    (slice_rd_data[3])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp3_wr_valid (
    .pass (clamp_pass[CLAMP_GROUPS*3]),
    .d    (slice_wr_valid[3]),
    .q    (rf3_wr_valid)
  );

  wcse_clamp #(.WIDTH(10)) u_clamp3_wr_addr (
    .pass (clamp_pass[CLAMP_GROUPS*3]),
    .d    (slice_wr_addr[3]),
    .q    (rf3_wr_addr)
  );

  wcse_clamp #(.WIDTH(1024), .GROUPS(4)) u_clamp3_wr_data (
    .pass (clamp_pass[CLAMP_GROUPS*3+5 +: 4]),
    .d    (slice_wr_data[3]),
    .q    (rf3_wr_data)
  );

  wcse_clamp #(.WIDTH(1)) u_clamp3_cmd_done (
    .pass (clamp_pass[CLAMP_GROUPS*3]),
    .d    (slice_cmd_done[3]),
    .q    (cmd_done[3])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp3_drain_req (
    .pass (clamp_pass[CLAMP_GROUPS*3]),
    .d    (slice_drain_req[3]),
    .q    (drain_req[3])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp3_drain_valid (
    .pass (clamp_pass[CLAMP_GROUPS*3]),
    .d    (slice_drain_valid[3]),
    .q    (drain_valid[3])
  );

  wcse_clamp #(.WIDTH(1024), .GROUPS(4)) u_clamp3_drain_data (
    .pass (clamp_pass[CLAMP_GROUPS*3+9 +: 4]),
    .d    (slice_drain_data[3]),
    .q    (drain_data[3])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp3_drain_last (
    .pass (clamp_pass[CLAMP_GROUPS*3]),
    .d    (slice_drain_last[3]),
    .q    (drain_last[3])
  );

  wcse_clamp #(.WIDTH(1)) u_clamp3_fill_credit (
    .pass (clamp_pass[CLAMP_GROUPS*3]),
    .d    (slice_fill_credit[3]),
    .q    (fill_credit[3])
  );

  wcse_clamp #(.WIDTH(4)) u_clamp3_scan_out (
    .pass (clamp_pass[CLAMP_GROUPS*3]),
    .d    (slice_scan_out[3]),
    .q    (scan_out[20:17])
  );

endmodule
