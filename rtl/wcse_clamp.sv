// Isolation clamp that holds a slice signal at 0 while the clamps are closed.
module wcse_clamp #(
  parameter int WIDTH = 1,
  parameter int GROUPS = 1
) (
  input  logic [GROUPS-1:0] pass,
  input  logic [WIDTH-1:0]  d,
  output logic [WIDTH-1:0]  q
);

  localparam int SPAN = WIDTH / GROUPS;

  // Each group of bits has its own enable copy, to keep the fan-out short.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign q[i] = d[i] & pass[i / SPAN];
  end

endmodule
