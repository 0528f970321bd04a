// Isolation clamp that holds a slice signal at 0 while the clamps are closed.
module wcse_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             pass,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  assign q = d & {WIDTH{pass}};

endmodule
