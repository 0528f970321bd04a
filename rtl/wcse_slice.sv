// Save and restore datapath of one SIMD, from its register-file port to staging and back.
module wcse_slice
  import wcse_pkg::*;
#(
  parameter int LANES = 32,
  localparam int CHUNKS = 32 / LANES,
  localparam int STAGES = $clog2(LANES)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,
  output logic          rf_rd_valid,
  output logic [9:0]    rf_rd_addr,
  input  logic [1023:0] rf_rd_data,
  output logic          rf_wr_valid,
  output logic [9:0]    rf_wr_addr,
  output logic [1023:0] rf_wr_data,
  input  logic          cmd_valid,
  input  logic          cmd_restore,
  input  logic [255:0]  cmd_live_mask,
  input  logic [31:0]   cmd_lane_mask,
  input  logic [95:0]   cmd_seg_map,
  input  logic [8:0]    cmd_beats,
  output logic          cmd_done,
  output logic          drain_req,
  input  logic          drain_grant,
  input  logic          drain_ready,
  output logic          drain_valid,
  output logic [1023:0] drain_data,
  output logic          drain_last,
  input  logic          fill_valid,
  input  logic [1023:0] fill_data,
  output logic          fill_credit
);

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET CAPTURE
  // The reset input is registered like every other input, and the registered copy
  // resets the slice one edge later.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // COMMAND CAPTURE
  // The sequencer has its own copy of the command strobe, which keeps the window
  // load off the fan-out of the other units' starts.
  logic                 command_q;
  logic                 seq_command_q;
  logic [1:0]           beats_due_q;
  logic                 restore_now;
  logic [REGS-1:0]      live_now;
  logic [31:0]          lane_now;
  logic [MAP_W-1:0]     map_now;
  logic [BEATS_W-1:0]   beats_now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_q <= 1'b0;
      seq_command_q <= 1'b0;
      beats_due_q <= 2'd0;
    end else begin
      command_q <= cmd_valid;
      seq_command_q <= cmd_valid;
      beats_due_q <= {beats_due_q[0], command_q};
    end
  end

  always_ff @(posedge clk) begin
    restore_now <= cmd_restore;
    live_now <= cmd_live_mask;
    lane_now <= cmd_lane_mask;
    map_now <= cmd_seg_map;
    beats_now <= cmd_beats;
  end

  // COMMAND HOLD
  // The beat count is final only two edges after the command, so it is taken
  // from beats_now then. Its value at the command only says whether it is zero.
  logic               command_clk;
  logic               restore;
  logic [3:0]         restore_group;    // copies for the staging columns
  logic [REGS-1:0]    live;
  logic [MAP_W-1:0]   seg_map;
  logic [BEATS_W-1:0] beats;

  wcse_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_q),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    live <= live_now;
    seg_map <= map_now;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restore <= 1'b0;
      restore_group <= '0;
      beats <= '0;
    end else begin
      if (command_q) begin
        restore <= restore_now;
        restore_group <= {4{restore_now}};
      end
      if (beats_due_q[1]) begin
        beats <= beats_now;
      end
    end
  end

  // LANE MAP
  logic [31:0]                              lane_mask;
  logic [5:0]                               lane_total;
  logic [CHUNKS-1:0][5:0]                   chunk_count;
  logic [CHUNKS-1:0][31:0]                  chunk_span;
  logic [CHUNKS-1:0][STAGES-1:0][LANES-1:0] chunk_select;
  logic [CHUNKS-1:0][STAGES-1:0][LANES-1:0] expand_select;
  logic                                     lanes_ready;

  wcse_lanemap #(
    .LANES (LANES)
  ) u_lanemap (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .load         (command_q),
    .lane_now     (lane_now),
    .lane_mask    (lane_mask),
    .lane_total   (lane_total),
    .chunk_count  (chunk_count),
    .chunk_span   (chunk_span),
    .chunk_select (chunk_select),
    .expand_select (expand_select),
    .ready        (lanes_ready)
  );

  // SEQUENCER
  // A save without beats sends nothing and skips the reads.
  logic       seq_run;
  logic       release_save;
  logic       token_ready;
  logic       read_fired;
  logic       token_valid;
  logic [9:0] token_row;
  logic       token_last;
  logic       live_empty;
  logic       half_releasing;
  logic       released_pulse;
  logic [6:0] released_rows;

  always_comb begin
    seq_run = restore_now | (beats_now != '0);
    release_save = ~restore & half_releasing;
  end

  wcse_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk          (clk),
    .rst_n        (reset_n),
    .load         (seq_command_q),
    .run          (seq_run),
    .restore      (restore),
    .live_now     (live_now),
    .live         (live),
    .seg_map      (seg_map),
    .lane_total   (lane_total),
    .release_half (release_save),
    .token_ready  (token_ready),
    .rf_rd_valid  (rf_rd_valid),
    .rf_rd_addr   (rf_rd_addr),
    .read_fired   (read_fired),
    .token_valid  (token_valid),
    .token_row    (token_row),
    .token_last   (token_last),
    .live_empty   (live_empty)
  );

  // PACK
  logic          pack_valid;
  logic [1023:0] pack_beat;

  wcse_pack #(
    .LANES (LANES)
  ) u_pack (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .start        (command_q),
    .read_valid   (read_fired),
    .read_last    (token_last),
    .rf_rd_data   (rf_rd_data),
    .chunk_count  (chunk_count),
    .chunk_span   (chunk_span),
    .chunk_select (chunk_select),
    .beat_valid   (pack_valid),
    .beat         (pack_beat)
  );

  // FILL
  logic          fill_beat_valid;
  logic [1023:0] fill_beat;

  wcse_fillin u_fillin (
    .clk            (clk),
    .rst_n          (reset_n),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .restore        (restore),
    .released_pulse (released_pulse),
    .released_rows  (released_rows),
    .beat_valid     (fill_beat_valid),
    .beat           (fill_beat),
    .fill_credit    (fill_credit)
  );

  // STAGING
  logic          read_go;
  logic          drain_go;
  logic          unpack_go;
  logic          read_ok;
  logic          read_landed;
  logic [1023:0] read_data;
  logic          half_closing;
  logic          half_two_bursts;

  always_comb begin
    read_go = drain_go | unpack_go;
  end

  wcse_stage u_stage (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .clear          (command_q),
    .beats          (beats),
    .beats_load     (beats_due_q[1]),
    .beats_next     (beats_now),
    .restore        (restore),
    .restore_group  (restore_group),
    .save_valid     (pack_valid),
    .save_beat      (pack_beat),
    .fill_valid     (fill_beat_valid),
    .fill_beat      (fill_beat),
    .read_go        (read_go),
    .read_ok        (read_ok),
    .read_landed    (read_landed),
    .read_data      (read_data),
    .half_closing    (half_closing),
    .half_two_bursts (half_two_bursts),
    .half_releasing (half_releasing),
    .released_pulse (released_pulse),
    .released_rows  (released_rows)
  );

  // DRAIN
  logic save_done;

  wcse_drain u_drain (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .clear        (command_q),
    .save         (~restore),
    .beats        (beats),
    .half_closing    (half_closing),
    .half_two_bursts (half_two_bursts),
    .drain_grant  (drain_grant),
    .drain_ready  (drain_ready),
    .read_ok      (read_ok),
    .read_data    (read_data),
    .read_go      (drain_go),
    .drain_req    (drain_req),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .done         (save_done)
  );

  // UNPACK
  logic restore_done;

  wcse_unpack #(
    .LANES (LANES)
  ) u_unpack (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .clear        (command_q),
    .restore      (restore),
    .lanes_ready  (lanes_ready),
    .lane_mask    (lane_mask),
    .chunk_count  (chunk_count),
    .chunk_select (expand_select),
    .token_valid  (token_valid),
    .token_last   (token_last),
    .token_row    (token_row),
    .token_ready  (token_ready),
    .read_ok      (read_ok),
    .read_landed  (read_landed),
    .read_data    (read_data),
    .read_go      (unpack_go),
    .rf_wr_valid  (rf_wr_valid),
    .rf_wr_addr   (rf_wr_addr),
    .rf_wr_data   (rf_wr_data),
    .done         (restore_done)
  );

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= save_done | restore_done | (live_empty & restore)
                | (command_q & ~restore_now & (beats_now == '0));
    end
  end

endmodule
