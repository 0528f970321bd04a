// CLOCKS AND RESETS
localparam real CLK_HIGH = 0.333;
localparam real CLK_LOW = 0.3337;
localparam real REG_PERIOD = 5.0;
localparam int  RST_CYCLES = 8;
localparam int  REG_RST_CYCLES = 4;

logic clk = 1'b0;
logic reg_clk = 1'b0;
logic rst_n = 1'b1;
logic reg_rst_n = 1'b1;

initial begin
  forever begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end
end

initial begin
  #1.37;
  forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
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

// MODELS
wcse_test_l2 l2 (.*);

wcse_test_regfile rf0 (.clk, .rd_valid(rf0_rd_valid), .rd_addr(rf0_rd_addr), .rd_data(rf0_rd_data),
                       .wr_valid(rf0_wr_valid), .wr_addr(rf0_wr_addr), .wr_data(rf0_wr_data));
wcse_test_regfile rf1 (.clk, .rd_valid(rf1_rd_valid), .rd_addr(rf1_rd_addr), .rd_data(rf1_rd_data),
                       .wr_valid(rf1_wr_valid), .wr_addr(rf1_wr_addr), .wr_data(rf1_wr_data));
wcse_test_regfile rf2 (.clk, .rd_valid(rf2_rd_valid), .rd_addr(rf2_rd_addr), .rd_data(rf2_rd_data),
                       .wr_valid(rf2_wr_valid), .wr_addr(rf2_wr_addr), .wr_data(rf2_wr_data));
wcse_test_regfile rf3 (.clk, .rd_valid(rf3_rd_valid), .rd_addr(rf3_rd_addr), .rd_data(rf3_rd_data),
                       .wr_valid(rf3_wr_valid), .wr_addr(rf3_wr_addr), .wr_data(rf3_wr_data));

