-- SIZES
const
  WAVES: 4;                            -- one wave on each SIMD

type
  Wave: scalarset(WAVES);
  Op: enum {LAUNCH, SAVE, RESTORE, END_OP};
  WaveState: enum {FREE, RUNNING, SAVING, SAVED, RESTORING};
  Commit: enum {NO_COMMIT, REQUESTED, SLOT};

  -- One request in the descriptor pipeline. Stage n holds the request that
  -- was taken n edges ago.
  Stage: record
    valid: boolean;
    op: Op;
    wave: Wave;
    reads: boolean;                    -- uses the descriptor port at edge 1
    uses: boolean;                     -- outcome needs the descriptor read
    write: boolean;                    -- writes the descriptor at edge 3
    latest: boolean;                   -- write is the newest one of its wave
  end;

  Request: record
    valid: boolean;
    op: Op;
    wave: Wave;
  end;

var
  state: array[Wave] of WaveState;     -- flops
  desc_latest: array[Wave] of boolean; -- SRAM holds the newest descriptor
  stage1: Stage;
  stage2: Stage;
  stage3: Stage;
  held: Request;                       -- request kept valid while ready is low
  commit: Commit;                      -- table commit handed over from reg_clk
  table_valid: boolean;                -- commit count modulo 2 of each part
  table_tag: boolean;
  table_mask: boolean;
  saves_in_row: 0..4;                  -- ghost: SAVEs taken on consecutive edges
  launched: Wave;                      -- ghost: wave of a LAUNCH taken at the last edge
  launched_valid: boolean;

-- HELPERS
procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

function in_pipeline(w: Wave): boolean;
begin
  return (stage1.valid & stage1.wave = w)
       | (stage2.valid & stage2.wave = w)
       | (stage3.valid & stage3.wave = w);
end;

function reads_descriptor(op: Op): boolean;
begin
  return op != LAUNCH;
end;

-- A request that reads the descriptor is not taken at edge 2 of a LAUNCH or
-- RESTORE, so the write has the port to itself at its edge 3.
function reader_stalls(): boolean;
begin
  return stage2.valid & stage2.write;
end;

-- A table commit holds every request back for one edge and writes the entry
-- at the next one, when no SAVE reads the tag and mask SRAMs.
function waits(op: Op; w: Wave; stalled: boolean; commit_slot: boolean): boolean;
begin
  if state[w] = SAVING | state[w] = RESTORING then
    return true;
  end;
  return (reads_descriptor(op) & stalled) | commit_slot;
end;

-- Youngest older write of the wave: stage 2, then the SRAM. A write in stage 3
-- cannot meet a read, since the read was stalled.
function read_descriptor(w: Wave): boolean;
begin
  if stage2.valid & stage2.write & stage2.wave = w then
    return stage2.latest;
  end;
  return desc_latest[w];
end;

procedure supersede(w: Wave);
begin
  desc_latest[w] := false;
  if stage2.valid & stage2.write & stage2.wave = w then stage2.latest := false; end;
  if stage3.valid & stage3.write & stage3.wave = w then stage3.latest := false; end;
end;

-- RESET
startstate "reset"
begin
  for w: Wave do
    state[w] := FREE;
    desc_latest[w] := true;
  end;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  undefine held;
  held.valid := false;
  commit := NO_COMMIT;
  table_valid := false;
  table_tag := false;
  table_mask := false;
  saves_in_row := 0;
  undefine launched;
  launched_valid := false;
end;

-- COMPLETIONS AND COMMITS
-- Both act on flops at an edge, so they are taken between two edge rules. A
-- SAVE or RESTORE completes only after it has left the pipeline, because its
-- first L2 response comes later than edge 3.
ruleset done: Wave; ok: boolean do
  rule "operation completes"
    (state[done] = SAVING | state[done] = RESTORING) & !in_pipeline(done)
  ==>
  begin
    if state[done] = SAVING then
      state[done] := (ok ? SAVED : RUNNING);
    else
      state[done] := (ok ? RUNNING : SAVED);
    end;
  end;
end;

rule "table commit arrives"
  commit = NO_COMMIT
