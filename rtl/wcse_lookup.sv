// Dispatcher request intake and live-register table.
module wcse_lookup
  import wcse_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // DISPATCHER REQUEST
  input  logic          disp_req_valid,
  output logic          disp_req_ready,
  input  logic [1:0]    disp_req_op,
  input  logic [5:0]    disp_req_wave,
  input  logic [1:0]    disp_req_simd,
  input  logic [7:0]    disp_req_count,
  input  logic [31:0]   disp_req_lane_mask,
  input  logic [PC_W-1:0] disp_req_pc,
  input  logic [31:0]   disp_req_exec_mask,

  // HEAD REQUEST
  output logic          head_valid,
  output logic [1:0]    head_op,
  output logic [WAVE_W-1:0] head_wave,
  output logic [SIMD_W-1:0] head_simd,
  output logic [COUNT_W-1:0] head_count,
  output logic [LANE_COUNT-1:0] head_lane_mask,
  output logic [PC_W-1:0] head_pc,
  output logic [31:0]   head_exec_mask,
  input  logic          head_advance,
  output logic          next_valid,
  output logic [5:0]    next_wave,
  output logic          head_load,
  output logic [5:0]    load_wave,
  output logic          load_skid,
  output logic [5:0]    skid_wave,

  // TABLE COMMIT
  input  logic          commit_request,
  output logic          commit_ack,
  output logic          commit_pending,
  input  logic          commit_slot,
  input  logic [3:0]    commit_bases,
  input  logic [255:0]  table_mask,
  input  logic [PC_W-1:0] table_pc,
  input  logic          table_valid,
  input  logic [47:0]   hdr_base_hold,
  input  logic [47:0]   data_base_hold,
  output logic [47:0]   hdr_base,
  output logic [47:0]   data_base,

  // LOOKUP RESULT, two edges after the read
  output logic          lookup_hit,
  output logic [255:0]  lookup_mask
);

  localparam int REQ_W = 126;

  logic [REQ_W-1:0] port_request;
  logic [REQ_W-1:0] head_q;
  logic [REQ_W-1:0] head_d;
  logic [REQ_W-1:0] skid_q;
  logic             head_valid_q;
  logic             head_valid_d;
  logic             skid_valid_q;
  logic             skid_valid_d;
  logic             ready_q;
  logic             transfer;
  logic             skid_load;
  logic             head_clk;
  logic             skid_clk;
  logic [PC_W-1:0]  next_pc;
  logic             port_direct;
  logic             held_valid;
  logic [10:8]      held_pc;
  logic [1:0]       tag_held;
  logic [1:0]       tag_port;
  logic [7:0]       mask_held;
  logic [7:0]       mask_port;

  logic             commit_sync;
  logic             commit_ack_q;
  logic             write_q;
  logic             taken_q;
  logic             commit_clk;
  logic             base_commit;
  logic [255:0]     write_mask_q;
  logic             write_valid_q;
  logic [47:7]      hdr_base_q;
  logic [47:15]     data_base_q;
  logic [1:0]       tag_enable_q;
  logic [7:0]       mask_enable_q;
  logic [8:0]       index_q;
  logic [32:0]      tag_q;
  logic [TABLE_ENTRIES-1:0] entry_valid_q;
  logic [7:0]       read_valid_q;
  logic [32:0]      read_tag_q;
  logic [2:0]       read_select_q;
  logic [1:0][TAG_W-1:0] tag_rdata;
  logic [7:0][255:0] mask_rdata;
  logic [1:0]       tag_match;
  logic             hit_q;
  logic [255:0]     mask_q;

  // REQUEST QUEUE
  // disp_req_ready is a flop, so a request can arrive while the head waits.
  // The skid register takes it and drops ready until the head moves on.
  assign port_request = {disp_req_op, disp_req_wave, disp_req_simd, disp_req_count,
                         disp_req_lane_mask, disp_req_pc, disp_req_exec_mask};
  assign transfer = disp_req_valid && ready_q;

  always_comb begin
    head_d = head_q;
    head_valid_d = head_valid_q;
    skid_valid_d = skid_valid_q;
    if (head_load) begin
      head_d = skid_valid_q ? skid_q : port_request;
      head_valid_d = skid_valid_q || transfer;
      skid_valid_d = skid_valid_q && transfer;
    end else if (transfer) begin
      skid_valid_d = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_d;
      skid_valid_q <= skid_valid_d;
      ready_q <= !skid_valid_d;
    end
  end

  // Clock gates load the two request registers, so that the head decision
  // drives two enables instead of 252 multiplexers.
  // The skid register takes every transfer; its copy only counts while
  // skid_valid is set, and ready is low while it is.
  assign head_load = !head_valid_q || head_advance;
  assign skid_load = transfer;

  wcse_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  wcse_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= skid_valid_q ? skid_q : port_request;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= port_request;
  end

  assign disp_req_ready = ready_q;
  assign head_valid = head_valid_q;
  assign {head_op, head_wave, head_simd, head_count, head_lane_mask, head_pc, head_exec_mask} = head_q;
  assign next_valid = transfer ? (held_valid || port_direct) : held_valid;
  assign next_wave = head_d[123:118];
  assign next_pc = head_d[75:32];
  assign load_wave = skid_valid_q ? skid_q[123:118] : disp_req_wave;
  assign load_skid = skid_valid_q;
  assign skid_wave = skid_q[123:118];

  // COMMIT HANDSHAKE
  // The holding registers are quasi-static while the request is high, and are
  // taken at the slot edge only, since a register-port reset can clear them
  // at any reg_clk edge after it. A request carries either a table commit or
  // the load of one base register.
  wcse_sync u_commit_sync (
    .clk (clk),
    .d   (commit_request),
    .q   (commit_sync)
  );

  assign commit_pending = commit_sync && !commit_ack_q && !taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= commit_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack_q <= 1'b0;
    end else if (taken_q) begin
      commit_ack_q <= 1'b1;
    end else if (!commit_sync) begin
      commit_ack_q <= 1'b0;
    end
  end

  assign commit_ack = commit_ack_q;

  wcse_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_slot),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  assign base_commit = commit_bases != 4'd0;

  always_ff @(posedge commit_clk) begin
    if (!base_commit) begin
      write_mask_q <= table_mask;
      write_valid_q <= table_valid;
    end
  end

  // BASE COPIES
  // No reset, so that neither reset moves an operation in flight. Each write
  // loads only the register it names, because after a reg_rst_n the other
  // register-port copies read 0 and are not the engine's values.
  always_ff @(posedge commit_clk) begin
    if (commit_bases[0]) begin
      hdr_base_q[31:7] <= hdr_base_hold[31:7];
    end
    if (commit_bases[1]) begin
      hdr_base_q[47:32] <= hdr_base_hold[47:32];
    end
    if (commit_bases[2]) begin
      data_base_q[31:15] <= data_base_hold[31:15];
    end
    if (commit_bases[3]) begin
      data_base_q[47:32] <= data_base_hold[47:32];
    end
  end

  assign hdr_base = {hdr_base_q, 7'd0};
  assign data_base = {data_base_q, 15'd0};

  // SRAM PINS
  // Every edge loads the access of the next one: the commit write in its slot,
  // else a read for the request that will be at the head. The enables are
  // formed with and without a transfer, and disp_req_valid picks one at the
  // last gate.
  assign port_direct = head_load && !skid_valid_q;
  assign held_valid = head_load ? skid_valid_q : head_valid_q;
  assign held_pc = head_load ? skid_q[42:40] : head_q[42:40];
  assign tag_held = held_valid ? 2'b01 << held_pc[10] : 2'b00;
  assign mask_held = held_valid ? 8'b1 << held_pc[10:8] : 8'b0;
  assign tag_port = port_direct ? 2'b01 << disp_req_pc[10] : tag_held;
  assign mask_port = port_direct ? 8'b1 << disp_req_pc[10:8] : mask_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      tag_enable_q <= '0;
      mask_enable_q <= '0;
    end else if (commit_slot) begin
      write_q <= !base_commit;
      tag_enable_q <= base_commit ? 2'b00 : 2'b01 << table_pc[10];
      mask_enable_q <= base_commit ? 8'b0 : 8'b1 << table_pc[10:8];
    end else begin
      write_q <= 1'b0;
      tag_enable_q <= transfer ? tag_port : tag_held;
      mask_enable_q <= transfer ? mask_port : mask_held;
    end
  end

  always_ff @(posedge clk) begin
    index_q <= commit_slot ? table_pc[10:2] : next_pc[10:2];
    tag_q <= commit_slot ? table_pc[43:11] : next_pc[43:11];
  end

  for (genvar t = 0; t < 2; t++) begin : g_tag
    wcse_sram_256x34 u_tag (
      .clk        (clk),
      .enable     (tag_enable_q[t]),
      .write      (write_q),
      .address    (index_q[7:0]),
      .write_data ({1'b0, tag_q}),
      .read_data  (tag_rdata[t])
    );
  end

  for (genvar m = 0; m < 8; m++) begin : g_mask
    wcse_sram_64x256 u_mask (
      .clk        (clk),
      .enable     (mask_enable_q[m]),
      .write      (write_q),
      .address    (index_q[5:0]),
      .write_data (write_mask_q),
      .read_data  (mask_rdata[m])
    );
  end

  // VALID BITS
  // Written at the edge of the SRAM write, so that a read sees the mask, tag
  // and valid bit of one side of the commit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else if (write_q) begin
      entry_valid_q[index_q] <= write_valid_q;
    end
  end

  // READ EDGE
  // The valid bits of the eight entries that share the row are taken at the
  // edge of the SRAM read and the index picks one at the compare.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      read_valid_q[m] <= entry_valid_q[{3'(m), index_q[5:0]}];
    end
    read_tag_q <= tag_q;
    read_select_q <= index_q[8:6];
  end

  // COMPARE AND SELECT
  // Both tag SRAMs are compared and the index picks the result, which keeps
  // the select out of the compare after the macro's clock-to-output.
  assign tag_match[0] = tag_rdata[0][32:0] == read_tag_q;
  assign tag_match[1] = tag_rdata[1][32:0] == read_tag_q;

  always_ff @(posedge clk) begin
    hit_q <= read_valid_q[read_select_q] && tag_match[read_select_q[2]];
    mask_q <= mask_rdata[read_select_q];
  end

  assign lookup_hit = hit_q;
  assign lookup_mask = mask_q;

endmodule
