-- SIZES
const
  WAVES: 2;
  SIMDS: 2;
  SEGS: 3;
  MAX_NEED: 2;
  DATA_BEATS: 2;                      -- B of a save with data
  WRITE_DEPTH: 2;

type
  Wave: scalarset(WAVES);
  Simd: scalarset(SIMDS);
  Seg: 0..SEGS-1;
  Need: 1..MAX_NEED;
  Beats: 0..DATA_BEATS;
  SegSet: array[Seg] of boolean;

  Op: enum {LAUNCH, SAVE, RESTORE, END_OP};
  WaveState: enum {FREE, RUNNING, SAVING, SAVED, RESTORING};
  Resp: enum {OKAY, SLVERR};
  HeaderRead: enum {HDR_OKAY, HDR_ERROR, HDR_MISMATCH};
  Area: enum {HEADER, DATA};
  Power: enum {OPEN, CLOSED, RELEASING};  -- CLOSED: clamps closed and slice reset held

  Request: record
    valid: boolean;
    op: Op;
    wave: Wave;
    simd: Simd;                        -- LAUNCH only
    need: Need;                        -- LAUNCH only
    beats: Beats;                      -- SAVE only, from the live mask
  end;

  WaveEntry: record
    state: WaveState;
    simd: Simd;
    need: Need;
    map: SegSet;                       -- descriptor segment map
    beats: Beats;                      -- B of the last save
  end;

  Command: enum {IDLE, SAVE_CMD, RESTORE_CMD};

  Engine: record
    command: Command;
    wave: Wave;
    beats: Beats;
    header_sent: boolean;
    data_sent: boolean;
    b_pending: 0..WRITE_DEPTH;
    failed: boolean;
    map: SegSet;                       -- segments popped by the restore
    header_ar: boolean;
    header_done: boolean;
    data_ar: boolean;
    stale: boolean;
  end;

  Slice: record
    busy: boolean;
    wave: Wave;
    map: SegSet;                       -- slice copy of cmd_seg_map
    rows: 0..DATA_BEATS;               -- fill beats not yet written
  end;

  WriteBurst: record
    wave: Wave;
    area: Area;
    current: boolean;
  end;

  ReadBurst: record
    valid: boolean;
    wave: Wave;
    area: Area;
    beats: Beats;
    left: Beats;
  end;

var
  request: Request;
  waves: array[Wave] of WaveEntry;
  free: array[Simd] of SegSet;
  engine: array[Simd] of Engine;
  slice: array[Simd] of Slice;
  write_queue: array[Simd] of array[0..WRITE_DEPTH-1] of WriteBurst;
  write_count: array[Simd] of 0..WRITE_DEPTH;
  read_queue: array[Simd] of ReadBurst;
  header_current: array[Wave] of boolean;  -- line holds the current save of the wave
  data_current: array[Wave] of boolean;
  iso_sync: boolean;                   -- CTRL.ISO_REQ as seen in clk
  power: Power;

-- HELPERS
function free_count(s: Simd): 0..SEGS;
var n: 0..SEGS;
begin
  n := 0;
  for k: Seg do
    if free[s][k] then n := n + 1; end;
  end;
  return n;
end;

function holds(w: Wave; s: Simd; k: Seg): boolean;
begin
  if waves[w].state = FREE | waves[w].simd != s then
    return false;
  end;
  if waves[w].state = RUNNING | waves[w].state = SAVING then
    return waves[w].map[k];
  end;
  if waves[w].state = RESTORING then
    return engine[s].command = RESTORE_CMD & engine[s].wave = w & engine[s].map[k];
  end;
  return false;
end;

function holders(s: Simd; k: Seg): 0..WAVES;
var n: 0..WAVES;
begin
  n := 0;
  for w: Wave do
    if holds(w, s, k) then n := n + 1; end;
  end;
  return n;
end;

function simd_busy(w: Wave): boolean;
begin
  return (waves[w].state = RUNNING | waves[w].state = SAVED)
       & engine[waves[w].simd].command != IDLE;
end;

-- LAUNCH is refused while ISO_DONE is set as well, because the synchronized
-- request can fall before power has released the slice reset.
function isolated_for_launch(): boolean;
begin
  return iso_sync | power = CLOSED;
