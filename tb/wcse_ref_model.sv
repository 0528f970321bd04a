package wcse_ref_model;

  // CODES
  localparam logic [1:0] OP_LAUNCH = 2'd0;
  localparam logic [1:0] OP_SAVE = 2'd1;
  localparam logic [1:0] OP_RESTORE = 2'd2;
  localparam logic [1:0] OP_END = 2'd3;

  localparam logic [2:0] ST_OK = 3'd0;
  localparam logic [2:0] ST_NO_SPACE = 3'd1;
  localparam logic [2:0] ST_BAD_STATE = 3'd2;
  localparam logic [2:0] ST_ISOLATED = 3'd3;
  localparam logic [2:0] ST_ERROR = 3'd4;

  typedef enum int {FREE, RUNNING, SAVING, SAVED, RESTORING} wave_state_e;

  // Isolation as the clk domain sees it; MAYBE covers synchronizer and power-up windows.
  typedef enum int {NO, YES, MAYBE} tristate_e;

  typedef struct packed {
    logic [1:0]  op;
    logic [5:0]  wave;
    logic [1:0]  simd;
    logic [7:0]  count;
    logic [31:0] lane_mask;
    logic [43:0] pc;
    logic [31:0] exec_mask;
  } request_t;

  typedef struct packed {
    logic [1:0]  op;
    logic [5:0]  wave;
    logic [2:0]  status;
    logic [95:0] seg_map;
    logic [43:0] pc;
    logic [31:0] exec_mask;
  } response_t;

  typedef struct packed {
    logic         valid;
    logic [32:0]  tag;
    logic [255:0] mask;
  } table_entry_t;

  // One accepted request that still owes its response.
  typedef struct {
    request_t request;
    logic [7:0] allowed;      // one bit per status code
    bit in_flight;            // SAVE or RESTORE that went to L2
    bit completed;            // in-flight effects already applied
    bit uncertain;            // outcome left open, effects wait for the response
    bit maybe_isolated;       // RESTORE taken while the clamps may still be closed
    int need;                 // segments popped or asked for
    bit freed;                // END or SAVE gave the segments back before the map came
    longint accepted_cycle;
    logic [43:0] saved_pc;    // RESTORE: PC and exec mask of the header it reads
    logic [31:0] saved_exec;
  } expectation_t;

  // HELPERS
  function automatic int popcount32(logic [31:0] value);
    int total = 0;
    for (int i = 0; i < 32; i++) total += value[i];
    return total;
  endfunction

  function automatic int popcount256(logic [255:0] value);
    int total = 0;
    for (int i = 0; i < 256; i++) total += value[i];
    return total;
  endfunction

  function automatic int segments_for(int registers);
    return (registers + 15) / 16;
  endfunction

  function automatic logic [255:0] allocated_mask(int registers);
    logic [255:0] mask = '0;
    for (int i = 0; i < registers; i++) mask[i] = 1'b1;
    return mask;
  endfunction

  function automatic int beats_for(logic [255:0] live, logic [31:0] lanes);
    return (popcount256(live) * popcount32(lanes) + 31) / 32;
  endfunction

  function automatic int row_of(logic [95:0] seg_map, int register);
    return int'(seg_map[6 * (register / 16) +: 6]) * 16 + register % 16;
  endfunction

  function automatic logic [1023:0] header_beat(logic [255:0] live, logic [31:0] exec_mask,
                                                logic [31:0] lanes, logic [43:0] pc,
                                                logic [7:0] count, int beats,
                                                logic [5:0] wave, logic [1:0] simd);
    logic [1023:0] beat = '0;
    beat[255:0] = live;
    beat[287:256] = exec_mask;
    beat[319:288] = lanes;
    beat[363:320] = pc;
    beat[391:384] = count;
    beat[408:400] = 9'(beats);
    beat[421:416] = wave;
    beat[425:424] = simd;
    return beat;
  endfunction

  function automatic logic [1023:0] lanes_kept(logic [1023:0] row, logic [31:0] lanes);
    logic [1023:0] kept = '0;
    for (int i = 0; i < 32; i++)
      if (lanes[i]) kept[32 * i +: 32] = row[32 * i +: 32];
    return kept;
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      ST_OK: return "OK";
      ST_NO_SPACE: return "NO_SPACE";
      ST_BAD_STATE: return "BAD_STATE";
      ST_ISOLATED: return "ISOLATED";
      ST_ERROR: return "ERROR";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      OP_LAUNCH: return "LAUNCH";
      OP_SAVE: return "SAVE";
      OP_RESTORE: return "RESTORE";
      default: return "END";
    endcase
  endfunction

  // Pack one save stream: the kept lanes of every live register, in order.
  function automatic void build_stream(ref logic [1023:0] registers [256], input logic [255:0] live,
                                       input logic [31:0] lanes, ref logic [1023:0] beats [$]);
    logic [1023:0] beat = '0;
    int word = 0;
    beats.delete();
    for (int r = 0; r < 256; r++) begin
      if (!live[r]) continue;
      for (int i = 0; i < 32; i++) begin
        if (!lanes[i]) continue;
        beat[32 * word +: 32] = registers[r][32 * i +: 32];
        word++;
        if (word == 32) begin
          beats.push_back(beat);
          beat = '0;
          word = 0;
        end
      end
    end
    if (word != 0) beats.push_back(beat);
  endfunction

  // TRANSACTION MODEL
  class engine_model;

    int errors;

    // wave descriptors
    wave_state_e state [64];
    int simd_of [64];
    int registers_of [64];
    logic [31:0] lanes_of [64];
    logic [95:0] map_of [64];
    bit map_known [64];
    bit release_possible [64];
    logic [2:0] flight_status [64];
    expectation_t pending [64][$];

    // save context
    logic [255:0] live_candidate [64][2];
    int live_candidates [64];
    logic [255:0] live_of [64];
    logic [31:0] exec_of [64];
    logic [43:0] pc_of [64];
    int beats_of [64];
    logic [1023:0] saved_rows [64][256];

    // segment ownership: -1 free, else the owning wave
    int owner [4][64];
    int reserved [4];
    int maybe_reserved [4];

    // live-register table, with an alternative while a commit is open or was abandoned
    table_entry_t entry [512];
    table_entry_t alternative [512];
    bit has_alternative [512];
    bit commit_open;
    int commit_index;
    table_entry_t commit_entry;

    tristate_e launch_isolated;
    tristate_e save_isolated;

    function new();
      errors = 0;
      reset_clk_domain();
      commit_open = 0;
      launch_isolated = YES;
      save_isolated = YES;
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL model %0t: %s", $time, text);
    endfunction

    // RESETS
    function void reset_clk_domain();
      for (int w = 0; w < 64; w++) begin
        state[w] = FREE;
        map_known[w] = 0;
        release_possible[w] = 0;
        live_candidates[w] = 0;
        pending[w].delete();
      end
      for (int s = 0; s < 4; s++) begin
        reserved[s] = 0;
        maybe_reserved[s] = 0;
        for (int g = 0; g < 64; g++) owner[s][g] = -1;
      end
      for (int i = 0; i < 512; i++) begin
        entry[i] = '0;
        has_alternative[i] = 0;
      end
      // A commit still waiting in the register port lands after the reset.
      if (commit_open) begin
        alternative[commit_index] = commit_entry;
        has_alternative[commit_index] = 1;
      end
      save_isolated = YES;
    endfunction

    function void reset_reg_domain();
      if (commit_open) begin
        alternative[commit_index] = commit_entry;
        has_alternative[commit_index] = 1;
      end
      commit_open = 0;
    endfunction

    // TABLE COMMITS
    function void commit_begin(logic [43:0] pc, logic [255:0] mask, logic valid);
      commit_index = int'(pc[10:2]);
      commit_entry.valid = valid;
      commit_entry.tag = pc[43:11];
      commit_entry.mask = mask;
      commit_open = 1;
      alternative[commit_index] = commit_entry;
      has_alternative[commit_index] = 1;
    endfunction

    function void commit_end();
      entry[commit_index] = commit_entry;
      has_alternative[commit_index] = 0;
      commit_open = 0;
    endfunction

    // An abandoned commit is settled by the first SAVE that reads its entry.
    function void settle_entry(logic [43:0] pc, int match);
      int index = int'(pc[10:2]);
      if (!has_alternative[index] || (commit_open && commit_index == index)) return;
      if (match == 1) entry[index] = alternative[index];
      has_alternative[index] = 0;
    endfunction

    function logic [255:0] live_from(table_entry_t candidate, logic [43:0] pc, int registers);
      logic [255:0] allocated = allocated_mask(registers);
      if (candidate.valid && candidate.tag == pc[43:11]) return candidate.mask & allocated;
      return allocated;
    endfunction

    // FREE LISTS
    function int owned_free(int simd);
      int total = 0;
      for (int g = 0; g < 64; g++) if (owner[simd][g] < 0) total++;
      return total;
    endfunction

    // A request taken now may wait in the head for the segment pops of a
    // LAUNCH or RESTORE of its SIMD taken shortly before (at most 17 cycles),
    // and is then decided against segments released in the meantime.
    localparam int POP_WINDOW = 32;
    longint now = 0;

    function bit pops_recent(int simd);
      for (int w = 0; w < 64; w++)
        foreach (pending[w][i]) begin
          request_t earlier = pending[w][i].request;
          bit same = (earlier.op == OP_LAUNCH) ? int'(earlier.simd) == simd
                   : (earlier.op == OP_RESTORE) && simd_of[w] == simd;
          if (same && pending[w][i].accepted_cycle + POP_WINDOW >= now) return 1;
        end
      return 0;
    endfunction

    function int releasable(int simd);
      int total = 0;
      bit waits = pops_recent(simd);
      for (int w = 0; w < 64; w++) begin
        if (!(release_possible[w] || waits) || simd_of[w] != simd) continue;
        if (state[w] == SAVING && flight_status[w] == ST_OK) total += segments_for(registers_of[w]);
        if (state[w] == RESTORING && flight_status[w] == ST_ERROR) total += segments_for(registers_of[w]);
      end
      return total;
    endfunction

    // 0: surely short, 1: surely enough, 2: either
    function int space_outcome(int simd, int need);
      int sure = owned_free(simd) - reserved[simd] - maybe_reserved[simd];
      int best = owned_free(simd) - reserved[simd] + releasable(simd);
      if (need <= sure) return 1;
      if (need > best) return 0;
      return 2;
    endfunction

    function bit segment_usable(int simd, int segment);
      int holder = owner[simd][segment];
      if (holder < 0) return 1;
      return release_possible[holder] && state[holder] == SAVING && flight_status[holder] == ST_OK;
    endfunction

    function bit wave_busy(int wave);
      return pending[wave].size() != 0;
    endfunction

    function bit wave_uncertain(int wave);
      foreach (pending[wave][i]) if (pending[wave][i].uncertain) return 1;
      return 0;
    endfunction

    function bit simd_uncertain(int simd);
      return maybe_reserved[simd] != 0;
    endfunction

    function int restoring_wave(int simd);
      for (int w = 0; w < 64; w++)
        if (state[w] == RESTORING && simd_of[w] == simd) return w;
      return -1;
    endfunction

    function int saving_wave(int simd);
      for (int w = 0; w < 64; w++)
        if (state[w] == SAVING && simd_of[w] == simd) return w;
      return -1;
    endfunction

    function int active_waves();
      int total = 0;
      for (int w = 0; w < 64; w++)
        if (state[w] == RUNNING || state[w] == SAVING || state[w] == RESTORING) total++;
      return total;
    endfunction

    function bit in_flight(int wave);
      return state[wave] == SAVING || state[wave] == RESTORING;
    endfunction

    function int outstanding();
      int total = 0;
      for (int w = 0; w < 64; w++) total += pending[w].size();
      return total;
    endfunction

    // Segments of a wave go back to the free list. While the map of its LAUNCH
    // or RESTORE is still due they are counted in reserved. The engine's free
    // count rises as soon as the release is decided, so they leave reserved here
    // and the answer that brings the map claims no segment.
    function void release_segments(int wave);
      int simd = simd_of[wave];
      if (!map_known[wave]) begin
        foreach (pending[wave][i]) begin
          expectation_t holder = pending[wave][i];
          bit reserves = (holder.request.op == OP_LAUNCH && holder.allowed[ST_OK] && !holder.uncertain)
                      || (holder.request.op == OP_RESTORE && holder.in_flight);
          if (reserves && !holder.freed) begin
            pending[wave][i].freed = 1;
            reserved[simd] -= holder.need;
            break;
          end
        end
        return;
      end
      for (int k = 0; k < segments_for(registers_of[wave]); k++) begin
        int segment = int'(map_of[wave][6 * k +: 6]);
        if (owner[simd][segment] == wave) owner[simd][segment] = -1;
      end
    endfunction

    // A popped map becomes owned; each segment must be free or about to be freed.
    function void claim_map(int wave, logic [95:0] seg_map, string what, bit freed);
      int simd = simd_of[wave];
      int count = segments_for(registers_of[wave]);
      bit [63:0] seen = '0;
      for (int k = 0; k < 16; k++) begin
        int segment = int'(seg_map[6 * k +: 6]);
        if (k >= count) begin
          if (segment != 0) fail($sformatf("%s wave %0d: map entry %0d is %0d beyond its %0d segments",
                                           what, wave, k, segment, count));
          continue;
        end
        if (seen[segment]) fail($sformatf("%s wave %0d: segment %0d twice in one map", what, wave, segment));
        seen[segment] = 1;
        if (!segment_usable(simd, segment))
          fail($sformatf("%s wave %0d: SIMD %0d segment %0d still held by wave %0d",
                         what, wave, simd, segment, owner[simd][segment]));
        else if (owner[simd][segment] >= 0)
          // the holder's save has completed but its response is still due
          owner[simd][segment] = -1;
      end
      map_of[wave] = seg_map;
      map_known[wave] = 1;
      if (freed) return;
      for (int k = 0; k < count; k++) owner[simd][int'(seg_map[6 * k +: 6])] = wave;
    endfunction

    // ACCEPT
    // Outcome flags of SAVE and RESTORE come from the bench, which plans every L2 error.
    function void accept(request_t request, longint cycle, bit save_fails, bit restore_fails);
      expectation_t outcome;
      int w = int'(request.wave);
      outcome.request = request;
      outcome.allowed = '0;
      outcome.in_flight = 0;
      outcome.completed = 0;
      outcome.uncertain = 0;
      outcome.maybe_isolated = 0;
      outcome.need = 0;
      outcome.freed = 0;
      outcome.accepted_cycle = cycle;
      now = cycle;
      outcome.saved_pc = '0;
      outcome.saved_exec = '0;

      if (in_flight(w)) complete_early(w);
      if (in_flight(w)) begin
        fail($sformatf("%s wave %0d taken while its previous operation is open",
                       op_name(request.op), w));
        return;
      end

      case (request.op)
        OP_LAUNCH: begin
          int need = segments_for(int'(request.count) + 1);
          int simd = int'(request.simd);
          outcome.need = need;
          if (launch_isolated == YES) begin
            outcome.allowed[ST_ISOLATED] = 1;
          end else if (state[w] != FREE) begin
            outcome.allowed[ST_BAD_STATE] = 1;
            if (launch_isolated == MAYBE) outcome.allowed[ST_ISOLATED] = 1;
          end else begin
            int space = space_outcome(simd, need);
            simd_of[w] = simd;
            registers_of[w] = int'(request.count) + 1;
            lanes_of[w] = request.lane_mask;
            map_known[w] = 0;
            if (launch_isolated == MAYBE || space == 2) begin
              outcome.uncertain = 1;
              if (launch_isolated == MAYBE) outcome.allowed[ST_ISOLATED] = 1;
              if (space != 0) outcome.allowed[ST_OK] = 1;
              if (space != 1) outcome.allowed[ST_NO_SPACE] = 1;
              maybe_reserved[simd] += need;
            end else if (space == 1) begin
              outcome.allowed[ST_OK] = 1;
              state[w] = RUNNING;
              reserved[simd] += need;
            end else begin
              outcome.allowed[ST_NO_SPACE] = 1;
            end
          end
        end

        OP_SAVE: begin
          if (save_isolated == YES) begin
            outcome.allowed[ST_ISOLATED] = 1;
          end else if (save_isolated == MAYBE && state[w] != RUNNING) begin
            outcome.allowed[ST_ISOLATED] = 1;
            outcome.allowed[ST_BAD_STATE] = 1;
          end else if (save_isolated == MAYBE) begin
            fail($sformatf("bench: SAVE wave %0d issued while isolation is unsettled", w));
          end else if (state[w] != RUNNING) begin
            outcome.allowed[ST_BAD_STATE] = 1;
          end else begin
            int index = int'(request.pc[10:2]);
            complete_simd(simd_of[w], w);
            state[w] = SAVING;
            outcome.in_flight = 1;
            flight_status[w] = save_fails ? ST_ERROR : ST_OK;
            outcome.allowed[flight_status[w]] = 1;
            release_possible[w] = 0;
            live_candidate[w][0] = live_from(entry[index], request.pc, registers_of[w]);
            live_candidates[w] = 1;
            if (has_alternative[index]) begin
              live_candidate[w][1] = live_from(alternative[index], request.pc, registers_of[w]);
              live_candidates[w] = 2;
            end
            exec_of[w] = request.exec_mask;
            pc_of[w] = request.pc;
          end
        end

        OP_RESTORE: begin
          if (save_isolated == YES) begin
            outcome.allowed[ST_ISOLATED] = 1;
          end else if (save_isolated == MAYBE && state[w] != SAVED) begin
            outcome.allowed[ST_ISOLATED] = 1;
            outcome.allowed[ST_BAD_STATE] = 1;
          end else if (save_isolated == MAYBE && outstanding() != 0) begin
            fail($sformatf("bench: RESTORE wave %0d issued while isolation is unsettled", w));
          end else if (state[w] != SAVED) begin
            outcome.allowed[ST_BAD_STATE] = 1;
          end else begin
            int simd = simd_of[w];
            int need = segments_for(registers_of[w]);
            int space;
            complete_simd(simd, w);
            space = space_outcome(simd, need);
            outcome.need = need;
            if (space == 0) begin
              outcome.allowed[ST_NO_SPACE] = 1;
            end else begin
              if (space == 2) begin
                fail($sformatf("bench: RESTORE wave %0d issued with its free space unsettled", w));
              end
              state[w] = RESTORING;
              outcome.in_flight = 1;
              outcome.saved_pc = pc_of[w];
              outcome.saved_exec = exec_of[w];
              flight_status[w] = restore_fails ? ST_ERROR : ST_OK;
              outcome.allowed[flight_status[w]] = 1;
              if (save_isolated == MAYBE) begin
                outcome.allowed[ST_ISOLATED] = 1;
                outcome.maybe_isolated = 1;
              end
              release_possible[w] = 0;
              map_known[w] = 0;
              reserved[simd] += need;
            end
          end
        end

        default: begin
          if (state[w] == RUNNING) begin
            outcome.allowed[ST_OK] = 1;
            state[w] = FREE;
            release_segments(w);
          end else if (state[w] == SAVED) begin
            outcome.allowed[ST_OK] = 1;
            state[w] = FREE;
          end else begin
            outcome.allowed[ST_BAD_STATE] = 1;
          end
        end
      endcase
      pending[w].push_back(outcome);
    endfunction

    // SAVE and RESTORE of one SIMD are serialized, so a new one finds the others completed.
    function void complete_simd(int simd, int except_wave);
      for (int v = 0; v < 64; v++)
        if (v != except_wave && in_flight(v) && simd_of[v] == simd) complete_early(v);
    endfunction

    // A later request of the same wave was taken, so its SAVE or RESTORE has completed.
    function void complete_early(int w);
      foreach (pending[w][i]) begin
        if (pending[w][i].in_flight && !pending[w][i].completed) begin
          pending[w][i].completed = 1;
          apply_completion(w, pending[w][i].request, flight_status[w]);
        end
      end
    endfunction

    // The bench checks these against L2 and the register file in the same step.
    int saves_done [$];
    int restores_done [$];
    bit restores_ok [$];

    function void check_save(int wave);
      saves_done.push_back(wave);
    endfunction

    function void check_restore(int wave, bit ok);
      restores_done.push_back(wave);
      restores_ok.push_back(ok);
    endfunction

    function void apply_completion(int w, request_t request, logic [2:0] status);
      int simd = simd_of[w];
      if (request.op == OP_SAVE) begin
        if (status == ST_OK) begin
          check_save(w);
          state[w] = SAVED;
          release_segments(w);
        end else begin
          state[w] = RUNNING;
        end
      end else begin
        if (status == ST_OK) begin
          state[w] = RUNNING;
        end else begin
          state[w] = SAVED;
          reserved[simd] -= segments_for(registers_of[w]);
        end
      end
      release_possible[w] = 0;
    endfunction

    // RESPONSE
    function void respond(response_t response);
      expectation_t outcome;
      int w = int'(response.wave);
      string what;
      if (pending[w].size() == 0) begin
        fail($sformatf("response %s %s for wave %0d with nothing outstanding",
                       op_name(response.op), status_name(response.status), w));
        return;
      end
      outcome = pending[w].pop_front();
      what = $sformatf("%s wave %0d", op_name(outcome.request.op), w);
      if (response.op != outcome.request.op) begin
        fail($sformatf("%s: response carries op %s", what, op_name(response.op)));
        return;
      end
      if (response.status > 3'd4 || !outcome.allowed[response.status]) begin
        fail($sformatf("%s: status %s, allowed mask %b", what, status_name(response.status), outcome.allowed));
      end

      // fields that must be 0
      if (!((outcome.request.op == OP_LAUNCH || outcome.request.op == OP_RESTORE) && response.status == ST_OK)
          && response.seg_map != '0)
        fail($sformatf("%s %s: segment map %h is not 0", what, status_name(response.status), response.seg_map));
      if (!(outcome.request.op == OP_RESTORE && response.status == ST_OK)
          && (response.pc != '0 || response.exec_mask != '0))
        fail($sformatf("%s %s: PC %h exec %h are not 0", what, status_name(response.status),
                       response.pc, response.exec_mask));

      case (outcome.request.op)
        OP_LAUNCH: begin
          int simd = int'(outcome.request.simd);
          if (outcome.uncertain) begin
            maybe_reserved[simd] -= outcome.need;
            if (response.status == ST_OK) begin
              state[w] = RUNNING;
              reserved[simd] += outcome.need;
            end
          end
          if (response.status == ST_OK && outcome.allowed[ST_OK]) begin
            if (!outcome.freed) reserved[simd] -= outcome.need;
            claim_map(w, response.seg_map, what, outcome.freed);
          end
        end
        OP_SAVE: begin
          if (outcome.in_flight && !outcome.completed) apply_completion(w, outcome.request, flight_status[w]);
        end
        OP_RESTORE: begin
          if (outcome.in_flight && outcome.maybe_isolated && response.status == ST_ISOLATED) begin
            state[w] = SAVED;
            if (!outcome.freed) reserved[simd_of[w]] -= outcome.need;
            release_possible[w] = 0;
            map_known[w] = 1;
            check_restore(w, 0);
          end else if (outcome.in_flight) begin
            if (!outcome.completed) apply_completion(w, outcome.request, flight_status[w]);
            if (response.status == ST_OK && flight_status[w] == ST_OK) begin
              if (!outcome.freed) reserved[simd_of[w]] -= segments_for(registers_of[w]);
              claim_map(w, response.seg_map, what, outcome.freed);
              // A SAVE of the wave may already be taken, with its own PC in pc_of.
              if (response.pc != outcome.saved_pc || response.exec_mask != outcome.saved_exec)
                fail($sformatf("%s: PC %h exec %h, saved PC %h exec %h", what, response.pc,
                               response.exec_mask, outcome.saved_pc, outcome.saved_exec));
              check_restore(w, 1);
            end else begin
              check_restore(w, 0);
            end
          end
        end
        default: ;
      endcase
    endfunction

    // HEADER CHECK OF A RESTORE
    function bit header_passes(int w, logic [1023:0] header);
      logic [255:0] live = header[255:0];
      if (header[319:288] != lanes_of[w]) return 0;
      if (int'(header[391:384]) != registers_of[w] - 1) return 0;
      if ((live & ~allocated_mask(registers_of[w])) != '0) return 0;
      if (int'(header[408:400]) != beats_for(live, lanes_of[w])) return 0;
      return 1;
    endfunction

  endclass

endpackage
