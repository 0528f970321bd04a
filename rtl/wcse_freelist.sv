// Free segments of one SIMD: a bitmap with one pop per cycle and whole-map pushes.
module wcse_freelist
  import wcse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take_valid,
  input  logic [4:0]  take_count,
  input  logic        give_valid,
  input  logic [4:0]  give_count,
  input  logic        return_valid,
  input  logic [4:0]  return_count,
  input  logic        push_valid,
  input  logic [SEGS_PER_SIMD-1:0] push_bits,
  input  logic        pop_request,
  output logic        pop_valid,
  output logic [5:0]  pop_segment,
  output logic [6:0]  free_count
);

  // The count leads the bitmap: it drops when segments are promised and rises
  // when a release is decided, while the bits follow one or two cycles later.
  // A pop therefore waits while the bitmap is empty.
  logic [SEGS_PER_SIMD-1:0] free_q;
  logic [6:0]  count_q;
  logic [SEGS_PER_SIMD-1:0] lower_any;
  logic [SEGS_PER_SIMD-1:0] first_bit;
  logic [5:0]  first_index;

  // LOWEST FREE SEGMENT
  always_comb begin
    lower_any = {free_q[62:0], 1'b0};
    for (int step = 1; step < 64; step = step * 2) begin
      lower_any = lower_any | (lower_any << step);
    end
    first_bit = free_q & ~lower_any;
    for (int b = 0; b < 6; b++) begin
      first_index[b] = 1'b0;
      for (int i = 0; i < 64; i++) begin
        if (((i >> b) & 1) == 1) begin
          first_index[b] = first_index[b] | first_bit[i];
        end
      end
    end
  end

  assign pop_valid = pop_request && (free_q != 64'd0);
  assign pop_segment = first_index;

  // BITMAP AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      count_q <= 7'(SEGS_PER_SIMD);
    end else begin
      free_q <= (free_q & ~(pop_valid ? first_bit : 64'd0)) | (push_valid ? push_bits : 64'd0);
      count_q <= count_q
               - (take_valid ? {2'd0, take_count} : 7'd0)
               + (give_valid ? {2'd0, give_count} : 7'd0)
               + (return_valid ? {2'd0, return_count} : 7'd0);
    end
  end

  assign free_count = count_q;

endmodule