end;

function isolated_for_transfer(): boolean;
begin
  return iso_sync | power != OPEN;
end;

-- ISO_DONE falls at the edge that releases the slice reset.
function iso_done(): boolean;
begin
  return power = CLOSED;
end;

function l2_idle(): boolean;
begin
  return forall s: Simd do
    write_count[s] = 0 & !read_queue[s].valid & engine[s].command = IDLE & !slice[s].busy
  end;
end;

function writes_pending(w: Wave): boolean;
begin
  return exists s: Simd do
    exists i: 0..WRITE_DEPTH-1 do
      i < write_count[s] & write_queue[s][i].wave = w
    end
  end;
end;

-- SEGMENT LISTS
procedure pop(s: Simd; n: Need; var taken: SegSet);
var left: 0..MAX_NEED;
begin
  left := n;
  for k: Seg do
    taken[k] := false;
    if left > 0 & free[s][k] then
      free[s][k] := false;
      taken[k] := true;
      left := left - 1;
    end;
  end;
  assert left = 0 "pop from a short free list";
end;

procedure push(s: Simd; segments: SegSet);
begin
  for k: Seg do
    if segments[k] then
      if free[s][k] then
        error "segment pushed while free";
      end;
      free[s][k] := true;
    end;
  end;
end;

procedure clear_wave(w: Wave);
begin
  waves[w].state := FREE;
  undefine waves[w].simd;
  undefine waves[w].need;
  undefine waves[w].map;
  undefine waves[w].beats;
  header_current[w] := false;
  data_current[w] := false;
end;

procedure clear_engine(s: Simd);
begin
  undefine engine[s];
  engine[s].command := IDLE;
end;

procedure clear_slice(s: Simd);
begin
  undefine slice[s];
  slice[s].busy := false;
end;

procedure enqueue_write(s: Simd; w: Wave; a: Area);
begin
  assert write_count[s] < WRITE_DEPTH "write queue overflow";
  write_queue[s][write_count[s]].wave := w;
  write_queue[s][write_count[s]].area := a;
  write_queue[s][write_count[s]].current := true;
  write_count[s] := write_count[s] + 1;
end;

-- Each save gets a fresh data token. Lines and bursts left by earlier saves
-- of the wave lose it, so a restore that reads one of them is caught.
procedure start_token(w: Wave);
begin
  header_current[w] := false;
  data_current[w] := false;
  for s: Simd do
    for i: 0..WRITE_DEPTH-1 do
      if i < write_count[s] & write_queue[s][i].wave = w then
        write_queue[s][i].current := false;
      end;
    end;
  end;
end;

-- RESET
startstate "reset"
begin
  request.valid := false;
  undefine request.op;
  undefine request.wave;
  undefine request.simd;
  undefine request.need;
  undefine request.beats;
  for w: Wave do
    clear_wave(w);
    header_current[w] := false;
    data_current[w] := false;
  end;
  for s: Simd do
    for k: Seg do free[s][k] := true; end;
    clear_engine(s);
    clear_slice(s);
    undefine write_queue[s];
    write_count[s] := 0;
    undefine read_queue[s];
    read_queue[s].valid := false;
  end;
  iso_sync := true;
  power := CLOSED;
end;

-- A request waits while its wave has an operation in flight, and a SAVE or
-- RESTORE also waits while its SIMD runs another one.
function request_waits(): boolean;
var w: Wave;
begin
  w := request.wave;
  if waves[w].state = SAVING | waves[w].state = RESTORING then
    return true;
  end;
  if (request.op = SAVE | request.op = RESTORE) & simd_busy(w) then
    return true;
  end;
  return false;
end;

