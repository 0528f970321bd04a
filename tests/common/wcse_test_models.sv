module wcse_test_regfile (
  input  logic          clk,
  input  logic          rd_valid,
  input  logic [9:0]    rd_addr,
  output logic [1023:0] rd_data,
  input  logic          wr_valid,
  input  logic [9:0]    wr_addr,
  input  logic [1023:0] wr_data
);

  logic [1023:0] rows [1024];
  logic          powered = 1'b1;
  logic          read_staged = 1'b0;
  logic [9:0]    read_row = '0;

  initial rd_data = '0;

  // Read data comes two edges after the address. While the rail is off the
  // pins float, which the slice's input clamps must keep out.
  always @(posedge clk) begin
    if (powered && wr_valid === 1'b1) rows[wr_addr] = wr_data;
    read_staged <= rd_valid === 1'b1;
    read_row <= rd_addr;
    if (!powered) rd_data <= 'x;
    else if (read_staged) rd_data <= rows[read_row];
    else rd_data <= '0;
  end

  function automatic void fill(logic [31:0] seed);
    for (int r = 0; r < 1024; r++) begin
      for (int lane = 0; lane < 32; lane++) begin
        rows[r][32*lane +: 32] = seed ^ {r[15:0], 8'(lane), 8'(r >> 2)} ^ (32'h9e37_79b9 * (r * 32 + lane));
      end
    end
  endfunction

endmodule

module wcse_test_l2 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          l2_awvalid,
  output logic          l2_awready,
  input  logic [1:0]    l2_awid,
  input  logic [47:0]   l2_awaddr,
  input  logic [7:0]    l2_awlen,
  input  logic          l2_wvalid,
  output logic          l2_wready,
  input  logic [1023:0] l2_wdata,
  input  logic          l2_wlast,
  output logic          l2_bvalid,
  input  logic          l2_bready,
  output logic [1:0]    l2_bid,
  output logic [1:0]    l2_bresp,
  input  logic          l2_arvalid,
  output logic          l2_arready,
  input  logic [1:0]    l2_arid,
  input  logic [47:0]   l2_araddr,
  input  logic [7:0]    l2_arlen,
  output logic          l2_rvalid,
  input  logic          l2_rready,
  output logic [1:0]    l2_rid,
  output logic [1023:0] l2_rdata,
  output logic [1:0]    l2_rresp,
  output logic          l2_rlast
);

  typedef struct {
    logic [1:0]  id;
    logic [47:0] address;
    logic [7:0]  length;
  } burst_t;

  logic [1023:0] lines [longint];
  burst_t        writes [$];
  burst_t        reads [$];
  logic [1:0]    responses [$];
  int            write_beat = 0;
  int            read_beat = 0;
  int            errors = 0;

  assign l2_awready = 1'b1;
  assign l2_wready = 1'b1;
  assign l2_arready = 1'b1;
  assign l2_bresp = 2'b00;
  assign l2_rresp = 2'b00;

  initial begin
    l2_bvalid = 1'b0;
    l2_bid = '0;
    l2_rvalid = 1'b0;
    l2_rid = '0;
    l2_rdata = '0;
    l2_rlast = 1'b0;
  end

  function automatic logic [1023:0] line(longint beat_address);
    return lines.exists(beat_address) ? lines[beat_address] : '0;
  endfunction

  // Handshakes are sampled before the edge updates the engine's outputs.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      writes.delete();
      reads.delete();
      responses.delete();
      write_beat = 0;
      read_beat = 0;
      l2_bvalid <= 1'b0;
      l2_rvalid <= 1'b0;
      l2_rlast <= 1'b0;
    end else begin
      // write address and data
      if (l2_awvalid === 1'b1) writes.push_back('{l2_awid, l2_awaddr, l2_awlen});
      if (l2_wvalid === 1'b1) begin
        if (writes.size() == 0) begin
          $error("L2 model: W beat without an address");
          errors++;
        end else begin
          lines[(writes[0].address >> 7) + write_beat] = l2_wdata;
          if (l2_wlast === 1'b1) begin
            if (write_beat != writes[0].length) begin
              $error("L2 model: WLAST at beat %0d of a burst of %0d", write_beat, writes[0].length + 1);
              errors++;
            end
            responses.push_back(writes[0].id);
            void'(writes.pop_front());
            write_beat = 0;
          end else begin
            write_beat++;
          end
        end
      end

      // write response
      if (l2_bvalid && l2_bready === 1'b1) void'(responses.pop_front());
      l2_bvalid <= responses.size() != 0;
      l2_bid <= (responses.size() != 0) ? responses[0] : 2'd0;

      // read address and data
      if (l2_arvalid === 1'b1) reads.push_back('{l2_arid, l2_araddr, l2_arlen});
      if (l2_rvalid && l2_rready === 1'b1) begin
        if (l2_rlast) begin
          void'(reads.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      if (reads.size() != 0) begin
        l2_rvalid <= 1'b1;
        l2_rid <= reads[0].id;
        l2_rdata <= line((reads[0].address >> 7) + read_beat);
        l2_rlast <= read_beat == reads[0].length;
      end else begin
        l2_rvalid <= 1'b0;
        l2_rlast <= 1'b0;
      end
    end
  end

endmodule
