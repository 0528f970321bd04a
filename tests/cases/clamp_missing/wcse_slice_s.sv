// Slice wrapper reduced to three outputs and two read-data bits for the clamp report's test.
module wcse_slice_s (
  input  logic       clk,
  input  logic [1:0] rf_rd_data,
  output logic       rf_rd_valid,
  output logic [1:0] rf_rd_addr
);
endmodule
