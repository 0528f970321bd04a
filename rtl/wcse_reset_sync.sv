// Reset synchronizer: asserts with the pin, releases two edges after it.
module wcse_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n
);

  logic first_stage;

  // Asynchronous clear on these two flops only, so that the reset reaches the
  // domain even while its clock is stopped.
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      first_stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_n <= first_stage;
    end
  end

endmodule
