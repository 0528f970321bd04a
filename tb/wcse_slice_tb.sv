`timescale 1ns / 1ps

`ifndef SLICE
`define SLICE wcse_slice_w
`endif

module wcse_slice_tb;

  localparam int RST_CYCLES = 8;          // minimum rst_n low time in clk cycles
  localparam int CREDITS = 128;           // staging rows, one credit each
  localparam int DONE_CYCLES = 2000;      // from cmd_valid to cmd_done
  localparam int RETURN_CYCLES = 64;      // from cmd_done to the last credit
  localparam int QUIET_CYCLES = 16;       // after a command, nothing may move
  localparam int WATCHDOG_CYCLES = 40000;

  // CLOCK
  real   clk_period = 0.6667;
  logic  clk = 1'b0;
  string test_name = "early_fill";
  int    seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
  end

  initial begin
    real high;
    #0;
    high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(high) clk = 1'b1;
      #(clk_period - high) clk = 1'b0;
    end
  end

  // DESIGN PORTS
  // Inputs change and outputs are read at the falling edge, half a cycle away
  // from every edge that the slice samples.
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [3:0]    scan_in = '0;
  logic [3:0]    scan_out;
  logic          rf_rd_valid;
  logic [9:0]    rf_rd_addr;
  logic [1023:0] rf_rd_data = '0;
  logic          rf_wr_valid;
  logic [9:0]    rf_wr_addr;
  logic [1023:0] rf_wr_data;
  logic          cmd_valid = 1'b0;
  logic          cmd_restore = 1'b0;
  logic [255:0]  cmd_live_mask = '0;
  logic [31:0]   cmd_lane_mask = '0;
  logic [95:0]   cmd_seg_map = '0;
  logic [8:0]    cmd_beats = '0;
  logic          cmd_done;
  logic          drain_req;
  logic          drain_grant = 1'b0;
  logic          drain_ready = 1'b0;
  logic          drain_valid;
  logic [1023:0] drain_data;
  logic          drain_last;
  logic          fill_valid = 1'b0;
  logic [1023:0] fill_data = '0;
  logic          fill_credit;

  `SLICE dut (.*);

  // BENCH STATE
  int  errors = 0;
  bit  armed = 1'b0;                      // outputs are judged
  bit  restoring = 1'b0;
  bit  saving = 1'b0;
  int  credits = CREDITS;                 // held by the top
  int  done_count = 0;
  int  rows_written = 0;
  int  beats_drained = 0;
  int  drain_requests = 0;
  int  drain_grants = 0;
  int  permits = 0;
  int  permit_delay = 0;
  int  save_beats = 0;
  string case_name = "";

  logic [1023:0] rows [1024];             // register-file image
  logic [1023:0] expected_rows [int];
  bit            row_seen [int];
  logic [1023:0] expected_beats [$];

  function automatic logic [1023:0] random_row();
    logic [1023:0] row;
    for (int lane = 0; lane < 32; lane++) row[32*lane +: 32] = $urandom;
    return row;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s: %s", case_name, message);
  endfunction

  // REGISTER FILE
  // Read data reaches the port two edges after the read is sampled.
  logic [1:0] read_pending = '0;
  logic [9:0] read_row [2];

  always @(negedge clk) begin
    rf_rd_data <= read_pending[1] ? rows[read_row[1]] : random_row();
    read_pending <= {read_pending[0], rf_rd_valid === 1'b1};
    read_row[1] <= read_row[0];
    read_row[0] <= rf_rd_addr;
  end

  // OUTPUT CHECKS
  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown({rf_rd_valid, rf_wr_valid, cmd_done, drain_req, drain_valid, fill_credit})) begin
        fail("control output unknown");
      end

      if (rf_wr_valid) begin
        if (!restoring) begin
          fail($sformatf("register-file write to row %0d outside a restore", rf_wr_addr));
        end else if (done_count != 0) begin
          fail($sformatf("register-file write to row %0d after cmd_done", rf_wr_addr));
        end else if (!expected_rows.exists(int'(rf_wr_addr))) begin
          fail($sformatf("write to row %0d, which holds no live register", rf_wr_addr));
        end else if (row_seen.exists(int'(rf_wr_addr))) begin
          fail($sformatf("row %0d written twice", rf_wr_addr));
        end else begin
          row_seen[int'(rf_wr_addr)] = 1'b1;
          rows_written++;
          for (int lane = 0; lane < 32; lane++) begin
            if (rf_wr_data[32*lane +: 32] !== expected_rows[int'(rf_wr_addr)][32*lane +: 32]) begin
              fail($sformatf("row %0d lane %0d written %h, expected %h", rf_wr_addr, lane,
                             rf_wr_data[32*lane +: 32], expected_rows[int'(rf_wr_addr)][32*lane +: 32]));
              break;
            end
          end
        end
        rows[rf_wr_addr] = rf_wr_data;
      end

      if (rf_rd_valid && !saving) fail($sformatf("register-file read of row %0d outside a save", rf_rd_addr));

      if (fill_credit) begin
        credits++;
        if (credits > CREDITS) fail($sformatf("fill_credit beyond the %0d staging rows", CREDITS));
      end

      if (drain_valid) begin
        if (!saving || beats_drained >= save_beats) begin
          fail("drain beat that no save owes");
        end else begin
          if (drain_data !== expected_beats[beats_drained]) fail($sformatf("save beat %0d differs from the stream", beats_drained));
          if (drain_last !== (beats_drained % 32 == 31 || beats_drained == save_beats - 1)) begin
            fail($sformatf("drain_last %b on save beat %0d of %0d", drain_last, beats_drained, save_beats));
          end
        end
        beats_drained++;
      end

      if (cmd_done) begin
        if (!restoring && !saving) fail("cmd_done with no command");
        done_count++;
        if (done_count > 1) fail("cmd_done twice");
      end
    end
  end

  // DRAIN SIDE OF THE TOP
  // One burst is granted at a time, a cycle after its request is seen, and its
  // permits follow two cycles after the grant.
  always @(negedge clk) begin
    drain_grant = 1'b0;
    drain_ready = 1'b0;
    if (permit_delay > 0) begin
      permit_delay--;
    end else if (permits > 0) begin
      drain_ready = 1'b1;
      permits--;
    end else if (drain_requests > drain_grants) begin
      drain_grant = 1'b1;
      permits = (save_beats - 32 * drain_grants > 32) ? 32 : save_beats - 32 * drain_grants;
      permit_delay = 2;
      drain_grants++;
    end
    if (armed && drain_req) begin
      if (!saving) fail("drain_req outside a save");
      drain_requests++;
    end
  end

  // STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // rst_n is registered in the slice, so it is released a few cycles before the
  // first command.
  task automatic reset_slice();
    armed = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    fill_valid = 1'b0;
    wait_cycles(RST_CYCLES);
    rst_n = 1'b1;
    wait_cycles(2);
    credits = CREDITS;
    permits = 0;
    permit_delay = 0;
    drain_requests = 0;
    drain_grants = 0;
    restoring = 1'b0;
    saving = 1'b0;
    armed = 1'b1;
    wait_cycles(4);
  endtask

  function automatic int row_of(logic [95:0] seg_map, int register);
    return int'(seg_map[6*(register/16) +: 6]) * 16 + register % 16;
  endfunction

  function automatic logic [95:0] random_map();
    logic [95:0] seg_map;
    bit          used [64];
    int          segment;
    for (int entry = 0; entry < 16; entry++) begin
      do segment = $urandom_range(63); while (used[segment]);
      used[segment] = 1'b1;
      seg_map[6*entry +: 6] = 6'(segment);
    end
    return seg_map;
  endfunction

  function automatic int beats_of(logic [255:0] live, logic [31:0] lanes);
    return ($countones(live) * $countones(lanes) + 31) / 32;
  endfunction

  // Waits for cmd_done, then for every credit, then checks that the slice stays quiet.
  task automatic finish_command(int started, int credit_target, string what);
    int waited = started;
    while (done_count == 0 && waited < DONE_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (done_count == 0) begin
      if (saving) begin
        fail($sformatf("no cmd_done within %0d cycles of cmd_valid (%0d of %0d beats drained)",
                       DONE_CYCLES, beats_drained, save_beats));
      end else begin
        fail($sformatf("no cmd_done within %0d cycles of cmd_valid (%s, %0d rows written, %0d of %0d credits back)",
                       DONE_CYCLES, what, rows_written, credits, CREDITS));
      end
      return;
    end
    waited = 0;
    while (credits < credit_target && waited < RETURN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (credits != credit_target) begin
      fail($sformatf("%0d of %0d credits back %0d cycles after cmd_done", credits, CREDITS, RETURN_CYCLES));
    end
    wait_cycles(QUIET_CYCLES);
  endtask

  // SAVE
  // The beat count is final only at the second edge after cmd_valid, as the top
  // may send it.
  task automatic save(logic [255:0] live, logic [31:0] lanes);
    logic [95:0]   seg_map = random_map();
    int            beats = beats_of(live, lanes);
    int            word = 0;
    logic [1023:0] beat = '0;
    string         outer = case_name;

    expected_beats.delete();
    for (int register = 0; register < 256; register++) begin
      if (live[register]) begin
        for (int lane = 0; lane < 32; lane++) begin
          if (lanes[lane]) begin
            beat[32*(word%32) +: 32] = rows[row_of(seg_map, register)][32*lane +: 32];
            word++;
            if (word % 32 == 0) begin
              expected_beats.push_back(beat);
              beat = '0;
            end
          end
        end
      end
    end
    if (word % 32 != 0) expected_beats.push_back(beat);

    case_name = $sformatf("%s, save (B = %0d)", outer, beats);
    done_count = 0;
    beats_drained = 0;
    drain_requests = 0;
    drain_grants = 0;
    save_beats = beats;
    saving = 1'b1;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_restore = 1'b0;
    cmd_live_mask = live;
    cmd_lane_mask = lanes;
    cmd_seg_map = seg_map;
    cmd_beats = (beats == 0) ? 9'd0 : 9'd256;
    @(negedge clk);
    cmd_valid = 1'b0;
    @(negedge clk);
    cmd_beats = 9'(beats);
    finish_command(2, credits, "");
    if (beats_drained != beats) fail($sformatf("save sent %0d of %0d beats", beats_drained, beats));
    saving = 1'b0;
    case_name = outer;
  endtask

  // RESTORE
  // Beats go out on consecutive edges, the first at edge first_edge after the
  // one that samples cmd_valid.
  task automatic restore(logic [255:0] live, logic [31:0] lanes, int first_edge);
    logic [95:0]   seg_map = random_map();
    int            lane_count = $countones(lanes);
    int            beats = beats_of(live, lanes);
    logic [31:0]   stream [$];
    logic [1023:0] beat;
    int            order = 0;
    int            sent = 0;
    int            cycle;

    case_name = $sformatf("%s (B = %0d, first beat at edge %0d)", case_name, beats, first_edge);
    for (int word = 0; word < $countones(live) * lane_count; word++) stream.push_back($urandom);

    expected_rows.delete();
    row_seen.delete();
    for (int register = 0; register < 256; register++) begin
      if (live[register]) begin
        logic [1023:0] row = '0;
        int            taken = 0;
        for (int lane = 0; lane < 32; lane++) begin
          if (lanes[lane]) begin
            row[32*lane +: 32] = stream[order * lane_count + taken];
            taken++;
          end
        end
        expected_rows[row_of(seg_map, register)] = row;
        order++;
      end
    end

    if (credits < beats) fail($sformatf("only %0d credits for %0d beats", credits, beats));
    done_count = 0;
    rows_written = 0;
    restoring = 1'b1;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_restore = 1'b1;
    cmd_live_mask = live;
    cmd_lane_mask = lanes;
    cmd_seg_map = seg_map;
    cmd_beats = 9'(beats);
    for (cycle = 1; cycle < first_edge + beats; cycle++) begin
      @(negedge clk);
      cmd_valid = 1'b0;
      fill_valid = 1'b0;
      if (cycle >= first_edge) begin
        beat = '0;
        for (int slot = 0; slot < 32; slot++) begin
          if (32 * (cycle - first_edge) + slot < stream.size()) begin
            beat[32*slot +: 32] = stream[32*(cycle-first_edge) + slot];
          end
        end
        fill_valid = 1'b1;
        fill_data = beat;
        credits--;
        sent++;
      end
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;

    finish_command(cycle, CREDITS, $sformatf("%0d of %0d beats sent", sent, beats));
    if (rows_written != expected_rows.num()) begin
      fail($sformatf("%0d of %0d live registers written", rows_written, expected_rows.num()));
    end
    restoring = 1'b0;
  endtask

  // CASES
  task automatic run_case(int number, int first_edge);
    int errors_at_start = errors;
    reset_slice();
    case_name = $sformatf("case %0d", number);
    case (number)
      1: restore(256'h1, 32'h0000_0020, first_edge);
      2: restore(256'h3, 32'hffff_ffff, first_edge);
      3: begin
        // The save leaves B = 1 behind, so the restore must not use a stale count.
        save(256'h0010_0a00, 32'h8100_4c31);
        restore({64'h0, 64'h0000_0fff_0000_0001, 64'hffff_0000_ffff_f003, 64'h3333_5555_0000_f00f}, 32'hff3c_f0ff, first_edge);
      end
      default: fail("no such case");
    endcase
    if (errors == errors_at_start) $display("PASS %s", case_name);
    else $display("FAIL %s", case_name);
  endtask

  initial begin
    void'($urandom(seed));
    for (int row = 0; row < 1024; row++) rows[row] = random_row();
    $display("wcse_slice_tb: test %s, clk %0.4f ns", test_name, clk_period);
    case (test_name)
      "early_fill": for (int number = 1; number <= 3; number++) run_case(number, 1);
      "late_fill": for (int number = 1; number <= 3; number++) run_case(number, 5);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(clk_period * WATCHDOG_CYCLES);
    fail("watchdog: the test did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
