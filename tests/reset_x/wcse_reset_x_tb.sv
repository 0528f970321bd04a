`timescale 1ns / 1ps

module tb;
  import wcse_pkg::*;

  `include "wcse_test_harness.svh"

  // CHECKS
  bit armed = 1'b0;
  bit reg_armed = 1'b0;
  int checked = 0;

  initial begin
    wait_clk(2);
    armed = 1'b1;
  end

  initial begin
    repeat (2) @(posedge reg_clk);
    reg_armed = 1'b1;
  end

  always @(posedge clk) begin
    string names;
    if (armed) begin
      names = unknown_controls();
      checked++;
      if (names != "") fail($sformatf("unknown control outputs:%s", names));
    end
  end

  always @(posedge reg_clk) begin
    if (reg_armed && $isunknown(csr_ack)) fail("csr_ack unknown");
    if (reg_armed && csr_ack === 1'b1 && $isunknown(csr_rdata)) fail("csr_rdata unknown during csr_ack");
  end

  // SEQUENCE
  localparam logic [31:0] LANE_MASKS [4] = '{32'hffff_ffff, 32'h0f0f_33cc, 32'h8000_0001, 32'h00ff_ff00};
  localparam logic [7:0]  COUNTS [4] = '{8'd31, 8'd47, 8'd15, 8'd63};

  initial begin
    response_t answer;

    test_name = "reset-x";
    apply_resets();
    wait_clk(4);
    write_bases();

    // Isolated after reset until the request is cleared
    expect_status(OP_LAUNCH, 6'd9, 2'd0, 8'd15, '1, '0, '0, ST_ISOLATED, answer);
    set_isolation(1'b0);
    wait_clk(200);

    // One wave on every SIMD: launch, save, restore, end
    for (int s = 0; s < 4; s++)
      expect_status(OP_LAUNCH, 6'(s + 1), 2'(s), COUNTS[s], LANE_MASKS[s], '0, '0, ST_OK, answer);
    wait_clk(50);
    for (int s = 0; s < 4; s++)
      expect_status(OP_SAVE, 6'(s + 1), '0, '0, '0, 44'(64'h0a0_0000_1000 + 4 * s), 32'h1234_5678 ^ s, ST_OK, answer);
    wait_clk(100);
    for (int s = 0; s < 4; s++) begin
      expect_status(OP_RESTORE, 6'(s + 1), '0, '0, '0, '0, '0, ST_OK, answer);
      if (answer.exec_mask !== (32'h1234_5678 ^ s)) fail($sformatf("wave %0d: restored exec mask %h", s + 1, answer.exec_mask));
    end
    for (int s = 0; s < 4; s++)
      expect_status(OP_END, 6'(s + 1), '0, '0, '0, '0, '0, ST_OK, answer);
    wait_clk(300);

    // Both resets again in the middle of a save of a full wave, which is
    // abandoned without a response
    expect_status(OP_LAUNCH, 6'd20, 2'd2, 8'd255, '1, '0, '0, ST_OK, answer);
    fork
      dispatch(OP_SAVE, 6'd20, '0, '0, '0, 44'h0c0_0000_0400, '1, answer);
      wait_clk(60);
    join_any
    disable fork;
    apply_resets(1'b1);
    disp_req_valid <= 1'b0;
    wait_clk(4);
    set_isolation(1'b0);
    expect_status(OP_LAUNCH, 6'd20, 2'd2, 8'd63, 32'h0000_ffff, '0, '0, ST_OK, answer);
    expect_status(OP_SAVE, 6'd20, '0, '0, '0, 44'h0c0_0000_0400, 32'h0000_beef, ST_OK, answer);
    expect_status(OP_RESTORE, 6'd20, '0, '0, '0, '0, '0, ST_OK, answer);
    if (answer.exec_mask !== 32'h0000_beef) fail($sformatf("wave 20: restored exec mask %h", answer.exec_mask));
    expect_status(OP_END, 6'd20, '0, '0, '0, '0, '0, ST_OK, answer);
    wait_clk(200);

    $display("reset-x: %0d clk cycles checked", checked);
    finish_test(test_name);
  end

endmodule
