// Register sequencer that walks the live mask in ascending order, one register per cycle.
module wcse_seq #(
  parameter int LANES = 32,
  localparam int CHUNKS = 32 / LANES,
  localparam int CADENCE_W = (CHUNKS > 1) ? $clog2(CHUNKS) : 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic         run,
  input  logic         restore,
  input  logic [255:0] live_now,
  input  logic [255:0] live,
  input  logic [95:0]  seg_map,
  input  logic [5:0]   lane_total,
  input  logic         release_half,
  input  logic         token_ready,
  output logic         rf_rd_valid,
  output logic [9:0]   rf_rd_addr,
  output logic         read_fired,
  output logic         token_valid,
  output logic [9:0]   token_row,
  output logic         token_last,
  output logic         live_empty
);

  // WINDOW FLAGS AT LOAD
  // The first two non-empty windows are found by a tree of pairs, each level a
  // two-way select, which keeps the load path short.
  logic [7:0]        flags_now;
  logic [7:0]        one_below;
  logic [7:0]        two_below;
  logic [7:0]        node_any;
  logic [7:0]        node_many;
  logic [7:0][31:0]  node_first;
  logic [7:0][31:0]  node_second;
  logic [7:0][2:0]   node_first_index;
  logic [7:0][2:0]   node_second_index;
  logic              many_now;
  logic [31:0]       first_window;
  logic [31:0]       second_window;
  logic [2:0]        first_now;
  logic [2:0]        second_now;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      flags_now[w] = |live_now[32*w +: 32];
    end
    one_below = '0;
    two_below = '0;
    for (int w = 1; w < 8; w++) begin
      one_below[w] = one_below[w-1] | flags_now[w-1];
      two_below[w] = two_below[w-1] | (one_below[w-1] & flags_now[w-1]);
    end

    // leaves
    for (int w = 0; w < 8; w++) begin
      node_any[w] = flags_now[w];
      node_many[w] = 1'b0;
      node_first[w] = live_now[32*w +: 32];
      node_second[w] = '0;
      node_first_index[w] = 3'(w);
      node_second_index[w] = '0;
    end

    // pairs, then quads, then the whole mask
    for (int level = 0; level < 3; level++) begin
      for (int n = 0; n < (4 >> level); n++) begin
        if (node_many[2*n]) begin
          node_second[n] = node_second[2*n];
          node_second_index[n] = node_second_index[2*n];
        end else if (node_any[2*n]) begin
          node_second[n] = node_first[2*n+1];
          node_second_index[n] = node_first_index[2*n+1];
        end else begin
          node_second[n] = node_second[2*n+1];
          node_second_index[n] = node_second_index[2*n+1];
        end
        if (node_any[2*n]) begin
          node_first[n] = node_first[2*n];
          node_first_index[n] = node_first_index[2*n];
        end else begin
          node_first[n] = node_first[2*n+1];
          node_first_index[n] = node_first_index[2*n+1];
        end
        node_many[n] = node_many[2*n] | node_many[2*n+1] | (node_any[2*n] & node_any[2*n+1]);
        node_any[n] = node_any[2*n] | node_any[2*n+1];
      end
    end
    many_now = node_many[0];
    first_window = node_first[0];
    second_window = node_second[0];
    first_now = node_first_index[0];
    second_now = node_second_index[0];
  end

  // PICK STATE
  logic        active_q;
  logic [31:0] window_q;
  logic [2:0]  window_index_q;
  logic [31:0] next_window_q;
  logic [2:0]  next_index_q;
  logic        next_valid_q;
  logic [7:0]  flags_q;

  // LOWEST REMAINING BIT
  logic [31:0] below;
  logic [31:0] rest;
  logic        exhausted;
  logic [4:0]  position;
  logic [11:0] map_pair;
  logic [9:0]  row;

  always_comb begin
    below = {window_q[30:0], 1'b0};
    for (int s = 0; s < 5; s++) begin
      below = below | (below << (1 << s));
    end
    rest = window_q & below;
    exhausted = ~|rest;
    position = '0;
    for (int i = 31; i >= 0; i--) begin
      if (window_q[i]) begin
        position = 5'(i);
      end
    end
    map_pair = seg_map[12*window_index_q +: 12];
    row = {position[4] ? map_pair[11:6] : map_pair[5:0], position[3:0]};
  end

  // NEXT NON-EMPTY WINDOW AFTER THE PREFETCHED ONE
  logic [2:0] refill_index;

  always_comb begin
    refill_index = lowest_of_eight(flags_q);
  end

  // READ SPACE IN STAGING
  // The headroom counts the stream words that staging can still take, so that a read
  // is issued only when its data has a row to go to. A read comes off the headroom one
  // cycle after it fires, and the check allows for it. A released half adds 2,048
  // words, more than any check asks for.
  logic [12:0]          headroom_q;
  logic [12:0]          need_one;
  logic [12:0]          need_two;
  logic [12:0]          need_three;
  logic                 allowed_q;
  logic [CADENCE_W-1:0] cadence_q;
  logic                 fire;
  logic                 fire_save;

  always_comb begin
    need_one = {7'd0, lane_total};
    need_two = {6'd0, lane_total, 1'b0};
    need_three = need_one + need_two;
    fire = active_q & (restore ? token_ready : (allowed_q & (cadence_q == '0)));
    fire_save = fire & ~restore;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headroom_q <= 13'd4096;
      allowed_q <= 1'b1;
    end else if (load) begin
      headroom_q <= 13'd4096;
      allowed_q <= 1'b1;
    end else begin
      headroom_q <= headroom_q + (release_half ? 13'd2048 : 13'd0) - (read_fired ? need_one : 13'd0);
      if (release_half) begin
        allowed_q <= 1'b1;
      end else begin
        case ({read_fired, fire_save})
          2'b00: allowed_q <= headroom_q >= need_one;
          2'b11: allowed_q <= headroom_q >= need_three;
          default: allowed_q <= headroom_q >= need_two;
        endcase
      end
    end
  end

  // Below 32 lanes a row takes several cycles to pack, and reads are spaced to match.
  if (CHUNKS > 1) begin : g_cadence
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cadence_q <= '0;
      end else if (load) begin
        cadence_q <= '0;
      end else if (fire_save) begin
        cadence_q <= CADENCE_W'(CHUNKS - 1);
      end else if (cadence_q != '0) begin
        cadence_q <= cadence_q - 1'b1;
      end
    end
  end else begin : g_every_cycle
    assign cadence_q = '0;
  end

  // PICK LOOP
  // The current window and the next non-empty one are both held, so that moving on
  // to the next window costs no cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      next_valid_q <= 1'b0;
      flags_q <= '0;
    end else if (load) begin
      active_q <= run & (|flags_now);
      next_valid_q <= many_now;
      flags_q <= flags_now & two_below;
    end else if (fire && exhausted) begin
      if (next_valid_q) begin
        next_valid_q <= |flags_q;
        flags_q <= flags_q & ~(8'd1 << refill_index);
      end else begin
        active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      window_q <= first_window;
      window_index_q <= first_now;
      next_window_q <= second_window;
      next_index_q <= second_now;
    end else if (fire) begin
      if (!exhausted) begin
        window_q <= rest;
      end else begin
        window_q <= next_window_q;
        window_index_q <= next_index_q;
        next_window_q <= live[32*refill_index +: 32];
        next_index_q <= refill_index;
      end
    end
  end

  // REGISTERED PICK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_rd_valid <= 1'b0;
      rf_rd_addr <= '0;
      read_fired <= 1'b0;
      token_valid <= 1'b0;
      token_row <= '0;
      token_last <= 1'b0;
      live_empty <= 1'b0;
    end else begin
      rf_rd_valid <= fire_save;
      read_fired <= fire_save;
      token_valid <= fire;
      live_empty <= load & run & ~|flags_now;
      if (fire_save) begin
        rf_rd_addr <= row;
      end
      if (fire) begin
        token_row <= row;
        token_last <= exhausted & ~next_valid_q;
      end
    end
  end

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] flags);
    lowest_of_eight = '0;
    for (int i = 7; i >= 0; i--) begin
      if (flags[i]) begin
        lowest_of_eight = 3'(i);
      end
    end
  endfunction

endmodule