initial begin
  rf0.fill(32'h1111_0000);
  rf1.fill(32'h2222_0000);
  rf2.fill(32'h3333_0000);
  rf3.fill(32'h4444_0000);
end

// FAILURES
// Each distinct message is printed once, at its first time; the count of
// every failure is reported at the end.
string test_name = "test";
int    failures = 0;
bit    reported [string];

function automatic void fail(string message);
  failures++;
  if (!reported.exists(message) && reported.size() < 40) begin
    $error("%.3f ns: %s", $realtime, message);
    reported[message] = 1'b1;
  end
endfunction

// A broken design fails in every cycle, so the run stops at 500 failures.
always @(posedge clk) begin
  if (failures >= 500) finish_test(test_name);
end

task automatic finish_test(string name);
  if (failures + l2.errors != 0) begin
    $error("%s FAIL (%0d failures)", name, failures + l2.errors);
  end else begin
    $display("%s PASS", name);
  end
  $finish;
endtask

initial begin
  #200us;
  fail("time limit reached");
  finish_test(test_name);
end

// CONTROL OUTPUTS
// Valids and readies are checked in every cycle, and the fields that qualify
// a transfer in the cycles where their valid is high.
function automatic string unknown_controls();
  string names = "";
  logic [3:0] rd_valid = {rf3_rd_valid, rf2_rd_valid, rf1_rd_valid, rf0_rd_valid};
  logic [3:0] wr_valid = {rf3_wr_valid, rf2_wr_valid, rf1_wr_valid, rf0_wr_valid};
  logic [3:0][9:0] rd_addr = {rf3_rd_addr, rf2_rd_addr, rf1_rd_addr, rf0_rd_addr};
  logic [3:0][9:0] wr_addr = {rf3_wr_addr, rf2_wr_addr, rf1_wr_addr, rf0_wr_addr};

  if ($isunknown(disp_req_ready)) names = {names, " disp_req_ready"};
  if ($isunknown(disp_rsp_valid)) names = {names, " disp_rsp_valid"};
  if (disp_rsp_valid === 1'b1 && $isunknown({disp_rsp_op, disp_rsp_wave, disp_rsp_status}))
    names = {names, " disp_rsp_op/wave/status"};
  for (int s = 0; s < 4; s++) begin
    if ($isunknown(rd_valid[s])) names = {names, $sformatf(" rf%0d_rd_valid", s)};
    if ($isunknown(wr_valid[s])) names = {names, $sformatf(" rf%0d_wr_valid", s)};
    if (rd_valid[s] === 1'b1 && $isunknown(rd_addr[s])) names = {names, $sformatf(" rf%0d_rd_addr", s)};
    if (wr_valid[s] === 1'b1 && $isunknown(wr_addr[s])) names = {names, $sformatf(" rf%0d_wr_addr", s)};
  end
  if ($isunknown(l2_awvalid)) names = {names, " l2_awvalid"};
  if (l2_awvalid === 1'b1 && $isunknown({l2_awid, l2_awlen, l2_awsize, l2_awburst}))
    names = {names, " l2_aw fields"};
  if ($isunknown(l2_wvalid)) names = {names, " l2_wvalid"};
  if (l2_wvalid === 1'b1 && $isunknown(l2_wlast)) names = {names, " l2_wlast"};
  if ($isunknown(l2_bready)) names = {names, " l2_bready"};
  if ($isunknown(l2_arvalid)) names = {names, " l2_arvalid"};
  if (l2_arvalid === 1'b1 && $isunknown({l2_arid, l2_arlen, l2_arsize, l2_arburst}))
    names = {names, " l2_ar fields"};
  if ($isunknown(l2_rready)) names = {names, " l2_rready"};
  return names;
endfunction

// RESETS
// Both pins fall together, before the first clk edge or 0.2 ns after a
// later one, and each rises after its minimum low time.
task automatic apply_resets(bit again = 1'b0);
  if (again) @(posedge clk);
  #0.2;
  rst_n = 1'b0;
  reg_rst_n = 1'b0;
  #(RST_CYCLES * (CLK_HIGH + CLK_LOW));
  rst_n = 1'b1;
  #(REG_RST_CYCLES * REG_PERIOD - RST_CYCLES * (CLK_HIGH + CLK_LOW));
  reg_rst_n = 1'b1;
endtask

task automatic wait_clk(int count);
  repeat (count) @(posedge clk);
endtask

// REGISTER PORT
task automatic csr_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
  int waited = 0;
  @(posedge reg_clk);
  csr_req <= 1'b1;
  csr_write <= write;
  csr_addr <= address;
  csr_wdata <= data;
  do begin
    @(posedge reg_clk);
    waited++;
  end while (csr_ack !== 1'b1 && waited < 200);
  if (waited >= 200) fail($sformatf("register port: no acknowledge at address %h", address));
  read_data = csr_rdata;
  csr_req <= 1'b0;
  waited = 0;
  do begin
    @(posedge reg_clk);
    waited++;
  end while (csr_ack !== 1'b0 && waited < 200);
  if (waited >= 200) fail($sformatf("register port: acknowledge stuck at address %h", address));
endtask

task automatic csr_write_register(logic [7:0] address, logic [31:0] data);
  logic [31:0] ignored;
  csr_access(1'b1, address, data, ignored);
endtask

task automatic csr_read_register(logic [7:0] address, output logic [31:0] data);
  csr_access(1'b0, address, '0, data);
endtask

localparam logic [47:0] HDR_BASE = 48'h0000_4000_0000;
localparam logic [47:0] DATA_BASE = 48'h0000_8000_0000;

task automatic write_bases();
  csr_write_register(8'h02, HDR_BASE[31:0]);
  csr_write_register(8'h03, {16'd0, HDR_BASE[47:32]});
  csr_write_register(8'h04, DATA_BASE[31:0]);
  csr_write_register(8'h05, {16'd0, DATA_BASE[47:32]});
endtask

task automatic wait_iso_done(bit value);
  logic [31:0] status;
  repeat (100) begin
    csr_read_register(8'h01, status);
    if ($isunknown(status)) fail($sformatf("STATUS reads %h", status));
    if (status[0] === value) return;
  end
  fail($sformatf("STATUS.ISO_DONE never became %0d", value));
endtask

// Power-down when request is 1, power-up when it is 0.
task automatic set_isolation(bit request);
  csr_write_register(8'h00, {31'd0, request});
  wait_iso_done(request);
endtask

// DISPATCHER
typedef struct {
  logic [1:0]  op;
  logic [2:0]  status;
  logic [95:0] seg_map;
  logic [43:0] pc;
  logic [31:0] exec_mask;
} response_t;

response_t answers [64];
bit        answered [64];

always @(posedge clk) begin
  if (disp_rsp_valid === 1'b1 && !$isunknown(disp_rsp_wave)) begin
    answers[disp_rsp_wave] = '{disp_rsp_op, disp_rsp_status, disp_rsp_seg_map, disp_rsp_pc, disp_rsp_exec_mask};
    answered[disp_rsp_wave] = 1'b1;
  end
end

task automatic dispatch(logic [1:0] op, logic [5:0] wave, logic [1:0] simd, logic [7:0] count,
                        logic [31:0] lane_mask, logic [43:0] pc, logic [31:0] exec_mask,
                        output response_t answer);
  int waited = 0;
  answered[wave] = 1'b0;
  @(posedge clk);
  disp_req_valid <= 1'b1;
  disp_req_op <= op;
  disp_req_wave <= wave;
  disp_req_simd <= simd;
  disp_req_count <= count;
  disp_req_lane_mask <= lane_mask;
  disp_req_pc <= pc;
  disp_req_exec_mask <= exec_mask;
  do @(posedge clk); while (disp_req_ready !== 1'b1);
  disp_req_valid <= 1'b0;
  while (!answered[wave] && waited < 20000) begin
    @(posedge clk);
    waited++;
  end
  if (!answered[wave]) fail($sformatf("no response to operation %0d of wave %0d", op, wave));
  answer = answers[wave];
  if (answer.op !== op) fail($sformatf("wave %0d: response op %0d to operation %0d", wave, answer.op, op));
endtask

task automatic expect_status(logic [1:0] op, logic [5:0] wave, logic [1:0] simd, logic [7:0] count,
                             logic [31:0] lane_mask, logic [43:0] pc, logic [31:0] exec_mask,
                             logic [2:0] status, output response_t answer);
  dispatch(op, wave, simd, count, lane_mask, pc, exec_mask, answer);
  if (answer.status !== status)
    fail($sformatf("wave %0d: operation %0d answered status %0d, expected %0d", wave, op, answer.status, status));
endtask
