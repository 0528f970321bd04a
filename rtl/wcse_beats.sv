// Beat count of a save stream from its live mask and lane count, three register stages deep.
module wcse_beats (
  input  logic         clk,
  input  logic [255:0] live_mask,
  input  logic [5:0]   lane_count,
  output logic [8:0]   beats
);

  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [7:0][1:0] pair;
    logic [3:0][2:0] quad;
    logic [1:0][3:0] octet;
    for (int i = 0; i < 8; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  logic [15:0][4:0] group_count_q;
  logic [3:0][6:0]  quarter_count_q;
  logic [8:0]       live_count_q;
  logic [5:0]       lanes_a_q;
  logic [5:0]       lanes_b_q;
  logic [5:0]       lanes_c_q;
  logic [14:0]      words;

  // GROUP COUNTS
  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_count_q[g] <= count16(live_mask[16*g +: 16]);
    end
    lanes_a_q <= lane_count;
  end

  // QUARTER SUMS
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter_count_q[q] <= ({2'b0, group_count_q[4*q]} + {2'b0, group_count_q[4*q+1]})
                          + ({2'b0, group_count_q[4*q+2]} + {2'b0, group_count_q[4*q+3]});
    end
    lanes_b_q <= lanes_a_q;
  end

  // LIVE REGISTERS
  always_ff @(posedge clk) begin
    live_count_q <= ({2'b0, quarter_count_q[0]} + {2'b0, quarter_count_q[1]})
                  + ({2'b0, quarter_count_q[2]} + {2'b0, quarter_count_q[3]});
    lanes_c_q <= lanes_b_q;
  end

  // BEATS
  assign words = 15'(live_count_q) * 15'(lanes_c_q) + 15'd31;
  assign beats = words[13:5];

endmodule