procedure serve();
var w: Wave; s: Simd;
begin
  w := request.wave;
  switch request.op

  case LAUNCH:
    s := request.simd;
    if isolated_for_launch() then
      cover "LAUNCH ISOLATED" true;
    elsif waves[w].state != FREE then
      cover "LAUNCH BAD_STATE" true;
    elsif free_count(s) < request.need then
      cover "LAUNCH NO_SPACE" true;
    else
      cover "LAUNCH OK" true;
      waves[w].state := RUNNING;
      waves[w].simd := s;
      waves[w].need := request.need;
      pop(s, request.need, waves[w].map);
    end;

  case SAVE:
    if isolated_for_transfer() then
      cover "SAVE ISOLATED" true;
    elsif waves[w].state != RUNNING then
      cover "SAVE BAD_STATE" true;
      cover "SAVE of a SAVED wave" waves[w].state = SAVED;
    else
      s := waves[w].simd;
      waves[w].state := SAVING;
      waves[w].beats := request.beats;
      start_token(w);
      clear_engine(s);
      engine[s].command := SAVE_CMD;
      engine[s].wave := w;
      engine[s].beats := request.beats;
      engine[s].header_sent := false;
      engine[s].data_sent := false;
      engine[s].b_pending := 0;
      engine[s].failed := false;
    end;

  case RESTORE:
    if isolated_for_transfer() then
      cover "RESTORE ISOLATED" true;
    elsif waves[w].state != SAVED then
      cover "RESTORE BAD_STATE" true;
    elsif free_count(waves[w].simd) < waves[w].need then
      cover "RESTORE NO_SPACE" true;
    else
      s := waves[w].simd;
      waves[w].state := RESTORING;
      clear_engine(s);
      engine[s].command := RESTORE_CMD;
      engine[s].wave := w;
      engine[s].beats := waves[w].beats;
      engine[s].failed := false;
      engine[s].header_ar := false;
      engine[s].header_done := false;
      engine[s].data_ar := false;
      engine[s].stale := false;
      pop(s, waves[w].need, engine[s].map);
    end;

  case END_OP:
    if waves[w].state = RUNNING then
      cover "END OK of a RUNNING wave" true;
      push(waves[w].simd, waves[w].map);
      clear_wave(w);
    elsif waves[w].state = SAVED then
      cover "END OK of a SAVED wave" true;
      clear_wave(w);
    else
      cover "END BAD_STATE" true;
    end;
  end;

  request.valid := false;
  undefine request.op;
  undefine request.wave;
  undefine request.simd;
  undefine request.need;
  undefine request.beats;
end;

-- DISPATCHER REQUESTS
-- A request that need not wait is taken in the rule that presents it. Only a
-- waiting request stays in the slot, where it holds back every later one.
ruleset w: Wave; s: Simd; n: Need do
  rule "present LAUNCH"
    !request.valid
  ==>
  begin
    request.valid := true;
    request.op := LAUNCH;
    request.wave := w;
    request.simd := s;
    request.need := n;
    if !request_waits() then serve(); end;
  end;
end;

ruleset w: Wave; with_data: boolean do
  rule "present SAVE"
    !request.valid
  ==>
  begin
    request.valid := true;
    request.op := SAVE;
    request.wave := w;
    request.beats := (with_data ? DATA_BEATS : 0);
    if !request_waits() then serve(); end;
  end;
end;

ruleset w: Wave do
  rule "present RESTORE"
    !request.valid
  ==>
  begin
    request.valid := true;
    request.op := RESTORE;
    request.wave := w;
    if !request_waits() then serve(); end;
  end;

  rule "present END"
    !request.valid
  ==>
  begin
    request.valid := true;
    request.op := END_OP;
    request.wave := w;
    if !request_waits() then serve(); end;
  end;
end;

rule "take waiting request"
  request.valid & !request_waits()
==>
begin
  serve();
end;