==>
begin
  commit := REQUESTED;
end;

-- CLOCK EDGE
-- Inputs of one edge: the request on the dispatcher port, if any, and whether
-- the free list has space for it.
ruleset present: boolean; op: Op; w: Wave; space: boolean do
  rule "edge"
    (held.valid -> (present & op = held.op & w = held.wave))
    & (!present -> (op = LAUNCH & space))
    & ((op = SAVE | op = END_OP) -> space)
  ==>
  var next1: Stage; taken: boolean; port: 0..2; stalled: boolean; commit_slot: boolean;
  begin
    -- ready comes from the flops ahead of the edge
    stalled := reader_stalls();
    commit_slot := commit = REQUESTED;

    -- DESCRIPTOR PORT
    port := 0;
    if stage1.valid & stage1.reads then
      port := port + 1;
      if stage1.uses then
        assert read_descriptor(stage1.wave) "read misses the newest descriptor of its wave";
      end;
      if stage1.op = SAVE & stage1.uses then
        assert table_valid = table_tag & table_tag = table_mask "SAVE sees a mix of two table entries";
      end;
      if stage1.write then
        supersede(stage1.wave);
        stage1.latest := true;
      end;
    end;

    if stage3.valid & stage3.write then
      port := port + 1;
      desc_latest[stage3.wave] := stage3.latest;
    end;
    assert port <= 1 "descriptor port used twice at one edge";

    -- TABLE COMMIT
    -- Only a SAVE reads the tag and mask SRAMs, at its edge 1.
    if commit = SLOT then
      assert !(stage1.valid & stage1.op = SAVE) "table SRAMs read and written at one edge";
      table_valid := !table_valid;
      table_tag := !table_tag;
      table_mask := !table_mask;
      commit := NO_COMMIT;
    elsif commit = REQUESTED then
      commit := SLOT;
    end;

    -- DISPATCHER
    clear_stage(next1);
    taken := false;
    if present & !waits(op, w, stalled, commit_slot) then
      taken := true;
      cover "LAUNCH X then SAVE X on the next edge"
        op = SAVE & launched_valid & launched = w & state[w] = RUNNING;
      next1.valid := true;
      next1.op := op;
      next1.wave := w;
      next1.reads := reads_descriptor(op);
      next1.uses := false;
      next1.write := false;
      switch op
      case LAUNCH:
        if state[w] = FREE & space then
          state[w] := RUNNING;
          next1.write := true;
          supersede(w);
          next1.latest := true;
        end;
      case SAVE:
        if state[w] = RUNNING then
          state[w] := SAVING;
          next1.uses := true;
        end;
      case RESTORE:
        if state[w] = SAVED & space then
          state[w] := RESTORING;
          next1.uses := true;
          next1.write := true;
          next1.latest := false;
        end;
      case END_OP:
        if state[w] = RUNNING then
          next1.uses := true;
          state[w] := FREE;
        elsif state[w] = SAVED then
          state[w] := FREE;
        end;
      end;
      held.valid := false;
      undefine held.op;
      undefine held.wave;
    elsif present then
      cover "request held by the write slot" state[w] != SAVING & state[w] != RESTORING;
      held.valid := true;
      held.op := op;
      held.wave := w;
    end;

    -- COVER GHOSTS
    if taken & op = SAVE then
      if saves_in_row < 4 then saves_in_row := saves_in_row + 1; end;
    else
      saves_in_row := 0;
    end;
    cover "four SAVEs on consecutive edges" saves_in_row = 4;
    cover "SAVE held back by a table commit" present & op = SAVE & commit_slot & !taken;
    if taken & op = LAUNCH & next1.write then
      launched := w;
      launched_valid := true;
    else
      undefine launched;
      launched_valid := false;
    end;

    -- ADVANCE
    stage3 := stage2;
    stage2 := stage1;
    stage1 := next1;
    if !stage3.valid then clear_stage(stage3); end;
  end;
end;

-- PROPERTIES
liveness "a held request is taken"
  !held.valid;

liveness "a table commit is written"
  commit = NO_COMMIT;
