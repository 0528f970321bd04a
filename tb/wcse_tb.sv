`timescale 1ns / 1ps

module wcse_tb;
  import wcse_ref_model::*;
  import wcse_bench_memory::image;
  import wcse_scoreboard::*;

  localparam int RST_CYCLES = 8;          // minimum rst_n low time in clk cycles
  localparam int REG_RST_CYCLES = 4;      // minimum reg_rst_n low time in reg_clk cycles

  // Inputs never change at a rising edge. A drive at the edge from a task is
  // blocking in Verilator, so whether the edge saw it would depend on the order
  // of processes. Dispatcher inputs change this long after the clk edge, and the
  // register port works at the falling edge of reg_clk.
  localparam real DRIVE_DELAY = 0.05;

  // CLOCKS
  real clk_period = 0.6667;
  real reg_period = 5.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  string test_name = "workload";
  bit trace = 0;
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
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

  initial begin
    #1.37;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // DESIGN PORTS
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [20:0]   scan_in = '0;
  logic [20:0]   scan_out;

  logic          disp_req_valid = 1'b0;
  logic          disp_req_ready;
  logic [1:0]    disp_req_op = '0;
  logic [5:0]    disp_req_wave = '0;
  logic [1:0]    disp_req_simd = '0;
  logic [7:0]    disp_req_count = '0;
  logic [31:0]   disp_req_lane_mask = '0;
  logic [43:0]   disp_req_pc = '0;
  logic [31:0]   disp_req_exec_mask = '0;
  logic          disp_rsp_valid;
  logic [1:0]    disp_rsp_op;
  logic [5:0]    disp_rsp_wave;
  logic [2:0]    disp_rsp_status;
  logic [95:0]   disp_rsp_seg_map;
  logic [43:0]   disp_rsp_pc;
  logic [31:0]   disp_rsp_exec_mask;

  logic          rf0_rd_valid, rf1_rd_valid, rf2_rd_valid, rf3_rd_valid;
  logic [9:0]    rf0_rd_addr, rf1_rd_addr, rf2_rd_addr, rf3_rd_addr;
  logic [1023:0] rf0_rd_data, rf1_rd_data, rf2_rd_data, rf3_rd_data;
  logic          rf0_wr_valid, rf1_wr_valid, rf2_wr_valid, rf3_wr_valid;
  logic [9:0]    rf0_wr_addr, rf1_wr_addr, rf2_wr_addr, rf3_wr_addr;
  logic [1023:0] rf0_wr_data, rf1_wr_data, rf2_wr_data, rf3_wr_data;

  logic          l2_awvalid;
  logic          l2_awready;
  logic [1:0]    l2_awid;
  logic [47:0]   l2_awaddr;
  logic [7:0]    l2_awlen;
  logic [2:0]    l2_awsize;
  logic [1:0]    l2_awburst;
  logic          l2_wvalid;
  logic          l2_wready;
  logic [1023:0] l2_wdata;
  logic [127:0]  l2_wstrb;
  logic          l2_wlast;
  logic          l2_bvalid;
  logic          l2_bready;
  logic [1:0]    l2_bid;
  logic [1:0]    l2_bresp;
  logic          l2_arvalid;
  logic          l2_arready;
  logic [1:0]    l2_arid;
  logic [47:0]   l2_araddr;
  logic [7:0]    l2_arlen;
  logic [2:0]    l2_arsize;
  logic [1:0]    l2_arburst;
  logic          l2_rvalid;
  logic          l2_rready;
  logic [1:0]    l2_rid;
  logic [1023:0] l2_rdata;
  logic [1:0]    l2_rresp;
  logic          l2_rlast;

  logic          csr_req = 1'b0;
  logic          csr_write = 1'b0;
  logic [7:0]    csr_addr = '0;
  logic [31:0]   csr_wdata = '0;
  logic          csr_ack;
  logic [31:0]   csr_rdata;

  wcse_top dut (.*);

  // L2 AND REGISTER FILES
  wcse_l2_model l2 (.*);

  wcse_regfile_model #(.SIMD(0), .NOISE_SEED(32'h0badcafe)) rf0 (
    .clk(clk), .rd_valid(rf0_rd_valid), .rd_addr(rf0_rd_addr), .rd_data(rf0_rd_data),
    .wr_valid(rf0_wr_valid), .wr_addr(rf0_wr_addr), .wr_data(rf0_wr_data));
  wcse_regfile_model #(.SIMD(1), .NOISE_SEED(32'h5eed1111)) rf1 (
    .clk(clk), .rd_valid(rf1_rd_valid), .rd_addr(rf1_rd_addr), .rd_data(rf1_rd_data),
    .wr_valid(rf1_wr_valid), .wr_addr(rf1_wr_addr), .wr_data(rf1_wr_data));
  wcse_regfile_model #(.SIMD(2), .NOISE_SEED(32'h7777aaaa)) rf2 (
    .clk(clk), .rd_valid(rf2_rd_valid), .rd_addr(rf2_rd_addr), .rd_data(rf2_rd_data),
    .wr_valid(rf2_wr_valid), .wr_addr(rf2_wr_addr), .wr_data(rf2_wr_data));
  wcse_regfile_model #(.SIMD(3), .NOISE_SEED(32'h0f0f3c3c)) rf3 (
    .clk(clk), .rd_valid(rf3_rd_valid), .rd_addr(rf3_rd_addr), .rd_data(rf3_rd_data),
    .wr_valid(rf3_wr_valid), .wr_addr(rf3_wr_addr), .wr_data(rf3_wr_data));

  logic [3:0] rd_valid_of;
  logic [3:0] wr_valid_of;
  logic [3:0][9:0] rd_addr_of;
  logic [3:0][9:0] wr_addr_of;
  logic [3:0][1023:0] wr_data_of;

  assign rd_valid_of = {rf3_rd_valid, rf2_rd_valid, rf1_rd_valid, rf0_rd_valid};
  assign wr_valid_of = {rf3_wr_valid, rf2_wr_valid, rf1_wr_valid, rf0_wr_valid};
  assign rd_addr_of[0] = rf0_rd_addr;
  assign rd_addr_of[1] = rf1_rd_addr;
  assign rd_addr_of[2] = rf2_rd_addr;
  assign rd_addr_of[3] = rf3_rd_addr;
  assign wr_addr_of[0] = rf0_wr_addr;
  assign wr_addr_of[1] = rf1_wr_addr;
  assign wr_addr_of[2] = rf2_wr_addr;
  assign wr_addr_of[3] = rf3_wr_addr;
  assign wr_data_of[0] = rf0_wr_data;
  assign wr_data_of[1] = rf1_wr_data;
  assign wr_data_of[2] = rf2_wr_data;
  assign wr_data_of[3] = rf3_wr_data;

  // BENCH STATE
  bit scramble = 0;
  bit scramble_csr = 0;
  bit hold_checks = 0;                     // from a scrambled state until the next rst_n
  bit reset_seen = 0;
  int fall_edges = 0;
  int rise_edges = 100;
  bit reg_reset_seen = 0;
  int reg_fall_edges = 0;
  int reg_rise_edges = 100;

  scoreboard sb = new();
  engine_model model = sb.model;

  // DISPATCHER DRIVER
  request_t dispatch_queue [$];
  request_t current;
  bit presenting = 0;
  int gap = 0;
  int dispatch_gap_max = 0;

  task automatic issue(request_t request);
    dispatch_queue.push_back(request);
  endtask

  function automatic void show_handshakes();
    if (disp_req_valid && disp_req_ready === 1'b1)
      $display("%0d: request %s wave %0d", sb.cycle, op_name(disp_req_op), disp_req_wave);
    if (disp_rsp_valid === 1'b1)
      $display("%0d: response %s wave %0d %s", sb.cycle, op_name(disp_rsp_op), disp_rsp_wave, status_name(disp_rsp_status));
    if (l2_awvalid === 1'b1 && l2_awready === 1'b1)
      $display("%0d: AW id %0d %h len %0d", sb.cycle, l2_awid, l2_awaddr, l2_awlen);
    if (l2_bvalid === 1'b1 && l2_bready === 1'b1) $display("%0d: B id %0d resp %0d", sb.cycle, l2_bid, l2_bresp);
    if (l2_arvalid === 1'b1 && l2_arready === 1'b1)
      $display("%0d: AR id %0d %h len %0d", sb.cycle, l2_arid, l2_araddr, l2_arlen);
  endfunction

  // Checks of the reset windows: from the second edge after the fall to the second after the rise.
  function automatic void check_reset_window();
    bit window = reset_seen && ((!rst_n && fall_edges >= 2) || (rst_n && rise_edges <= 2));
    if (window) begin
      if (disp_req_ready !== 1'b0 || disp_rsp_valid !== 1'b0)
        sb.fail("dispatcher ready or response valid during rst_n");
      if (rd_valid_of !== 4'b0 || wr_valid_of !== 4'b0) sb.fail("register-file valid during rst_n");
      if (l2_awvalid !== 1'b0 || l2_wvalid !== 1'b0 || l2_arvalid !== 1'b0 || l2_bready !== 1'b0
          || l2_rready !== 1'b0)
        sb.fail("L2 valid or ready during rst_n");
    end else if (reset_seen && rst_n && rise_edges > RST_CYCLES && !scramble) begin
      if (l2_bready !== 1'b1 || l2_rready !== 1'b1) sb.fail("l2_bready or l2_rready low out of reset");
    end
  endfunction

  always @(posedge clk) begin
    sb.cycle++;
    if (!rst_n) begin
      fall_edges++;
      rise_edges = 0;
    end else begin
      rise_edges++;
    end

    if (scramble) begin
      disp_req_valid <= #(DRIVE_DELAY) $urandom_range(1);
      disp_req_op <= #(DRIVE_DELAY) 2'($urandom);
      disp_req_wave <= #(DRIVE_DELAY) 6'($urandom);
      disp_req_simd <= #(DRIVE_DELAY) 2'($urandom);
      disp_req_count <= #(DRIVE_DELAY) 8'($urandom);
      disp_req_lane_mask <= #(DRIVE_DELAY) $urandom;
      disp_req_pc <= #(DRIVE_DELAY) {12'($urandom), $urandom};
      disp_req_exec_mask <= #(DRIVE_DELAY) $urandom;
      presenting = 0;
    end else begin
      if (!hold_checks) check_reset_window();
      if (rst_n && reset_seen && !hold_checks) begin
        if (trace) show_handshakes();
        sb.monitor_register_files(rd_valid_of, rd_addr_of, wr_valid_of, wr_addr_of, wr_data_of);
        sb.monitor_l2(l2_awvalid, l2_awready, l2_awid, l2_awaddr, l2_awlen, l2_wvalid, l2_wready, l2_bvalid,
                      l2_bready, l2_bid, l2_arvalid, l2_arready, l2_arid, l2_araddr, l2_arlen,
                      l2_rvalid, l2_rready, l2_rid, l2_rlast);
        sb.check_skid(disp_req_ready);
        if (presenting && disp_req_ready === 1'b1) begin
          sb.accepted(current);
          presenting = 0;
        end
        sb.monitor_responses(disp_rsp_valid, disp_req_ready, disp_rsp_op, disp_rsp_wave, disp_rsp_status,
                             disp_rsp_seg_map, disp_rsp_pc, disp_rsp_exec_mask);
        sb.release_deferred();
        sb.run_model_checks();
      end

      if (!presenting) begin
        if (gap > 0) begin
          gap--;
        end else if (dispatch_queue.size() != 0) begin
          current = dispatch_queue.pop_front();
          presenting = 1;
          gap = $urandom_range(dispatch_gap_max);
        end
      end
      disp_req_valid <= #(DRIVE_DELAY) presenting;
      if (presenting) begin
        disp_req_op <= #(DRIVE_DELAY) current.op;
        disp_req_wave <= #(DRIVE_DELAY) current.wave;
        disp_req_simd <= #(DRIVE_DELAY) current.simd;
        disp_req_count <= #(DRIVE_DELAY) current.count;
        disp_req_lane_mask <= #(DRIVE_DELAY) current.lane_mask;
        disp_req_pc <= #(DRIVE_DELAY) current.pc;
        disp_req_exec_mask <= #(DRIVE_DELAY) current.exec_mask;
      end
    end
  end

  // CLK DOMAIN RESET
  always @(negedge rst_n) begin
    fall_edges = 0;
    if (!scramble) begin
      hold_checks = 0;
      image.checking = 1;
      reset_seen = 1;
      model.reset_clk_domain();
      sb.deferred.delete();
      model.launch_isolated = sb.ctrl_iso ? YES : MAYBE;
      for (int w = 0; w < 64; w++) sb.clear_logs(w);
      for (int s = 0; s < 4; s++) begin
        sb.b_owner[s].delete();
        sb.r_owner[s].delete();
      end
      image.b_error_address.delete();
      image.r_error_address.delete();
      image.r_error_beat.delete();
      sb.clamp_check = 0;
    end
  end

  // REGISTER PORT
  bit csr_lock = 0;
  bit csr_abort = 0;
  longint csr_req_cycle = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_fall_edges++;
      reg_rise_edges = 0;
    end else begin
      reg_rise_edges++;
    end
    if (scramble_csr) begin
      csr_req <= #(DRIVE_DELAY) $urandom_range(1);
      csr_write <= #(DRIVE_DELAY) $urandom_range(1);
      csr_addr <= #(DRIVE_DELAY) 8'($urandom);
      csr_wdata <= #(DRIVE_DELAY) $urandom;
    end else if (reg_reset_seen && ((!reg_rst_n && reg_fall_edges >= 2) || (reg_rst_n && reg_rise_edges <= 2))) begin
      if (csr_ack !== 1'b0) sb.fail("csr_ack during reg_rst_n");
    end else if (reg_reset_seen && reg_rst_n && $isunknown(csr_ack)) begin
      sb.fail("csr_ack unknown");
    end
  end

  always @(negedge reg_rst_n) begin
    reg_fall_edges = 0;
    if (!scramble) begin
      reg_reset_seen = 1;
      csr_abort = 1;
      csr_req <= 1'b0;
      model.reset_reg_domain();
      sb.ctrl_iso = 1;
      sb.hdr_base_reg = '0;
      sb.data_base_reg = '0;
      sb.holding_mask = '0;
      sb.holding_pc = '0;
      if (model.launch_isolated != YES) model.launch_isolated = MAYBE;
      if (model.save_isolated != YES) model.save_isolated = MAYBE;
      sb.clamp_check = 0;
    end
  end

  // One four-phase access; abandoned, with done = 0, when reg_rst_n arrives.
  task automatic csr_access(bit write, logic [7:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited = 0;
    done = 0;
    read_data = '0;
    while (csr_lock) @(posedge reg_clk);
    csr_lock = 1;
    @(negedge reg_clk);
    while (!reg_rst_n || csr_abort) @(negedge reg_clk);
    if (write && address == TABLE_COMMIT) model.commit_begin(sb.holding_pc, sb.holding_mask, data[0]);
    csr_req_cycle = sb.cycle;
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && !csr_abort && waited < 400);
    if (csr_abort) begin
      csr_lock = 0;
      return;
    end
    if (waited >= 400) sb.fail($sformatf("register port: no acknowledge for address %h", address));
    read_data = csr_rdata;
    csr_req = 1'b0;
    csr_addr = 8'($urandom);
    csr_wdata = $urandom;
    if (write) sb.register_written(address, data);
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && !csr_abort && waited < 400);
    if (waited >= 400) sb.fail($sformatf("register port: acknowledge stuck for address %h", address));
    done = !csr_abort;
    csr_lock = 0;
  endtask

  // One process drives the port, so that the access sequence is elaborated once.
  bit command_write [$];
  logic [7:0] command_address [$];
  logic [31:0] command_data [$];
  logic [31:0] command_result [int];
  int tickets = 0;
  int completed = 0;

  initial begin
    logic [31:0] result;
    bit done;
    forever begin
      @(posedge reg_clk);
      while (command_address.size() != 0) begin
        csr_access(command_write.pop_front(), command_address.pop_front(), command_data.pop_front(), result, done);
        command_result[completed] = result;
        completed++;
      end
    end
  end

  task automatic csr_run(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    int ticket = tickets++;
    command_write.push_back(write);
    command_address.push_back(address);
    command_data.push_back(data);
    while (completed <= ticket) @(posedge reg_clk);
    result = command_result[ticket];
    command_result.delete(ticket);
  endtask

  task automatic csr_write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    csr_run(1, address, data, ignored);
  endtask

  task automatic csr_read_register(logic [7:0] address, output logic [31:0] data);
    csr_run(0, address, '0, data);
  endtask

  // Reads check against the software view, STATUS against the model.
  task automatic csr_check(logic [7:0] address);
    logic [31:0] data;
    csr_run(0, address, '0, data);
    sb.check_register(address, data);
  endtask

  task automatic read_status(output logic [31:0] data);
    csr_run(0, STATUS, '0, data);
    sb.status_read(data);
  endtask

  task automatic wait_iso_done(bit value, int limit = 200);
    logic [31:0] data;
    repeat (limit) begin
      read_status(data);
      if (data[0] == value) return;
    end
    sb.fail($sformatf("STATUS.ISO_DONE did not become %0d", value));
  endtask

  task automatic write_bases();
    csr_write_register(HDR_BASE_LO, sb.hdr_base[31:0] | 32'h7f);
    csr_write_register(HDR_BASE_HI, {16'hdead, sb.hdr_base[47:32]});
    csr_write_register(DATA_BASE_LO, sb.data_base[31:0] | 32'h7fff);
    csr_write_register(DATA_BASE_HI, {16'hbeef, sb.data_base[47:32]});
  endtask

  task automatic set_isolation(bit request);
    sb.clamp_check = 0;
    if (!request) begin
      model.launch_isolated = (model.launch_isolated == NO) ? NO : MAYBE;
      model.save_isolated = (model.save_isolated == NO) ? NO : MAYBE;
    end else begin
      if (model.launch_isolated != YES) model.launch_isolated = MAYBE;
      if (model.save_isolated != YES) model.save_isolated = MAYBE;
    end
    csr_write_register(CTRL, {31'b0, request});
    wait_clk(6);
    model.launch_isolated = request ? YES : NO;
    if (request) model.save_isolated = YES;
  endtask

  // Power-up: clear the request, then wait for the clamps to open.
  task automatic power_up();
    set_isolation(0);
    wait_iso_done(0);
    model.save_isolated = NO;
  endtask

  task automatic commit_entry(logic [43:0] pc, logic [255:0] mask, bit valid = 1);
    for (int k = 0; k < 8; k++) csr_write_register(TABLE_MASK0 + 8'(k), mask[32 * k +: 32]);
    csr_write_register(TABLE_PC_LO, pc[31:0]);
    csr_write_register(TABLE_PC_HI, {20'(int'($urandom)), pc[43:32]});
    csr_write_register(TABLE_COMMIT, {31'(int'($urandom)), valid});
  endtask

  // SEQUENCING
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 30000);
    int waited = 0;
    while ((dispatch_queue.size() != 0 || presenting || model.outstanding() != 0 || sb.deferred.size() != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) sb.report_stall(dispatch_queue.size());
    @(posedge clk);
  endtask

  // A run-level request that must settle: issue, wait, compare with the intent.
  task automatic do_op(request_t request, logic [2:0] status);
    issue(request);
    wait_idle();
    sb.expect_status(int'(request.wave), request.op, status);
  endtask

  task automatic wait_transfers(int limit = 3000);
    int waited = 0;
    while ((dispatch_queue.size() != 0 || presenting) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Waits until the head and the skid register both hold a request and the next one is offered.
  task automatic wait_queue_full(int limit = 200);
    int waited = 0;
    while (!(sb.deferred.size() == 2 && presenting) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) sb.fail($sformatf("queue never full: %0d requests ahead of their decision", sb.deferred.size()));
  endtask

  // Asynchronous assertion at an arbitrary point of the sb.cycle, minimum low times.
  task automatic pulse_resets(bit clk_domain, bit reg_domain);
    real clk_low = clk_period * RST_CYCLES;
    real reg_low = reg_period * REG_RST_CYCLES;
    #(clk_period * ($urandom_range(10, 90) / 100.0));
    if (clk_domain) rst_n = 1'b0;
    if (reg_domain) reg_rst_n = 1'b0;
    if (clk_domain && reg_domain) begin
      #(clk_low);
      rst_n = 1'b1;
      #(reg_low - clk_low);
      reg_rst_n = 1'b1;
    end else if (clk_domain) begin
      #(clk_low);
      rst_n = 1'b1;
    end else begin
      #(reg_low);
      reg_rst_n = 1'b1;
    end
    csr_abort = 0;
  endtask

  task automatic bring_up();
    pulse_resets(1, 1);
    wait_clk(4);
    write_bases();
    sb.hdr_base_reg = sb.hdr_base;
    sb.data_base_reg = sb.data_base;
    power_up();
  endtask

  task automatic end_all_waves();
    for (int w = 0; w < 64; w++)
      if (model.state[w] == RUNNING || model.state[w] == SAVED) issue(sb.make_request(OP_END, w));
    wait_idle();
  endtask

  // Every segment must be free: four full waves fit on each SIMD.
  task automatic check_free_lists();
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 4; i++) issue(sb.make_request(OP_LAUNCH, 48 + 4 * s + i, s, 256, $urandom));
    wait_idle();
    for (int w = 48; w < 64; w++) sb.expect_status(w, OP_LAUNCH, ST_OK);
    for (int w = 48; w < 64; w++) issue(sb.make_request(OP_END, w));
    wait_idle();
  endtask

  // A wave with no lanes has no data beats, so a check that needs data
  // bursts launches its wave with this.
  function automatic logic [31:0] some_lanes();
    logic [31:0] lanes;
    do lanes = sb.random_lanes(); while (lanes == '0);
    return lanes;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] status;
    int reads_seen;
    bring_up();
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_LAUNCH, s, s, 256, '1));
    wait_idle();
    for (int s = 0; s < 4; s++) sb.expect_status(s, OP_LAUNCH, ST_OK);

    // four slices saving full waves, the first one uncontended
    sb.w_beats = 0;
    sb.first_w = -1;
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_SAVE, s, 0, 256, '1, sb.random_pc(), $urandom));
    wait_clk(150);
    read_status(status);
    if (status[1] !== 1'b1) sb.fail("STATUS.BUSY clear during a four-slice save");
    wait_idle();
    for (int s = 0; s < 4; s++) sb.expect_status(s, OP_SAVE, ST_OK);
    $display("FIGURE save_first_read_cycles %0d", sb.read_latency[0]);
    $display("FIGURE l2_write_beats_per_cycle %0.4f", real'(sb.w_beats) / real'(sb.last_w - sb.first_w + 1));
    $display("FIGURE workload_peak_from_ns %0.1f", sb.first_w_ns);
    $display("FIGURE workload_peak_to_ns %0.1f", sb.last_w_ns);
    $display("workload: %0d W beats in %0d cycles", sb.w_beats, sb.last_w - sb.first_w + 1);
    if (real'(sb.w_beats) < 0.95 * real'(sb.last_w - sb.first_w + 1))
      sb.fail($sformatf("four-slice save: %0d W beats in %0d cycles, target 0.95 per cycle",
                        sb.w_beats, sb.last_w - sb.first_w + 1));

    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_RESTORE, s));
    wait_idle();
    for (int s = 0; s < 4; s++) sb.expect_status(s, OP_RESTORE, ST_OK);

    // one slice alone
    issue(sb.make_request(OP_SAVE, 0, 0, 256, '1, sb.random_pc(), $urandom));
    wait_idle();
    sb.expect_status(0, OP_SAVE, ST_OK);
    reads_seen = 256;
    $display("FIGURE slice_registers_per_cycle %0.4f",
             real'(reads_seen) / real'(sb.last_read[0] - sb.first_read[0] + 1));
    issue(sb.make_request(OP_RESTORE, 0));
    wait_idle();
    sb.expect_status(0, OP_RESTORE, ST_OK);

    // table hit with a partial mask, idle SIMD
    begin
      logic [43:0] pc = sb.random_pc();
      logic [255:0] mask = sb.random_mask(40);
      commit_entry(pc, mask);
      wait_clk(10);
      do_op(sb.make_request(OP_SAVE, 1, 0, 256, '1, pc, $urandom), ST_OK);
      if (model.live_of[1] != mask) sb.fail("SAVE with a table hit did not use the entry's mask");
      $display("FIGURE save_first_read_hit_cycles %0d", sb.read_latency[1]);
      if (sb.read_latency[1] < 0 || sb.read_latency[1] > 8)
        sb.fail($sformatf("SAVE with a partial-mask hit: first register-file read %0d edges after the transfer, limit 8",
                          sb.read_latency[1]));
      do_op(sb.make_request(OP_RESTORE, 1), ST_OK);
    end

    end_all_waves();
    wait_clk(20);
    read_status(status);
    if (status[1] !== 1'b0) sb.fail("STATUS.BUSY set with nothing in flight");
  endtask

  bit table_stop = 0;

  task automatic table_traffic();
    while (!table_stop) begin
      repeat ($urandom_range(10, 120)) @(posedge reg_clk);
      if (table_stop) break;
      commit_entry(sb.pool[$urandom_range(7)], sb.random_mask($urandom_range(5, 95)), $urandom_range(99) < 85);
    end
  endtask

  task automatic test_random();
    int operations = 260;
    bring_up();
    image.aw_ready_pct = $urandom_range(40, 100);
    image.w_ready_pct = $urandom_range(40, 100);
    image.ar_ready_pct = $urandom_range(40, 100);
    image.b_delay_max = $urandom_range(0, 30);
    image.r_delay_max = $urandom_range(0, 30);
    image.r_gap_pct = $urandom_range(0, 30);
    image.r_interleave = 1;
    dispatch_gap_max = $urandom_range(0, 3);
    $display("random: AW %0d%% W %0d%% AR %0d%% ready, B delay %0d, R delay %0d, R gaps %0d%%",
             image.aw_ready_pct, image.w_ready_pct, image.ar_ready_pct, image.b_delay_max, image.r_delay_max, image.r_gap_pct);
    for (int i = 0; i < 8; i++) sb.pool[i] = sb.random_pc();
    for (int i = 0; i < 5; i++) commit_entry(sb.pool[i], sb.random_mask(60), 1);

    fork
      table_traffic();
      begin
        for (int n = 0; n < operations; n++) begin
          request_t request;
          int tries = 0;
          while (dispatch_queue.size() != 0 || presenting) @(posedge clk);
          repeat ($urandom_range(0, 2)) @(posedge clk);
          while (!sb.pick_request(request) && tries < 200) tries++;
          if (tries < 200) issue(request);
          else @(posedge clk);
        end
        wait_idle();
        table_stop = 1;
      end
    join
    for (int w = 0; w < 64; w++)
      if (sb.header_corrupted[w]) begin
        image.poke(sb.header_beat_address(w), sb.header_copy[w]);
        sb.header_corrupted[w] = 0;
      end

    // restore what is left, then every segment must be back
    image.b_error_address.delete();
    image.r_error_address.delete();
    image.r_error_beat.delete();
    for (int w = 0; w < 64; w++)
      if (model.state[w] == RUNNING) issue(sb.make_request(OP_END, w));
    wait_idle();
    for (int w = 0; w < 64; w++) begin
      if (model.state[w] != SAVED) continue;
      do_op(sb.make_request(OP_RESTORE, w), ST_OK);
      do_op(sb.make_request(OP_END, w), ST_OK);
    end
    check_free_lists();
    $display("random: %0d transfers, %0d responses", sb.transfers, sb.responses);
  endtask

  // WAVE STATE TABLE AND PIPELINE
  task automatic test_registers();
    logic [7:0] addresses [$] = '{CTRL, STATUS, HDR_BASE_LO, HDR_BASE_HI, DATA_BASE_LO, DATA_BASE_HI,
                                  8'h06, 8'h07, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f,
                                  TABLE_PC_LO, TABLE_PC_HI, TABLE_COMMIT, 8'h13, 8'h40, 8'hff};
    foreach (addresses[i]) csr_check(addresses[i]);
    foreach (addresses[i]) begin
      if (addresses[i] == STATUS || addresses[i] == TABLE_COMMIT || addresses[i] == CTRL) continue;
      csr_write_register(addresses[i], $urandom | 32'h8000_0003);
      csr_check(addresses[i]);
    end
    foreach (addresses[i]) csr_check(addresses[i]);
  endtask

  task automatic test_states();
    logic [43:0] pc;
    logic [255:0] mask_a;
    int seen_a = 0;
    pulse_resets(1, 1);
    wait_clk(4);
    test_registers();
    write_bases();
    sb.hdr_base_reg = sb.hdr_base;
    sb.data_base_reg = sb.data_base;
    csr_check(HDR_BASE_LO);
    csr_check(DATA_BASE_HI);
    power_up();

    // launch outcomes
    for (int w = 0; w < 4; w++) do_op(sb.make_request(OP_LAUNCH, w, 0, 256, $urandom), ST_OK);
    do_op(sb.make_request(OP_LAUNCH, 4, 0, 1, '1), ST_NO_SPACE);
    do_op(sb.make_request(OP_LAUNCH, 0, 1, 16, '1), ST_BAD_STATE);
    do_op(sb.make_request(OP_END, 5), ST_BAD_STATE);
    do_op(sb.make_request(OP_RESTORE, 0), ST_BAD_STATE);
    do_op(sb.make_request(OP_RESTORE, 6), ST_BAD_STATE);
    do_op(sb.make_request(OP_SAVE, 6, 0, 256, '1, sb.random_pc()), ST_BAD_STATE);

    // SAVE twice, then END of the saved wave
    issue(sb.make_request(OP_SAVE, 0, 0, 256, '1, sb.random_pc(), $urandom));
    issue(sb.make_request(OP_SAVE, 0, 0, 256, '1, sb.random_pc(), $urandom));
    wait_idle();
    sb.expect_status(0, OP_SAVE, ST_BAD_STATE);
    do_op(sb.make_request(OP_END, 0), ST_OK);

    // END during SAVE waits and frees nothing
    issue(sb.make_request(OP_SAVE, 1, 0, 256, '1, sb.random_pc(), $urandom));
    issue(sb.make_request(OP_END, 1));
    wait_idle();
    sb.expect_status(1, OP_END, ST_OK);
    do_op(sb.make_request(OP_RESTORE, 1), ST_BAD_STATE);

    // RESTORE into a full SIMD
    do_op(sb.make_request(OP_SAVE, 2, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
    for (int w = 7; w < 10; w++) do_op(sb.make_request(OP_LAUNCH, w, 0, 256, $urandom), ST_OK);
    do_op(sb.make_request(OP_RESTORE, 2), ST_NO_SPACE);
    do_op(sb.make_request(OP_LAUNCH, 4, 0, 1, '1), ST_NO_SPACE);
    do_op(sb.make_request(OP_END, 7), ST_OK);
    do_op(sb.make_request(OP_RESTORE, 2), ST_OK);
    end_all_waves();

    // LAUNCH then SAVE of one wave on consecutive edges
    issue(sb.make_request(OP_LAUNCH, 10, 1, 40, $urandom));
    issue(sb.make_request(OP_SAVE, 10, 0, 256, '1, sb.random_pc(), $urandom));
    wait_idle();
    sb.expect_status(10, OP_SAVE, ST_OK);
    do_op(sb.make_request(OP_RESTORE, 10), ST_OK);
    issue(sb.make_request(OP_LAUNCH, 11, 2, 200, '1));
    issue(sb.make_request(OP_LAUNCH, 12, 3, 17, $urandom));
    issue(sb.make_request(OP_SAVE, 11, 0, 256, '1, sb.random_pc(), $urandom));
    issue(sb.make_request(OP_SAVE, 12, 0, 256, '1, sb.random_pc(), $urandom));
    issue(sb.make_request(OP_END, 11));
    issue(sb.make_request(OP_RESTORE, 12));
    wait_idle();
    sb.expect_status(11, OP_END, ST_OK);
    sb.expect_status(12, OP_RESTORE, ST_OK);

    // END then LAUNCH on consecutive edges reuses the segments
    issue(sb.make_request(OP_END, 12));
    issue(sb.make_request(OP_LAUNCH, 12, 3, 256, '1));
    issue(sb.make_request(OP_LAUNCH, 13, 3, 256, '1));
    issue(sb.make_request(OP_LAUNCH, 14, 3, 256, '1));
    issue(sb.make_request(OP_LAUNCH, 15, 3, 256, '1));
    issue(sb.make_request(OP_LAUNCH, 16, 3, 1, '1));
    wait_idle();
    sb.expect_status(15, OP_LAUNCH, ST_OK);
    sb.expect_status(16, OP_LAUNCH, ST_NO_SPACE);
    end_all_waves();

    // four SAVEs on consecutive edges, on four SIMDs and then on one
    for (int w = 20; w < 24; w++) issue(sb.make_request(OP_LAUNCH, w, w - 20, 16 * (w - 19) + 3, sb.random_lanes()));
    for (int w = 24; w < 28; w++) issue(sb.make_request(OP_LAUNCH, w, 2, 64, sb.random_lanes()));
    wait_idle();
    for (int w = 20; w < 24; w++) issue(sb.make_request(OP_SAVE, w, 0, 256, '1, sb.random_pc(), $urandom));
    wait_idle();
    for (int w = 24; w < 28; w++) issue(sb.make_request(OP_SAVE, w, 0, 256, '1, sb.random_pc(), $urandom));
    wait_idle();
    for (int w = 20; w < 28; w++) sb.expect_status(w, OP_SAVE, ST_OK);
    for (int w = 20; w < 28; w++) issue(sb.make_request(OP_RESTORE, w));
    wait_idle();
    for (int w = 20; w < 28; w++) sb.expect_status(w, OP_RESTORE, ST_OK);
    end_all_waves();

    // table commits during lookups: every save sees one whole entry
    pc = sb.random_pc();
    mask_a = {128{2'b01}};
    commit_entry(pc, mask_a);
    for (int w = 40; w < 44; w++) issue(sb.make_request(OP_LAUNCH, w, w - 40, 256, 32'(1) << (w - 40)));
    wait_idle();
    table_stop = 0;
    fork
      begin
        for (int i = 0; i < 16; i++) begin
          logic [255:0] mask = (i % 2 == 0) ? ~mask_a : mask_a;
          logic [43:0] commit_pc = (i % 5 == 4) ? {pc[43:11] ^ 33'h1, pc[10:0]} : pc;
          commit_entry(commit_pc, mask, (i % 7) != 6);
        end
        table_stop = 1;
      end
      begin
        while (!table_stop) begin
          for (int w = 40; w < 44; w++) issue(sb.make_request(OP_SAVE, w, 0, 256, '1, pc, $urandom));
          wait_idle();
          for (int w = 40; w < 44; w++) if (model.live_of[w] == mask_a) seen_a++;
          for (int w = 40; w < 44; w++) issue(sb.make_request(OP_RESTORE, w));
          wait_idle();
        end
      end
    join
    $display("states: %0d saves saw the first mask during commits", seen_a);
    end_all_waves();
    sparse_masks();
    dense_lanes();
    test_pipeline_cases();
    check_free_lists();
  endtask

  function automatic logic [255:0] window_mask(int window);
    return 256'(32'hffff_ffff) << (32 * window);
  endfunction

  // Table hits whose live registers start in a high window, on every SIMD.
  // The last SAVE keeps no allocated register, so its RESTORE has nothing to
  // write and must still complete.
  task automatic sparse_masks();
    logic [43:0] pc = sb.random_pc();
    logic [255:0] masks [$];
    for (int w = 1; w < 8; w++) masks.push_back(window_mask(w));
    masks.push_back(window_mask(4) | window_mask(6));
    masks.push_back(window_mask(5) | window_mask(7));
    masks.push_back(window_mask(2) | window_mask(5));
    masks.push_back(sb.random_mask(50) & {{128{1'b1}}, 128'b0});
    masks.push_back(sb.random_mask(50) & {{64{1'b1}}, 192'b0});
    masks.push_back({{224{1'b1}}, 32'b0});
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_LAUNCH, 44 + s, s, 256, some_lanes()));
    wait_idle();
    foreach (masks[i]) begin
      commit_entry(pc, masks[i]);
      wait_clk(10);
      for (int s = 0; s < 4; s++) issue(sb.make_request(OP_SAVE, 44 + s, 0, 256, '1, pc, $urandom));
      wait_idle();
      for (int s = 0; s < 4; s++) begin
        sb.expect_status(44 + s, OP_SAVE, ST_OK);
        if (model.live_of[44 + s] != masks[i]) sb.fail($sformatf("SAVE of wave %0d did not use the sparse entry %0d", 44 + s, i));
      end
      for (int s = 0; s < 4; s++) issue(sb.make_request(OP_RESTORE, 44 + s));
      wait_idle();
      for (int s = 0; s < 4; s++) sb.expect_status(44 + s, OP_RESTORE, ST_OK);
    end

    // empty live mask
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_END, 44 + s));
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_LAUNCH, 44 + s, s, 32, some_lanes()));
    wait_idle();
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_SAVE, 44 + s, 0, 256, '1, pc, $urandom));
    wait_idle();
    for (int s = 0; s < 4; s++) begin
      sb.expect_status(44 + s, OP_SAVE, ST_OK);
      if (model.live_of[44 + s] != '0) sb.fail($sformatf("SAVE of wave %0d kept a register outside the entry", 44 + s));
    end
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_RESTORE, 44 + s));
    wait_idle();
    for (int s = 0; s < 4; s++) sb.expect_status(44 + s, OP_RESTORE, ST_OK);
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_END, 44 + s));
    wait_idle();
  endtask

  // Lane masks with a few lanes missing put each register at every word
  // offset of the stream.
  function automatic logic [31:0] lanes_of_count(int count);
    logic [31:0] lanes = '1;
    while ($countones(lanes) > count) lanes[$urandom_range(31)] = 1'b0;
    return lanes;
  endfunction

  task automatic dense_lanes();
    int counts [$] = '{31, 30, 29, 27, 25, 23, 21, 19, 17};
    foreach (counts[i]) begin
      for (int s = 0; s < 4; s++) issue(sb.make_request(OP_LAUNCH, 44 + s, s, 256, lanes_of_count(counts[i])));
      wait_idle();
      for (int s = 0; s < 4; s++) issue(sb.make_request(OP_SAVE, 44 + s, 0, 256, '1, sb.random_pc(), $urandom));
      wait_idle();
      for (int s = 0; s < 4; s++) issue(sb.make_request(OP_RESTORE, 44 + s));
      wait_idle();
      for (int s = 0; s < 4; s++) begin
        sb.expect_status(44 + s, OP_RESTORE, ST_OK);
        issue(sb.make_request(OP_END, 44 + s));
      end
      wait_idle();
    end
  endtask

  task automatic test_pipeline_cases();
    longint span;

    // two LAUNCHes, then four SAVEs, on consecutive edges
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_LAUNCH, 28 + s, s, 32, sb.random_lanes()));
    wait_idle();
    issue(sb.make_request(OP_LAUNCH, 32, 0, 16, '1));
    issue(sb.make_request(OP_LAUNCH, 33, 1, 16, '1));
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_SAVE, 28 + s, 0, 256, '1, sb.random_pc(), $urandom));
    wait_transfers();
    span = sb.transfer_cycle[31] - sb.transfer_cycle[32] + 1;
    $display("states: LAUNCH, LAUNCH and four SAVEs transferred in %0d edges", span);
    if (span < 7) sb.fail($sformatf("six requests after two LAUNCHes transferred in %0d edges, no ready-low cycle", span));
    wait_idle();
    for (int s = 0; s < 4; s++) sb.expect_status(28 + s, OP_SAVE, ST_OK);

    // LAUNCH, LAUNCH, SAVE, SAVE of the same two waves
    issue(sb.make_request(OP_LAUNCH, 34, 2, 40, sb.random_lanes()));
    issue(sb.make_request(OP_LAUNCH, 35, 3, 90, sb.random_lanes()));
    issue(sb.make_request(OP_SAVE, 34, 0, 256, '1, sb.random_pc(), $urandom));
    issue(sb.make_request(OP_SAVE, 35, 0, 256, '1, sb.random_pc(), $urandom));
    wait_idle();
    sb.expect_status(34, OP_SAVE, ST_OK);
    sb.expect_status(35, OP_SAVE, ST_OK);

    // END, LAUNCH and SAVE of one wave on consecutive edges
    do_op(sb.make_request(OP_LAUNCH, 36, 0, 48, sb.random_lanes()), ST_OK);
    issue(sb.make_request(OP_END, 36));
    issue(sb.make_request(OP_LAUNCH, 36, 1, 100, sb.random_lanes()));
    issue(sb.make_request(OP_SAVE, 36, 0, 256, '1, sb.random_pc(), $urandom));
    wait_idle();
    sb.expect_status(36, OP_SAVE, ST_OK);
    do_op(sb.make_request(OP_RESTORE, 36), ST_OK);
    end_all_waves();

    // RESTORE and LAUNCH of one SIMD on consecutive edges, 16 segments free
    do_op(sb.make_request(OP_LAUNCH, 37, 1, 256, sb.random_lanes()), ST_OK);
    do_op(sb.make_request(OP_SAVE, 37, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
    for (int w = 38; w < 41; w++) do_op(sb.make_request(OP_LAUNCH, w, 1, 256, '1), ST_OK);
    issue(sb.make_request(OP_RESTORE, 37));
    issue(sb.make_request(OP_LAUNCH, 41, 1, 1, '1));
    wait_idle();
    sb.expect_status(37, OP_RESTORE, ST_OK);
    sb.expect_status(41, OP_LAUNCH, ST_NO_SPACE);
    do_op(sb.make_request(OP_SAVE, 37, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
    issue(sb.make_request(OP_LAUNCH, 41, 1, 1, '1));
    issue(sb.make_request(OP_RESTORE, 37));
    wait_idle();
    sb.expect_status(41, OP_LAUNCH, ST_OK);
    sb.expect_status(37, OP_RESTORE, ST_NO_SPACE);
    end_all_waves();
  endtask

  // SIMD WAIT
  task automatic test_simd_wait();
    bring_up();
    do_op(sb.make_request(OP_LAUNCH, 0, 1, 256, '1), ST_OK);
    do_op(sb.make_request(OP_LAUNCH, 1, 1, 64, sb.random_lanes()), ST_OK);
    do_op(sb.make_request(OP_LAUNCH, 2, 1, 32, sb.random_lanes()), ST_OK);
    do_op(sb.make_request(OP_LAUNCH, 3, 1, 16, sb.random_lanes()), ST_OK);
    do_op(sb.make_request(OP_SAVE, 2, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);

    // SAVE of a running wave behind a SAVE of its SIMD
    issue(sb.make_request(OP_SAVE, 0, 0, 256, '1, sb.random_pc(), $urandom));
    issue(sb.make_request(OP_SAVE, 1, 0, 256, '1, sb.random_pc(), $urandom));
    wait_idle();
    sb.expect_status(1, OP_SAVE, ST_OK);

    // RESTORE behind a RESTORE of its SIMD
    issue(sb.make_request(OP_RESTORE, 0));
    issue(sb.make_request(OP_RESTORE, 1));
    wait_idle();
    sb.expect_status(1, OP_RESTORE, ST_OK);

    // BAD_STATE outcomes wait as well: RESTORE of a running wave, SAVE of a saved one
    issue(sb.make_request(OP_SAVE, 0, 0, 256, '1, sb.random_pc(), $urandom));
    issue(sb.make_request(OP_RESTORE, 1));
    wait_idle();
    sb.expect_status(1, OP_RESTORE, ST_BAD_STATE);
    issue(sb.make_request(OP_SAVE, 1, 0, 256, '1, sb.random_pc(), $urandom));
    issue(sb.make_request(OP_SAVE, 0, 0, 256, '1, sb.random_pc(), $urandom));
    wait_idle();
    sb.expect_status(0, OP_SAVE, ST_BAD_STATE);

    // with isolation requested
    do_op(sb.make_request(OP_RESTORE, 0), ST_OK);
    issue(sb.make_request(OP_SAVE, 0, 0, 256, '1, sb.random_pc(), $urandom));
    wait_transfers();
    set_isolation(1);
    issue(sb.make_request(OP_SAVE, 3, 0, 256, '1, sb.random_pc(), $urandom));
    issue(sb.make_request(OP_RESTORE, 2));
    wait_idle();
    sb.expect_status(0, OP_SAVE, ST_OK);
    sb.expect_status(3, OP_SAVE, ST_ISOLATED);
    sb.expect_status(2, OP_RESTORE, ST_ISOLATED);
    power_up();
    end_all_waves();
    check_free_lists();
  endtask

  // L2 ERRORS
  task automatic test_errors();
    bring_up();
    image.r_interleave = 1;
    issue(sb.make_request(OP_LAUNCH, 0, 0, 256, '1));
    issue(sb.make_request(OP_LAUNCH, 1, 1, 100, some_lanes()));
    issue(sb.make_request(OP_LAUNCH, 2, 2, 64, $urandom));
    wait_idle();

    // B error on one data burst: segments kept, wave running
    image.b_error_address.push_back(sb.burst_address(0, 3));
    do_op(sb.make_request(OP_SAVE, 0, 0, 256, '1, sb.random_pc(), $urandom), ST_ERROR);
    for (int w = 8; w < 11; w++) do_op(sb.make_request(OP_LAUNCH, w, 0, 256, '1), ST_OK);
    do_op(sb.make_request(OP_LAUNCH, 11, 0, 1, '1), ST_NO_SPACE);
    for (int w = 8; w < 11; w++) do_op(sb.make_request(OP_END, w), ST_OK);
    do_op(sb.make_request(OP_SAVE, 0, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);

    // B error on the header burst
    image.b_error_address.push_back(longint'(sb.header_beat_address(2)) * 128);
    do_op(sb.make_request(OP_SAVE, 2, 0, 256, '1, sb.random_pc(), $urandom), ST_ERROR);
    do_op(sb.make_request(OP_SAVE, 2, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);

    // R error on the header: segments returned at once, no late row write
    image.r_error_address.push_back(longint'(sb.header_beat_address(0)) * 128);
    image.r_error_beat.push_back(0);
    do_op(sb.make_request(OP_RESTORE, 0), ST_ERROR);
    for (int w = 8; w < 12; w++) issue(sb.make_request(OP_LAUNCH, w, 0, 256, '1));
    wait_idle();
    for (int w = 8; w < 12; w++) sb.expect_status(w, OP_LAUNCH, ST_OK);
    wait_clk(300);
    for (int w = 8; w < 12; w++) issue(sb.make_request(OP_END, w));
    wait_idle();
    do_op(sb.make_request(OP_RESTORE, 0), ST_OK);

    // R error on a data beat
    do_op(sb.make_request(OP_SAVE, 0, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
    image.r_error_address.push_back(sb.burst_address(0, 5));
    image.r_error_beat.push_back(17);
    do_op(sb.make_request(OP_RESTORE, 0), ST_ERROR);
    for (int w = 8; w < 12; w++) issue(sb.make_request(OP_LAUNCH, w, 0, 256, '1));
    wait_idle();
    wait_clk(300);
    for (int w = 8; w < 12; w++) issue(sb.make_request(OP_END, w));
    wait_idle();
    do_op(sb.make_request(OP_RESTORE, 0), ST_OK);

    // R error on the last beat of the last burst
    do_op(sb.make_request(OP_SAVE, 0, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
    image.r_error_address.push_back(sb.burst_address(0, 7));
    image.r_error_beat.push_back(31);
    do_op(sb.make_request(OP_RESTORE, 0), ST_ERROR);
    do_op(sb.make_request(OP_RESTORE, 0), ST_OK);

    // header checks: beat count, lane mask, live bit beyond the allocation
    do_op(sb.make_request(OP_SAVE, 1, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
    for (int c = 0; c < 3; c++) begin
      logic [1023:0] header = image.peek(sb.header_beat_address(1));
      logic [1023:0] bad = header;
      case (c)
        0: bad[408:400] = bad[408:400] + 9'd1;
        1: bad[319:288] = ~bad[319:288];
        default: bad[200] = 1'b1;
      endcase
      image.poke(sb.header_beat_address(1), bad);
      do_op(sb.make_request(OP_RESTORE, 1), ST_ERROR);
      image.poke(sb.header_beat_address(1), header);
    end
    do_op(sb.make_request(OP_RESTORE, 1), ST_OK);

    // an error restore never holds back another SIMD
    do_op(sb.make_request(OP_SAVE, 1, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
    image.r_error_address.push_back(sb.burst_address(1, 0));
    image.r_error_beat.push_back(0);
    issue(sb.make_request(OP_RESTORE, 1));
    issue(sb.make_request(OP_SAVE, 0, 0, 256, '1, sb.random_pc(), $urandom));
    wait_idle();
    sb.expect_status(1, OP_RESTORE, ST_ERROR);
    sb.expect_status(0, OP_SAVE, ST_OK);
    do_op(sb.make_request(OP_RESTORE, 1), ST_OK);
    credit_rounds();
    end_all_waves();
    check_free_lists();
  endtask

  // Full restores of SIMDs 0 and 2 with R beats back to back. Every staging
  // row must come back as a credit. With one row lost per half, the SIMD would
  // have too few credits for a 32-beat burst after 24 restores.
  task automatic credit_rounds();
    bit interleave = image.r_interleave;
    image.r_interleave = 0;
    for (int s = 0; s < 4; s += 2) issue(sb.make_request(OP_LAUNCH, 24 + s, s, 256, '1));
    wait_idle();
    for (int round = 0; round < 28; round++) begin
      for (int s = 0; s < 4; s += 2) issue(sb.make_request(OP_SAVE, 24 + s, 0, 256, '1, sb.random_pc(), $urandom));
      wait_idle();
      for (int s = 0; s < 4; s += 2) issue(sb.make_request(OP_RESTORE, 24 + s));
      wait_idle();
      for (int s = 0; s < 4; s += 2) sb.expect_status(24 + s, OP_RESTORE, ST_OK);
    end
    for (int s = 0; s < 4; s += 2) issue(sb.make_request(OP_END, 24 + s));
    wait_idle();
    image.r_interleave = interleave;
  endtask

  // RESETS
  // The flags change at falling edges, away from the rising edges that read
  // them and from the drives that follow those edges.
  task automatic scramble_inputs(int cycles);
    @(negedge clk);
    scramble = 1;
    image.scramble_l2 = 1;
    image.scramble_rows = 1;
    @(negedge reg_clk);
    scramble_csr = 1;
    wait_clk(cycles);

    @(negedge clk);
    hold_checks = 1;
    image.checking = 0;
    scramble = 0;
    image.scramble_l2 = 0;
    image.scramble_rows = 0;
    presenting = 0;
    disp_req_valid = 1'b0;
    @(negedge reg_clk);
    scramble_csr = 0;
    csr_req = 1'b0;
  endtask

  // Waits until the clk domain is settled after rst_n with ISO_REQ clear.
  task automatic settle_after_rst();
    wait_clk(RST_CYCLES);
    if (!sb.ctrl_iso) model.launch_isolated = NO;
    wait_iso_done(0);
    if (!sb.ctrl_iso) model.save_isolated = NO;
  endtask

  task automatic round_trip(int first_wave, int registers);
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_LAUNCH, first_wave + s, s, registers, sb.random_lanes()));
    wait_idle();
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_SAVE, first_wave + s, 0, 256, '1, sb.random_pc(), $urandom));
    wait_idle();
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_RESTORE, first_wave + s));
    wait_idle();
    for (int s = 0; s < 4; s++) sb.expect_status(first_wave + s, OP_RESTORE, ST_OK);
  endtask

  // Measures one commit in reg_clk edges from the request to the acknowledge falling.
  int commit_edges;

  task automatic timed_commit(logic [43:0] pc);
    int start;
    for (int i = 0; i < 8; i++) csr_write_register(TABLE_MASK0 + 8'(i), $urandom);
    csr_write_register(TABLE_PC_LO, pc[31:0]);
    csr_write_register(TABLE_PC_HI, {20'b0, pc[43:32]});
    start = reg_rise_edges;
    csr_write_register(TABLE_COMMIT, 32'h1);
    commit_edges = reg_rise_edges - start;
  endtask

  // After reg_rst_n alone: isolate with no wave running, then power up again.
  task automatic recover_reg_reset();
    model.launch_isolated = YES;
    model.save_isolated = YES;
    wait_iso_done(1);
    power_up();
  endtask

  // reg_rst_n during four full saves: they keep their addresses
  task automatic reg_reset_during_saves();
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_LAUNCH, 16 + s, s, 256, sb.random_lanes()));
    wait_idle();
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_SAVE, 16 + s, 0, 256, '1, sb.random_pc(), $urandom));
    wait_clk(120);
    pulse_resets(0, 1);
    wait_idle();
    for (int s = 0; s < 4; s++) sb.expect_status(16 + s, OP_SAVE, ST_OK);
    recover_reg_reset();
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_RESTORE, 16 + s));
    wait_idle();
    for (int s = 0; s < 4; s++) sb.expect_status(16 + s, OP_RESTORE, ST_OK);
    end_all_waves();
  endtask

  // reg_rst_n at each reg_clk edge of a base write: the engine keeps the old
  // base or takes the new one, whole
  task automatic base_write_cuts();
    int edges;
    int start;
    sb.data_base = 48'h0000_4000_0000;
    write_bases();
    sb.hdr_base_reg = sb.hdr_base;
    sb.data_base_reg = sb.data_base;
    start = reg_rise_edges;
    csr_write_register(HDR_BASE_LO, sb.hdr_base[31:0]);
    edges = reg_rise_edges - start;
    $display("resets: a base write takes %0d reg_clk edges", edges);
    for (int k = 0; k <= 2 * (edges + 2); k++) begin
      bit data = k % 2;
      int cut = k / 2;
      int written = sb.writes_done;
      logic [47:0] next = data ? sb.data_base ^ 48'h0000_1000_0000 : sb.hdr_base ^ 48'h0000_0010_0000;
      if (data) begin
        sb.data_base_new = next;
        sb.data_base_open = 1;
      end else begin
        sb.hdr_base_new = next;
        sb.hdr_base_open = 1;
      end
      fork
        csr_write_register(data ? DATA_BASE_LO : HDR_BASE_LO, next[31:0]);
        begin
          repeat (cut + 1) @(posedge reg_clk);
          pulse_resets(0, 1);
        end
      join
      if (sb.writes_done != written) begin
        if (data) sb.data_base = next;
        else sb.hdr_base = next;
        sb.data_base_open = 0;
        sb.hdr_base_open = 0;
      end
      $display("resets: reg_rst_n at reg_clk edge %0d of a %s write, %s", cut + 1,
               data ? "DATA_BASE_LO" : "HDR_BASE_LO", sb.writes_done != written ? "acknowledged" : "abandoned");
      recover_reg_reset();
      do_op(sb.make_request(OP_LAUNCH, 62, k % 4, 24, some_lanes()), ST_OK);
      do_op(sb.make_request(OP_SAVE, 62, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
      sb.data_base_open = 0;
      sb.hdr_base_open = 0;
      do_op(sb.make_request(OP_RESTORE, 62), ST_OK);
      do_op(sb.make_request(OP_END, 62), ST_OK);
    end
  endtask

  // reg_rst_n at each reg_clk edge of a commit: a SAVE then sees the old
  // entry or the new one, whole
  task automatic commit_cuts();
    logic [43:0] pc = sb.random_pc();
    logic [255:0] mask_a = sb.random_mask(50);
    logic [255:0] mask_b = ~mask_a;
    int edges;
    commit_entry(pc, mask_a);
    timed_commit(pc);
    edges = commit_edges;
    commit_entry(pc, mask_a);
    for (int k = 0; k <= edges + 1; k++) begin
      logic [255:0] mask = (model.entry[int'(pc[10:2])].mask == mask_a) ? mask_b : mask_a;
      for (int i = 0; i < 8; i++) csr_write_register(TABLE_MASK0 + 8'(i), mask[32 * i +: 32]);
      csr_write_register(TABLE_PC_LO, pc[31:0]);
      csr_write_register(TABLE_PC_HI, {20'b0, pc[43:32]});
      fork
        csr_write_register(TABLE_COMMIT, 32'h1);
        begin
          repeat (k + 1) @(posedge reg_clk);
          pulse_resets(0, 1);
        end
      join
      recover_reg_reset();
      do_op(sb.make_request(OP_LAUNCH, 62, k % 4, 256, 32'h1 << (k % 32)), ST_OK);
      do_op(sb.make_request(OP_SAVE, 62, 0, 256, '1, pc, $urandom), ST_OK);
      if (model.live_of[62] != mask_a && model.live_of[62] != mask_b)
        sb.fail($sformatf("commit cut at reg_clk edge %0d: SAVE used a mix of two entries", k));
      do_op(sb.make_request(OP_RESTORE, 62), ST_OK);
      do_op(sb.make_request(OP_END, 62), ST_OK);
    end
  endtask

  task automatic test_resets();
    logic [43:0] pc = sb.random_pc();
    logic [31:0] data;
    int answered [64];

    // both resets from a scrambled start
    scramble_inputs(80);
    pulse_resets(1, 1);
    wait_clk(2);
    write_bases();
    sb.hdr_base_reg = sb.hdr_base;
    sb.data_base_reg = sb.data_base;
    power_up();
    round_trip(0, 48);
    end_all_waves();

    // rst_n alone in mid-save: the two queued requests are abandoned, the
    // one still offered is taken after the reset
    commit_entry(pc, sb.random_mask(30));
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_LAUNCH, s, s, 256, '1));
    wait_idle();
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_SAVE, s, 0, 256, '1, sb.random_pc(), $urandom));
    wait_clk(250);
    issue(sb.make_request(OP_END, 0));
    issue(sb.make_request(OP_SAVE, 1, 0, 256, '1, pc, $urandom));
    issue(sb.make_request(OP_LAUNCH, 9, 2, 16, '1));
    wait_queue_full();
    answered[0] = sb.answers[0];
    answered[1] = sb.answers[1];
    answered[9] = sb.answers[9];
    wait_clk(3);
    pulse_resets(1, 0);
    wait_idle();
    if (sb.answers[0] != answered[0] || sb.answers[1] != answered[1])
      sb.fail("a request queued when rst_n fell was answered after it");
    if (sb.answers[9] != answered[9] + 1) sb.fail("LAUNCH wave 9, offered across rst_n, was not answered once");
    settle_after_rst();
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_LAUNCH, s, s, 256, '1));
    wait_idle();
    // every SAVE misses after rst_n
    issue(sb.make_request(OP_SAVE, 1, 0, 256, '1, pc, $urandom));
    wait_idle();
    if (model.live_of[1] != '1) sb.fail("SAVE after rst_n hit a table entry");
    issue(sb.make_request(OP_RESTORE, 1));
    wait_idle();

    // rst_n alone in mid-restore; the queued RESTORE is abandoned
    issue(sb.make_request(OP_SAVE, 0, 0, 256, '1, sb.random_pc(), $urandom));
    issue(sb.make_request(OP_SAVE, 2, 0, 256, '1, sb.random_pc(), $urandom));
    wait_idle();
    issue(sb.make_request(OP_RESTORE, 0));
    issue(sb.make_request(OP_RESTORE, 1));
    issue(sb.make_request(OP_RESTORE, 2));
    wait_clk(200);
    issue(sb.make_request(OP_RESTORE, 0));
    wait_transfers();
    answered[0] = sb.answers[0];
    wait_clk(3);
    pulse_resets(1, 0);
    wait_idle();
    if (sb.answers[0] != answered[0]) sb.fail("RESTORE wave 0, queued when rst_n fell, was answered after it");
    settle_after_rst();
    round_trip(4, 256);

    // reg_rst_n alone in mid register-port transfer
    fork
      commit_entry(sb.random_pc(), sb.random_mask(50));
      begin
        repeat (12) @(posedge reg_clk);
        pulse_resets(0, 1);
      end
    join
    csr_check(CTRL);
    wait_clk(8);
    model.launch_isolated = YES;
    model.save_isolated = YES;
    csr_check(HDR_BASE_LO);
    csr_check(DATA_BASE_LO);
    csr_check(TABLE_MASK0);
    csr_check(TABLE_PC_LO);
    do_op(sb.make_request(OP_SAVE, 4, 0, 256, '1, sb.random_pc(), $urandom), ST_ISOLATED);
    do_op(sb.make_request(OP_LAUNCH, 30, 0, 16, '1), ST_ISOLATED);
    repeat (5) begin
      read_status(data);
      if (data[0] !== 1'b0) sb.fail("STATUS.ISO_DONE set while waves run");
    end
    write_bases();
    sb.hdr_base_reg = sb.hdr_base;
    sb.data_base_reg = sb.data_base;
    power_up();
    for (int s = 0; s < 4; s++) do_op(sb.make_request(OP_SAVE, 4 + s, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
    for (int s = 0; s < 4; s++) do_op(sb.make_request(OP_RESTORE, 4 + s), ST_OK);
    end_all_waves();

    reg_reset_during_saves();
    commit_cuts();

    // both resets at every edge of a commit that crosses into clk
    timed_commit(sb.random_pc());
    $display("resets: a commit takes %0d reg_clk edges", commit_edges);
    for (int k = 0; k <= commit_edges + 1; k++) begin
      logic [43:0] commit_pc = sb.random_pc();
      for (int i = 0; i < 8; i++) csr_write_register(TABLE_MASK0 + 8'(i), $urandom);
      csr_write_register(TABLE_PC_LO, commit_pc[31:0]);
      csr_write_register(TABLE_PC_HI, {20'b0, commit_pc[43:32]});
      issue(sb.make_request(OP_END, 60));
      fork
        csr_write_register(TABLE_COMMIT, 32'h1);
        begin
          repeat (k + 1) @(posedge reg_clk);
          pulse_resets(1, 1);
          #0.01 for (int i = 0; i < 512; i++) model.has_alternative[i] = 0;
        end
      join
      csr_check(CTRL);
      wait_idle();
      sb.expect_status(60, OP_END, ST_BAD_STATE);
      write_bases();
      sb.hdr_base_reg = sb.hdr_base;
      sb.data_base_reg = sb.data_base;
      power_up();
      do_op(sb.make_request(OP_LAUNCH, 61, k % 4, 20, '1), ST_OK);
      do_op(sb.make_request(OP_SAVE, 61, 0, 256, '1, commit_pc, $urandom), ST_OK);
      if (model.live_of[61] != allocated_mask(20)) sb.fail($sformatf("commit abandoned at edge %0d took effect", k));
      do_op(sb.make_request(OP_END, 61), ST_OK);
    end
    check_free_lists();
  endtask

  // ISOLATION AND POWER SEQUENCE
  task automatic test_isolation();
    logic [31:0] data;
    bring_up();
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_LAUNCH, s, s, 256, '1));
    issue(sb.make_request(OP_LAUNCH, 8, 1, 20, sb.random_lanes()));
    wait_idle();

    // request isolation during a four-slice save
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_SAVE, s, 0, 256, '1, sb.random_pc(), $urandom));
    wait_clk(60);
    set_isolation(1);
    issue(sb.make_request(OP_SAVE, 8, 0, 256, '1, sb.random_pc(), $urandom));
    issue(sb.make_request(OP_LAUNCH, 9, 2, 16, '1));
    issue(sb.make_request(OP_RESTORE, 0));
    issue(sb.make_request(OP_END, 40));
    wait_idle();
    for (int s = 1; s < 4; s++) sb.expect_status(s, OP_SAVE, ST_OK);
    sb.expect_status(8, OP_SAVE, ST_ISOLATED);
    sb.expect_status(9, OP_LAUNCH, ST_ISOLATED);
    sb.expect_status(0, OP_RESTORE, ST_ISOLATED);
    sb.expect_status(40, OP_END, ST_BAD_STATE);

    // wave 8 still runs, so the engine must not isolate
    repeat (8) begin
      read_status(data);
      if (data[0] !== 1'b0) sb.fail("STATUS.ISO_DONE set while wave 8 runs");
    end
    set_isolation(0);
    wait_iso_done(0);
    model.save_isolated = NO;
    do_op(sb.make_request(OP_SAVE, 8, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
    set_isolation(1);
    wait_iso_done(1);

    // isolated: clamps hold every register-file output at 0
    image.scramble_rows = 1;
    do_op(sb.make_request(OP_SAVE, 8, 0, 256, '1, sb.random_pc(), $urandom), ST_ISOLATED);
    do_op(sb.make_request(OP_RESTORE, 2), ST_ISOLATED);
    do_op(sb.make_request(OP_LAUNCH, 9, 3, 16, '1), ST_ISOLATED);
    do_op(sb.make_request(OP_END, 41), ST_BAD_STATE);
    wait_clk(300);
    read_status(data);
    if (data[0] !== 1'b1) sb.fail("STATUS.ISO_DONE fell while isolation is requested");
    image.scramble_rows = 0;

    // power-up: every saved register and exec mask comes back
    power_up();
    for (int s = 0; s < 4; s++) issue(sb.make_request(OP_RESTORE, s));
    issue(sb.make_request(OP_RESTORE, 8));
    wait_idle();
    for (int s = 0; s < 4; s++) sb.expect_status(s, OP_RESTORE, ST_OK);
    sb.expect_status(8, OP_RESTORE, ST_OK);
    end_all_waves();
    isolate_behind_restore();
    power_up_sweeps();
    check_free_lists();
  endtask

  // Isolation as soon as a full RESTORE ends. The slice still owes staging
  // credits when the clamps close, and only the slice reset gives them back.
  // Without it they are lost at every round, and the last restore waits for
  // a burst that is never asked for.
  task automatic isolate_behind_restore();
    for (int round = 0; round < 3; round++) begin
      do_op(sb.make_request(OP_LAUNCH, 11, 1, 256, '1), ST_OK);
      do_op(sb.make_request(OP_SAVE, 11, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
      sb.status_log.delete();
      issue(sb.make_request(OP_RESTORE, 11));
      wait_transfers();
      wait_clk(4);
      set_isolation(1);
      issue(sb.make_request(OP_END, 11));
      wait_idle();
      if (sb.status_log.size() != 2 || sb.status_log[0] != ST_OK || sb.status_log[1] != ST_OK)
        sb.fail($sformatf("RESTORE and END of wave 11 before isolation: %0d responses, not two OK",
                          sb.status_log.size()));
      wait_iso_done(1);
      power_up();
    end
    do_op(sb.make_request(OP_LAUNCH, 11, 1, 256, '1), ST_OK);
    do_op(sb.make_request(OP_SAVE, 11, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
    do_op(sb.make_request(OP_RESTORE, 11), ST_OK);
    do_op(sb.make_request(OP_END, 11), ST_OK);
  endtask

  // POWER-UP, A REQUEST ON EVERY EDGE
  task automatic wait_ctrl_request(bit acknowledged);
    do @(posedge clk);
    while (!(csr_req === 1'b1 && csr_write === 1'b1 && csr_addr == CTRL && (!acknowledged || csr_ack === 1'b1)));
  endtask

  task automatic isolate();
    set_isolation(1);
    wait_iso_done(1);
  endtask

  // Clears ISO_REQ and offers the requests from the edge the write starts.
  // Returns the clk cycle at which the write is acknowledged.
  task automatic power_up_with(request_t requests [$], int offset, output longint ack_cycle);
    sb.clamp_check = 0;
    model.launch_isolated = MAYBE;
    model.save_isolated = MAYBE;
    sb.transfer_log.delete();
    sb.status_log.delete();
    fork
      csr_write_register(CTRL, 32'h0);
      begin
        wait_ctrl_request(1);
        ack_cycle = sb.cycle;
      end
      begin
        wait_ctrl_request(offset >= 0);
        repeat (offset > 0 ? offset : 0) @(posedge clk);
        foreach (requests[i]) issue(requests[i]);
      end
    join
    wait_idle();
  endtask

  task automatic power_up_settle();
    wait_iso_done(0);
    model.launch_isolated = NO;
    model.save_isolated = NO;
  endtask

  task automatic power_up_sweeps();
    request_t requests [$];
    longint ack_cycle;
    int launch_edge = 9999;
    int save_edge = 9999;
    int first_ok = -1;
    logic [31:0] data;

    do_op(sb.make_request(OP_LAUNCH, 10, 2, 1, 32'h1), ST_OK);
    do_op(sb.make_request(OP_SAVE, 10, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
    isolate();

    // LAUNCH on every edge, STATUS read behind the first OK
    for (int i = 0; i < 50; i++) requests.push_back(sb.make_request(OP_LAUNCH, 12 + i, i % 4, 1, '1));
    power_up_with(requests, -1, ack_cycle);
    for (int i = 0; i < 50; i++) begin
      logic [2:0] status = sb.last_response[12 + i].status;
      if (status == ST_OK && first_ok < 0) first_ok = i;
      if (status != ST_OK && status != ST_ISOLATED) sb.fail($sformatf("power-up LAUNCH %0d answered %s", i, status_name(status)));
      if (first_ok >= 0 && status != ST_OK)
        sb.fail($sformatf("power-up LAUNCH %0d answered %s after LAUNCH %0d was answered OK", i, status_name(status), first_ok));
    end
    if (first_ok <= 0) sb.fail($sformatf("power-up: first LAUNCH answered OK is number %0d of the stream", first_ok));
    else launch_edge = int'(sb.transfer_log[first_ok] - ack_cycle);
    read_status(data);
    if (first_ok >= 0 && csr_req_cycle > sb.answer_cycle[12 + first_ok] + 40 && data[0] !== 1'b0)
      sb.fail("STATUS.ISO_DONE reads 1 while a wave launched at power-up runs");
    power_up_settle();
    for (int i = 0; i < 50; i++) if (model.state[12 + i] == RUNNING) issue(sb.make_request(OP_END, 12 + i));
    wait_idle();
    isolate();

    // SAVE of a saved wave on every edge: ISOLATED until the clamps open, then BAD_STATE
    requests.delete();
    for (int i = 0; i < 64; i++) requests.push_back(sb.make_request(OP_SAVE, 10, 0, 256, '1, sb.random_pc(), $urandom));
    power_up_with(requests, -1, ack_cycle);
    first_ok = -1;
    foreach (sb.status_log[i]) begin
      if (sb.status_log[i] == ST_BAD_STATE && first_ok < 0) first_ok = i;
      if (first_ok >= 0 && sb.status_log[i] != ST_BAD_STATE)
        sb.fail($sformatf("power-up SAVE %0d answered %s after the clamps opened", i, status_name(sb.status_log[i])));
    end
    if (first_ok <= 0) sb.fail($sformatf("power-up: first SAVE past the clamps is number %0d of the stream", first_ok));
    else save_edge = int'(sb.transfer_log[first_ok] - ack_cycle);
    $display("FIGURE power_up_launch_edge %0d", launch_edge);
    $display("FIGURE power_up_save_edge %0d", save_edge);
    if (save_edge - launch_edge < 14 || save_edge - launch_edge > 18)
      sb.fail($sformatf("power-up: SAVE accepted %0d edges after the first LAUNCH, expected 16", save_edge - launch_edge));
    power_up_settle();
    isolate();

    // RESTORE at each edge from the acknowledge
    for (int k = 0; k <= save_edge + 3 && k < 60; k++) begin
      logic [2:0] status;
      requests.delete();
      requests.push_back(sb.make_request(OP_RESTORE, 10));
      power_up_with(requests, k, ack_cycle);
      status = sb.last_response[10].status;
      if (status == ST_OK ? k < save_edge - 2 : (status != ST_ISOLATED || k > save_edge + 2))
        sb.fail($sformatf("power-up RESTORE %0d edges after the acknowledge answered %s, SAVEs passed from edge %0d",
                          k, status_name(status), save_edge));
      power_up_settle();
      if (status == ST_OK) do_op(sb.make_request(OP_SAVE, 10, 0, 256, '1, sb.random_pc(), $urandom), ST_OK);
      isolate();
    end
    power_up();
    do_op(sb.make_request(OP_END, 10), ST_OK);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "states": test_states();
      "errors": test_errors();
      "resets": test_resets();
      "isolation": test_isolation();
      "simd_wait": test_simd_wait();
      "bases": begin
        bring_up();
        base_write_cuts();
        check_free_lists();
      end
      default: sb.fail($sformatf("unknown test %s", name));
    endcase
    wait_idle();
    if (model.outstanding() != 0) sb.fail("responses still owed at the end");
  endtask

  // WATCHDOG AND VERDICT
  function automatic void verdict();
    sb.run_model_checks();
    sb.errors += image.errors;
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", sb.errors);
  endfunction

  initial begin
    for (int w = 0; w < 64; w++) begin
      sb.clear_logs(w);
      sb.least_bursts[w] = 1;
      sb.last_response[w] = '0;
    end
    void'($urandom(seed));
    sb.verbose = trace;

    // Both resets fall before the first edge, so that no flop starts unknown.
    #0.05;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(reg_period * REG_RST_CYCLES);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(reg_period);
    $display("wcse_tb: test %s, seed %0d, clk %0.4f ns", test_name, seed, clk_period);
    run_test(test_name);
    verdict();
    $finish;
  end

  initial begin
    #2;
    #(clk_period * 150000);
    sb.fail("watchdog: the test did not finish");
    verdict();
    $finish;
  end

endmodule
