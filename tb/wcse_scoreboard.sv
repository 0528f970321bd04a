package wcse_scoreboard;
  import wcse_ref_model::*;
  import wcse_bench_memory::image;

  // REGISTER MAP
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] HDR_BASE_LO = 8'h02;
  localparam logic [7:0] HDR_BASE_HI = 8'h03;
  localparam logic [7:0] DATA_BASE_LO = 8'h04;
  localparam logic [7:0] DATA_BASE_HI = 8'h05;
  localparam logic [7:0] TABLE_MASK0 = 8'h08;
  localparam logic [7:0] TABLE_PC_LO = 8'h10;
  localparam logic [7:0] TABLE_PC_HI = 8'h11;
  localparam logic [7:0] TABLE_COMMIT = 8'h12;

  // Checks of every response, L2 burst and register-file access against the model.
  class scoreboard;

    engine_model model = new();
    int errors = 0;
    longint cycle = 0;
    bit clamp_check = 0;

    // software view of the registers
    logic [47:0] hdr_base = 48'h0000_8000_0000;
    logic [47:0] data_base = 48'h0001_0000_0000;
    logic [47:0] hdr_base_reg = '0;
    logic [47:0] data_base_reg = '0;
    bit ctrl_iso = 1;
    logic [255:0] holding_mask = '0;
    logic [43:0] holding_pc = '0;

    // per-wave traffic logs
    int aw_headers [64];
    int aw_beats [64][8];
    int bursts_open [64];
    int bursts_issued [64];
    int least_bursts [64];
    bit ar_header [64];
    int ar_beats [64][8];
    int r_bursts_done [64];
    int r_bursts_expected [64];
    bit restore_stops_at_header [64];
    int reads [64][$];
    int write_rows [64][$];
    logic [1023:0] write_data [64][$];
    longint accept_cycle [64];
    longint first_read [64];
    longint last_read [64];
    int read_latency [64];
    int b_owner [4][$];
    int r_owner [4][$];

    // figures
    int w_beats = 0;
    longint first_w = -1;
    longint last_w = -1;
    real first_w_ns = 0.0;
    real last_w_ns = 0.0;

    // responses seen, for the tests
    response_t last_response [64];
    int responses = 0;

    function logic [1023:0] rf_peek(int simd, int row);
      return image.rows[simd][row];
    endfunction

    function void rf_poke(int simd, int row, logic [1023:0] value);
      image.rows[simd][row] = value;
    endfunction

    function logic [1023:0] random_row();
      logic [1023:0] row;
      for (int i = 0; i < 32; i++) row[32 * i +: 32] = $urandom;
      return row;
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL %0t: %s", $time, text);
    endfunction

    // ADDRESSES
    function longint header_beat_address(int wave);
      return longint'((hdr_base + 48'(wave) * 128) >> 7);
    endfunction

    function longint data_beat_address(int wave, int beat);
      return longint'((data_base + 48'(wave) * 32768 + 48'(beat) * 128) >> 7);
    endfunction

    // A base write cut by reg_rst_n leaves the engine with the old or the new
    // base. The first burst that uses the new one settles it.
    bit hdr_base_open = 0;
    bit data_base_open = 0;
    logic [47:0] hdr_base_new;
    logic [47:0] data_base_new;

    function void settle_bases(logic [47:0] address);
      if (hdr_base_open && address >= hdr_base_new && address < hdr_base_new + 64 * 128) begin
        hdr_base = hdr_base_new;
        hdr_base_open = 0;
      end
      if (data_base_open && address >= data_base_new && address < data_base_new + 64 * 32768) begin
        data_base = data_base_new;
        data_base_open = 0;
      end
    endfunction

    // 0 outside, 1 header, 2 data
    function int decode(logic [47:0] address, output int wave, output int burst);
      wave = -1;
      burst = -1;
      settle_bases(address);
      if (address >= hdr_base && address < hdr_base + 64 * 128) begin
        wave = int'((address - hdr_base) / 128);
        return (address[6:0] == 0) ? 1 : 0;
      end
      if (address >= data_base && address < data_base + 64 * 32768) begin
        logic [47:0] offset = (address - data_base) % 32768;
        wave = int'((address - data_base) / 32768);
        burst = int'(offset / 4096);
        return (offset % 4096 == 0) ? 2 : 0;
      end
      return 0;
    endfunction

    function void clear_save_logs(int w);
      aw_headers[w] = 0;
      bursts_open[w] = 0;
      bursts_issued[w] = 0;
      for (int k = 0; k < 8; k++) aw_beats[w][k] = 0;
      reads[w].delete();
    endfunction

    function void clear_restore_logs(int w);
      ar_header[w] = 0;
      r_bursts_done[w] = 0;
      for (int k = 0; k < 8; k++) ar_beats[w][k] = 0;
      write_rows[w].delete();
      write_data[w].delete();
    endfunction

    function void clear_logs(int w);
      clear_save_logs(w);
      clear_restore_logs(w);
    endfunction

    // PLANNED L2 ERRORS
    function bit in_areas(longint address, int wave);
      int owner_wave;
      int burst;
      int kind = decode(48'(address), owner_wave, burst);
      return kind != 0 && owner_wave == wave;
    endfunction

    function bit save_will_fail(int wave);
      foreach (image.b_error_address[i]) if (in_areas(image.b_error_address[i], wave)) return 1;
      return 0;
    endfunction

    // A planned B error sits on data burst 0 or on the header. A table hit
    // decides the beat count only when the SAVE is taken, and a hit that leaves
    // no live register writes the header alone. The error then moves to the
    // header, so that the SAVE still answers ERROR.
    function void place_save_errors(request_t request);
      int w = int'(request.wave);
      int index = int'(request.pc[10:2]);
      int beats = beats_for(model.live_from(model.entry[index], request.pc, model.registers_of[w]),
                            model.lanes_of[w]);
      if (model.has_alternative[index]) begin
        int other = beats_for(model.live_from(model.alternative[index], request.pc, model.registers_of[w]),
                              model.lanes_of[w]);
        if (other < beats) beats = other;
      end
      foreach (image.b_error_address[i]) begin
        int owner_wave;
        int burst;
        if (decode(48'(image.b_error_address[i]), owner_wave, burst) == 2 && owner_wave == w && 32 * burst >= beats)
          image.b_error_address[i] = longint'(header_beat_address(w)) * 128;
      end
    endfunction

    function bit header_read_fails(int wave);
      foreach (image.r_error_address[i])
        if (image.r_error_address[i] == longint'(header_beat_address(wave)) * 128) return 1;
      return !model.header_passes(wave, image.peek(header_beat_address(wave)));
    endfunction

    function bit restore_will_fail(int wave);
      foreach (image.r_error_address[i]) if (in_areas(image.r_error_address[i], wave)) return 1;
      return !model.header_passes(wave, image.peek(header_beat_address(wave)));
    endfunction

    function void disarm(int wave, bit writes);
      if (writes) begin
        for (int i = image.b_error_address.size() - 1; i >= 0; i--)
          if (in_areas(image.b_error_address[i], wave)) image.b_error_address.delete(i);
      end else begin
        for (int i = image.r_error_address.size() - 1; i >= 0; i--)
          if (in_areas(image.r_error_address[i], wave)) begin
            image.r_error_address.delete(i);
            image.r_error_beat.delete(i);
          end
      end
    endfunction

    // SAVE CHECK: header and stream in L2 against the register file
    function void check_save(int w);
      int simd = model.simd_of[w];
      int count = model.registers_of[w];
      logic [95:0] seg_map = model.map_of[w];
      logic [31:0] lanes = model.lanes_of[w];
      logic [1023:0] registers [256];
      logic [1023:0] stream [$];
      logic [1023:0] header;
      logic [1023:0] expected;
      logic [255:0] live;
      bit [255:0] was_read;
      int beats;
      int bursts;
      int shown = 0;
      int match = -1;

      if (!model.map_known[w]) begin
        fail($sformatf("SAVE wave %0d completed before its segment map was answered", w));
        return;
      end
      for (int r = 0; r < 256; r++) registers[r] = (r < count) ? rf_peek(simd, row_of(seg_map, r)) : '0;

      header = image.peek(header_beat_address(w));
      for (int c = 0; c < model.live_candidates[w]; c++)
        if (header[255:0] == model.live_candidate[w][c]) match = c;
      if (match < 0) begin
        fail($sformatf("SAVE wave %0d: header live mask %h is none of the table's outcomes (%h)",
                       w, header[255:0], model.live_candidate[w][0]));
        match = 0;
      end
      live = model.live_candidate[w][match];
      model.settle_entry(model.pc_of[w], match);
      beats = beats_for(live, lanes);
      expected = header_beat(live, model.exec_of[w], lanes, model.pc_of[w], 8'(count - 1), beats,
                             6'(w), 2'(simd));
      if (header !== expected) begin
        fail($sformatf("SAVE wave %0d: header %h, expected %h", w, header[431:256], expected[431:256]));
        if (header[1023:432] != '0) fail($sformatf("SAVE wave %0d: header bits above 431 are not 0", w));
      end

      build_stream(registers, live, lanes, stream);
      if (stream.size() != beats) fail($sformatf("bench: stream of %0d beats, expected %0d", stream.size(), beats));
      for (int b = 0; b < stream.size(); b++) begin
        logic [1023:0] seen = image.peek(data_beat_address(w, b));
        if (seen !== stream[b] && shown < 4) begin
          shown++;
          fail($sformatf("SAVE wave %0d: data beat %0d of %0d differs (word 0 %h, expected %h)",
                         w, b, beats, seen[31:0], stream[b][31:0]));
        end
      end

      bursts = (beats + 31) / 32;
      if (aw_headers[w] != 1) fail($sformatf("SAVE wave %0d: %0d header bursts", w, aw_headers[w]));
      for (int k = 0; k < 8; k++) begin
        int length = (k < bursts) ? ((beats - 32 * k > 32) ? 32 : beats - 32 * k) : 0;
        if (aw_beats[w][k] != length)
          fail($sformatf("SAVE wave %0d: burst %0d has %0d beats, expected %0d", w, k, aw_beats[w][k], length));
      end
      if (bursts_open[w] != 0) fail($sformatf("SAVE wave %0d: completed with %0d B responses due", w, bursts_open[w]));

      was_read = '0;
      foreach (reads[w][i]) begin
        int row = reads[w][i];
        int k;
        for (k = 0; k < segments_for(count); k++) if (int'(seg_map[6 * k +: 6]) == row / 16) break;
        if (k == segments_for(count) || 16 * k + row % 16 >= count)
          fail($sformatf("SAVE wave %0d: read of row %0d outside its registers", w, row));
        else
          was_read[16 * k + row % 16] = 1;
      end
      if (lanes != 0 && (live & ~was_read) != '0)
        fail($sformatf("SAVE wave %0d: live registers never read: %h", w, live & ~was_read));

      for (int r = 0; r < 256; r++) model.saved_rows[w][r] = registers[r];
      model.live_of[w] = live;
      model.beats_of[w] = beats;
      clear_save_logs(w);
    endfunction

    // RESTORE CHECK: every live register written once with its kept lanes
    function void check_restore(int w, bit ok);
      int count = model.registers_of[w];
      logic [95:0] seg_map = model.map_of[w];
      logic [255:0] live = model.live_of[w];
      logic [31:0] lanes = model.lanes_of[w];
      bit [255:0] written = '0;
      int bursts = (model.beats_of[w] + 31) / 32;
      int shown = 0;

      if (ok) begin
        foreach (write_rows[w][i]) begin
          int row = write_rows[w][i];
          int k;
          int r;
          for (k = 0; k < segments_for(count); k++) if (int'(seg_map[6 * k +: 6]) == row / 16) break;
          r = 16 * k + row % 16;
          if (k == segments_for(count)) begin
            fail($sformatf("RESTORE wave %0d: write to row %0d outside its map", w, row));
          end else if (r >= count || !live[r]) begin
            fail($sformatf("RESTORE wave %0d: write to register %0d, which is not live", w, r));
          end else begin
            logic [1023:0] expected = lanes_kept(model.saved_rows[w][r], lanes);
            if (written[r]) fail($sformatf("RESTORE wave %0d: register %0d written twice", w, r));
            written[r] = 1;
            if (write_data[w][i] !== expected && shown < 4) begin
              shown++;
              fail($sformatf("RESTORE wave %0d: register %0d row %0d differs (word 0 %h, expected %h)",
                             w, r, row, write_data[w][i][31:0], expected[31:0]));
            end
          end
        end
        if ((live & ~written) != '0)
          fail($sformatf("RESTORE wave %0d: live registers never written: %h", w, live & ~written));
        if (!ar_header[w]) fail($sformatf("RESTORE wave %0d: header never read", w));
        for (int k = 0; k < 8; k++) begin
          int length = (k < bursts) ? ((model.beats_of[w] - 32 * k > 32) ? 32 : model.beats_of[w] - 32 * k) : 0;
          if (ar_beats[w][k] != length)
            fail($sformatf("RESTORE wave %0d: burst %0d read %0d beats, expected %0d", w, k, ar_beats[w][k], length));
        end
      end
      clear_restore_logs(w);
    endfunction

    function void run_model_checks();
      while (model.saves_done.size() != 0) check_save(model.saves_done.pop_front());
      while (model.restores_done.size() != 0) check_restore(model.restores_done.pop_front(), model.restores_ok.pop_front());
      if (model.errors != 0) begin
        errors += model.errors;
        model.errors = 0;
      end
    endfunction

    int transfers = 0;

    function request_t make_request(logic [1:0] op, int wave, int simd = 0, int registers = 256,
                                              logic [31:0] lanes = '1, logic [43:0] pc = '0,
                                              logic [31:0] exec_mask = '1);
      request_t request;
      request.op = op;
      request.wave = 6'(wave);
      request.simd = 2'(simd);
      request.count = 8'(registers - 1);
      request.lane_mask = lanes;
      request.pc = {pc[43:2], 2'b00};
      request.exec_mask = exec_mask;
      // fields the operation does not use carry noise
      if (op != OP_LAUNCH) begin
        request.simd = 2'($urandom);
        request.count = 8'($urandom);
        request.lane_mask = $urandom;
      end
      if (op != OP_SAVE) begin
        request.pc = {12'($urandom), $urandom};
        request.exec_mask = $urandom;
      end
      return request;
    endfunction

    // Requests accepted ahead of their decision: the one waiting in the head
    // and the one in the skid register. The model decides them in order.
    request_t deferred [$];
    longint transfer_cycle [64];
    int answers [64];
    int ready_low_edges = 0;

    // A SAVE is finished after its last B, a RESTORE after its last row write.
    function bit finished(int v);
      if (model.state[v] == SAVING) return model.release_possible[v];
      if (restore_stops_at_header[v]) return r_bursts_done[v] >= 1;
      // A restore with no live register still reads its header first.
      return r_bursts_done[v] >= r_bursts_expected[v] && write_rows[v].size() >= popcount256(model.live_of[v]);
    endfunction

    // The SIMD wait holds a SAVE or RESTORE of any wave that has a SIMD, with
    // or without isolation requested, whatever its outcome. A LAUNCH behind a
    // waiting BAD_STATE is decided only after it, against the free list of then.
    function bit simd_wait_applies(request_t request);
      int w = int'(request.wave);
      if (request.op != OP_SAVE && request.op != OP_RESTORE) return 0;
      return model.state[w] == RUNNING || model.state[w] == SAVED;
    endfunction

    function int simd_blocker(request_t request);
      int w = int'(request.wave);
      if (!simd_wait_applies(request)) return -1;
      for (int v = 0; v < 64; v++)
        if (v != w && model.in_flight(v) && model.simd_of[v] == model.simd_of[w] && !finished(v)) return v;
      return -1;
    endfunction

    function bit blocked(request_t request);
      int w = int'(request.wave);
      if (model.in_flight(w) && !finished(w)) return 1;
      return simd_blocker(request) >= 0;
    endfunction

    // Sampled before this edge's transfers: with the head waiting and the skid
    // register taken, the ready flop must be low.
    function void check_skid(logic disp_req_ready);
      if (disp_req_ready !== 1'b0 && deferred.size() >= 2)
        fail($sformatf("disp_req_ready high at cycle %0d with %0d requests accepted ahead of their decision (%s wave %0d waits in the head)",
                       cycle, deferred.size(), op_name(deferred[0].op), deferred[0].wave));
      if (disp_req_ready === 1'b0) ready_low_edges++;
    endfunction

    longint transfer_log [$];
    logic [2:0] status_log [$];
    longint answer_cycle [64];

    function void accepted(request_t request);
      transfer_cycle[int'(request.wave)] = cycle;
      transfer_log.push_back(cycle);
      if (deferred.size() != 0 || blocked(request)) begin
        if (verbose) $display("%0d: %s wave %0d queued behind %0d", cycle, op_name(request.op), request.wave, deferred.size());
        deferred.push_back(request);
        return;
      end
      accept_now(request);
    endfunction

    function void release_deferred();
      while (deferred.size() != 0 && !blocked(deferred[0])) accept_now(deferred.pop_front());
    endfunction

    bit verbose = 0;

    function void accept_now(request_t request);
      int w = int'(request.wave);
      bit save_fails;
      bit restore_fails;
      bit stops;
      if (request.op == OP_SAVE && model.state[w] != FREE) place_save_errors(request);
      save_fails = save_will_fail(w);
      restore_fails = restore_will_fail(w);
      stops = header_read_fails(w);
      if (verbose)
        $display("%0d: model takes %s wave %0d (state %s, SIMD %0d)", cycle, op_name(request.op), w,
                 model.state[w].name(), model.simd_of[w]);
      // Completions implied by this request are checked before its own state changes.
      if (model.in_flight(w)) model.complete_early(w);
      if (model.save_isolated == NO && ((request.op == OP_SAVE && model.state[w] == RUNNING)
                                        || (request.op == OP_RESTORE && model.state[w] == SAVED)))
        model.complete_simd(model.simd_of[w], w);
      run_model_checks();
      model.accept(request, cycle, save_fails, restore_fails);
      if (request.op == OP_SAVE && model.state[w] == SAVING) begin
        clear_save_logs(w);
        accept_cycle[w] = transfer_cycle[w];
        read_latency[w] = -1;
        least_bursts[w] = 1 + (beats_for(model.live_candidate[w][0], model.lanes_of[w]) + 31) / 32;
        if (model.live_candidates[w] == 2) begin
          int other = 1 + (beats_for(model.live_candidate[w][1], model.lanes_of[w]) + 31) / 32;
          if (other < least_bursts[w]) least_bursts[w] = other;
        end
      end
      if (request.op == OP_RESTORE && model.state[w] == RESTORING) begin
        clear_restore_logs(w);
        restore_stops_at_header[w] = stops;
        r_bursts_expected[w] = stops ? 1 : 1 + (model.beats_of[w] + 31) / 32;
      end
      transfers++;
    endfunction

    // MONITORS
    function void monitor_register_files(logic [3:0] rd_valid_of, logic [3:0][9:0] rd_addr_of,
                                         logic [3:0] wr_valid_of, logic [3:0][9:0] wr_addr_of,
                                         logic [3:0][1023:0] wr_data_of);
      for (int s = 0; s < 4; s++) begin
        if ($isunknown(rd_valid_of[s]) || $isunknown(wr_valid_of[s]))
          fail($sformatf("rf%0d valid unknown", s));
        if (clamp_check && (rd_valid_of[s] !== 1'b0 || wr_valid_of[s] !== 1'b0 || rd_addr_of[s] !== '0
                            || wr_addr_of[s] !== '0 || wr_data_of[s] !== '0))
          fail($sformatf("rf%0d outputs not held at 0 while STATUS.ISO_DONE is set", s));
        if (rd_valid_of[s] === 1'b1 && wr_valid_of[s] === 1'b1)
          fail($sformatf("rf%0d read and write in one cycle", s));
        if (rd_valid_of[s] === 1'b1) begin
          int w = model.saving_wave(s);
          if (w < 0) begin
            fail($sformatf("rf%0d read of row %0d with no save in flight", s, rd_addr_of[s]));
          end else begin
            if (reads[w].size() == 0) begin
              first_read[w] = cycle;
              read_latency[w] = int'(cycle - accept_cycle[w]);
            end
            last_read[w] = cycle;
            reads[w].push_back(int'(rd_addr_of[s]));
          end
        end
        if (wr_valid_of[s] === 1'b1) begin
          int w = model.restoring_wave(s);
          int segment = int'(wr_addr_of[s]) / 16;
          if (w < 0) begin
            fail($sformatf("rf%0d write to row %0d with no restore in flight (segment owner %0d)",
                           s, wr_addr_of[s], model.owner[s][segment]));
          end else if (!model.segment_usable(s, segment)) begin
            fail($sformatf("rf%0d write to row %0d of wave %0d during the restore of wave %0d",
                           s, wr_addr_of[s], model.owner[s][segment], w));
          end else begin
            write_rows[w].push_back(int'(wr_addr_of[s]));
            write_data[w].push_back(wr_data_of[s]);
          end
        end
      end
    endfunction

    function void monitor_l2(logic l2_awvalid, logic l2_awready, logic [1:0] l2_awid, logic [47:0] l2_awaddr,
                              logic [7:0] l2_awlen, logic l2_wvalid, logic l2_wready, logic l2_bvalid,
                              logic l2_bready, logic [1:0] l2_bid, logic l2_arvalid, logic l2_arready,
                              logic [1:0] l2_arid, logic [47:0] l2_araddr, logic [7:0] l2_arlen,
                              logic l2_rvalid, logic l2_rready, logic [1:0] l2_rid, logic l2_rlast);
      int w;
      int burst;
      int kind;

      if ($isunknown({l2_awvalid, l2_wvalid, l2_arvalid, l2_bready, l2_rready}))
        fail("L2 valid or ready unknown");

      // write address
      if (l2_awvalid === 1'b1 && l2_awready === 1'b1) begin
        kind = decode(l2_awaddr, w, burst);
        if (kind == 0) begin
          fail($sformatf("AW to %h outside every header and data area", l2_awaddr));
        end else if (model.state[w] != SAVING) begin
          fail($sformatf("AW to %h for wave %0d, which is not saving", l2_awaddr, w));
        end else begin
          if (l2_awid != 2'(model.simd_of[w])) fail($sformatf("AW of wave %0d with ID %0d", w, l2_awid));
          if (kind == 1) begin
            if (l2_awlen != 0) fail($sformatf("header AW of wave %0d with length %0d", w, l2_awlen + 1));
            aw_headers[w]++;
          end else begin
            if (aw_beats[w][burst] != 0) fail($sformatf("wave %0d burst %0d written twice", w, burst));
            aw_beats[w][burst] = int'(l2_awlen) + 1;
          end
          bursts_open[w]++;
          bursts_issued[w]++;
          b_owner[l2_awid].push_back(w);
        end
      end

      // write data, for the throughput figure
      if (l2_wvalid === 1'b1 && l2_wready === 1'b1) begin
        w_beats++;
        if (first_w < 0) begin
          first_w = cycle;
          first_w_ns = $realtime;
        end
        last_w = cycle;
        last_w_ns = $realtime;
      end

      // write response
      if (l2_bvalid === 1'b1 && l2_bready === 1'b1) begin
        if (b_owner[l2_bid].size() == 0) begin
          fail($sformatf("B on ID %0d taken with no burst open", l2_bid));
        end else begin
          w = b_owner[l2_bid].pop_front();
          bursts_open[w]--;
          if (bursts_open[w] == 0 && bursts_issued[w] >= least_bursts[w] && model.state[w] == SAVING)
            model.release_possible[w] = 1;
        end
      end

      // read address
      if (l2_arvalid === 1'b1 && l2_arready === 1'b1) begin
        kind = decode(l2_araddr, w, burst);
        if (kind == 0) begin
          fail($sformatf("AR to %h outside every header and data area", l2_araddr));
        end else if (model.state[w] != RESTORING) begin
          fail($sformatf("AR to %h for wave %0d, which is not restoring", l2_araddr, w));
        end else begin
          if (l2_arid != 2'(model.simd_of[w])) fail($sformatf("AR of wave %0d with ID %0d", w, l2_arid));
          if (kind == 1) begin
            if (l2_arlen != 0) fail($sformatf("header AR of wave %0d with length %0d", w, l2_arlen + 1));
            if (ar_header[w]) fail($sformatf("header of wave %0d read twice", w));
            ar_header[w] = 1;
          end else begin
            if (!ar_header[w]) fail($sformatf("data of wave %0d read before its header", w));
            if (restore_stops_at_header[w]) fail($sformatf("data of wave %0d read after its header failed", w));
            if (ar_beats[w][burst] != 0) fail($sformatf("wave %0d burst %0d read twice", w, burst));
            ar_beats[w][burst] = int'(l2_arlen) + 1;
          end
          r_owner[l2_arid].push_back(w);
        end
      end

      // read data
      if (l2_rvalid === 1'b1 && l2_rlast === 1'b1) begin
        if (r_owner[l2_rid].size() == 0) begin
          fail($sformatf("R on ID %0d with no burst open", l2_rid));
        end else begin
          w = r_owner[l2_rid].pop_front();
          r_bursts_done[w]++;

          // The corrupted header has been read. A later RESTORE of the wave
          // can be taken before this one answers, and must see the good header.
          if (r_bursts_done[w] == 1 && header_corrupted[w]) begin
            image.poke(header_beat_address(w), header_copy[w]);
            header_corrupted[w] = 0;
          end
          if (r_bursts_done[w] >= r_bursts_expected[w] && model.state[w] == RESTORING)
            model.release_possible[w] = 1;
        end
      end
    endfunction

    function void monitor_responses(logic disp_rsp_valid, logic disp_req_ready, logic [1:0] disp_rsp_op,
                                     logic [5:0] disp_rsp_wave, logic [2:0] disp_rsp_status,
                                     logic [95:0] disp_rsp_seg_map, logic [43:0] disp_rsp_pc,
                                     logic [31:0] disp_rsp_exec_mask);
      response_t response;
      int w;
      if ($isunknown(disp_rsp_valid) || $isunknown(disp_req_ready)) fail("dispatcher valid or ready unknown");
      if (disp_rsp_valid !== 1'b1) return;
      response.op = disp_rsp_op;
      response.wave = disp_rsp_wave;
      response.status = disp_rsp_status;
      response.seg_map = disp_rsp_seg_map;
      response.pc = disp_rsp_pc;
      response.exec_mask = disp_rsp_exec_mask;
      if ($isunknown(response)) begin
        fail($sformatf("response with unknown bits: %h", response));
        return;
      end
      w = int'(response.wave);
      if (response.op == OP_RESTORE && response.status == ST_ISOLATED && ar_header[w])
        fail($sformatf("RESTORE wave %0d answered ISOLATED after reading its header", w));
      answers[w]++;
      answer_cycle[w] = cycle;
      status_log.push_back(response.status);
      if (model.pending[w].size() == 0 && deferred.size() != 0 && int'(deferred[0].wave) == w
          && deferred[0].op == response.op) begin
        int v = simd_blocker(deferred[0]);
        fail($sformatf("%s wave %0d answered %s at cycle %0d while it must wait in the head: %s wave %0d of SIMD %0d is in flight",
                       op_name(response.op), w, status_name(response.status), cycle,
                       v >= 0 ? op_name(model.pending[v][0].request.op) : "an operation", v >= 0 ? v : w,
                       model.simd_of[w]));
        accept_now(deferred.pop_front());
      end
      model.respond(response);
      run_model_checks();
      release_deferred();
      last_response[w] = response;
      responses++;
      if (response.op == OP_SAVE) disarm(w, 1);
      if (response.op == OP_RESTORE) disarm(w, 0);
      if (response.op == OP_RESTORE && header_corrupted[w]) begin
        image.poke(header_beat_address(w), header_copy[w]);
        header_corrupted[w] = 0;
      end
      // the SIMD runs the wave and fills its registers
      if (response.op == OP_LAUNCH && response.status == ST_OK && model.state[w] == RUNNING
          && model.pending[w].size() == 0 && model.map_known[w])
        for (int r = 0; r < model.registers_of[w]; r++)
          rf_poke(model.simd_of[w], row_of(model.map_of[w], r), random_row());
    endfunction

    // Value a read must return, with the bits the map defines.
    function logic [31:0] register_value(logic [7:0] address, output logic [31:0] care);
      care = '1;
      case (address)
        CTRL: begin
          care = 32'h1;
          return {31'b0, ctrl_iso};
        end
        HDR_BASE_LO: return {hdr_base_reg[31:7], 7'b0};
        HDR_BASE_HI: begin
          care = 32'hffff;
          return {16'b0, hdr_base_reg[47:32]};
        end
        DATA_BASE_LO: return {data_base_reg[31:15], 15'b0};
        DATA_BASE_HI: begin
          care = 32'hffff;
          return {16'b0, data_base_reg[47:32]};
        end
        TABLE_PC_LO: return {holding_pc[31:2], 2'b0};
        TABLE_PC_HI: begin
          care = 32'hfff;
          return {20'b0, holding_pc[43:32]};
        end
        default: begin
          if (address >= TABLE_MASK0 && address < TABLE_MASK0 + 8)
            return holding_mask[32 * (address - TABLE_MASK0) +: 32];
          if (address == STATUS) care = 32'h0;
          return '0;
        end
      endcase
    endfunction

    // TEST HELPERS
    function logic [43:0] random_pc();
      return {12'($urandom), $urandom & 32'hffff_fffc};
    endfunction

    function logic [255:0] random_mask(int density);
      logic [255:0] mask;
      for (int i = 0; i < 256; i++) mask[i] = $urandom_range(99) < density;
      return mask;
    endfunction

    function logic [31:0] random_lanes();
      int roll = $urandom_range(99);
      if (roll < 30) return '1;
      if (roll < 40) return 32'(1) << $urandom_range(31);
      if (roll < 43) return '0;
      return $urandom;
    endfunction

    function int random_registers();
      int roll = $urandom_range(99);
      if (roll < 25) return 256;
      if (roll < 45) return $urandom_range(1, 16);
      return $urandom_range(1, 256);
    endfunction

    function longint burst_address(int wave, int burst);
      return longint'(data_base) + wave * 32768 + burst * 4096;
    endfunction

    // RANDOM OPERATIONS
    logic [43:0] pool [8];
    logic [1023:0] header_copy [64];
    bit header_corrupted [64];

    // A request still waiting ahead of its decision counts as well, so that
    // no fault is planned while an earlier one of the wave is open.
    function bit wave_busy(int w);
      if (model.wave_busy(w)) return 1;
      foreach (deferred[i]) if (int'(deferred[i].wave) == w) return 1;
      return 0;
    endfunction

    function bit pick_request(output request_t request);
      int w = $urandom_range(63);
      int roll = $urandom_range(99);
      logic [1:0] op;
      request = '0;
      if (model.wave_uncertain(w)) return 0;
      if (wave_busy(w) && roll >= 10) return 0;
      roll = $urandom_range(99);
      case (model.state[w])
        FREE: op = (roll < 85) ? OP_LAUNCH : 2'($urandom_range(1, 3));
        RUNNING: op = (roll < 55) ? OP_SAVE : (roll < 75) ? OP_END : (roll < 85) ? OP_LAUNCH : OP_RESTORE;
        SAVED: op = (roll < 60) ? OP_RESTORE : (roll < 80) ? OP_END : (roll < 90) ? OP_SAVE : OP_LAUNCH;
        default: op = 2'($urandom_range(1, 3));
      endcase

      case (op)
        OP_LAUNCH: begin
          int simd = $urandom_range(3);
          if (model.simd_uncertain(simd)) return 0;
          request = make_request(OP_LAUNCH, w, simd, random_registers(), random_lanes());
        end
        OP_SAVE: begin
          logic [43:0] pc;
          roll = $urandom_range(99);
          if (roll < 60) pc = pool[$urandom_range(7)];
          else if (roll < 80) pc = {12'($urandom), pool[$urandom_range(7)][31:0]};
          else pc = random_pc();
          request = make_request(OP_SAVE, w, 0, 256, '1, pc, $urandom);
          if (!wave_busy(w) && model.state[w] == RUNNING && $urandom_range(99) < 8) begin
            if ($urandom_range(1) == 0 || model.lanes_of[w] == 0)
              image.b_error_address.push_back(longint'(header_beat_address(w)) * 128);
            else
              image.b_error_address.push_back(burst_address(w, 0));
          end
        end
        OP_RESTORE: begin
          if (model.state[w] == SAVED) begin
            int simd = model.simd_of[w];
            if (model.simd_uncertain(simd)) return 0;
            if (model.space_outcome(simd, segments_for(model.registers_of[w])) == 2) return 0;
            if (!wave_busy(w)) begin
              roll = $urandom_range(99);
              if (roll < 5) begin
                image.r_error_address.push_back(longint'(header_beat_address(w)) * 128);
                image.r_error_beat.push_back(0);
              end else if (roll < 10 && model.beats_of[w] > 0) begin
                int beat = $urandom_range(model.beats_of[w] - 1);
                image.r_error_address.push_back(burst_address(w, beat / 32));
                image.r_error_beat.push_back(beat % 32);
              end else if (roll < 14) begin
                logic [1023:0] header = image.peek(header_beat_address(w));
                header_copy[w] = header;
                header_corrupted[w] = 1;
                header[408:400] = header[408:400] + 9'd1;
                image.poke(header_beat_address(w), header);
              end
            end
          end
          request = make_request(OP_RESTORE, w);
        end
        default: request = make_request(OP_END, w);
      endcase
      return 1;
    endfunction

    // REGISTER PORT
    int writes_done = 0;

    function void register_written(logic [7:0] address, logic [31:0] data);
      writes_done++;
      case (address)
        CTRL: ctrl_iso = data[0];
        HDR_BASE_LO: hdr_base_reg[31:0] = data;
        HDR_BASE_HI: hdr_base_reg[47:32] = data[15:0];
        DATA_BASE_LO: data_base_reg[31:0] = data;
        DATA_BASE_HI: data_base_reg[47:32] = data[15:0];
        TABLE_PC_LO: holding_pc[31:0] = data;
        TABLE_PC_HI: holding_pc[43:32] = data[11:0];
        TABLE_COMMIT: model.commit_end();
        default: if (address >= TABLE_MASK0 && address < TABLE_MASK0 + 8)
          holding_mask[32 * (address - TABLE_MASK0) +: 32] = data;
      endcase
    endfunction

    function void check_register(logic [7:0] address, logic [31:0] data);
      logic [31:0] care;
      logic [31:0] expected = register_value(address, care);
      if (((data ^ expected) & care) != 0)
        fail($sformatf("register %h reads %h, expected %h (bits %h)", address, data, expected, care));
    endfunction

    function void status_read(logic [31:0] data);
      if ($isunknown(data[1:0])) fail("STATUS unknown");
      if (data[0] && ctrl_iso && model.active_waves() != 0)
        fail($sformatf("STATUS.ISO_DONE set with %0d waves running, saving or restoring", model.active_waves()));
      if (data[0] && ctrl_iso) clamp_check = 1;
    endfunction

    // SEQUENCING
    function void expect_status(int wave, logic [1:0] op, logic [2:0] status);
      if (last_response[wave].op != op || last_response[wave].status != status)
        fail($sformatf("%s wave %0d answered %s %s, the test expects %s", op_name(op), wave,
                       op_name(last_response[wave].op), status_name(last_response[wave].status),
                       status_name(status)));
    endfunction

    function void report_stall(int queued);
      fail($sformatf("dispatcher idle not reached: %0d queued, %0d outstanding", queued, model.outstanding()));
      for (int w = 0; w < 64; w++)
        if (model.pending[w].size() != 0)
          $display("  wave %0d: %s pending, state %s", w, op_name(model.pending[w][0].request.op),
                   model.state[w].name());
    endfunction

  endclass

endpackage