-- SAVE
ruleset s: Simd do
  rule "AW header"
    engine[s].command = SAVE_CMD & !engine[s].header_sent
  ==>
  begin
    enqueue_write(s, engine[s].wave, HEADER);
    engine[s].header_sent := true;
    engine[s].b_pending := engine[s].b_pending + 1;
  end;

  -- The slice reads the rows while it stages the burst, so every segment of
  -- the map must still belong to the wave.
  rule "slice drains data"
    engine[s].command = SAVE_CMD & engine[s].header_sent & !engine[s].data_sent
  ==>
  var w: Wave;
  begin
    w := engine[s].wave;
    for k: Seg do
      if waves[w].map[k] then
        assert holds(w, s, k) & !free[s][k] "save reads a row it does not own";
      end;
    end;
    if engine[s].beats > 0 then
      enqueue_write(s, w, DATA);
      engine[s].b_pending := engine[s].b_pending + 1;
    end;
    engine[s].data_sent := true;
  end;

  rule "save completes"
    engine[s].command = SAVE_CMD & engine[s].header_sent & engine[s].data_sent
    & engine[s].b_pending = 0
  ==>
  var w: Wave;
  begin
    w := engine[s].wave;
    if engine[s].failed then
      cover "SAVE ERROR" true;
      waves[w].state := RUNNING;
      undefine waves[w].beats;
      header_current[w] := false;
      data_current[w] := false;
    else
      cover "SAVE OK" true;
      cover "SAVE OK without data" engine[s].beats = 0;
      waves[w].state := SAVED;
      push(s, waves[w].map);
    end;
    clear_engine(s);
  end;
end;

-- RESTORE
ruleset s: Simd do
  rule "AR header"
    engine[s].command = RESTORE_CMD & !engine[s].header_ar
  ==>
  var w: Wave;
  begin
    w := engine[s].wave;
    assert !writes_pending(w) "restore reads before the last B of its save";
    assert !read_queue[s].valid "second read burst on one ID";
    read_queue[s].valid := true;
    read_queue[s].wave := w;
    read_queue[s].area := HEADER;
    read_queue[s].beats := 1;
    read_queue[s].left := 1;
    engine[s].header_ar := true;
  end;

  rule "AR data"
    engine[s].command = RESTORE_CMD & engine[s].header_done & !engine[s].data_ar
    & engine[s].beats > 0
  ==>
  var w: Wave;
  begin
    w := engine[s].wave;
    assert !writes_pending(w) "restore reads before the last B of its save";
    assert !read_queue[s].valid "second read burst on one ID";
    read_queue[s].valid := true;
    read_queue[s].wave := w;
    read_queue[s].area := DATA;
    read_queue[s].beats := engine[s].beats;
    read_queue[s].left := engine[s].beats;
    engine[s].data_ar := true;
  end;

  -- Rows of a restore are written even after an R error, because the slice
  -- has no way to take back beats it has already staged.
  rule "slice writes row"
    slice[s].busy & slice[s].rows > 0
  ==>
  var w: Wave;
  begin
    w := slice[s].wave;
    for k: Seg do
      if slice[s].map[k] then
        assert holds(w, s, k) & !free[s][k] "restore writes a row it does not own";
      end;
    end;
    cover "row written by a failing restore" engine[s].failed;
    slice[s].rows := slice[s].rows - 1;
  end;

  rule "restore completes"
    engine[s].command = RESTORE_CMD & engine[s].header_done
    & (engine[s].data_ar | engine[s].beats = 0)
    & !read_queue[s].valid & slice[s].busy & slice[s].rows = 0
  ==>
  var w: Wave;
  begin
    w := engine[s].wave;
    if engine[s].failed then
      cover "RESTORE ERROR on data" true;
      waves[w].state := SAVED;
      push(s, engine[s].map);
    else
      cover "RESTORE OK" true;
      cover "RESTORE OK without data" engine[s].beats = 0;
      assert !engine[s].stale "restore returns data its save did not write";
      waves[w].state := RUNNING;
      waves[w].map := engine[s].map;
      undefine waves[w].beats;
      header_current[w] := false;
      data_current[w] := false;
    end;
    clear_engine(s);
    clear_slice(s);
  end;
end;

