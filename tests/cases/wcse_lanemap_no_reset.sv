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
  output logic [CHUNKS-1:0][STAGES-1:0][LANES-1:0] expand_select,
  output logic                                     ready
);

  // LANE MASK, GROUP COUNTS AND ZEROS BEFORE EACH LANE WITHIN ITS GROUP OF EIGHT
  logic [3:0][3:0]  group_live_next;
  logic [3:0][3:0]  group_live_q;
  logic [3:0][3:0]  group_zeros_next;
  logic [3:0][3:0]  group_zeros_q;
  logic [31:0][2:0] group_prefix_next;
  logic [31:0][2:0] group_prefix_q;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_live_next[g] = '0;
      group_zeros_next[g] = '0;
      for (int i = 0; i < 8; i++) begin
        group_prefix_next[8*g+i] = group_zeros_next[g][2:0];
        group_live_next[g] = group_live_next[g] + {3'd0, lane_now[8*g+i]};
        group_zeros_next[g] = group_zeros_next[g] + {3'd0, ~lane_now[8*g+i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lane_mask <= lane_now;
      group_live_q <= group_live_next;
      group_zeros_q <= group_zeros_next;
      group_prefix_q <= group_prefix_next;
    end
  end

  // PIPELINE PHASE
  // Each step of the pipeline loads once per command, through its own clock gate.
  // The last step lands at the fourth edge after the load, the edge at which the
  // first register-file data reaches the compactor, which uses it a cycle later.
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

  // ZEROS BEFORE EACH LANE WITHIN ITS CHUNK, LANE COUNTS
  logic [31:0][4:0]       prefix_next;
  logic [31:0][4:0]       prefix_q;
  logic [1:0][4:0]        pair_live_q;
  logic [CHUNKS-1:0][5:0] count_next;

  // zeros before each group, shared by its eight lanes
  logic [3:0][4:0]        group_base;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      group_base[h] = '0;
      for (int g = 0; g < 4; g++) begin
        if (g >= (h * 8 / LANES) * LANES / 8 && g < h) begin
          group_base[h] = group_base[h] + {1'b0, group_zeros_q[g]};
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      prefix_next[i] = group_base[i/8] + {2'd0, group_prefix_q[i]};
    end
  end

  always_ff @(posedge phase_clk[0]) begin
    prefix_q <= prefix_next;
    for (int h = 0; h < 2; h++) begin
      pair_live_q[h] <= {1'b0, group_live_q[2*h]} + {1'b0, group_live_q[2*h+1]};
    end
  end

  // The sequencer's first read-space check after a load samples lane_total one
  // edge before this load, so the total is reset and kept on the free clock
  // rather than left unknown until the first command.
  always_ff @(posedge clk) begin
    if (phase_q[0]) begin
      lane_total <= ({2'd0, group_live_q[0]} + {2'd0, group_live_q[1]})
                  + ({2'd0, group_live_q[2]} + {2'd0, group_live_q[3]});
    end
  end

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      if (LANES == 32) begin
        count_next[c] = {1'b0, pair_live_q[0]} + {1'b0, pair_live_q[1]};
      end else if (LANES == 16) begin
        count_next[c] = {1'b0, pair_live_q[c%2]};
      end else begin
        count_next[c] = {2'd0, group_live_q[c%4]};
      end
    end
  end

  always_ff @(posedge phase_clk[1]) begin
    chunk_count <= count_next;
  end

  // NETWORK SELECTS
  // Each live lane moves down by its zero count, one bit per stage from the least
  // significant, which never lands two live lanes on one position. The stages are
  // worked out in three steps of one or two stages each.
  logic [2:0][CHUNKS-1:0][LANES-1:0]             step_live;
  logic [2:0][CHUNKS-1:0][LANES-1:0][4:0]        step_shift;
  logic [2:0][CHUNKS-1:0][STAGES-1:0][LANES-1:0] step_select;
  logic [CHUNKS-1:0][STAGES-1:0][LANES-1:0]      last_select;

  for (genvar k = 0; k < 3; k++) begin : g_step
    localparam int FIRST = STAGES * k / 3;
    localparam int LAST = STAGES * (k + 1) / 3;

    logic [CHUNKS-1:0][STAGES-1:0][LANES-1:0] select;
    logic [CHUNKS-1:0][LANES-1:0]             live_out;
    logic [CHUNKS-1:0][LANES-1:0][4:0]        shift_out;
    logic [LANES-1:0]                         live;
    logic [LANES-1:0]                         live_moved;
    logic [LANES-1:0][4:0]                    shift;
    logic [LANES-1:0][4:0]                    shift_moved;
    logic [CHUNKS-1:0][LANES-1:0]             live_q;
    logic [CHUNKS-1:0][LANES-1:0][4:0]        shift_q;
    logic [CHUNKS-1:0][STAGES-1:0][LANES-1:0] select_q;

    always_comb begin
      if (k == 0) begin
        select = '0;
      end else begin
        select = step_select[(k+2)%3];
      end
      for (int c = 0; c < CHUNKS; c++) begin
        for (int p = 0; p < LANES; p++) begin
          if (k == 0) begin
            live[p] = lane_mask[c*LANES+p];
            shift[p] = prefix_q[c*LANES+p];
          end else begin
            live[p] = step_live[(k+2)%3][c][p];
            shift[p] = step_shift[(k+2)%3][c][p];
          end
        end
        for (int s = FIRST; s < LAST; s++) begin
          for (int p = 0; p < LANES; p++) begin
            if (p + (1 << s) < LANES) begin
              select[c][s][p] = live[(p+(1<<s))%LANES] & shift[(p+(1<<s))%LANES][s];
            end else begin
              select[c][s][p] = 1'b0;
            end
            if (select[c][s][p]) begin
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
        live_out[c] = live;
        shift_out[c] = shift;
      end
    end

    always_ff @(posedge phase_clk[k+1]) begin
      live_q <= live_out;
      shift_q <= shift_out;
      select_q <= select;
    end

    assign step_live[k] = live_q;
    assign step_shift[k] = shift_q;
    assign step_select[k] = select_q;

    if (k == 2) begin : g_last
      assign last_select = select;
    end
  end

  assign chunk_select = step_select[2];

  // The expander takes its own copy of the last step's selects, which halves their
  // fan-out.
  always_ff @(posedge phase_clk[3]) begin
    expand_select <= last_select;
  end

  // CHUNK SPANS
  logic [CHUNKS-1:0][31:0] span_next;

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      for (int k = 0; k < 32; k++) begin
        span_next[c][k] = 6'(k) < chunk_count[c];
      end
    end
  end

  always_ff @(posedge phase_clk[3]) begin
    chunk_span <= span_next;
  end

endmodule
