`timescale 1ns / 1ps

module tb;
  import wcse_pkg::*;

  `include "wcse_test_harness.svh"

  localparam int OFF_CYCLES = 400;

  // Forcing a slice port forces the net that it drives in the top, ahead of
  // its clamp, in the RTL and in a netlist alike.
  `define SLICE_OFF(slice) \
    force dut.slice.rf_rd_valid = 'x; \
    force dut.slice.rf_rd_addr = 'x; \
    force dut.slice.rf_wr_valid = 'x; \
    force dut.slice.rf_wr_addr = 'x; \
    force dut.slice.rf_wr_data = 'x; \
    force dut.slice.cmd_done = 'x; \
    force dut.slice.drain_req = 'x; \
    force dut.slice.drain_valid = 'x; \
    force dut.slice.drain_data = 'x; \
    force dut.slice.drain_last = 'x; \
    force dut.slice.fill_credit = 'x; \
    force dut.slice.scan_out = 'x;

  `define SLICE_ON(slice) \
    release dut.slice.rf_rd_valid; \
    release dut.slice.rf_rd_addr; \
    release dut.slice.rf_wr_valid; \
    release dut.slice.rf_wr_addr; \
    release dut.slice.rf_wr_data; \
    release dut.slice.cmd_done; \
    release dut.slice.drain_req; \
    release dut.slice.drain_valid; \
    release dut.slice.drain_data; \
    release dut.slice.drain_last; \
    release dut.slice.fill_credit; \
    release dut.slice.scan_out;

  // REGISTER FILES
  function automatic logic [1023:0] rf_row(int simd, int row);
    case (simd)
      0: return rf0.rows[row];
      1: return rf1.rows[row];
      2: return rf2.rows[row];
      default: return rf3.rows[row];
    endcase
  endfunction

  // Switching the rail loses the rows, so they come back with other values.
  task automatic rf_power(bit on);
    rf0.powered = on;
    rf1.powered = on;
    rf2.powered = on;
    rf3.powered = on;
    if (on) begin
      rf0.fill(32'h5a5a_0000);
      rf1.fill(32'h6b6b_0000);
      rf2.fill(32'h7c7c_0000);
      rf3.fill(32'h8d8d_0000);
    end
  endtask

  function automatic logic [1023:0] lane_bits(logic [31:0] lane_mask);
    for (int lane = 0; lane < 32; lane++) lane_bits[32*lane +: 32] = {32{lane_mask[lane]}};
  endfunction

  function automatic int row_of(logic [95:0] seg_map, int register);
    return int'(seg_map[6*(register/16) +: 6]) * 16 + register % 16;
  endfunction

  // CHECKS
  bit armed = 1'b0;
  bit off = 1'b0;
  int off_checked = 0;

  // Every clk-domain output, with its name and width from the least
  // significant end of the concatenation.
  localparam int OUTPUT_BITS = 5674;

  typedef struct {
    string name;
    int    width;
  } port_t;

  localparam port_t OUTPUT_PORTS [47] = '{
    '{"scan_out", 21},
    '{"l2_rready", 1},
    '{"l2_arburst", 2},
    '{"l2_arsize", 3},
    '{"l2_arlen", 8},
    '{"l2_araddr", 48},
    '{"l2_arid", 2},
    '{"l2_arvalid", 1},
    '{"l2_bready", 1},
    '{"l2_wlast", 1},
    '{"l2_wstrb", 128},
    '{"l2_wdata", 1024},
    '{"l2_wvalid", 1},
    '{"l2_awburst", 2},
    '{"l2_awsize", 3},
    '{"l2_awlen", 8},
    '{"l2_awaddr", 48},
    '{"l2_awid", 2},
    '{"l2_awvalid", 1},
    '{"rf3_wr_data", 1024},
    '{"rf3_wr_addr", 10},
    '{"rf3_wr_valid", 1},
    '{"rf3_rd_addr", 10},
    '{"rf3_rd_valid", 1},
    '{"rf2_wr_data", 1024},
    '{"rf2_wr_addr", 10},
    '{"rf2_wr_valid", 1},
    '{"rf2_rd_addr", 10},
    '{"rf2_rd_valid", 1},
    '{"rf1_wr_data", 1024},
    '{"rf1_wr_addr", 10},
    '{"rf1_wr_valid", 1},
    '{"rf1_rd_addr", 10},
    '{"rf1_rd_valid", 1},
    '{"rf0_wr_data", 1024},
    '{"rf0_wr_addr", 10},
    '{"rf0_wr_valid", 1},
    '{"rf0_rd_addr", 10},
    '{"rf0_rd_valid", 1},
    '{"disp_rsp_exec_mask", 32},
    '{"disp_rsp_pc", 44},
    '{"disp_rsp_seg_map", 96},
    '{"disp_rsp_status", 3},
    '{"disp_rsp_wave", 6},
    '{"disp_rsp_op", 2},
    '{"disp_rsp_valid", 1},
    '{"disp_req_ready", 1}
  };

  logic [OUTPUT_BITS-1:0] outputs_now;
  bit   [OUTPUT_BITS-1:0] known_before;

  assign outputs_now = {
                          disp_req_ready,
                          disp_rsp_valid,
                          disp_rsp_op,
                          disp_rsp_wave,
                          disp_rsp_status,
                          disp_rsp_seg_map,
                          disp_rsp_pc,
                          disp_rsp_exec_mask,
                          rf0_rd_valid,
                          rf0_rd_addr,
                          rf0_wr_valid,
                          rf0_wr_addr,
                          rf0_wr_data,
                          rf1_rd_valid,
                          rf1_rd_addr,
                          rf1_wr_valid,
                          rf1_wr_addr,
                          rf1_wr_data,
                          rf2_rd_valid,
                          rf2_rd_addr,
                          rf2_wr_valid,
                          rf2_wr_addr,
                          rf2_wr_data,
                          rf3_rd_valid,
                          rf3_rd_addr,
                          rf3_wr_valid,
                          rf3_wr_addr,
                          rf3_wr_data,
                          l2_awvalid,
                          l2_awid,
                          l2_awaddr,
                          l2_awlen,
                          l2_awsize,
                          l2_awburst,
                          l2_wvalid,
                          l2_wdata,
                          l2_wstrb,
                          l2_wlast,
                          l2_bready,
                          l2_arvalid,
                          l2_arid,
                          l2_araddr,
                          l2_arlen,
                          l2_arsize,
                          l2_arburst,
                          l2_rready,
                          scan_out
  };

  // A bit that is X now and was known when the rail went off, by port
  function automatic string lost_outputs();
    bit [OUTPUT_BITS-1:0] known_now = ~(outputs_now ^ outputs_now);
    bit [OUTPUT_BITS-1:0] lost = known_before & ~known_now;
    string names = "";
    int low = 0;
    foreach (OUTPUT_PORTS[i]) begin
      bit any = 1'b0;
      for (int b = low; b < low + OUTPUT_PORTS[i].width; b++) any |= lost[b];
      if (any) names = {names, " ", OUTPUT_PORTS[i].name};
      low += OUTPUT_PORTS[i].width;
    end
    return names;
  endfunction

  function automatic string unknown_outputs();
    string names = "";
    int low = 0;
    foreach (OUTPUT_PORTS[i]) begin
      bit any = 1'b0;
      for (int b = low; b < low + OUTPUT_PORTS[i].width; b++) any |= $isunknown(outputs_now[b]);
      if (any) names = {names, " ", OUTPUT_PORTS[i].name};
      low += OUTPUT_PORTS[i].width;
    end
    return names;
  endfunction

  // TOP STATE
  // Every register of the RTL or every flop and clock gate of the netlist in
  // the top's own hierarchy, as listed by the build, and the clamp outputs
  // where the clamps are modules of their own.
  typedef struct {
    string name;
    int    width;
  } state_group_t;

  `include "wcse_top_state.svh"

  logic [TOP_STATE_BITS-1:0] state_now;

  // Groups with a bit at X, and how many bits are
  function automatic string unknown_state(int limit = 8);
    string names = "";
    int low = 0;
    int bits = 0;
    int shown = 0;
    foreach (TOP_STATE_TABLE[i]) begin
      bit any = 1'b0;
      for (int b = low; b < low + TOP_STATE_TABLE[i].width; b++) begin
        if ($isunknown(state_now[b])) begin
          any = 1'b1;
          bits++;
        end
      end
      if (any && shown < limit) names = {names, " ", TOP_STATE_TABLE[i].name};
      if (any) shown++;
      low += TOP_STATE_TABLE[i].width;
    end
    if (shown > limit) names = {names, $sformatf(" and %0d more groups", shown - limit)};
    return bits == 0 ? "" : $sformatf(" %0d bits in%s", bits, names);
  endfunction

  initial begin
    string names;
    if (TOP_STATE_BITS - TOP_CLAMP_BITS == 0) fail("the list of the top's state is empty");
    names = top_state_widths();
    if (names != "") fail($sformatf("state list and simulation differ in width:%s", names));
    wait_clk(2);
    armed = 1'b1;
    if ($bits(outputs_now) != OUTPUT_BITS) fail("output table and concatenation differ");
  end

  always @(posedge clk) begin
    string names;
    if (armed) begin
      names = unknown_controls();
      if (names != "") fail($sformatf("unknown control outputs:%s", names));
    end
    if (off) begin
      names = lost_outputs();
      off_checked++;
      if (names != "") fail($sformatf("outputs unknown while the slices are off:%s", names));
      state_now = top_state();
      names = unknown_state();
      if (names != "") fail($sformatf("top state unknown while the slices are off:%s", names));
    end
  end

  always @(posedge reg_clk) begin
    if (off && $isunknown({csr_ack, csr_rdata})) fail("register port outputs unknown while the slices are off");
  end

  // SEQUENCE
  localparam logic [31:0] LANE_MASKS [4] = '{32'hffff_ffff, 32'h0f0f_33cc, 32'h8000_0001, 32'h00ff_ff00};
  localparam logic [7:0]  COUNTS [4] = '{8'd31, 8'd47, 8'd15, 8'd63};

  initial begin
    response_t   answer;
    logic [95:0] launch_map [4];
    logic [1023:0] saved [4][$];
    logic [31:0] status;

    test_name = "power-off";
    // An SRAM powers up holding some value in every bit. Zeros stand for it,
    // since an unknown row read ahead of its valid bit would otherwise make
    // registers unknown while off, with the slices on or off.
    load_macros();
    apply_resets();
    wait_clk(4);
    write_bases();
    // One invalid table entry, far from the waves' PCs, loads the table's
    // write registers, which have no reset
    csr_write_register(8'h10, 32'h0000_07fc);
    csr_write_register(8'h11, 32'h0);
    csr_write_register(8'h12, 32'h0);
    set_isolation(1'b0);

    // Launch and save one wave on every SIMD
    for (int s = 0; s < 4; s++) begin
      expect_status(OP_LAUNCH, 6'(10 + s), 2'(s), COUNTS[s], LANE_MASKS[s], '0, '0, ST_OK, answer);
      launch_map[s] = answer.seg_map;
    end
    for (int s = 0; s < 4; s++) begin
      expect_status(OP_SAVE, 6'(10 + s), '0, '0, '0, 44'(64'h0b0_0000_2000 + 8 * s), 32'hc0de_0000 | s, ST_OK, answer);
      for (int r = 0; r <= COUNTS[s]; r++)
        saved[s].push_back(rf_row(s, row_of(launch_map[s], r)) & lane_bits(LANE_MASKS[s]));
    end

    // A restore and a second save of every wave, so that the registers of
    // the restore path of every SIMD hold values at power-down
    for (int s = 0; s < 4; s++) begin
      expect_status(OP_RESTORE, 6'(10 + s), '0, '0, '0, '0, '0, ST_OK, answer);
      wait_clk(4);
      expect_status(OP_SAVE, 6'(10 + s), '0, '0, '0, 44'(64'h0b0_0000_2000 + 8 * s), 32'hc0de_0000 | s, ST_OK, answer);
    end

    // Every other wave is launched and ended once, so that the descriptors,
    // which have no reset, are known at power-down. A request reads the
    // descriptors of all eight groups, so a wave never launched would make
    // the decision pipeline unknown while off, slices or not.
    for (int w = 0; w < 64; w++) begin
      if (w >= 10 && w < 14) continue;
      expect_status(OP_LAUNCH, 6'(w), 2'(w % 4), 8'd15, '1, '0, '0, ST_OK, answer);
      expect_status(OP_END, 6'(w), '0, '0, '0, '0, '0, ST_OK, answer);
    end

    // Power-down, then the slice rail off
    set_isolation(1'b1);
    rf_power(1'b0);
    `SLICE_OFF(u_slice0)
    `SLICE_OFF(u_slice1)
    `SLICE_OFF(u_slice2)
    `SLICE_OFF(u_slice3)
    known_before = ~(outputs_now ^ outputs_now);
    $display("power-off: outputs already unknown at power-down:%s", unknown_outputs());
    state_now = top_state();
    $display("power-off: %0d %s of the top and %0d clamp output bits checked in every cycle off",
             TOP_STATE_BITS - TOP_CLAMP_BITS, TOP_STATE_KIND, TOP_CLAMP_BITS);
    $display("power-off: top state already unknown at power-down:%s", unknown_state());
    off = 1'b1;

    // Operations while off
    expect_status(OP_LAUNCH, 6'd40, 2'd1, 8'd15, '1, '0, '0, ST_ISOLATED, answer);
    expect_status(OP_SAVE, 6'd10, '0, '0, '0, '0, '0, ST_ISOLATED, answer);
    expect_status(OP_RESTORE, 6'd11, '0, '0, '0, '0, '0, ST_ISOLATED, answer);
    expect_status(OP_END, 6'd41, '0, '0, '0, '0, '0, ST_BAD_STATE, answer);
    csr_read_register(8'h01, status);
    if (status !== 32'h1) fail($sformatf("STATUS reads %h while the slices are off", status));
    while (off_checked < OFF_CYCLES) @(posedge clk);

    // Rail on, then power-up
    off = 1'b0;
    `SLICE_ON(u_slice0)
    `SLICE_ON(u_slice1)
    `SLICE_ON(u_slice2)
    `SLICE_ON(u_slice3)
    rf_power(1'b1);
    set_isolation(1'b0);

    // Restore every wave and compare its rows and header fields
    for (int s = 0; s < 4; s++) begin
      expect_status(OP_RESTORE, 6'(10 + s), '0, '0, '0, '0, '0, ST_OK, answer);
      if (answer.exec_mask !== (32'hc0de_0000 | s))
        fail($sformatf("wave %0d: restored exec mask %h", 10 + s, answer.exec_mask));
      if (answer.pc !== 44'(64'h0b0_0000_2000 + 8 * s))
        fail($sformatf("wave %0d: restored PC %h", 10 + s, answer.pc));
      wait_clk(4);
      for (int r = 0; r <= COUNTS[s]; r++) begin
        if (rf_row(s, row_of(answer.seg_map, r)) !== saved[s][r])
          fail($sformatf("wave %0d register %0d: row %0d differs from the save", 10 + s, r, row_of(answer.seg_map, r)));
      end
    end
    for (int s = 0; s < 4; s++)
      expect_status(OP_END, 6'(10 + s), '0, '0, '0, '0, '0, ST_OK, answer);
    wait_clk(100);

    $display("power-off: %0d clk cycles checked with the slices off", off_checked);
    finish_test(test_name);
  end

endmodule
