package wcse_bench_memory;

  // L2 lines and register-file rows, shared by the models and the checks.
  class memory_image;
    logic [1023:0] lines [longint];          // by beat address (byte address / 128)
    logic [1023:0] rows [4][1024];
    logic [1023:0] noise = {32{32'h9e3779b9}};

    // Planned errors: a burst start address takes SLVERR on its B, or on one R beat.
    longint b_error_address [$];
    longint r_error_address [$];
    int r_error_beat [$];

    // L2 behaviour
    int aw_ready_pct = 100;
    int w_ready_pct = 100;
    int ar_ready_pct = 100;
    int b_delay_max = 0;
    int r_delay_max = 0;
    int r_gap_pct = 0;
    bit r_interleave = 0;
    bit scramble_l2 = 0;
    bit scramble_rows = 0;
    bit checking = 1;
    int errors = 0;

    function logic [1023:0] peek(longint beat_address);
      if (lines.exists(beat_address)) return lines[beat_address];
      return noise;
    endfunction

    function void poke(longint beat_address, logic [1023:0] value);
      lines[beat_address] = value;
    endfunction
  endclass

  memory_image image = new();

endpackage

module wcse_l2_model (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          l2_awvalid,
  output logic          l2_awready,
  input  logic [1:0]    l2_awid,
  input  logic [47:0]   l2_awaddr,
  input  logic [7:0]    l2_awlen,
  input  logic [2:0]    l2_awsize,
  input  logic [1:0]    l2_awburst,
  input  logic          l2_wvalid,
  output logic          l2_wready,
  input  logic [1023:0] l2_wdata,
  input  logic [127:0]  l2_wstrb,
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
  input  logic [2:0]    l2_arsize,
  input  logic [1:0]    l2_arburst,
  output logic          l2_rvalid,
  input  logic          l2_rready,
  output logic [1:0]    l2_rid,
  output logic [1023:0] l2_rdata,
  output logic [1:0]    l2_rresp,
  output logic          l2_rlast
);

  import wcse_bench_memory::image;

  longint cycle = 0;

  typedef struct {
    logic [1:0]  id;
    logic [47:0] address;
    int          length;
  } burst_t;

  typedef struct {
    logic [1:0] response;
    longint     due;
  } write_response_t;

  typedef struct {
    logic [47:0] address;
    int          length;
    int          beat;
    int          error_beat;
    longint      due;
  } read_burst_t;

  burst_t write_bursts [$];
  logic [1023:0] write_data [$];
  logic write_last [$];
  int write_beat;
  write_response_t write_responses [4][$];
  read_burst_t read_bursts [4][$];
  int read_id;
  bit read_locked;

  // previous cycle, for the stability checks
  logic aw_held;
  logic [57:0] aw_payload;
  logic w_held;
  logic [1152:0] w_payload;
  logic ar_held;
  logic [57:0] ar_payload;

  function automatic void fail(string text);
    if (!image.checking) return;
    image.errors++;
    $display("BENCH FAIL l2 %0t: %s", $time, text);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic void clear();
    write_bursts.delete();
    write_data.delete();
    write_last.delete();
    write_beat = 0;
    for (int i = 0; i < 4; i++) begin
      write_responses[i].delete();
      read_bursts[i].delete();
    end
    read_locked = 0;
    aw_held = 0;
    w_held = 0;
    ar_held = 0;
  endfunction

  // Address channel checks shared by AW and AR.
  function automatic void check_address(string channel, logic [47:0] address, logic [7:0] length,
                                        logic [2:0] size, logic [1:0] burst);
    if (size != 3'd7) fail($sformatf("%s size %0d", channel, size));
    if (burst != 2'd1) fail($sformatf("%s burst type %0d", channel, burst));
    if (address[6:0] != '0) fail($sformatf("%s address %h not beat aligned", channel, address));
    if (length > 8'd31) fail($sformatf("%s length %0d beats", channel, length + 1));
    if ((address[11:0] + (48'(length) + 1) * 128) > 48'h1000)
      fail($sformatf("%s address %h with %0d beats crosses 4 KiB", channel, address, length + 1));
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear();
      l2_awready <= 1'b0;
      l2_wready <= 1'b0;
      l2_arready <= 1'b0;
      l2_bvalid <= 1'b0;
      l2_bid <= '0;
      l2_bresp <= '0;
      l2_rvalid <= 1'b0;
      l2_rid <= '0;
      l2_rdata <= '0;
      l2_rresp <= '0;
      l2_rlast <= 1'b0;
    end else if (image.scramble_l2) begin
      clear();
      image.noise = {image.noise[986:0], image.noise[1023:987]} ^ {992'b0, $urandom};
      l2_awready <= $urandom_range(1);
      l2_wready <= $urandom_range(1);
      l2_arready <= $urandom_range(1);
      l2_bvalid <= $urandom_range(1);
      l2_bid <= $urandom_range(3);
      l2_bresp <= $urandom_range(3);
      l2_rvalid <= $urandom_range(1);
      l2_rid <= $urandom_range(3);
      l2_rdata <= image.noise;
      l2_rresp <= $urandom_range(3);
      l2_rlast <= $urandom_range(1);
    end else begin
      cycle++;
      image.noise = {image.noise[986:0], image.noise[1023:987]} ^ {992'b0, $urandom};

      // STABILITY WHILE NOT READY
      if (image.checking) begin
        if (aw_held && (l2_awvalid !== 1'b1 || {l2_awid, l2_awaddr, l2_awlen} !== aw_payload))
          fail("AW dropped or changed before its handshake");
        if (w_held && (l2_wvalid !== 1'b1 || {l2_wlast, l2_wstrb, l2_wdata} !== w_payload))
          fail("W dropped or changed before its handshake");
        if (ar_held && (l2_arvalid !== 1'b1 || {l2_arid, l2_araddr, l2_arlen} !== ar_payload))
          fail("AR dropped or changed before its handshake");
      end
      aw_held = l2_awvalid === 1'b1 && l2_awready !== 1'b1;
      aw_payload = {l2_awid, l2_awaddr, l2_awlen};
      w_held = l2_wvalid === 1'b1 && l2_wready !== 1'b1;
      w_payload = {l2_wlast, l2_wstrb, l2_wdata};
      ar_held = l2_arvalid === 1'b1 && l2_arready !== 1'b1;
      ar_payload = {l2_arid, l2_araddr, l2_arlen};

      // WRITE ADDRESS
      if (l2_awvalid === 1'b1 && l2_awready === 1'b1) begin
        automatic burst_t burst;
        check_address("AW", l2_awaddr, l2_awlen, l2_awsize, l2_awburst);
        burst.id = l2_awid;
        burst.address = l2_awaddr;
        burst.length = int'(l2_awlen) + 1;
        write_bursts.push_back(burst);
      end

      // WRITE DATA
      if (l2_wvalid === 1'b1 && l2_wready === 1'b1) begin
        if (l2_wstrb !== '1) fail($sformatf("W strobes %h", l2_wstrb));
        write_data.push_back(l2_wdata);
        write_last.push_back(l2_wlast);
      end

      // Beats may come before their AW; they wait here for it.
      while (write_bursts.size() != 0 && write_data.size() != 0) begin
        automatic burst_t burst = write_bursts[0];
        automatic logic last = write_last.pop_front();
        image.lines[longint'(burst.address[47:7]) + write_beat] = write_data.pop_front();
        if (last !== (write_beat == burst.length - 1))
          fail($sformatf("WLAST %b on beat %0d of a %0d-beat burst at %h", last, write_beat,
                         burst.length, burst.address));
        if (write_beat == burst.length - 1) begin
          automatic write_response_t response;
          response.response = 2'b00;
          foreach (image.b_error_address[i]) begin
            if (image.b_error_address[i] == longint'(burst.address)) begin
              response.response = 2'b10;
              image.b_error_address.delete(i);
              break;
            end
          end
          response.due = cycle + $urandom_range(image.b_delay_max);
          write_responses[burst.id].push_back(response);
          void'(write_bursts.pop_front());
          write_beat = 0;
        end else begin
          write_beat++;
        end
      end

      // WRITE RESPONSE
      if (l2_bvalid === 1'b1 && l2_bready === 1'b1) void'(write_responses[l2_bid].pop_front());
      if (!(l2_bvalid === 1'b1 && l2_bready !== 1'b1)) begin
        automatic int ready_ids [$];
        for (int i = 0; i < 4; i++)
          if (write_responses[i].size() != 0 && write_responses[i][0].due <= cycle) ready_ids.push_back(i);
        if (ready_ids.size() != 0) begin
          automatic int id = ready_ids[$urandom_range(ready_ids.size() - 1)];
          l2_bvalid <= 1'b1;
          l2_bid <= 2'(id);
          l2_bresp <= write_responses[id][0].response;
        end else begin
          l2_bvalid <= 1'b0;
        end
      end

      // READ ADDRESS
      if (l2_arvalid === 1'b1 && l2_arready === 1'b1) begin
        automatic read_burst_t burst;
        check_address("AR", l2_araddr, l2_arlen, l2_arsize, l2_arburst);
        burst.address = l2_araddr;
        burst.length = int'(l2_arlen) + 1;
        burst.beat = 0;
        burst.error_beat = -1;
        burst.due = cycle + 1 + $urandom_range(image.r_delay_max);
        foreach (image.r_error_address[i]) begin
          if (image.r_error_address[i] == longint'(l2_araddr)) begin
            burst.error_beat = image.r_error_beat[i];
            image.r_error_address.delete(i);
            image.r_error_beat.delete(i);
            break;
          end
        end
        read_bursts[l2_arid].push_back(burst);
      end

      // READ DATA
      if (l2_rvalid === 1'b1) begin
        if (image.checking && l2_rready !== 1'b1) fail("R stalled by RREADY low");
        read_bursts[l2_rid][0].beat++;
        if (read_bursts[l2_rid][0].beat == read_bursts[l2_rid][0].length) begin
          void'(read_bursts[l2_rid].pop_front());
          read_locked = 0;
        end
      end
      begin
        automatic int ready_ids [$];
        for (int i = 0; i < 4; i++)
          if (read_bursts[i].size() != 0 && read_bursts[i][0].due <= cycle) ready_ids.push_back(i);
        if (ready_ids.size() == 0 || chance(image.r_gap_pct)) begin
          l2_rvalid <= 1'b0;
        end else begin
          automatic read_burst_t burst;
          if (!(read_locked && !image.r_interleave && read_bursts[read_id].size() != 0))
            read_id = ready_ids[$urandom_range(ready_ids.size() - 1)];
          read_locked = 1;
          burst = read_bursts[read_id][0];
          l2_rvalid <= 1'b1;
          l2_rid <= 2'(read_id);
          l2_rdata <= image.peek(longint'(burst.address[47:7]) + burst.beat);
          l2_rresp <= (burst.beat == burst.error_beat) ? 2'b10 : 2'b00;
          l2_rlast <= burst.beat == burst.length - 1;
        end
      end

      // READY
      l2_awready <= chance(image.aw_ready_pct);
      l2_wready <= chance(image.w_ready_pct);
      l2_arready <= chance(image.ar_ready_pct);
    end
  end

endmodule
