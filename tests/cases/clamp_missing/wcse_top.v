// Top with one slice and every clamp but the one on rf0_rd_addr[0].
module wcse_top(clk, scan_mode, rf0_rd_data, rf0_rd_valid, rf0_rd_addr);
  input clk;
  input scan_mode;
  input [1:0] rf0_rd_data;
  output rf0_rd_valid;
  output [1:0] rf0_rd_addr;
  wire copy_qn;
  wire pass;
  wire pass_buffered;
  wire [1:0] slice_rd_data;
  wire slice_rd_valid;
  wire [1:0] slice_rd_addr;

  DFFHQNx1_ASAP7_75t_L \u_power.clamp_enable_copy[0]$_DFF_P_  (
    .CLK(clk),
    .D(copy_qn),
    .QN(copy_qn)
  );
  OR2x2_ASAP7_75t_R pass_gate (
    .A(copy_qn),
    .B(scan_mode),
    .Y(pass)
  );
  BUFx2_ASAP7_75t_R pass_buffer (
    .A(pass),
    .Y(pass_buffered)
  );

  AND2x2_ASAP7_75t_L clamp_rd_data_0 (
    .A(rf0_rd_data[0]),
    .B(pass_buffered),
    .Y(slice_rd_data[0])
  );
  AND2x2_ASAP7_75t_L clamp_rd_data_1 (
    .A(rf0_rd_data[1]),
    .B(pass_buffered),
    .Y(slice_rd_data[1])
  );
  AND2x2_ASAP7_75t_L clamp_rd_valid (
    .A(slice_rd_valid),
    .B(pass),
    .Y(rf0_rd_valid)
  );
  AND2x2_ASAP7_75t_L clamp_rd_addr_1 (
    .A(slice_rd_addr[1]),
    .B(pass),
    .Y(rf0_rd_addr[1])
  );
  BUFx2_ASAP7_75t_R port_buffer_rd_addr_0 (
    .A(slice_rd_addr[0]),
    .Y(rf0_rd_addr[0])
  );

  wcse_slice_w u_slice0 (
    .clk(clk),
    .rf_rd_data(slice_rd_data),
    .rf_rd_valid(slice_rd_valid),
    .rf_rd_addr(slice_rd_addr)
  );
endmodule
