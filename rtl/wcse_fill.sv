// Restore reads: header fetch and check, data bursts under fill credits, R routing.
module wcse_fill
  import wcse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          slice_rst_n,

  // RESTORE CONTEXT
  input  logic [3:0]          restore_start,
  input  logic [3:0][5:0]     context_wave,
  input  logic [3:0][7:0]     context_count,
  input  logic [3:0][31:0]    context_lane_mask,
  input  logic [3:0][5:0]     context_lanes,
  input  logic [3:0][95:0]    context_seg_map,
  input  logic [3:0]          context_map_ready,

  // COMPLETION
  output logic                restore_done,
  output logic [1:0]          restore_simd,
  output logic                restore_ok,
  output logic [43:0]         restore_pc,
  output logic [31:0]         restore_exec_mask,
  input  logic                restore_done_ack,

  // RESTORE COMMAND
  output logic                command_request,
  output logic [255:0]        command_live_mask,
  output logic [31:0]         command_lane_mask,
  output logic [95:0]         command_seg_map,
  output logic [8:0]          command_beats,
  input  logic                command_grant,

  // SLICES
  input  logic [3:0]          cmd_done,
  input  logic [3:0]          fill_credit,
  output logic [3:0]          fill_valid,
  output logic [1:0][ROW_BITS-1:0] fill_data,

  // BASES, quasi-static from reg_clk
  input  logic [47:0]         hdr_base,
  input  logic [47:0]         data_base,
  output logic                idle,

  // L2 READ
  output logic                l2_arvalid,
  input  logic                l2_arready,
  output logic [1:0]          l2_arid,
  output logic [47:0]         l2_araddr,
  output logic [7:0]          l2_arlen,
  input  logic                l2_rvalid,
  output logic                l2_rready,
  input  logic [1:0]          l2_rid,
  input  logic [1023:0]       l2_rdata,
  input  logic [1:0]          l2_rresp
);

  localparam logic [2:0] F_IDLE = 3'd0;
  localparam logic [2:0] F_HEADER = 3'd1;
  localparam logic [2:0] F_CHECK = 3'd2;
  localparam logic [2:0] F_COMMAND = 3'd3;
  localparam logic [2:0] F_DATA = 3'd4;
  localparam logic [2:0] F_FINISH = 3'd5;

  function automatic logic [255:0] allocated(input logic [7:0] count);
    logic [15:0] below;
    logic [15:0] partial;
    for (int s = 0; s < 16; s++) begin
      below[s] = (4'(s) < count[7:4]);
      partial[s] = (4'(s) <= count[3:0]);
    end
    for (int r = 0; r < 256; r++) begin
      allocated[r] = below[r / 16] || ((count[7:4] == 4'(r / 16)) && partial[r % 16]);
    end
  endfunction

  logic [2:0]        state_q;
  logic [3:0]        pending_q;
  logic [1:0]        simd_q;
  logic [1:0]        pick;
  logic [32:0]       data_address_q;
  logic [2:0]        burst_q;
  logic [8:0]        remaining_q;
  logic [2:0]        timer_q;
  logic              done_seen_q;
  logic              fault_q;
  logic              ok_q;
  logic [255:0]      live_q;
  logic [31:0]       exec_q;
  logic [31:0]       lane_q;
  logic [43:0]       pc_q;
  logic [7:0]        count_q;
  logic [8:0]        beats_q;
  logic              header_fault_q;
  logic              field_fault_q;
  logic              beats_fault_q;
  logic              finish_q;
  logic [255:0]      alloc_q;
  logic [8:0]        computed_beats;
  logic [5:0]        burst_length;
  logic              data_issue;
  logic              header_issue;

  logic              arvalid_q;
  logic [1:0]        arid_q;
  logic [47:0]       araddr_q;
  logic [7:0]        arlen_q;
  logic              rready_q;
  logic              r_valid_q;
  logic [1:0]        r_id_q;
  logic [1:0]        r_resp_q;
  logic [1023:0]     r_data_q;
  logic [3:0]        fill_valid_q;
  logic [1023:0]     fill_data_q;
  logic [3:0]        pair_valid_q;
  logic [1:0]        pair_clk;
  logic [3:0][7:0]   credit_q;
  logic [3:0]        credit_in_q;
  logic              header_beat;
  logic              header_clk;

  // JOB PICK
  always_comb begin
    pick = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (pending_q[s]) begin
        pick = 2'(s);
      end
    end
  end

  // An AR is issued only into an empty AR register, which keeps l2_arready
  // out of the credit and address logic.
  assign header_issue = (state_q == F_IDLE) && (pending_q != 4'd0) && !arvalid_q;
  assign burst_length = (remaining_q >= 9'(BURST_BEATS)) ? 6'(BURST_BEATS) : remaining_q[5:0];
  assign data_issue = (state_q == F_DATA) && (remaining_q != 9'd0) && !arvalid_q
                    && (credit_q[simd_q] >= {2'd0, burst_length});
  assign header_beat = (state_q == F_HEADER) && r_valid_q && (r_id_q == simd_q);

  // BEAT COUNT CHECK
  wcse_beats u_check_beats (
    .clk        (clk),
    .live_mask  (live_q),
    .lane_count (context_lanes[simd_q]),
    .beats      (computed_beats)
  );

  // SEQUENCE
  // One restore runs at a time. A failed header check answers at once, but
  // the popped segments go back only once the allocation has finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= F_IDLE;
      pending_q <= 4'd0;
      timer_q <= 3'd0;
      done_seen_q <= 1'b0;
      fault_q <= 1'b0;
      ok_q <= 1'b0;
    end else begin
      pending_q <= (pending_q | restore_start) & ~(header_issue ? (4'd1 << pick) : 4'd0);
      case (state_q)
        F_IDLE: begin
          if (header_issue) begin
            state_q <= F_HEADER;
          end
        end
        F_HEADER: begin
          timer_q <= 3'd0;
          if (header_beat) begin
            state_q <= F_CHECK;
          end
        end
        F_CHECK: begin
          timer_q <= timer_q + 3'd1;
          if (timer_q == 3'd5) begin
            if (header_fault_q || field_fault_q || beats_fault_q) begin
              ok_q <= 1'b0;
              state_q <= F_FINISH;
            end else begin
              state_q <= F_COMMAND;
            end
          end
        end
        F_COMMAND: begin
          done_seen_q <= 1'b0;
          fault_q <= 1'b0;
          if (command_grant) begin
            state_q <= F_DATA;
          end
        end
        F_DATA: begin
          if (cmd_done[simd_q]) begin
            done_seen_q <= 1'b1;
          end
          if (r_valid_q && (r_id_q == simd_q) && (r_resp_q != AXI_RESP_OKAY)) begin
            fault_q <= 1'b1;
          end
          if ((remaining_q == 9'd0) && done_seen_q) begin
            ok_q <= !fault_q;
            state_q <= F_FINISH;
          end
        end
        default: begin
          if (restore_done_ack) begin
            state_q <= F_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_issue) begin
      simd_q <= pick;
      data_address_q <= data_base[47:15] + 33'(context_wave[pick]);
    end
    alloc_q <= allocated(context_count[simd_q]);
    if (state_q == F_CHECK) begin
      beats_fault_q <= computed_beats != beats_q;
      field_fault_q <= (lane_q != context_lane_mask[simd_q]) || (count_q != context_count[simd_q])
                     || ((live_q & ~alloc_q) != 256'd0);
    end
    if (command_grant) begin
      remaining_q <= beats_q;
      burst_q <= 3'd0;
    end else if (data_issue) begin
      remaining_q <= remaining_q - 9'(burst_length);
      burst_q <= burst_q + 3'd1;
    end
  end

  // HEADER FIELDS
  wcse_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_beat),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    live_q <= r_data_q[HDR_LIVE_LSB +: 256];
    exec_q <= r_data_q[HDR_EXEC_LSB +: 32];
    lane_q <= r_data_q[HDR_LANE_LSB +: 32];
    pc_q <= r_data_q[HDR_PC_LSB +: 44];
    count_q <= r_data_q[HDR_COUNT_LSB +: 8];
    beats_q <= r_data_q[HDR_BEATS_LSB +: 9];
    header_fault_q <= r_resp_q != AXI_RESP_OKAY;
  end

  // AR CHANNEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (header_issue || data_issue) begin
      arvalid_q <= 1'b1;
    end else if (l2_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_issue) begin
      arid_q <= pick;
      araddr_q <= {hdr_base[47:7] + 41'(context_wave[pick]), 7'd0};
      arlen_q <= 8'd0;
    end else if (data_issue) begin
      arid_q <= simd_q;
      araddr_q <= {data_address_q, burst_q, 12'd0};
      arlen_q <= {2'd0, burst_length - 6'd1};
    end
  end

  assign l2_arvalid = arvalid_q;
  assign l2_arid = arid_q;
  assign l2_araddr = araddr_q;
  assign l2_arlen = arlen_q;

  // FILL CREDITS
  // A slice holds one credit per staging row, so a burst is asked for only
  // when every one of its beats can be written without stalling R.
  // Each returned credit is taken into a flop beside the counters first: the
  // pulse leaves the slice late and crosses the band, and went on into the
  // counter's adder in the same cycle (-36.6 ps at SS in the top's routed
  // layout). The flop clears with the counter, so no credit from before a
  // reset is counted after it, and a credit is spent one cycle later.
  for (genvar s = 0; s < 4; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n || !slice_rst_n[s]) begin
        credit_in_q[s] <= 1'b0;
      end else begin
        credit_in_q[s] <= fill_credit[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !slice_rst_n[s]) begin
        credit_q[s] <= 8'd128;
      end else begin
        credit_q[s] <= credit_q[s] + (credit_in_q[s] ? 8'd1 : 8'd0)
                     - ((data_issue && (simd_q == 2'(s))) ? {2'd0, burst_length} : 8'd0);
      end
    end
  end

  // R CHANNEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      r_valid_q <= 1'b0;
      fill_valid_q <= 4'd0;
    end else begin
      rready_q <= 1'b1;
      r_valid_q <= l2_rvalid && rready_q;
      for (int s = 0; s < 4; s++) begin
        fill_valid_q[s] <= r_valid_q && (r_id_q == 2'(s)) && (state_q == F_DATA);
      end
    end
  end

  always_ff @(posedge clk) begin
    r_id_q <= l2_rid;
    r_resp_q <= l2_rresp;
    r_data_q <= l2_rdata;
    fill_data_q <= r_data_q;
  end

  // PAIR STAGE
  // A central bank, then one bank for each pair of slices (0 and 1 west, 2
  // and 3 east), so that no data bit crosses the band to all four slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 4'd0;
    end else begin
      pair_valid_q <= fill_valid_q;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    wcse_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (fill_valid_q[2*p] || fill_valid_q[2*p+1]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[p])
    );

    logic [1023:0] pair_data_q;

    always_ff @(posedge pair_clk[p]) begin
      pair_data_q <= fill_data_q;
    end

    assign fill_data[p] = pair_data_q;
  end

  assign l2_rready = rready_q;
  assign fill_valid = pair_valid_q;

  // OUTPUTS
  assign command_request = (state_q == F_COMMAND) && context_map_ready[simd_q];
  assign command_live_mask = live_q;
  assign command_lane_mask = context_lane_mask[simd_q];
  assign command_seg_map = context_seg_map[simd_q];
  assign command_beats = beats_q;

  // The completion leaves a flop, one cycle after the sequence finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_q <= 1'b0;
    end else begin
      finish_q <= (state_q == F_FINISH) && context_map_ready[simd_q] && !restore_done_ack;
    end
  end

  assign restore_done = finish_q;
  assign restore_simd = simd_q;
  assign restore_ok = ok_q;
  assign restore_pc = pc_q;
  assign restore_exec_mask = exec_q;

  assign idle = (state_q == F_IDLE) && (pending_q == 4'd0) && !arvalid_q;

endmodule
