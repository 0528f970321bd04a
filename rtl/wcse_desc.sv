// Wave states, descriptor table, free lists, request decisions and responses.
module wcse_desc
  import wcse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // HEAD REQUEST
  input  logic                 head_valid,
  input  logic [1:0]           head_op,
  input  logic [WAVE_W-1:0]    head_wave,
  input  logic [SIMD_W-1:0]    head_simd,
  input  logic [COUNT_W-1:0]   head_count,
  input  logic [31:0]          head_lane_mask,
  input  logic [PC_W-1:0]      head_pc,
  input  logic [31:0]          head_exec_mask,
  output logic                 head_advance,
  input  logic                 next_valid,
  input  logic [5:0]           next_wave,
  input  logic                 head_load,
  input  logic [5:0]           load_wave,
  input  logic                 load_skid,
  input  logic [5:0]           skid_wave,
  input  logic [5:0]           port_wave,

  // SRAM SLOT
  input  logic                 commit_pending,
  output logic                 commit_slot,

  // ISOLATION
  input  logic                 iso_requested,
  input  logic                 iso_done,
  input  logic                 clamp_closed,
  output logic                 any_live,
  output logic                 busy,

  // SAVE COMMAND FIELDS, stage 3
  output logic                 save_valid,
  output logic [1:0]           save_simd,
  output logic [5:0]           save_wave,
  output logic [43:0]          save_pc,
  output logic [31:0]          save_exec_mask,
  output logic [7:0]           save_count,
  output logic [31:0]          save_lane_mask,
  output logic [95:0]          save_seg_map,
  output logic [8:0]           save_beats,
  output logic [5:0]           save_lanes,
  output logic [255:0]         save_alloc,

  // RESTORE CONTEXT
  output logic [3:0]           restore_start,
  output logic [3:0][5:0]      context_wave,
  output logic [3:0][7:0]      context_count,
  output logic [3:0][31:0]     context_lane_mask,
  output logic [3:0][5:0]      context_lanes,
  output logic [3:0][95:0]     context_seg_map,
  output logic [3:0]           context_map_ready,

  // COMPLETIONS
  input  logic [3:0]           save_done,
  input  logic [3:0]           save_error,
  output logic [3:0]           save_done_ack,
  input  logic                 restore_done,
  input  logic [1:0]           restore_simd,
  input  logic                 restore_ok,
  input  logic [43:0]          restore_pc,
  input  logic [31:0]          restore_exec_mask,
  output logic                 restore_done_ack,

  // RESPONSE
  output logic                 disp_rsp_valid,
  output logic [1:0]           disp_rsp_op,
  output logic [5:0]           disp_rsp_wave,
  output logic [2:0]           disp_rsp_status,
  output logic [95:0]          disp_rsp_seg_map,
  output logic [43:0]          disp_rsp_pc,
  output logic [31:0]          disp_rsp_exec_mask
);

  // Descriptor word: seg map 95:0, lane mask 127:96, count 135:128,
  // SIMD 137:136, full-save beats 146:138, lanes 152:147.
  localparam int DESC_W = 153;

  localparam logic [1:0] K_LAUNCH = 2'd0;
  localparam logic [1:0] K_SAVE = 2'd1;
  localparam logic [1:0] K_RESTORE = 2'd2;
  localparam logic [1:0] K_END = 2'd3;

  function automatic logic [5:0] count32(input logic [31:0] bits);
    logic [15:0][1:0] pair;
    logic [7:0][2:0]  quad;
    logic [3:0][3:0]  octet;
    logic [1:0][4:0]  half;
    for (int i = 0; i < 16; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      half[i] = {1'b0, octet[2*i]} + {1'b0, octet[2*i+1]};
    end
    return {1'b0, half[0]} + {1'b0, half[1]};
  endfunction

  function automatic logic [255:0] allocated(input logic [7:0] count);
    logic [15:0] below;
    logic [15:0] partial;
    for (int s = 0; s < 16; s++) begin
      below[s] = (4'(s) < count[7:4]);
      partial[s] = (4'(s) <= count[3:0]);
    end
    for (int r = 0; r < 256; r++) begin
      allocated[r] = below[r / 16] || ((count[7:4] == 4'(r / 16)) && partial[r % 16]);
    end
  endfunction

  // WAVE STATE
  logic [2:0]  wave_state_q [WAVES];
  logic [1:0]  wave_simd_q [WAVES];
  logic [4:0]  wave_segs_q [WAVES];
  logic [7:0]  wave_count_q [WAVES];

  // HEAD INFORMATION
  logic [7:0][2:0] next_state_q;   // one candidate per group of eight waves
  logic [7:0][1:0] next_simd_q;
  logic [7:0][4:0] next_segs_q;
  logic [7:0]  next_stale_q;
  logic [7:0][2:0] skid_state;
  logic [7:0][1:0] skid_simd;
  logic [7:0][4:0] skid_segs;
  logic [7:0][2:0] port_state;
  logic [7:0][1:0] port_simd;
  logic [7:0][4:0] port_segs;
  logic [7:0]  next_group_q;
  logic [2:0]  same_state_q;
  logic [1:0]  same_simd_q;
  logic [4:0]  same_segs_q;
  logic        loaded_q;
  logic        same_stale_q;
  logic [2:0]  next_state;
  logic [1:0]  next_simd;
  logic [4:0]  next_segs;
  logic        next_stale;
  logic [2:0]  info_state;
  logic [1:0]  info_simd;
  logic [4:0]  info_segs;
  logic [7:0]  info_count;
  logic        info_stale;
  logic        info_write;
  logic [5:0]  info_write_wave;

  // HEAD DECISION
  logic [2:0]  head_state;
  logic [1:0]  owner_simd;
  logic [4:0]  owner_segs;
  logic [4:0]  launch_segs;
  logic [1:0]  target_simd;
  logic [4:0]  target_segs;
  logic        wave_busy;
  logic        simd_busy;
  logic        short_list;
  logic        decide_wait;
  logic        decide_respond;
  logic        decide_start;
  logic [1:0]  decide_kind;
  logic        decide_push;
  logic [2:0]  decide_status;
  logic [2:0]  decide_state;
  logic [1:0]  save_gap_q;

  // STAGES 2 AND 3
  logic        stage2_valid_q;
  logic [1:0]  stage2_kind_q;
  logic [5:0]  stage2_wave_q;
  logic [1:0]  stage2_simd_q;
  logic [4:0]  stage2_segs_q;
  logic [7:0]  stage2_count_q;
  logic [31:0] stage2_lane_q;
  logic [43:0] stage2_pc_q;
  logic [31:0] stage2_exec_q;
  logic        stage2_bypass_q;
  logic        stage3_valid_q;
  logic [1:0]  stage3_kind_q;
  logic [5:0]  stage3_wave_q;
  logic [1:0]  stage3_simd_q;
  logic [4:0]  stage3_segs_q;
  logic [7:0]  stage3_count_q;
  logic [31:0] stage3_lane_q;
  logic [43:0] stage3_pc_q;
  logic [31:0] stage3_exec_q;
  logic [5:0]  stage3_lanes_q;
  logic [DESC_W-1:0] stage3_desc_q;
  logic [255:0] stage3_alloc_q;
  logic [DESC_W-1:0] read_desc;
  logic [8:0]  launch_count;
  logic [14:0] launch_words;
  logic [8:0]  launch_beats;

  // DESCRIPTOR SRAM
  logic        slot_q;
  logic        slot_load;
  logic        desc_slot;
  logic        desc_enable_q;
  logic        desc_write_q;
  logic [5:0]  desc_address_q;
  logic [255:0] desc_rdata;
  logic        buffer_valid_q;
  logic [5:0]  buffer_wave_q;
  logic [DESC_W-1:0] buffer_q;
  logic        buffer_free;
  logic        buffer_clk;

  // ALLOCATION JOBS
  logic [3:0]        job_active_q;
  logic [3:0]        job_restore_q;
  logic [3:0][5:0]   job_wave_q;
  logic [3:0][4:0]   job_need_q;
  logic [3:0][3:0]   job_index_q;
  logic [3:0][95:0]  job_map_q;
  logic [3:0]        job_ready_q;
  logic [3:0][DESC_W-97:0] job_fields_q;
  logic [3:0]        job_done;
  logic [3:0]        job_wave_match;

  // SAVE AND RESTORE CONTEXT
  logic [3:0]        context_valid_q;
  logic [3:0][5:0]   context_wave_q;
  logic [3:0][4:0]   context_segs_q;
  logic [3:0][95:0]  context_map_q;
  logic [3:0]        context_map_ready_q;
  logic [3:0][7:0]   context_count_q;
  logic [3:0][31:0]  context_lane_q;
  logic [3:0][5:0]   context_lanes_q;
  logic [3:0]        restore_start_q;

  // FREE LISTS
  logic [3:0]        list_take_q;
  logic [3:0]        list_give_q;
  logic [4:0]        list_segs_q;
  logic [3:0]        list_return;
  logic [4:0]        return_segs;
  logic [3:0]        list_pop_valid;
  logic [3:0][5:0]   list_pop_segment;
  logic [3:0][6:0]   list_free;
  logic              push_valid_q;
  logic [1:0]        push_simd_q;
  logic [95:0]       push_map_q;
  logic [4:0]        push_segs_q;
  logic [63:0]       push_bits;
  logic              end_push;

  // EVENTS
  logic              event_restore;
  logic [3:0]        event_save;
  logic [3:0]        event_job;
  logic              event_any;
  logic [1:0]        event_simd;
  logic              event_is_save;
  logic              event_is_job;
  logic              event_respond;
  logic              event_push;
  logic [5:0]        event_wave;
  logic [2:0]        event_state;
  logic [1:0]        event_op;
  logic [2:0]        event_status;
  logic [95:0]       event_map;
  logic [43:0]       event_pc;
  logic [31:0]       event_exec;

  // RESPONSE
  logic              rsp_valid_q;
  logic [1:0]        rsp_op_q;
  logic [5:0]        rsp_wave_q;
  logic [2:0]        rsp_status_q;
  logic [95:0]       rsp_map_q;
  logic [43:0]       rsp_pc_q;
  logic [31:0]       rsp_exec_q;
  logic              any_live_q;
  logic              busy_q;

  // HEAD INFORMATION
  // The state, SIMD and segments of the head's wave are read into flops as
  // the request enters the head, and again each cycle while it waits, so
  // that the decision starts from flops. A write at that edge to the same
  // wave leaves the copy stale for one cycle, and the head waits.
  // The wave of a request entering from the port picks only within each group
  // of eight waves before the edge, and its registered group picks after it,
  // so that disp_req_wave passes a few gates before its first flop.
  // Each group's candidate is read both for the port's wave and for the skid
  // register's, and the skid flag picks between them at the flop: with the
  // pick ahead of the read, disp_req_wave crossed the skid multiplexer and
  // its buffers before the read (-45.8 ps at SS in the top's routed layout).
  assign info_write = (event_any && !event_is_job) || head_advance;
  assign info_write_wave = (event_any && !event_is_job) ? event_wave : head_wave;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      skid_state[g] = wave_state_q[{3'(g), skid_wave[2:0]}];
      skid_simd[g] = wave_simd_q[{3'(g), skid_wave[2:0]}];
      skid_segs[g] = wave_segs_q[{3'(g), skid_wave[2:0]}];
      port_state[g] = wave_state_q[{3'(g), port_wave[2:0]}];
      port_simd[g] = wave_simd_q[{3'(g), port_wave[2:0]}];
      port_segs[g] = wave_segs_q[{3'(g), port_wave[2:0]}];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      next_state_q[g] <= load_skid ? skid_state[g] : port_state[g];
      next_simd_q[g] <= load_skid ? skid_simd[g] : port_simd[g];
      next_segs_q[g] <= load_skid ? skid_segs[g] : port_segs[g];
      next_group_q[g] <= load_wave[5:3] == 3'(g);
    end
    same_state_q <= wave_state_q[head_wave];
    same_simd_q <= wave_simd_q[head_wave];
    same_segs_q <= wave_segs_q[head_wave];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
      next_stale_q <= 8'd0;
      same_stale_q <= 1'b0;
    end else begin
      loaded_q <= head_load;
      for (int g = 0; g < 8; g++) begin
        next_stale_q[g] <= info_write && (info_write_wave == {3'(g), load_wave[2:0]});
      end
      same_stale_q <= info_write && (info_write_wave == head_wave);
    end
  end

  always_comb begin
    next_state = 3'd0;
    next_simd = 2'd0;
    next_segs = 5'd0;
    next_stale = 1'b0;
    for (int g = 0; g < 8; g++) begin
      next_state = next_state | (next_group_q[g] ? next_state_q[g] : 3'd0);
      next_simd = next_simd | (next_group_q[g] ? next_simd_q[g] : 2'd0);
      next_segs = next_segs | (next_group_q[g] ? next_segs_q[g] : 5'd0);
      next_stale = next_stale | (next_group_q[g] && next_stale_q[g]);
    end
  end

  assign info_state = loaded_q ? next_state : same_state_q;
  assign info_simd = loaded_q ? next_simd : same_simd_q;
  assign info_segs = loaded_q ? next_segs : same_segs_q;
  assign info_stale = loaded_q ? next_stale : same_stale_q;

  // The count is needed only at the edge of the decision, so it is read from
  // the head register's wave.
  assign info_count = wave_count_q[head_wave];

  // HEAD DECISION
  // The first matching row of the outcome table wins. A pop while the SIMD's
  // allocation job still runs waits at the head. The free count follows a
  // head decision one cycle later, so a pop right after an END of the same
  // SIMD waits a cycle.
  assign head_state = info_state;
  assign owner_simd = info_simd;
  assign owner_segs = info_segs;
  assign launch_segs = 5'(head_count / COUNT_W'(SEG_REGS)) + 5'd1;
  assign target_simd = (head_op == OP_LAUNCH) ? head_simd : owner_simd;
  assign target_segs = (head_op == OP_LAUNCH) ? launch_segs : owner_segs;
  assign short_list = list_free[target_simd] < {2'd0, target_segs};

  for (genvar s = 0; s < 4; s++) begin : g_job_match
    assign job_wave_match[s] = job_active_q[s] && (job_wave_q[s] == head_wave);
  end

  assign wave_busy = info_stale || (head_state == WS_SAVING) || (head_state == WS_RESTORING)
                   || (job_wave_match != 4'd0);

  // SIMD wait
  // A SAVE or RESTORE of a wave that has a SIMD waits for the SAVE or RESTORE
  // in flight on that SIMD before any outcome, ISOLATED and BAD_STATE
  // included, so that its answer follows. A FREE wave has no SIMD.
  assign simd_busy = ((head_state == WS_RUNNING) || (head_state == WS_SAVED)) && context_valid_q[owner_simd];

  always_comb begin
    decide_wait = 1'b0;
    decide_respond = 1'b1;
    decide_start = 1'b0;
    decide_kind = K_LAUNCH;
    decide_push = 1'b0;
    decide_status = ST_OK;
    decide_state = head_state;
    if (wave_busy) begin
      decide_wait = 1'b1;
    end else begin
      case (head_op)
        OP_LAUNCH: begin
          if (iso_requested || iso_done) begin
            decide_status = ST_ISOLATED;
          end else if (head_state != WS_FREE) begin
            decide_status = ST_BAD_STATE;
          end else if (job_active_q[target_simd] || list_give_q[target_simd]) begin
            decide_wait = 1'b1;
          end else if (short_list) begin
            decide_status = ST_NO_SPACE;
          end else begin
            decide_respond = 1'b0;
            decide_start = 1'b1;
            decide_kind = K_LAUNCH;
            decide_state = WS_RUNNING;
          end
        end
        OP_SAVE: begin
          if (simd_busy) begin
            decide_wait = 1'b1;
          end else if (iso_requested || clamp_closed) begin
            decide_status = ST_ISOLATED;
          end else if (head_state != WS_RUNNING) begin
            decide_status = ST_BAD_STATE;
          end else if (save_gap_q != 2'd0) begin
            decide_wait = 1'b1;
          end else begin
            decide_respond = 1'b0;
            decide_start = 1'b1;
            decide_kind = K_SAVE;
            decide_state = WS_SAVING;
          end
        end
        OP_RESTORE: begin
          if (simd_busy) begin
            decide_wait = 1'b1;
          end else if (iso_requested || clamp_closed) begin
            decide_status = ST_ISOLATED;
          end else if (head_state != WS_SAVED) begin
            decide_status = ST_BAD_STATE;
          end else if (job_active_q[target_simd] || list_give_q[target_simd]) begin
            decide_wait = 1'b1;
          end else if (short_list) begin
            decide_status = ST_NO_SPACE;
          end else begin
            decide_respond = 1'b0;
            decide_start = 1'b1;
            decide_kind = K_RESTORE;
            decide_state = WS_RESTORING;
          end
        end
        OP_END: begin
          if (head_state == WS_RUNNING) begin
            decide_push = 1'b1;
            decide_kind = K_END;
            decide_state = WS_FREE;
          end else if (head_state == WS_SAVED) begin
            decide_state = WS_FREE;
          end else begin
            decide_status = ST_BAD_STATE;
          end
        end
      endcase
    end
  end

  // A head decision needs the SRAM read of this edge and the response slot.
  assign head_advance = head_valid && !decide_wait && !slot_q && !event_any;

  // Slice commands leave at most one in three cycles, so saves start no
  // faster and the first broadcast register is free when the next arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_gap_q <= 2'd0;
    end else begin
      save_gap_q <= {save_gap_q[0], head_advance && decide_start && (decide_kind == K_SAVE)};
    end
  end

  // WAVE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WAVES; w++) begin
        wave_state_q[w] <= WS_FREE;
      end
    end else if (event_any && !event_is_job) begin
      wave_state_q[event_wave] <= event_state;
    end else if (head_advance) begin
      wave_state_q[head_wave] <= decide_state;
    end
  end

  always_ff @(posedge clk) begin
    if (head_advance && decide_start && (decide_kind == K_LAUNCH)) begin
      wave_simd_q[head_wave] <= head_simd;
      wave_segs_q[head_wave] <= launch_segs;
      wave_count_q[head_wave] <= head_count;
    end
  end

  // STAGE 2, the edge of the SRAM read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= head_advance && (decide_start || decide_push);
    end
  end

  always_ff @(posedge clk) begin
    stage2_kind_q <= decide_kind;
    stage2_wave_q <= head_wave;
    stage2_simd_q <= target_simd;
    stage2_segs_q <= target_segs;
    stage2_count_q <= (head_op == OP_LAUNCH) ? head_count : info_count;
    stage2_lane_q <= head_lane_mask;
    stage2_pc_q <= head_pc;
    stage2_exec_q <= head_exec_mask;
    stage2_bypass_q <= buffer_valid_q && (buffer_wave_q == head_wave);
  end

  // STAGE 3
  // A descriptor still in the write buffer is taken from there. The register
  // count is also kept in flops, so that the allocation decode does not
  // follow the SRAM read.
  assign read_desc = stage2_bypass_q ? buffer_q : desc_rdata[DESC_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage3_kind_q <= stage2_kind_q;
    stage3_wave_q <= stage2_wave_q;
    stage3_simd_q <= stage2_simd_q;
    stage3_segs_q <= stage2_segs_q;
    stage3_count_q <= stage2_count_q;
    stage3_lane_q <= stage2_lane_q;
    stage3_pc_q <= stage2_pc_q;
    stage3_exec_q <= stage2_exec_q;
    stage3_lanes_q <= count32(stage2_lane_q);
    stage3_desc_q <= read_desc;
    stage3_alloc_q <= allocated(stage2_count_q);
  end

  assign launch_count = {1'b0, stage3_count_q} + 9'd1;
  assign launch_words = 15'(launch_count) * 15'(stage3_lanes_q) + 15'd31;
  assign launch_beats = launch_words[13:5];

  assign save_valid = stage3_valid_q && (stage3_kind_q == K_SAVE);
  assign save_simd = stage3_simd_q;
  assign save_wave = stage3_wave_q;
  assign save_pc = stage3_pc_q;
  assign save_exec_mask = stage3_exec_q;
  assign save_count = stage3_count_q;
  assign save_lane_mask = stage3_desc_q[127:96];
  assign save_seg_map = stage3_desc_q[95:0];
  assign save_beats = stage3_desc_q[146:138];
  assign save_lanes = stage3_desc_q[152:147];
  assign save_alloc = stage3_alloc_q;

  // DESCRIPTOR SRAM
  // Writes come from the one-entry buffer and take the port for one cycle;
  // the head waits for that cycle. A table commit or base load takes the
  // slot at once, ahead of the head, so that the clk side has taken the
  // holding registers well before the next reg_clk edge.
  assign desc_slot = buffer_valid_q && !desc_write_q;
  assign commit_slot = commit_pending;
  assign slot_load = desc_slot || commit_slot;
  assign buffer_free = !buffer_valid_q && !desc_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
      desc_enable_q <= 1'b0;
      desc_write_q <= 1'b0;
    end else begin
      slot_q <= slot_load;
      desc_enable_q <= desc_slot || (!slot_load && next_valid);
      desc_write_q <= desc_slot;
    end
  end

  always_ff @(posedge clk) begin
    desc_address_q <= desc_slot ? buffer_wave_q : next_wave;
  end

  wcse_sram_64x256 u_desc (
    .clk        (clk),
    .enable     (desc_enable_q),
    .write      (desc_write_q),
    .address    (desc_address_q),
    .write_data ({{(256-DESC_W){1'b0}}, buffer_q}),
    .read_data  (desc_rdata)
  );

  // ALLOCATION JOBS
  // LAUNCH and RESTORE pop their segments one per cycle after the count was
  // taken at the head, then write the descriptor through the buffer.
  for (genvar s = 0; s < 4; s++) begin : g_job
    assign job_done[s] = job_active_q[s] && (job_need_q[s] == 5'd0) && job_ready_q[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        job_active_q[s] <= 1'b0;
        job_ready_q[s] <= 1'b0;
      end else begin
        if (head_advance && decide_start && (decide_kind != K_SAVE) && (target_simd == 2'(s))) begin
          job_active_q[s] <= 1'b1;
          job_ready_q[s] <= 1'b0;
        end else if (event_is_job && (event_simd == 2'(s))) begin
          job_active_q[s] <= 1'b0;
        end
        if (stage3_valid_q && (stage3_kind_q != K_SAVE) && (stage3_kind_q != K_END) && (stage3_simd_q == 2'(s))) begin
          job_ready_q[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_advance && decide_start && (decide_kind != K_SAVE) && (target_simd == 2'(s))) begin
        job_restore_q[s] <= (decide_kind == K_RESTORE);
        job_wave_q[s] <= head_wave;
        job_need_q[s] <= target_segs;
        job_index_q[s] <= 4'd0;
        job_map_q[s] <= '0;
      end else if (list_pop_valid[s]) begin
        job_need_q[s] <= job_need_q[s] - 5'd1;
        job_index_q[s] <= job_index_q[s] + 4'd1;
        for (int slot = 0; slot < 16; slot++) begin
          if (job_index_q[s] == 4'(slot)) begin
            job_map_q[s][6*slot +: 6] <= list_pop_segment[s];
          end
        end
      end
      if (stage3_valid_q && (stage3_simd_q == 2'(s))) begin
        if (stage3_kind_q == K_LAUNCH) begin
          job_fields_q[s] <= {stage3_lanes_q, launch_beats, 2'(s), stage3_count_q, stage3_lane_q};
        end else if (stage3_kind_q == K_RESTORE) begin
          job_fields_q[s] <= stage3_desc_q[DESC_W-1:96];
        end
      end
    end
  end

  // WRITE BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid_q <= 1'b0;
    end else if (event_is_job) begin
      buffer_valid_q <= 1'b1;
    end else if (desc_slot) begin
      buffer_valid_q <= 1'b0;
    end
  end

  wcse_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (event_is_job),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_wave_q <= job_wave_q[event_simd];
    buffer_q <= {job_fields_q[event_simd], job_map_q[event_simd]};
  end

  // SAVE AND RESTORE CONTEXT
  for (genvar s = 0; s < 4; s++) begin : g_context
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_valid_q[s] <= 1'b0;
        context_map_ready_q[s] <= 1'b0;
        restore_start_q[s] <= 1'b0;
      end else begin
        restore_start_q[s] <= stage3_valid_q && (stage3_kind_q == K_RESTORE) && (stage3_simd_q == 2'(s));
        if (head_advance && decide_start && (decide_kind != K_LAUNCH) && (target_simd == 2'(s))) begin
          context_valid_q[s] <= 1'b1;
          context_map_ready_q[s] <= (decide_kind == K_SAVE);
        end else if (event_any && !event_is_job && (event_simd == 2'(s))) begin
          context_valid_q[s] <= 1'b0;
        end else if (event_is_job && (event_simd == 2'(s))) begin
          context_map_ready_q[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_advance && decide_start && (decide_kind != K_LAUNCH) && (target_simd == 2'(s))) begin
        context_wave_q[s] <= head_wave;
        context_segs_q[s] <= target_segs;
      end
      if (stage3_valid_q && (stage3_simd_q == 2'(s)) && (stage3_kind_q == K_SAVE)) begin
        context_map_q[s] <= stage3_desc_q[95:0];
      end else if (event_is_job && (event_simd == 2'(s)) && job_restore_q[s]) begin
        context_map_q[s] <= job_map_q[s];
      end
      if (stage3_valid_q && (stage3_simd_q == 2'(s)) && (stage3_kind_q == K_RESTORE)) begin
        context_count_q[s] <= stage3_desc_q[135:128];
        context_lane_q[s] <= stage3_desc_q[127:96];
        context_lanes_q[s] <= stage3_desc_q[152:147];
      end
    end
  end

  assign restore_start = restore_start_q;
  assign context_wave = context_wave_q;
  assign context_count = context_count_q;
  assign context_lane_mask = context_lane_q;
  assign context_lanes = context_lanes_q;
  assign context_seg_map = context_map_q;
  assign context_map_ready = context_map_ready_q;

  // EVENTS
  // Completions take the response slot ahead of the head. A completion that
  // returns segments waits while an END of stage 3 uses the push port.
  assign end_push = stage3_valid_q && (stage3_kind_q == K_END);
  assign event_restore = restore_done && (restore_ok || !end_push);

  for (genvar s = 0; s < 4; s++) begin : g_event
    assign event_save[s] = save_done[s] && (save_error[s] || !end_push) && !event_restore
                         && ((save_done & ((4'd1 << s) - 4'd1)) == 4'd0);
    assign event_job[s] = job_done[s] && buffer_free && !event_restore && (save_done == 4'd0)
                        && ((job_done & ((4'd1 << s) - 4'd1)) == 4'd0);
  end

  always_comb begin
    event_simd = restore_simd;
    for (int s = 3; s >= 0; s--) begin
      if (event_save[s] || event_job[s]) begin
        event_simd = 2'(s);
      end
    end
  end

  assign event_is_save = event_save != 4'd0;
  assign event_is_job = event_job != 4'd0;
  assign event_any = event_restore || event_is_save || event_is_job;
  assign event_respond = event_restore || event_is_save || (event_is_job && !job_restore_q[event_simd]);
  assign event_push = (event_restore && !restore_ok) || (event_is_save && !save_error[event_simd]);
  assign event_wave = context_wave_q[event_simd];
  assign save_done_ack = event_save;
  assign restore_done_ack = event_restore;

  always_comb begin
    event_state = WS_SAVED;
    event_op = OP_SAVE;
    event_status = ST_OK;
    event_map = '0;
    event_pc = '0;
    event_exec = '0;
    if (event_restore) begin
      event_op = OP_RESTORE;
      event_state = restore_ok ? WS_RUNNING : WS_SAVED;
      event_status = restore_ok ? ST_OK : ST_ERROR;
      event_map = restore_ok ? context_map_q[event_simd] : 96'd0;
      event_pc = restore_ok ? restore_pc : 44'd0;
      event_exec = restore_ok ? restore_exec_mask : 32'd0;
    end else if (event_is_save) begin
      event_state = save_error[event_simd] ? WS_RUNNING : WS_SAVED;
      event_status = save_error[event_simd] ? ST_ERROR : ST_OK;
    end else begin
      event_op = OP_LAUNCH;
      event_map = job_map_q[event_simd];
    end
  end

  // FREE LISTS
  for (genvar s = 0; s < 4; s++) begin : g_list
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_take_q[s] <= 1'b0;
        list_give_q[s] <= 1'b0;
      end else begin
        list_take_q[s] <= head_advance && decide_start && (decide_kind != K_SAVE) && (target_simd == 2'(s));
        list_give_q[s] <= head_advance && decide_push && (target_simd == 2'(s));
      end
    end
    assign list_return[s] = event_push && (event_simd == 2'(s));

    wcse_freelist u_list (
      .clk          (clk),
      .rst_n        (rst_n),
      .take_valid   (list_take_q[s]),
      .take_count   (list_segs_q),
      .give_valid   (list_give_q[s]),
      .give_count   (list_segs_q),
      .return_valid (list_return[s]),
      .return_count (return_segs),
      .push_valid   (push_valid_q && (push_simd_q == 2'(s))),
      .push_bits    (push_bits),
      .pop_request  (job_active_q[s] && (job_need_q[s] != 5'd0)),
      .pop_valid    (list_pop_valid[s]),
      .pop_segment  (list_pop_segment[s]),
      .free_count   (list_free[s])
    );
  end

  assign return_segs = context_segs_q[event_simd];

  always_ff @(posedge clk) begin
    list_segs_q <= target_segs;
  end

  // PUSH PORT
  // END of a running wave pushes its map from stage 3, and its count was
  // already returned at the head decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid_q <= 1'b0;
    end else begin
      push_valid_q <= end_push || event_push;
    end
  end

  always_ff @(posedge clk) begin
    if (end_push) begin
      push_simd_q <= stage3_simd_q;
      push_map_q <= stage3_desc_q[95:0];
      push_segs_q <= stage3_segs_q;
    end else begin
      push_simd_q <= event_simd;
      push_map_q <= context_map_q[event_simd];
      push_segs_q <= context_segs_q[event_simd];
    end
  end

  always_comb begin
    push_bits = 64'd0;
    for (int k = 0; k < SEGS_PER_WAVE; k++) begin
      if (5'(k) < push_segs_q) begin
        push_bits = push_bits | (64'd1 << push_map_q[6*k +: 6]);
      end
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= (event_any && event_respond) || (head_advance && decide_respond);
    end
  end

  always_ff @(posedge clk) begin
    if (event_any) begin
      rsp_op_q <= event_op;
      rsp_wave_q <= event_is_job ? job_wave_q[event_simd] : event_wave;
      rsp_status_q <= event_status;
      rsp_map_q <= event_map;
      rsp_pc_q <= event_pc;
      rsp_exec_q <= event_exec;
    end else begin
      rsp_op_q <= head_op;
      rsp_wave_q <= head_wave;
      rsp_status_q <= decide_status;
      rsp_map_q <= '0;
      rsp_pc_q <= '0;
      rsp_exec_q <= '0;
    end
  end

  assign disp_rsp_valid = rsp_valid_q;
  assign disp_rsp_op = rsp_op_q;
  assign disp_rsp_wave = rsp_wave_q;
  assign disp_rsp_status = rsp_status_q;
  assign disp_rsp_seg_map = rsp_map_q;
  assign disp_rsp_pc = rsp_pc_q;
  assign disp_rsp_exec_mask = rsp_exec_q;

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_live_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      any_live_q <= 1'b0;
      for (int w = 0; w < WAVES; w++) begin
        if ((wave_state_q[w] != WS_FREE) && (wave_state_q[w] != WS_SAVED)) begin
          any_live_q <= 1'b1;
        end
      end
      busy_q <= (context_valid_q != 4'd0) || (job_active_q != 4'd0);
    end
  end

  assign any_live = any_live_q;
  assign busy = busy_q;

endmodule
