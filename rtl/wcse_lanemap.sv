// Lane-mask prefix sums and lane-network selects, worked out once per command.
module wcse_lanemap #(
  parameter int LANES = 32,
  localparam int CHUNKS = 32 / LANES,
  localparam int STAGES = $clog2(LANES)
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     load,
  input  logic [31:0]                              lane_now,
  output logic [31:0]                              lane_mask,
  output logic [5:0]                               lane_total,
  output logic [CHUNKS-1:0][5:0]                   chunk_count,
  output logic [CHUNKS-1:0][31:0]                  chunk_span,
  output logic [CHUNKS-1:0][STAGES-1:0][LANES-1:0] chunk_select,
  output logic                                     ready
);

  // LANE MASK AND GROUP COUNTS
  logic [3:0][3:0] group_live_next;
  logic [3:0][3:0] group_live_q;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_live_next[g] = '0;
      for (int i = 0; i < 8; i++) begin
        group_live_next[g] = group_live_next[g] + {3'd0, lane_now[8*g+i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lane_mask <= lane_now;
      group_live_q <= group_live_next;
    end
  end

  // PIPELINE PHASE
  // Each step of the pipeline loads once per command, through its own clock gate.
  // The last step lands at the fourth edge after the load, before the first
  // register-file data reaches the compactor.
  logic [3:0] phase_q;
  logic [3:0] phase_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= '0;
      ready <= 1'b0;
    end else begin
      phase_q <= {phase_q[2:0], load};
      if (load) begin
        ready <= 1'b0;
      end else if (phase_q[3]) begin
        ready <= 1'b1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_phase
    wcse_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (phase_q[k]),
      .test_enable (scan_en),
      .gated_clk   (phase_clk[k])
    );
  end

  // ZEROS BEFORE EACH LANE, WITHIN GROUPS OF EIGHT
  logic [31:0][2:0] group_prefix_next;
  logic [31:0][2:0] group_prefix_q;
  logic [3:0][3:0]  group_zeros_next;
  logic [3:0][3:0]  group_zeros_q;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_zeros_next[g] = '0;
      for (int i = 0; i < 8; i++) begin
        group_prefix_next[8*g+i] = group_zeros_next[g][2:0];
        group_zeros_next[g] = group_zeros_next[g] + {3'd0, ~lane_mask[8*g+i]};
      end
    end
  end

  always_ff @(posedge phase_clk[0]) begin
    group_prefix_q <= group_prefix_next;
    group_zeros_q <= group_zeros_next;
    lane_total <= ({2'd0, group_live_q[0]} + {2'd0, group_live_q[1]})
                + ({2'd0, group_live_q[2]} + {2'd0, group_live_q[3]});
  end

  // ZEROS BEFORE EACH LANE, WITHIN ITS CHUNK
  logic [31:0][4:0]       prefix_next;
  logic [31:0][4:0]       prefix_q;
  logic [CHUNKS-1:0][5:0] count_next;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      prefix_next[i] = {2'd0, group_prefix_q[i]};
      for (int g = 0; g < 4; g++) begin
        if (g >= (i / LANES) * LANES / 8 && g < i / 8) begin
          prefix_next[i] = prefix_next[i] + {1'b0, group_zeros_q[g]};
        end
      end
    end
    for (int c = 0; c < CHUNKS; c++) begin
      count_next[c] = 6'(LANES);
      for (int g = 0; g < 4; g++) begin
        if (g >= c * LANES / 8 && g < (c + 1) * LANES / 8) begin
          count_next[c] = count_next[c] - {2'd0, group_zeros_q[g]};
        end
      end
    end
  end

  always_ff @(posedge phase_clk[1]) begin
    prefix_q <= prefix_next;
  end

  always_ff @(posedge phase_clk[2]) begin
    chunk_count <= count_next;
  end

  // NETWORK SELECTS
  // Each live lane moves down by its zero count, one bit per stage from the least
  // significant, which never lands two live lanes on one position. The stages are
  // worked out in two steps, the lower half first.
  localparam int EARLY = STAGES / 2;

  logic [CHUNKS-1:0][STAGES-1:0][LANES-1:0] select_early;
  logic [CHUNKS-1:0][STAGES-1:0][LANES-1:0] select_early_q;
  logic [CHUNKS-1:0][STAGES-1:0][LANES-1:0] select_late;
  logic [CHUNKS-1:0][LANES-1:0]             live_half;
  logic [CHUNKS-1:0][LANES-1:0][4:0]        shift_half;
  logic [CHUNKS-1:0][LANES-1:0]             live_half_q;
  logic [CHUNKS-1:0][LANES-1:0][4:0]        shift_half_q;
  logic [CHUNKS-1:0][31:0]                  span_next;
  logic [LANES-1:0]                         live;
  logic [LANES-1:0]                         live_moved;
  logic [LANES-1:0][4:0]                    shift;
  logic [LANES-1:0][4:0]                    shift_moved;
  logic [LANES-1:0]                         late_live;
  logic [LANES-1:0]                         late_live_moved;
  logic [LANES-1:0][4:0]                    late_shift;
  logic [LANES-1:0][4:0]                    late_shift_moved;

  always_comb begin
    select_early = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      for (int p = 0; p < LANES; p++) begin
        live[p] = lane_mask[c*LANES+p];
        shift[p] = prefix_q[c*LANES+p];
      end
      for (int s = 0; s < EARLY; s++) begin
        for (int p = 0; p < LANES; p++) begin
          if (p + (1 << s) < LANES) begin
            select_early[c][s][p] = live[(p+(1<<s))%LANES] & shift[(p+(1<<s))%LANES][s];
          end
          if (select_early[c][s][p]) begin
            live_moved[p] = 1'b1;
            shift_moved[p] = shift[(p+(1<<s))%LANES];
          end else begin
            live_moved[p] = live[p] & ~shift[p][s];
            shift_moved[p] = shift[p];
          end
        end
        live = live_moved;
        shift = shift_moved;
      end
      live_half[c] = live;
      shift_half[c] = shift;
    end
  end

  always_ff @(posedge phase_clk[2]) begin
    select_early_q <= select_early;
    live_half_q <= live_half;
    shift_half_q <= shift_half;
  end

  always_comb begin
    select_late = select_early_q;
    for (int c = 0; c < CHUNKS; c++) begin
      late_live = live_half_q[c];
      late_shift = shift_half_q[c];
      for (int s = EARLY; s < STAGES; s++) begin
        for (int p = 0; p < LANES; p++) begin
          if (p + (1 << s) < LANES) begin
            select_late[c][s][p] = late_live[(p+(1<<s))%LANES] & late_shift[(p+(1<<s))%LANES][s];
          end else begin
            select_late[c][s][p] = 1'b0;
          end
          if (select_late[c][s][p]) begin
            late_live_moved[p] = 1'b1;
            late_shift_moved[p] = late_shift[(p+(1<<s))%LANES];
          end else begin
            late_live_moved[p] = late_live[p] & ~late_shift[p][s];
            late_shift_moved[p] = late_shift[p];
          end
        end
        late_live = late_live_moved;
        late_shift = late_shift_moved;
      end
      for (int k = 0; k < 32; k++) begin
        span_next[c][k] = 6'(k) < chunk_count[c];
      end
    end
  end

  always_ff @(posedge phase_clk[3]) begin
    chunk_select <= select_late;
    chunk_span <= span_next;
  end

endmodule
