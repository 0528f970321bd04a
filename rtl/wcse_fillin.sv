// Restore beat capture and staging-row credits toward the top.
module wcse_fillin (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          fill_valid,
  input  logic [1023:0] fill_data,
  input  logic          restore,
  input  logic          released_pulse,
  input  logic [6:0]    released_rows,
  output logic          beat_valid,
  output logic [1023:0] beat,
  output logic          fill_credit
);

  // PORT CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat <= fill_data;
  end

  // CREDITS
  // The top starts from one credit per staging row. The rows of a half are handed back
  // only once the half has been read out, so that no beat lands in a half being read.
  logic [7:0] owed_q;
  logic [7:0] owed_added;

  always_comb begin
    owed_added = (restore && released_pulse) ? {1'b0, released_rows} : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= owed_q != '0;
      owed_q <= owed_q + owed_added - {7'd0, owed_q != '0};
    end
  end

endmodule
