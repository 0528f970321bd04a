`timescale 1ns/1ps

module wcse_scan_tb;

  // Chain table written from the netlists by tests/scan/scan_chains.py
  `include "scan_chains.svh"

  localparam int MARGIN = 64;
  localparam int HALF_PERIOD = 5;  // 100 MHz shift, as in the shift constraints

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int PATTERN_LENGTH = longest_chain() + MARGIN;
  localparam int SHIFT_CYCLES = longest_chain() + PATTERN_LENGTH;

  // PATTERN
  // Blocks of 32 bits: 0011 four times, then a lone one whose place walks by
  // one bit a block and starts at the chain number, so that no shorter offset
  // and no other chain's stream can match.
  function automatic bit pattern_bit(int chain, int index);
    int block = index / 32;
    int offset = index % 32;
    if (offset < 16) return offset % 4 >= 2;
    return offset - 16 == (block + chain) % 16;
  endfunction

  // DESIGN
  logic                   clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  // The functional inputs are left open: shifting must not depend on them.
  wcse_top dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SHIFT
  // Both clocks run together. observed[chain][cycle] is scan_out after that
  // many rising edges, and bit k of the pattern enters at edge k + 1.
  logic observed [CHAIN_COUNT][$];

  initial begin
    int failures;

    failures = 0;
    $display("scan shift: %0d chains, %0d-bit pattern, %0d cycles", CHAIN_COUNT, PATTERN_LENGTH, SHIFT_CYCLES);
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #HALF_PERIOD;
      clk = 1'b1;
      reg_clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    // CHECK
    // The first offset at which the whole flushed pattern appears, true or
    // inverted, is the chain's length. It must equal the netlist's count.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      bit inverts;
      int first_bad;
      int unknown;

      length = -1;
      inverts = 1'b0;
      first_bad = -1;
      unknown = 0;

      for (int offset = 0; offset + PATTERN_LENGTH <= SHIFT_CYCLES + 1 && length < 0; offset++) begin
        logic head;
        bit agrees;

        head = observed[chain][offset];
        agrees = head !== 1'bx && head !== 1'bz;
        for (int index = 0; agrees && offset + index <= SHIFT_CYCLES; index++) begin
          agrees = observed[chain][offset + index] === (pattern_bit(chain, index) ^ (head ^ pattern_bit(chain, 0)));
        end
        if (agrees) begin
          length = offset;
          inverts = head ^ pattern_bit(chain, 0);
        end
      end

      // Where the table's length and sense disagree with what came out
      for (int cycle = CHAIN_LENGTH[chain]; cycle <= SHIFT_CYCLES && first_bad < 0; cycle++) begin
        if (observed[chain][cycle] !== (pattern_bit(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain])) begin
          first_bad = cycle;
        end
      end

      if (length < 0) begin
        $error("scan chain %0d (%s): no offset gives the pattern; expected %0d flops, first bad bit at cycle %0d is %b",
               chain, CHAIN_ON_REG_CLK[chain] ? "reg_clk" : "clk", CHAIN_LENGTH[chain], first_bad,
               first_bad < 0 ? 1'bx : observed[chain][first_bad]);
        failures++;
      end else if (length != CHAIN_LENGTH[chain] || inverts != CHAIN_INVERTS[chain] || first_bad >= 0) begin
        $error("scan chain %0d (%s): %0d flops %s in simulation, %0d %s in the netlist",
               chain, CHAIN_ON_REG_CLK[chain] ? "reg_clk" : "clk", length, inverts ? "inverting" : "non-inverting",
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "non-inverting");
        failures++;
      end else begin
        for (int cycle = 0; cycle < length; cycle++) begin
          unknown += observed[chain][cycle] === 1'bx;
        end
        $display("scan chain %0d (%s): %0d flops, %s, %0d pattern bits checked at scan_out[%0d] after %0d unknown",
                 chain, CHAIN_ON_REG_CLK[chain] ? "reg_clk" : "clk", length, inverts ? "inverting" : "non-inverting",
                 SHIFT_CYCLES + 1 - length, chain, unknown);
      end
    end

    if (failures != 0) begin
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", failures, CHAIN_COUNT);
    end
    $display("scan shift: PASS, %0d chains", CHAIN_COUNT);
    $finish;
  end

endmodule