-- L2
ruleset s: Simd; r: Resp do
  rule "B"
    write_count[s] > 0
  ==>
  var head: WriteBurst; w: Wave;
  begin
    head := write_queue[s][0];
    w := head.wave;
    if head.area = HEADER then
      header_current[w] := head.current & r = OKAY;
    else
      data_current[w] := head.current & r = OKAY;
    end;
    for i: 0..WRITE_DEPTH-2 do
      write_queue[s][i] := write_queue[s][i+1];
    end;
    undefine write_queue[s][WRITE_DEPTH-1];
    write_count[s] := write_count[s] - 1;

    if engine[s].command != SAVE_CMD then
      error "B response with no save in flight on its ID";
    end;
    if engine[s].wave != w then
      error "B response taken by the save of another wave";
    end;
    cover "B with bursts outstanding on the other ID" exists o: Simd do o != s & write_count[o] > 0 end;
    engine[s].b_pending := engine[s].b_pending - 1;
    if r = SLVERR then engine[s].failed := true; end;
  end;

  rule "R data beat"
    read_queue[s].valid & read_queue[s].area = DATA
  ==>
  var w: Wave;
  begin
    w := read_queue[s].wave;
    if engine[s].command != RESTORE_CMD | !engine[s].data_ar | engine[s].wave != w then
      error "R beat that no restore expects";
    end;
    if !slice[s].busy then
      error "fill beat to an idle slice";
    end;
    if r = SLVERR then
      engine[s].failed := true;
    elsif !data_current[w] then
      engine[s].stale := true;
    end;
    slice[s].rows := slice[s].rows + 1;
    read_queue[s].left := read_queue[s].left - 1;
    if read_queue[s].left = 0 then
      undefine read_queue[s];
      read_queue[s].valid := false;
    end;
  end;
end;

ruleset s: Simd; h: HeaderRead do
  rule "R header"
    read_queue[s].valid & read_queue[s].area = HEADER
  ==>
  var w: Wave;
  begin
    w := read_queue[s].wave;
    undefine read_queue[s];
    read_queue[s].valid := false;
    if engine[s].command != RESTORE_CMD | engine[s].header_done | engine[s].wave != w then
      error "header beat that no restore expects";
    end;

    -- A failed header answers at once: the slice has not been given the
    -- command, so no row can be written after the segments go back.
    if h != HDR_OKAY then
      cover "RESTORE ERROR on header" h = HDR_ERROR;
      cover "RESTORE header check fails" h = HDR_MISMATCH;
      waves[w].state := SAVED;
      push(s, engine[s].map);
      clear_engine(s);
    else
      if !header_current[w] then
        engine[s].stale := true;
      end;
      engine[s].header_done := true;
      slice[s].busy := true;
      slice[s].wave := w;
      slice[s].map := engine[s].map;
      if engine[s].beats = 0 then
        slice[s].rows := 1;
      else
        slice[s].rows := 0;
      end;
    end;
  end;
end;

-- ISOLATION
-- A write of CTRL.ISO_REQ reaches clk some cycles later. The model takes the
-- synchronizer output as its input, since nothing reads the register itself.
rule "ISO_REQ set"
  !iso_sync
==>
begin
  iso_sync := true;
end;

rule "ISO_REQ cleared"
  iso_sync
==>
begin
  iso_sync := false;
end;

rule "close clamps"
  power = OPEN & iso_sync & l2_idle()
  & forall w: Wave do
      waves[w].state != RUNNING & waves[w].state != SAVING & waves[w].state != RESTORING
    end
==>
begin
  power := CLOSED;
end;

rule "release slice reset"
  power = CLOSED & !iso_sync
==>
begin
  power := RELEASING;
end;

rule "open clamps"
  power = RELEASING
==>
begin
  cover "clamps open with a wave RUNNING" exists w: Wave do waves[w].state = RUNNING end;
  power := OPEN;
end;

-- PROPERTIES
invariant "every segment is free or held by exactly one wave"
  forall s: Simd do
    forall k: Seg do
      (free[s][k] & holders(s, k) = 0) | (!free[s][k] & holders(s, k) = 1)
    end
  end;

invariant "ISO_DONE only with no wave running and the L2 port idle"
  iso_done() ->
    (l2_idle()
     & forall w: Wave do
         waves[w].state != RUNNING & waves[w].state != SAVING & waves[w].state != RESTORING
       end);

invariant "SAVED wave has its B count"
  forall w: Wave do
    (waves[w].state = SAVED | waves[w].state = RESTORING) -> !isundefined(waves[w].beats)
  end;

liveness "requests are taken and transfers finish"
  !request.valid & forall s: Simd do engine[s].command = IDLE end;
