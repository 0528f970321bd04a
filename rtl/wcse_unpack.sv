// Restore lane expander that turns staged beats back into register-file rows.
module wcse_unpack #(
  parameter int LANES = 32,
  localparam int CHUNKS = 32 / LANES,
  localparam int STAGES = $clog2(LANES),
  localparam int CHUNK_W = (CHUNKS > 1) ? $clog2(CHUNKS) : 1
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     clear,
  input  logic                                     restore,
  input  logic                                     lanes_ready,
  input  logic [31:0]                              lane_mask,
  input  logic [CHUNKS-1:0][5:0]                   chunk_count,
  input  logic [CHUNKS-1:0][STAGES-1:0][LANES-1:0] chunk_select,
  input  logic                                     token_valid,
  input  logic                                     token_last,
  input  logic [9:0]                               token_row,
  output logic                                     token_ready,
  input  logic                                     read_ok,
  input  logic                                     read_landed,
  input  logic [1023:0]                            read_data,
  output logic                                     read_go,
  output logic                                     rf_wr_valid,
  output logic [9:0]                               rf_wr_addr,
  output logic [31:0][31:0]                        rf_wr_data,
  output logic                                     done
);

  // REGISTER TOKENS
  logic [2:0][10:0] tokens_q;
  logic [1:0]       token_count_q;
  logic [1:0]       token_slot;
  logic             token_push;
  logic             token_pop;
  logic [9:0]       head_row;
  logic             head_last;

  always_comb begin
    token_push = restore & token_valid;
    token_ready = ({1'b0, token_count_q} + {2'd0, token_valid}) < 3'd3;
    head_row = tokens_q[0][9:0];
    head_last = tokens_q[0][10];
    token_slot = token_count_q - {1'b0, token_pop};
  end

  // Tokens shift toward entry 0 as they are taken.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      if (token_push && token_slot == 2'(t)) begin
        tokens_q[t] <= {token_last, token_row};
      end else if (token_pop && t < 2) begin
        tokens_q[t] <= tokens_q[(t+1)%3];
      end
    end
  end

  // BEAT WINDOW
  // Staged beats move through a landing flop into a window of three beats, and a
  // step reads the first two.
  logic [2:0]         outstanding_q;
  logic               landing_held_q;
  logic               landing;
  logic [1:0]         window_count_q;
  logic [1:0]         window_after_pop;
  logic               move;
  logic               chunk_end;
  logic [4:0]         offset_q;
  logic [3:0][4:0]    offset_copy_q;
  logic [5:0]         offset_sum;
  logic [5:0]         count;
  logic               need_first;
  logic               need_second;
  logic               step;
  logic               pop;

  always_comb begin
    offset_sum = {1'b0, offset_q} + count;
    need_first = count != '0;
    need_second = offset_sum > 6'd32;
    step = restore & lanes_ready & (token_count_q != '0)
         & (~need_first | (window_count_q != '0))
         & (~need_second | (window_count_q > 2'd1));
    pop = step & offset_sum[5];
    token_pop = step & chunk_end;
    read_go = restore & read_ok & ((outstanding_q < 3'd4) | pop);
    landing = restore & (read_landed | landing_held_q);
    window_after_pop = window_count_q - {1'b0, pop};
    move = landing & (window_after_pop != 2'd3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_count_q <= '0;
      outstanding_q <= '0;
      landing_held_q <= 1'b0;
      window_count_q <= '0;
      offset_q <= '0;
      offset_copy_q <= '0;
    end else if (clear) begin
      token_count_q <= '0;
      outstanding_q <= '0;
      landing_held_q <= 1'b0;
      window_count_q <= '0;
      offset_q <= '0;
      offset_copy_q <= '0;
    end else begin
      token_count_q <= token_count_q + {1'b0, token_push} - {1'b0, token_pop};
      outstanding_q <= outstanding_q + {2'd0, read_go} - {2'd0, pop};
      landing_held_q <= landing & ~move;
      window_count_q <= window_after_pop + {1'b0, move};
      if (step) begin
        offset_q <= offset_sum[4:0];
        offset_copy_q <= {4{offset_sum[4:0]}};
      end
    end
  end

  // A row is one chunk at 32 lanes, so the chunk counters exist only below that.
  logic [STAGES-1:0][LANES-1:0] picked_network;
  logic [LANES-1:0]             picked_mask;
  logic [CHUNKS-1:0]            picked_part;

  if (CHUNKS > 1) begin : g_chunks
    logic [CHUNK_W-1:0] chunk_q;
    logic [CHUNK_W-1:0] picked_chunk_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chunk_q <= '0;
      end else if (clear) begin
        chunk_q <= '0;
      end else if (step) begin
        chunk_q <= chunk_end ? '0 : chunk_q + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (step) begin
        picked_chunk_q <= chunk_q;
      end
    end

    always_comb begin
      chunk_end = chunk_q == CHUNK_W'(CHUNKS - 1);
      count = chunk_count[chunk_q];
      picked_network = chunk_select[picked_chunk_q];
      picked_mask = lane_mask[LANES*picked_chunk_q +: LANES];
      picked_part = CHUNKS'(1) << picked_chunk_q;
    end
  end else begin : g_whole_row
    always_comb begin
      chunk_end = 1'b1;
      count = chunk_count[0];
      picked_network = chunk_select[0];
      picked_mask = lane_mask;
      picked_part = 1'b1;
    end
  end

  // The window is a ring of three beats. A beat is written in place from staging's
  // read data and never moves, so the window registers see no select that
  // depends on the step. The read pointer has a copy for each eight words of
  // the shifter.
  logic [2:0][1023:0] window_q;
  logic [2:0]         window_enable;
  logic [1:0]         write_pointer_q;
  logic [7:0][1:0]    read_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else if (clear) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      if (move) begin
        write_pointer_q <= (write_pointer_q == 2'd2) ? 2'd0 : write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= {8{(read_pointer_q[0] == 2'd2) ? 2'd0 : read_pointer_q[0] + 2'd1}};
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      window_enable[w] = move & (write_pointer_q == 2'(w));
    end
  end

  for (genvar w = 0; w < 3; w++) begin : g_window
    logic          window_clk;
    logic [1023:0] beat_q;

    wcse_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (window_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      beat_q <= read_data;
    end

    assign window_q[w] = beat_q;
  end

  // WORD SELECT
  // The words of one chunk start at the stream offset within the first window beat.
  // Four copies of the offset each steer sixteen words of the shifter, which keeps
  // the fan-out of its selects short.
  logic [63:0][31:0]      span_words;
  logic [63:0][31:0]      span_moved;
  logic [1:0]             entry;
  logic [LANES-1:0][31:0] picked;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      entry = read_pointer_q[j/8];
      if (j >= 32) begin
        entry = (entry == 2'd2) ? 2'd0 : entry + 2'd1;
      end
      span_words[j] = window_q[entry][32*(j%32) +: 32];
    end
    for (int s = 4; s >= 0; s--) begin
      for (int j = 0; j < 64; j++) begin
        if (!offset_copy_q[j/16][s]) begin
          span_moved[j] = span_words[j];
        end else if (j + (1 << s) < 64) begin
          span_moved[j] = span_words[(j+(1<<s))%64];
        end else begin
          span_moved[j] = '0;
        end
      end
      span_words = span_moved;
    end
    for (int k = 0; k < LANES; k++) begin
      picked[k] = span_words[k];
    end
  end

  logic                   picked_clk;
  logic [LANES-1:0][31:0] picked_q;
  logic                   picked_valid_q;
  logic [9:0]             picked_row_q;
  logic                   picked_last_q;

  wcse_clock_gate u_picked_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (picked_clk)
  );

  always_ff @(posedge picked_clk) begin
    picked_q <= picked;
    picked_row_q <= head_row;
    picked_last_q <= head_last & token_pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid_q <= 1'b0;
    end else begin
      picked_valid_q <= step;
    end
  end

  // EXPANSION
  logic [LANES-1:0][31:0] spread;
  logic [LANES-1:0][31:0] moved;
  logic [LANES-1:0][31:0] lanes;

  always_comb begin
    spread = picked_q;
    for (int s = STAGES - 1; s >= 0; s--) begin
      for (int q = 0; q < LANES; q++) begin
        if (q >= (1 << s) && picked_network[s][(q+LANES-(1<<s))%LANES]) begin
          moved[q] = spread[(q+LANES-(1<<s))%LANES];
        end else begin
          moved[q] = spread[q];
        end
      end
      spread = moved;
    end
    for (int q = 0; q < LANES; q++) begin
      lanes[q] = picked_mask[q] ? spread[q] : 32'd0;
    end
  end

  // REGISTER-FILE WRITE
  for (genvar c = 0; c < CHUNKS; c++) begin : g_row
    logic                   row_clk;
    logic [LANES-1:0][31:0] row_part_q;

    wcse_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (picked_valid_q & picked_part[c]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_part_q <= lanes;
    end

    assign rf_wr_data[LANES*c +: LANES] = row_part_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_wr_valid <= 1'b0;
      rf_wr_addr <= '0;
      done <= 1'b0;
    end else begin
      rf_wr_valid <= picked_valid_q & picked_part[CHUNKS-1];
      done <= picked_valid_q & picked_last_q;
      if (picked_valid_q) begin
        rf_wr_addr <= picked_row_q;
      end
    end
  end

  // CHECKS
  // Not judged at time zero, where a random start holds any state until the reset acts.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) !(restore && read_landed && landing_held_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) !(token_push && token_count_q == 2'd3));

endmodule
