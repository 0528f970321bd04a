// Drain arbitration, merge chain, W FIFO and the AW, W and B channels.
module wcse_merge
  import wcse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            slice_rst_n,

  // SLICES, after the clamps
  input  logic [3:0]            drain_req,
  input  logic [3:0]            drain_valid,
  input  logic [3:0]            drain_last,
  input  logic [3:0][ROW_BITS-1:0] drain_data,
  input  logic [3:0]            cmd_done,
  output logic [3:0]            drain_grant,
  output logic [3:0]            drain_ready,

  // SAVE START
  input  logic                  start_valid,
  input  logic [1:0]            start_simd,
  input  logic [5:0]            start_wave,
  input  logic [43:0]           start_pc,
  input  logic [31:0]           start_exec_mask,
  input  logic [7:0]            start_count,
  input  logic [255:0]          start_live_mask,
  input  logic [31:0]           start_lane_mask,
  input  logic [8:0]            start_beats,

  // BASES, quasi-static from reg_clk
  input  logic [ADDR_W-1:0]     hdr_base,
  input  logic [ADDR_W-1:0]     data_base,

  // COMPLETION
  output logic [3:0]            save_done,
  output logic [3:0]            save_error,
  input  logic [3:0]            save_done_ack,
  output logic                  idle,

  // L2 WRITE
  output logic                  l2_awvalid,
  input  logic                  l2_awready,
  output logic [1:0]            l2_awid,
  output logic [47:0]           l2_awaddr,
  output logic [7:0]            l2_awlen,
  output logic                  l2_wvalid,
  input  logic                  l2_wready,
  output logic [ROW_BITS-1:0]   l2_wdata,
  output logic                  l2_wlast,
  input  logic                  l2_bvalid,
  output logic                  l2_bready,
  input  logic [1:0]            l2_bid,
  input  logic [1:0]            l2_bresp
);

  // A ready cycle at edge k gives a slice beat at k + DRAIN_LATENCY, which
  // lands in the FIFO three edges later. Ten entries hold the beats of that
  // loop plus the one being read, so that the slices are never throttled
  // while L2 takes a beat every cycle.
  localparam int DRAIN_LATENCY = 5;
  localparam int LAND = DRAIN_LATENCY + 3;
  localparam int FIFO_DEPTH = 10;
  localparam int QUEUE_DEPTH = 4;
  localparam int HDR_W = 389;

  // SAVE TRACKING
  logic [3:0]            active_q;
  logic [3:0][8:0]       remaining_q;
  logic [3:0][2:0]       burst_q;
  logic [3:0]            header_pending_q;
  logic [3:0][3:0]       outstanding_q;
  logic [3:0]            error_q;
  logic [3:0]            done_seen_q;
  logic [3:0][32:0]      data_address;
  logic [3:0][40:0]      header_address;
  logic [3:0][HDR_W-1:0] header_word;
  logic [3:0][2:0]       request_count_q;

  // GRANT
  logic [3:0]            header_candidate;
  logic [3:0]            data_candidate;
  logic [1:0]            round_q;
  logic                  grant_valid;
  logic                  grant_header;
  logic [1:0]            grant_simd;
  logic [5:0]            grant_length;
  logic                  aw_free;
  logic [3:0]            grant_data_slice;
  logic [3:0]            drain_grant_q;

  // ORDER QUEUE
  logic [QUEUE_DEPTH-1:0]       queue_header_q;
  logic [QUEUE_DEPTH-1:0][1:0]  queue_simd_q;
  logic [QUEUE_DEPTH-1:0][5:0]  queue_length_q;
  logic [1:0]            queue_read_q;
  logic [1:0]            queue_write_q;
  logic [2:0]            queue_count_q;
  logic                  head_present;
  logic                  head_header;
  logic [1:0]            head_simd;
  logic [5:0]            head_length;
  logic                  head_slice;
  logic                  fresh_q;
  logic [5:0]            pulses_q;
  logic                  header_fire;
  logic                  queue_pop;
  logic                  issue;
  logic [3:0]            drain_ready_q;
  logic                  header_fire_q;
  logic [1:0]            header_fire_simd_q;
  logic [LAND-1:1]       header_stage_q;
  logic [LAND-1:1][1:0]  header_stage_simd_q;
  logic [4:0]            reserved_q;
  logic                  credit_ok;

  // MERGE CHAIN
  logic                  pair_valid_q;
  logic                  pair_last_q;
  logic [1023:0]         pair_data_q;
  logic                  third_valid_q;
  logic                  third_last_q;
  logic [1023:0]         third_data_q;
  logic                  chain_valid_q;
  logic                  chain_last_q;
  logic [1023:0]         chain_data_q;
  logic                  fourth_a_valid_q;
  logic                  fourth_a_last_q;
  logic [1023:0]         fourth_a_data_q;
  logic                  fourth_b_valid_q;
  logic                  fourth_b_last_q;
  logic [1023:0]         fourth_b_data_q;
  logic [1023:0]         header_beat;
  logic [HDR_W-1:0]      header_select;
  logic                  pair_clk;
  logic                  third_clk;
  logic                  chain_clk;
  logic                  fourth_a_clk;
  logic                  fourth_b_clk;

  // W FIFO
  logic                  fifo_write;
  logic [1024:0]         fifo_in;
  logic [FIFO_DEPTH-1:0][1024:0] fifo_entry;
  logic [FIFO_DEPTH-1:0] entry_clk;
  logic [3:0]            fifo_write_q;
  logic [3:0]            fifo_read_q;
  logic [3:0]            fifo_count_q;
  logic                  w_load;
  logic                  w_take;
  logic                  fifo_filled;
  logic                  load_if_ready;
  logic                  load_if_stalled;
  logic [4:0]            reserved_keep;
  logic [4:0]            reserved_less;
  logic [3:0]            count_keep;
  logic [3:0]            count_less;
  logic [3:0]            read_next;
  logic [1024:0]         fifo_out;
  logic                  w_clk;
  logic                  wvalid_q;
  logic [1023:0]         wdata_q;
  logic                  wlast_q;

  // AW AND B
  logic                  awvalid_q;
  logic [1:0]            awid_q;
  logic [47:0]           awaddr_q;
  logic [7:0]            awlen_q;
  logic                  bready_q;
  logic                  b_valid_q;
  logic [1:0]            b_id_q;
  logic [1:0]            b_resp_q;

  // SAVE TRACKING
  for (genvar s = 0; s < 4; s++) begin : g_track
    logic             start_here;
    logic             grant_here;
    logic             b_here;
    logic             header_clk;
    logic [32:0]      data_address_q;
    logic [40:0]      header_address_q;
    logic [HDR_W-1:0] header_q;

    // The start follows the command by two edges, once its beat count is
    // final, and can meet the cmd_done of a save without beats.
    assign start_here = start_valid && (start_simd == 2'(s));
    assign grant_here = grant_valid && (grant_simd == 2'(s));
    assign b_here = b_valid_q && (b_id_q == 2'(s));
    assign save_done[s] = active_q[s] && done_seen_q[s] && (remaining_q[s] == 9'd0)
                        && !header_pending_q[s] && (outstanding_q[s] == 4'd0);
    assign save_error[s] = error_q[s];
    assign header_candidate[s] = active_q[s] && header_pending_q[s] && (remaining_q[s] == 9'd0);
    assign data_candidate[s] = active_q[s] && (request_count_q[s] != 3'd0) && (remaining_q[s] != 9'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_q[s] <= 1'b0;
        header_pending_q[s] <= 1'b0;
        done_seen_q[s] <= 1'b0;
        error_q[s] <= 1'b0;
        outstanding_q[s] <= 4'd0;
        remaining_q[s] <= 9'd0;
        burst_q[s] <= 3'd0;
      end else if (start_here) begin
        active_q[s] <= 1'b1;
        header_pending_q[s] <= 1'b1;
        done_seen_q[s] <= cmd_done[s];
        error_q[s] <= 1'b0;
        outstanding_q[s] <= 4'd0;
        remaining_q[s] <= start_beats;
        burst_q[s] <= 3'd0;
      end else begin
        if (save_done_ack[s]) begin
          active_q[s] <= 1'b0;
        end
        if (active_q[s] && cmd_done[s]) begin
          done_seen_q[s] <= 1'b1;
        end
        if (grant_here && grant_header) begin
          header_pending_q[s] <= 1'b0;
        end
        if (grant_here && !grant_header) begin
          remaining_q[s] <= (remaining_q[s][8:5] != 4'd0) ? remaining_q[s] - 9'd32 : 9'd0;
          burst_q[s] <= burst_q[s] + 3'd1;
        end
        outstanding_q[s] <= outstanding_q[s] + (grant_here ? 4'd1 : 4'd0) - (b_here ? 4'd1 : 4'd0);
        if (b_here && (b_resp_q != AXI_RESP_OKAY)) begin
          error_q[s] <= 1'b1;
        end
      end
    end

    wcse_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (start_here),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      data_address_q <= data_base[47:15] + 33'(start_wave);
      header_address_q <= hdr_base[47:7] + 41'(start_wave);
      header_q <= {2'(s), start_wave, start_beats, start_count, start_pc,
                   start_lane_mask, start_exec_mask, start_live_mask};
    end

    assign data_address[s] = data_address_q;
    assign header_address[s] = header_address_q;
    assign header_word[s] = header_q;

    // Staged bursts not yet granted. A slice in reset forgets its bursts.
    always_ff @(posedge clk) begin
      if (!rst_n || !slice_rst_n[s]) begin
        request_count_q[s] <= 3'd0;
      end else begin
        request_count_q[s] <= request_count_q[s] + (drain_req[s] ? 3'd1 : 3'd0)
                            - ((grant_here && !grant_header) ? 3'd1 : 3'd0);
      end
    end
  end

  // GRANT
  // A header is granted after the last data burst of its save, ahead of any
  // other burst; data bursts go to the slices in turn. The AW of a burst
  // leaves with its grant, so W follows AW order by construction.
  // A grant waits until the AW register is empty, which keeps l2_awready out
  // of the grant logic; one grant per two cycles is ample for 32-beat bursts.
  assign aw_free = !awvalid_q;

  always_comb begin
    grant_valid = 1'b0;
    grant_header = 1'b0;
    grant_simd = 2'd0;
    if ((queue_count_q != 3'(QUEUE_DEPTH)) && aw_free) begin
      if (header_candidate != 4'd0) begin
        grant_valid = 1'b1;
        grant_header = 1'b1;
        for (int s = 3; s >= 0; s--) begin
          if (header_candidate[s]) begin
            grant_simd = 2'(s);
          end
        end
      end else begin
        for (int k = 3; k >= 0; k--) begin
          if (data_candidate[2'(round_q + 2'(k))]) begin
            grant_valid = 1'b1;
            grant_simd = round_q + 2'(k);
          end
        end
      end
    end
  end

  assign grant_length = grant_header ? 6'd1
                      : (remaining_q[grant_simd] >= 9'(BURST_BEATS)) ? 6'(BURST_BEATS) : remaining_q[grant_simd][5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_q <= 2'd0;
      drain_grant_q <= 4'd0;
    end else begin
      drain_grant_q <= grant_data_slice;
      if (grant_valid && !grant_header) begin
        round_q <= grant_simd + 2'd1;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_grant
    assign grant_data_slice[s] = grant_valid && !grant_header && (grant_simd == 2'(s));
  end

  assign drain_grant = drain_grant_q;

  // AW CHANNEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
    end else if (grant_valid) begin
      awvalid_q <= 1'b1;
    end else if (l2_awready) begin
      awvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      awid_q <= grant_simd;
      awaddr_q <= grant_header ? {header_address[grant_simd], 7'd0}
                               : {data_address[grant_simd], burst_q[grant_simd], 12'd0};
      awlen_q <= {2'd0, grant_length - 6'd1};
    end
  end

  assign l2_awvalid = awvalid_q;
  assign l2_awid = awid_q;
  assign l2_awaddr = awaddr_q;
  assign l2_awlen = awlen_q;

  // ORDER QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read_q <= 2'd0;
      queue_write_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (grant_valid) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_q + (grant_valid ? 3'd1 : 3'd0) - (queue_pop ? 3'd1 : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      queue_header_q[queue_write_q] <= grant_header;
      queue_simd_q[queue_write_q] <= grant_simd;
      queue_length_q[queue_write_q] <= grant_length;
    end
  end

  assign head_present = queue_count_q != 3'd0;
  assign head_header = queue_header_q[queue_read_q];
  assign head_simd = queue_simd_q[queue_read_q];
  assign head_length = queue_length_q[queue_read_q];

  // BEAT OWNER
  // At most one slice sees drain_ready high at a time, in grant order. Once
  // its grant has reached the slice, every ready cycle gives exactly one beat
  // DRAIN_LATENCY edges later, so the owner changes as soon as it has had one
  // ready cycle per beat and the next burst follows without a bubble. A head
  // granted at the last edge waits one cycle for its grant to arrive.
  assign head_slice = head_present && !head_header && !(fresh_q && (queue_count_q == 3'd1));
  assign credit_ok = reserved_q < 5'(FIFO_DEPTH);
  assign issue = head_slice && credit_ok;
  assign header_fire = head_present && head_header && credit_ok;
  assign queue_pop = header_fire || (issue && (pulses_q + 6'd1 == head_length));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulses_q <= 6'd0;
      fresh_q <= 1'b0;
      drain_ready_q <= 4'd0;
      header_fire_q <= 1'b0;
    end else begin
      fresh_q <= grant_valid;
      if (queue_pop) begin
        pulses_q <= 6'd0;
      end else if (issue) begin
        pulses_q <= pulses_q + 6'd1;
      end
      drain_ready_q <= issue ? (4'd1 << head_simd) : 4'd0;
      header_fire_q <= header_fire;
    end
  end

  always_ff @(posedge clk) begin
    header_fire_simd_q <= head_simd;
  end

  assign drain_ready = drain_ready_q & slice_rst_n;

  // FIFO RESERVATION
  // Every ready cycle and header slot reserves an entry until the FIFO read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_stage_q <= '0;
      reserved_q <= 5'd0;
    end else begin
      header_stage_q <= {header_stage_q[LAND-2:1], header_fire_q};
      reserved_q <= l2_wready ? (load_if_ready ? reserved_less : reserved_keep)
                              : (load_if_stalled ? reserved_less : reserved_keep);
    end
  end

  always_ff @(posedge clk) begin
    header_stage_simd_q <= {header_stage_simd_q[LAND-2:1], header_fire_simd_q};
  end

  // MERGE CHAIN
  // Slices 0 and 1 join first, then 2, then 3; delay registers on 2 and 3
  // give every slice the same three-register path, so consecutive bursts of
  // different slices never meet at a join. A data register loads only with a
  // beat, and a join uses the valid bits to ignore a register's old beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      third_valid_q <= 1'b0;
      chain_valid_q <= 1'b0;
      fourth_a_valid_q <= 1'b0;
      fourth_b_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= drain_valid[0] || drain_valid[1];
      third_valid_q <= drain_valid[2];
      chain_valid_q <= pair_valid_q || third_valid_q;
      fourth_a_valid_q <= drain_valid[3];
      fourth_b_valid_q <= fourth_a_valid_q;
    end
  end

  wcse_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (drain_valid[0] || drain_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  wcse_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (drain_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  wcse_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (pair_valid_q || third_valid_q),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  wcse_clock_gate u_fourth_a_gate (
    .clk         (clk),
    .enable      (drain_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (fourth_a_clk)
  );

  wcse_clock_gate u_fourth_b_gate (
    .clk         (clk),
    .enable      (fourth_a_valid_q),
    .test_enable (scan_en),
    .gated_clk   (fourth_b_clk)
  );

  always_ff @(posedge pair_clk) begin
    {pair_last_q, pair_data_q} <= drain_valid[1] ? {drain_last[1], drain_data[1]} : {drain_last[0], drain_data[0]};
  end

  always_ff @(posedge third_clk) begin
    {third_last_q, third_data_q} <= {drain_last[2], drain_data[2]};
  end

  always_ff @(posedge chain_clk) begin
    {chain_last_q, chain_data_q} <= third_valid_q ? {third_last_q, third_data_q} : {pair_last_q, pair_data_q};
  end

  always_ff @(posedge fourth_a_clk) begin
    {fourth_a_last_q, fourth_a_data_q} <= {drain_last[3], drain_data[3]};
  end

  always_ff @(posedge fourth_b_clk) begin
    {fourth_b_last_q, fourth_b_data_q} <= {fourth_a_last_q, fourth_a_data_q};
  end

  // HEADER BEAT
  assign header_select = header_word[header_stage_simd_q[LAND-1]];

  always_comb begin
    header_beat = '0;
    header_beat[HDR_LIVE_LSB +: 256] = header_select[255:0];
    header_beat[HDR_EXEC_LSB +: 32] = header_select[287:256];
    header_beat[HDR_LANE_LSB +: 32] = header_select[319:288];
    header_beat[HDR_PC_LSB +: 44] = header_select[363:320];
    header_beat[HDR_COUNT_LSB +: 8] = header_select[371:364];
    header_beat[HDR_BEATS_LSB +: 9] = header_select[380:372];
    header_beat[HDR_WAVE_LSB +: 6] = header_select[386:381];
    header_beat[HDR_SIMD_LSB +: 2] = header_select[388:387];
  end

  // W FIFO
  assign fifo_write = chain_valid_q || fourth_b_valid_q || header_stage_q[LAND-1];
  assign fifo_in = chain_valid_q ? {chain_last_q, chain_data_q}
                 : fourth_b_valid_q ? {fourth_b_last_q, fourth_b_data_q}
                 : {1'b1, header_beat};
  // Every count behind l2_wready is worked out for both of its values, and
  // the input picks one at the last gate before the flops.
  assign fifo_filled = fifo_count_q != 4'd0;
  assign load_if_ready = fifo_filled;
  assign load_if_stalled = fifo_filled && !wvalid_q;
  assign w_load = l2_wready ? load_if_ready : load_if_stalled;
  assign w_take = l2_wready || !wvalid_q;

  assign reserved_keep = reserved_q + ((issue || header_fire) ? 5'd1 : 5'd0);
  assign reserved_less = reserved_keep - 5'd1;
  assign count_keep = fifo_count_q + (fifo_write ? 4'd1 : 4'd0);
  assign count_less = count_keep - 4'd1;
  assign read_next = (fifo_read_q == 4'(FIFO_DEPTH - 1)) ? 4'd0 : fifo_read_q + 4'd1;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic [1024:0] entry_q;

    wcse_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write && (fifo_write_q == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= fifo_in;
    end

    assign fifo_entry[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_q <= 4'd0;
      fifo_read_q <= 4'd0;
      fifo_count_q <= 4'd0;
    end else begin
      if (fifo_write) begin
        fifo_write_q <= (fifo_write_q == 4'(FIFO_DEPTH - 1)) ? 4'd0 : fifo_write_q + 4'd1;
      end
      fifo_read_q <= l2_wready ? (load_if_ready ? read_next : fifo_read_q)
                               : (load_if_stalled ? read_next : fifo_read_q);
      fifo_count_q <= l2_wready ? (load_if_ready ? count_less : count_keep)
                                : (load_if_stalled ? count_less : count_keep);
    end
  end

  // W CHANNEL
  // The gate opens whenever the FIFO holds a beat, and l2_wready picks at the
  // registers' inputs whether the beat is taken. The port then reaches no
  // clock-gate enable, whose setup counts from the gate's early clock.
  wcse_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (fifo_filled),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_comb begin
    fifo_out = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (fifo_read_q == 4'(e)) begin
        fifo_out = fifo_out | fifo_entry[e];
      end
    end
  end

  always_ff @(posedge w_clk) begin
    if (w_take) begin
      {wlast_q, wdata_q} <= fifo_out;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid_q <= 1'b0;
    end else begin
      wvalid_q <= l2_wready ? fifo_filled : (wvalid_q || fifo_filled);
    end
  end

  assign l2_wvalid = wvalid_q;
  assign l2_wdata = wdata_q;
  assign l2_wlast = wlast_q;

  // B CHANNEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      b_valid_q <= l2_bvalid && bready_q;
    end
  end

  always_ff @(posedge clk) begin
    b_id_q <= l2_bid;
    b_resp_q <= l2_bresp;
  end

  assign l2_bready = bready_q;

  assign idle = (active_q == 4'd0) && !awvalid_q && !wvalid_q && (fifo_count_q == 4'd0)
              && (queue_count_q == 3'd0);

  // CHECKS
  // Every ready cycle and header slot must land one beat in the FIFO LAND
  // edges later, which the owner change and the reservation count rely on.
  // Not judged at time zero, where a random start holds any state until the reset acts.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) $past(issue || header_fire, LAND) |-> fifo_write);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) (drain_valid & (drain_valid - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) !fifo_write || (fifo_count_q != 4'(FIFO_DEPTH)) || w_load);

endmodule
