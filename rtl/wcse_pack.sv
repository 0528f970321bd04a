// Save lane compactor that appends the lane-mask lanes of each register to the beat stream.
module wcse_pack #(
  parameter int LANES = 32,
  localparam int CHUNKS = 32 / LANES,
  localparam int STAGES = $clog2(LANES),
  localparam int CHUNK_W = (CHUNKS > 1) ? $clog2(CHUNKS) : 1
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     start,
  input  logic                                     read_valid,
  input  logic                                     read_last,
  input  logic [1023:0]                            rf_rd_data,
  input  logic [CHUNKS-1:0][5:0]                   chunk_count,
  input  logic [CHUNKS-1:0][31:0]                  chunk_span,
  input  logic [CHUNKS-1:0][STAGES-1:0][LANES-1:0] chunk_select,
  output logic                                     beat_valid,
  output logic [31:0][31:0]                        beat
);

  // READ RETURN
  // Data of a read registered at edge n is on the port at edge n+3.
  logic [1:0] return_valid_q;
  logic [1:0] return_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= '0;
      return_last_q <= '0;
    end else begin
      return_valid_q <= {return_valid_q[0], read_valid};
      return_last_q <= {return_last_q[0], read_last};
    end
  end

  logic       row_clk;
  logic [31:0][31:0] row_q;

  wcse_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (return_valid_q[1]),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= rf_rd_data;
  end

  // CHUNK WALK
  logic                         row_pending_q;
  logic                         row_last_q;
  logic                         chunk_end;
  logic [LANES-1:0][31:0]       chunk_words;
  logic [STAGES-1:0][LANES-1:0] chunk_network;
  logic [5:0]                   packed_count;
  logic [31:0]                  packed_span;
  logic [31:0]                  span_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pending_q <= 1'b0;
      row_last_q <= 1'b0;
    end else if (return_valid_q[1]) begin
      row_pending_q <= 1'b1;
      row_last_q <= return_last_q[1];
    end else if (row_pending_q) begin
      row_pending_q <= ~chunk_end;
    end
  end

  // COMPACTION
  logic [LANES-1:0][31:0] compact;
  logic [LANES-1:0][31:0] moved;

  always_comb begin
    compact = chunk_words;
    for (int s = 0; s < STAGES; s++) begin
      for (int p = 0; p < LANES; p++) begin
        if (chunk_network[s][p]) begin
          moved[p] = compact[(p+(1<<s))%LANES];
        end else begin
          moved[p] = compact[p];
        end
      end
      compact = moved;
    end
  end

  logic                   packed_clk;
  logic [LANES-1:0][31:0] packed_q;
  logic                   packed_valid_q;
  logic                   packed_last_q;

  wcse_clock_gate u_packed_gate (
    .clk         (clk),
    .enable      (row_pending_q),
    .test_enable (scan_en),
    .gated_clk   (packed_clk)
  );

  always_ff @(posedge packed_clk) begin
    packed_q <= compact;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_valid_q <= 1'b0;
      packed_last_q <= 1'b0;
    end else begin
      packed_valid_q <= row_pending_q;
      packed_last_q <= row_last_q & chunk_end;
    end
  end

  // A row is one chunk at 32 lanes, so the chunk counters exist only below that.
  if (CHUNKS > 1) begin : g_chunks
    logic [CHUNK_W-1:0] chunk_q;
    logic [CHUNK_W-1:0] packed_chunk_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chunk_q <= '0;
        packed_chunk_q <= '0;
      end else begin
        packed_chunk_q <= chunk_q;
        if (return_valid_q[1]) begin
          chunk_q <= '0;
        end else if (row_pending_q) begin
          chunk_q <= chunk_end ? '0 : chunk_q + 1'b1;
        end
      end
    end

    always_comb begin
      chunk_end = chunk_q == CHUNK_W'(CHUNKS - 1);
      chunk_words = row_q[LANES*chunk_q +: LANES];
      chunk_network = chunk_select[chunk_q];
      packed_count = chunk_count[packed_chunk_q];
      packed_span = chunk_span[packed_chunk_q];
      span_ahead = chunk_span[chunk_q];
    end
  end else begin : g_whole_row
    always_comb begin
      chunk_end = 1'b1;
      chunk_words = row_q;
      chunk_network = chunk_select[0];
      packed_count = chunk_count[0];
      packed_span = chunk_span[0];
      span_ahead = chunk_span[0];
    end
  end

  // PLACEMENT AT THE STREAM POSITION
  // The span of the packed words at the fill position, and the words below that
  // position, are worked out a cycle ahead from the next fill position, so that the
  // beat selects come straight from flops.
  logic [4:0]        fill_q;
  logic [7:0][4:0]   fill_copy_q;
  logic              flush_q;
  logic [5:0]        fill_sum;
  logic [4:0]        fill_next;
  logic [31:0][31:0] placed;
  logic [31:0][31:0] placed_moved;
  logic [31:0]       span_next;
  logic [31:0]       span_moved;
  logic [31:0]       span;
  logic [31:0]       before_fill;

  always_comb begin
    fill_sum = {1'b0, fill_q} + packed_count;
    placed = '0;
    for (int p = 0; p < LANES; p++) begin
      placed[p] = packed_q[p];
    end
    for (int s = 0; s < 5; s++) begin
      for (int p = 0; p < 32; p++) begin
        if (fill_copy_q[p/4][s]) begin
          placed_moved[p] = placed[(p+32-(1<<s))%32];
        end else begin
          placed_moved[p] = placed[p];
        end
      end
      placed = placed_moved;
    end
  end

  always_comb begin
    if (start) begin
      fill_next = '0;
    end else if (packed_valid_q) begin
      fill_next = fill_sum[4:0];
    end else begin
      fill_next = fill_q;
    end
    span_next = row_pending_q ? span_ahead : 32'd0;
    for (int s = 0; s < 5; s++) begin
      for (int p = 0; p < 32; p++) begin
        if (fill_next[s]) begin
          span_moved[p] = span_next[(p+32-(1<<s))%32];
        end else begin
          span_moved[p] = span_next[p];
        end
      end
      span_next = span_moved;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span <= '0;
      before_fill <= '0;
    end else begin
      span <= span_next;
      for (int p = 0; p < 32; p++) begin
        before_fill[p] <= 5'(p) < fill_next;
      end
    end
  end

  // BEAT ASSEMBLY
  // Words below the fill position come from the partial beat and the rest from this
  // register. A final partial beat is zero-filled.
  // The beat is registered here, so that staging takes it from a flop across the block.
  logic [31:0][31:0] partial_q;
  logic [31:0][31:0] beat_next;
  logic              beat_valid_next;
  logic              beat_clk;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      if (before_fill[p]) begin
        beat_next[p] = partial_q[p];
      end else if (span[p]) begin
        beat_next[p] = placed[p];
      end else begin
        beat_next[p] = '0;
      end
    end
    beat_valid_next = (packed_valid_q & (fill_sum[5] | (packed_last_q & (fill_sum != '0)))) | flush_q;
  end

  wcse_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid_next),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= beat_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
    end
  end

  for (genvar p = 0; p < 32; p++) begin : g_partial
    logic        word_clk;
    logic [31:0] word_q;

    wcse_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (span[p]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= placed[p];
    end

    assign partial_q[p] = word_q;
  end

  // FILL POSITION
  // Eight copies of the position each steer four words of the placement, which keeps
  // the fan-out of its selects short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
      fill_copy_q <= '0;
      flush_q <= 1'b0;
    end else if (start) begin
      fill_q <= '0;
      fill_copy_q <= '0;
      flush_q <= 1'b0;
    end else begin
      flush_q <= packed_valid_q & packed_last_q & (fill_sum > 6'd32);
      if (packed_valid_q) begin
        fill_q <= fill_sum[4:0];
        fill_copy_q <= {8{fill_sum[4:0]}};
      end
    end
  end

endmodule
