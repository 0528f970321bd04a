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
  // The released rows are registered before they are added, and both the sum and the
  // sum less the credit sent are formed from flops, so the owed count takes one add.
  logic [7:0] owed_q;
  logic [6:0] added_q;
  logic [7:0] added_less_q;
  logic [7:0] added_next;
  logic       owing;

  always_comb begin
    added_next = (restore && released_pulse) ? {1'b0, released_rows} : 8'd0;
    owing = owed_q != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
      added_q <= '0;
      added_less_q <= 8'hff;
      fill_credit <= 1'b0;
    end else begin
      added_q <= added_next[6:0];
      added_less_q <= added_next - 8'd1;
      fill_credit <= owing;
      if (owing) begin
        owed_q <= owed_q + added_less_q;
      end else begin
        owed_q <= owed_q + {1'b0, added_q};
      end
    end
  end

endmodule
