module wcse_regfile_model #(
  parameter int SIMD = 0,
  parameter logic [31:0] NOISE_SEED = 32'h1234_5678
) (
  input  logic          clk,
  input  logic          rd_valid,
  input  logic [9:0]    rd_addr,
  output logic [1023:0] rd_data,
  input  logic          wr_valid,
  input  logic [9:0]    wr_addr,
  input  logic [1023:0] wr_data
);

  import wcse_bench_memory::image;

  logic read_staged = 1'b0;
  logic [9:0] read_row = '0;
  logic [1023:0] noise = {32{NOISE_SEED}};

  // Read data comes two edges after the address: one stage here, one in rd_data.
  always @(posedge clk) begin
    noise = {noise[990:0], noise[1023:991]} ^ {992'b0, $urandom};
    if (wr_valid === 1'b1) image.rows[SIMD][wr_addr] = wr_data;
    read_staged <= rd_valid === 1'b1;
    read_row <= rd_addr;
    rd_data <= (read_staged && !image.scramble_rows) ? image.rows[SIMD][read_row] : noise;
  end

endmodule
