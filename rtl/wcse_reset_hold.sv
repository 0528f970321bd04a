// Reset flop that asserts as soon as its clear falls and releases on a clock edge.
module wcse_reset_hold (
  input  logic clk,
  input  logic clear_n,
  input  logic release_n,
  output logic rst_n
);

  // The clear reaches the flop without the clock, so that the block behind it
  // is held in reset from power-up rather than from the first edge.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= release_n;
    end
  end

endmodule
