// Double-buffered beat staging in two halves of four 64x256 SRAMs.
module wcse_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [8:0]        beats,
  input  logic              beats_load,
  input  logic [8:0]        beats_next,
  input  logic              restore,
  input  logic [3:0]        restore_group,
  input  logic              save_valid,
  input  logic [1023:0]     save_beat,
  input  logic              fill_valid,
  input  logic [1023:0]     fill_beat,
  input  logic              read_go,
  output logic              read_ok,
  output logic              read_landed,
  output logic [1023:0]     read_data,
  output logic              half_closing,
  output logic              half_two_bursts,
  output logic              half_releasing,
  output logic              released_pulse,
  output logic [6:0]        released_rows
);

  // WRITE SIDE
  // A half is closed to the writer once its last row, or the last beat, is written,
  // and only then may it be read. Fill beats may come before the beat count is
  // taken, two edges after the command, so until then only a full half closes. At
  // the edge that takes the count, a half that already holds every beat closes.
  logic [8:0]      write_count_q;
  logic [1:0]      closed_q;
  logic [1:0][6:0] half_rows_q;
  logic            beats_known_q;
  logic            judging;
  logic [8:0]      beats_judged;
  logic            write_go;
  logic            write_half;
  logic            write_closes;
  logic            late_close;
  logic            closing_half;
  logic [6:0]      closing_rows;
  logic [8:0]      read_count_q;
  logic            read_half;
  logic            read_releases;

  always_comb begin
    judging = beats_known_q | beats_load;
    beats_judged = beats_known_q ? beats : beats_next;
    write_go = restore ? fill_valid : save_valid;
    write_half = write_count_q[6];
    write_closes = (write_count_q[5:0] == 6'd63) | (judging & (write_count_q + 9'd1 == beats_judged));
    late_close = beats_load & ~beats_known_q & ~write_go & (write_count_q == beats_next)
               & (write_count_q[5:0] != 6'd0);
    closing_half = late_close ? write_count_q[6] : write_half;
    closing_rows = late_close ? {1'b0, write_count_q[5:0]} : {1'b0, write_count_q[5:0]} + 7'd1;
    read_half = read_count_q[6];
    read_ok = closed_q[read_half] & (read_count_q != beats);
    read_releases = (read_count_q[5:0] == 6'd63) | (read_count_q + 9'd1 == beats);
    half_closing = (write_go & write_closes) | late_close;
    half_releasing = read_go & read_releases;
    half_two_bursts = late_close ? (write_count_q[5:0] > 6'd32) : write_count_q[5];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count_q <= '0;
      read_count_q <= '0;
      closed_q <= '0;
      beats_known_q <= 1'b0;
      released_pulse <= 1'b0;
    end else if (clear) begin
      write_count_q <= '0;
      read_count_q <= '0;
      closed_q <= '0;
      beats_known_q <= 1'b0;
      released_pulse <= 1'b0;
    end else begin
      released_pulse <= read_go & read_releases;
      if (beats_load) begin
        beats_known_q <= 1'b1;
      end
      if (write_go) begin
        write_count_q <= write_count_q + 9'd1;
      end
      if (read_go) begin
        read_count_q <= read_count_q + 9'd1;
      end
      for (int h = 0; h < 2; h++) begin
        if (half_closing && closing_half == h[0]) begin
          closed_q[h] <= 1'b1;
        end else if (read_go && read_releases && read_half == h[0]) begin
          closed_q[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (half_closing) begin
      half_rows_q[closing_half] <= closing_rows;
    end
    if (read_go && read_releases) begin
      released_rows <= half_rows_q[read_half];
    end
  end

  // WRITE DATA
  logic          write_data_clk;
  logic [1023:0] write_data_q;

  wcse_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  // Each SRAM column takes its own copy of the save or fill select.
  always_ff @(posedge write_data_clk) begin
    for (int m = 0; m < 4; m++) begin
      write_data_q[256*m +: 256] <= restore_group[m] ? fill_beat[256*m +: 256] : save_beat[256*m +: 256];
    end
  end

  // SRAM CONTROL
  logic [1:0]      enable_q;
  logic [1:0]      write_q;
  logic [1:0][5:0] address_q;
  logic [1:0]      read_back_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q <= '0;
      address_q <= '0;
      read_back_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        enable_q[h] <= (write_go && write_half == h[0]) || (read_go && read_half == h[0]);
        write_q[h] <= write_go && write_half == h[0];
        if (write_go && write_half == h[0]) begin
          address_q[h] <= write_count_q[5:0];
        end else if (read_go && read_half == h[0]) begin
          address_q[h] <= read_count_q[5:0];
        end
      end
      read_back_q <= enable_q & ~write_q;
    end
  end

  // MEMORIES
  logic [1:0][1023:0] sram_data;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar m = 0; m < 4; m++) begin : g_sram
      wcse_sram_64x256 u_sram (
        .clk        (clk),
        .enable     (enable_q[h]),
        .write      (write_q[h]),
        .address    (address_q[h]),
        .write_data (write_data_q[256*m +: 256]),
        .read_data  (sram_data[h][256*m +: 256])
      );
    end
  end

  // READ DATA
  // Each half's read data lands in its own flop before the half select.
  logic [1:0][1023:0] landed_q;
  logic [3:0]         landed_half_q;    // one copy per SRAM column

  for (genvar h = 0; h < 2; h++) begin : g_landed
    logic          landed_clk;
    logic [1023:0] beat_q;

    wcse_clock_gate u_landed_gate (
      .clk         (clk),
      .enable      (read_back_q[h]),
      .test_enable (scan_en),
      .gated_clk   (landed_clk)
    );

    always_ff @(posedge landed_clk) begin
      beat_q <= sram_data[h];
    end

    assign landed_q[h] = beat_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_landed <= 1'b0;
      landed_half_q <= '0;
    end else begin
      read_landed <= |read_back_q;
      if (|read_back_q) begin
        landed_half_q <= {4{read_back_q[1]}};
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_data[256*m +: 256] = landed_q[landed_half_q[m]][256*m +: 256];
    end
  end

  // CHECKS
  // The writer never enters a closed half, and a half is never read and written in one
  // cycle. A fill beat sampled at the edge after the command is written after the
  // clear, so the clear meets no write.
  // Not judged at time zero, where a random start holds any state until the reset acts.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) write_go |-> !closed_q[write_half]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) !(write_go && read_go && write_half == read_half));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) !(clear && (write_go || read_go)));

endmodule
