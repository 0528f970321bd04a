// Command broadcast to the slices, saves ahead of restores.
module wcse_bcast
  import wcse_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // SAVE FIELDS, stage 3
  input  logic          save_valid,
  input  logic          save_hit,
  input  logic [255:0]  save_mask,
  input  logic [255:0]  save_alloc,
  input  logic [1:0]    save_simd,
  input  logic [5:0]    save_wave,
  input  logic [43:0]   save_pc,
  input  logic [31:0]   save_exec_mask,
  input  logic [7:0]    save_count,
  input  logic [31:0]   save_lane_mask,
  input  logic [95:0]   save_seg_map,
  input  logic [8:0]    save_beats,
  input  logic [5:0]    save_lanes,

  // RESTORE COMMAND
  input  logic          restore_request,
  input  logic [1:0]    restore_simd,
  input  logic [255:0]  restore_live_mask,
  input  logic [31:0]   restore_lane_mask,
  input  logic [95:0]   restore_seg_map,
  input  logic [8:0]    restore_beats,
  output logic          restore_grant,

  // SLICE COMMAND, one bank per pair of slices
  output logic [3:0]    cmd_valid,
  output logic [1:0]         cmd_restore,
  output logic [1:0][255:0]  cmd_live_mask,
  output logic [1:0][31:0]   cmd_lane_mask,
  output logic [1:0][95:0]   cmd_seg_map,
  output logic [1:0][8:0]    cmd_beats,

  // SAVE START
  output logic          start_valid,
  output logic [1:0]    start_simd,
  output logic [5:0]    start_wave,
  output logic [43:0]   start_pc,
  output logic [31:0]   start_exec_mask,
  output logic [7:0]    start_count,
  output logic [255:0]  start_live_mask,
  output logic [31:0]   start_lane_mask,
  output logic [8:0]    start_beats
);

  logic          first_valid_q;
  logic [2:0]    fire_valid_q;              // copies for pair 0, pair 1 and the start copy
  logic [5:0]    fire_hold_q;               // bus hold copies, two bits each
  logic [2:0]    copy_fire;
  logic [2:0]    copy_grant;
  logic          first_hit_q;
  logic          first_full_q;
  logic [1:0]    first_age_q;
  logic [1:0]    first_simd_q;
  logic [5:0]    first_wave_q;
  logic [43:0]   first_pc_q;
  logic [31:0]   first_exec_q;
  logic [7:0]    first_count_q;
  logic [31:0]   first_lane_q;
  logic [95:0]   first_map_q;
  logic [8:0]    first_beats_q;
  logic [255:0]  first_live_q;
  logic          first_some_q;
  logic [8:0]    hit_beats;
  logic          save_fire;
  logic          beats_late;
  logic [1:0]    bus_hold_q;
  logic [1:0]    start_delay_q;
  logic          first_clk;
  logic          start_clk;
  logic [1:0]    pair_clk;
  logic [1:0]    pair_load;
  logic [8:0]    fire_beats;

  logic [3:0]    cmd_valid_q;
  logic [255:0]  start_live_q;
  logic [31:0]   start_lane_q;
  logic [8:0]    start_beats_q;
  logic          start_valid_q;
  logic [1:0]    start_simd_q;
  logic [5:0]    start_wave_q;
  logic [43:0]   start_pc_q;
  logic [31:0]   start_exec_q;
  logic [7:0]    start_count_q;

  // FIRST BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
      fire_valid_q <= 3'b000;
      first_age_q <= 2'd3;
    end else if (save_valid) begin
      first_valid_q <= 1'b1;
      fire_valid_q <= 3'b111;
      first_age_q <= 2'd0;
    end else begin
      if (save_fire) begin
        first_valid_q <= 1'b0;
        fire_valid_q <= 3'b000;
      end
      if (first_age_q != 2'd3) begin
        first_age_q <= first_age_q + 2'd1;
      end
    end
  end

  wcse_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (save_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_hit_q <= save_hit;
    first_full_q <= (~save_mask & save_alloc) == 256'd0;
    first_simd_q <= save_simd;
    first_wave_q <= save_wave;
    first_pc_q <= save_pc;
    first_exec_q <= save_exec_mask;
    first_count_q <= save_count;
    first_lane_q <= save_lane_mask;
    first_map_q <= save_seg_map;
    first_beats_q <= save_beats;
    first_live_q <= save_hit ? (save_mask & save_alloc) : save_alloc;
    first_some_q <= ((save_mask & save_alloc) != 256'd0) && (save_lanes != 6'd0);
  end

  // HIT BEAT COUNT
  // A miss, and a hit whose mask keeps every allocated register, take the
  // full-save count kept in the descriptor. Any other hit counts its live
  // registers in three more stages. Its command still leaves at once with a
  // beat count of 0 or 1 that only tells whether B is zero, and the count is
  // put on cmd_beats two edges later, where the slice takes it.
  wcse_beats u_hit_beats (
    .clk        (clk),
    .live_mask  (save_mask & save_alloc),
    .lane_count (save_lanes),
    .beats      (hit_beats)
  );

  assign beats_late = first_hit_q && !first_full_q && (first_age_q == 2'd2);

  // BUS HOLD
  // A slice takes cmd_beats two edges after cmd_valid, so commands leave at
  // most one in three cycles. A waiting save goes ahead of restores.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_hold_q <= 2'd0;
      fire_hold_q <= 6'd0;
    end else begin
      bus_hold_q <= {bus_hold_q[0], save_fire || restore_grant};
      fire_hold_q <= {3{bus_hold_q[0], save_fire || restore_grant}};
    end
  end

  assign save_fire = first_valid_q && (bus_hold_q == 2'd0);
  assign restore_grant = restore_request && !first_valid_q && (bus_hold_q == 2'd0);

  // The same decisions, each from copies of the valid and hold registers
  // placed beside the bank whose multiplexers they select. One register would
  // fan out to some 1,500 select pins across the band.
  for (genvar c = 0; c < 3; c++) begin : g_copy
    assign copy_fire[c] = fire_valid_q[c] && (fire_hold_q[2*c +: 2] == 2'd0);
    assign copy_grant[c] = restore_request && !fire_valid_q[c] && (fire_hold_q[2*c +: 2] == 2'd0);
  end

  // SECOND BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 4'd0;
      start_delay_q <= 2'd0;
      start_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= 4'd0;
      if (save_fire) begin
        cmd_valid_q <= 4'd1 << first_simd_q;
      end else if (restore_grant) begin
        cmd_valid_q <= 4'd1 << restore_simd;
      end
      start_delay_q <= {start_delay_q[0], save_fire};
      start_valid_q <= start_delay_q[1];
    end
  end

  // SAVE START COPY
  // The merge keeps its own copy of the save fields, next to the L2 port,
  // so that the pair banks feed their slices only.
  assign fire_beats = (first_hit_q && !first_full_q) ? {8'd0, first_some_q} : first_beats_q;

  wcse_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (save_fire || beats_late),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (copy_fire[2]) begin
      start_simd_q <= first_simd_q;
      start_wave_q <= first_wave_q;
      start_pc_q <= first_pc_q;
      start_exec_q <= first_exec_q;
      start_count_q <= first_count_q;
      start_live_q <= first_live_q;
      start_lane_q <= first_lane_q;
      start_beats_q <= fire_beats;
    end
    if (beats_late) begin
      start_beats_q <= hit_beats;
    end
  end

  // PAIR BANKS
  // Slices 0 and 1 take bank 0, slices 2 and 3 bank 1. A bank loads only for
  // a command to its own pair, and for the late beat count of a save to it.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic          cmd_restore_q;
    logic [255:0]  cmd_live_q;
    logic [31:0]   cmd_lane_q;
    logic [95:0]   cmd_map_q;
    logic [8:0]    cmd_beats_q;

    assign pair_load[p] = (save_fire && (first_simd_q[1] == 1'(p)))
                       || (restore_grant && (restore_simd[1] == 1'(p)));

    wcse_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_load[p] || (beats_late && (start_simd_q[1] == 1'(p)))),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[p])
    );

    always_ff @(posedge pair_clk[p]) begin
      if (copy_fire[p]) begin
        cmd_restore_q <= 1'b0;
        cmd_live_q <= first_live_q;
        cmd_lane_q <= first_lane_q;
        cmd_map_q <= first_map_q;
        cmd_beats_q <= fire_beats;
      end else if (copy_grant[p]) begin
        cmd_restore_q <= 1'b1;
        cmd_live_q <= restore_live_mask;
        cmd_lane_q <= restore_lane_mask;
        cmd_map_q <= restore_seg_map;
        cmd_beats_q <= restore_beats;
      end
      if (beats_late) begin
        cmd_beats_q <= hit_beats;
      end
    end

    assign cmd_restore[p] = cmd_restore_q;
    assign cmd_live_mask[p] = cmd_live_q;
    assign cmd_lane_mask[p] = cmd_lane_q;
    assign cmd_seg_map[p] = cmd_map_q;
    assign cmd_beats[p] = cmd_beats_q;
  end

  assign cmd_valid = cmd_valid_q;
  assign start_valid = start_valid_q;
  assign start_simd = start_simd_q;
  assign start_wave = start_wave_q;
  assign start_pc = start_pc_q;
  assign start_exec_mask = start_exec_q;
  assign start_count = start_count_q;
  assign start_live_mask = start_live_q;
  assign start_lane_mask = start_lane_q;
  assign start_beats = start_beats_q;

endmodule
