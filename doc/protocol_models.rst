Protocol models
===============

Two Murphi models in ``model/`` check the wave and segment protocol of the
engine before the RTL of desc, merge and fill is written. ``messages.m`` models
the messages between the dispatcher, the engine, the slices and L2, with each
step atomic. ``pipeline.m`` models the descriptor pipeline cycle by cycle. Both
are at the smallest size at which requests collide. They are checked with
rumur (Debian package, v2025.02.02), whose generated C is compiled with
``cc -O2 -mcx16`` and run on two threads.

Message model
-------------

The message model contains:

- 2 waves, 2 SIMDs (so 2 AXI IDs), 3 segments per SIMD, and waves of 1 or 2
  segments, so two waves can fill a SIMD
- the wave state table of the interface note (Operations and outcomes), with
  the dispatcher port as one request slot: a request that must wait stays in
  the slot and holds back every later request
- the free list of each SIMD as one bit per segment, and the descriptor's
  segment map of each wave
- a SAVE as a header burst of 1 beat and a data burst of 0 or 2 beats, and a
  RESTORE as a header read followed by a data read of the same beat count
- L2 as one queue per ID: B and R responses come in issue order within an ID
  and in any order between IDs, and every B or R beat can carry an error
- the slice of each SIMD with its own copy of the segment map, writing one
  register-file row per fill beat (one zero row when B = 0), and its
  completion (cmd_done) after the last row
- the synchronized isolation request, the clamps and slice reset (closed,
  released, open) and STATUS.ISO_DONE

Data is modelled as one token per wave and save. Each SAVE makes its lines the
only current ones, and a line written by an earlier save or by a burst with an
error response is not current. Waves and SIMDs are scalarsets, so the checker
reduces by symmetry.

A message that the receiving state does not expect is an error: a B response
on an ID with no SAVE in flight, or taken by the SAVE of another wave, an R
beat or header beat that no RESTORE expects, a fill beat to an idle slice, and
a push of a segment that is already free.

Pipeline model
--------------

The pipeline model contains one rule per clk edge. Its inputs at each edge are
the request on the dispatcher port, which stays unchanged while ready is low,
and whether the free list has room for it. It contains:

- 4 waves, each on its own SIMD, so that four SAVEs can be taken on
  consecutive edges
- the wave states in flops, checked and updated at the transfer edge
- three stage registers: a request taken at edge 0 reads the descriptor SRAM
  at edge 1 (SAVE, RESTORE and END), and a LAUNCH or a RESTORE that popped
  segments writes it at edge 3
- the bypass of a pending descriptor write of the same wave to a read
- one live-register table entry whose valid flop, tag SRAM and mask SRAM are
  tracked separately, and a commit from the register port that arrives at any
  time
- completion of a SAVE or RESTORE at any edge after it has left the pipeline

Descriptor contents are tracked as one bit per copy (SRAM, stage register)
that says whether it is the newest one of its wave, so stale reads are found
without counting versions.

Checked properties
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Property
     - Model
     - Checked as
   * - No segment is held by two waves, and the free list plus the held segments is every segment
     - messages
     - invariant on every state
   * - No segment is pushed while free
     - messages
     - error in the push
   * - A SAVE reads, and a RESTORE writes, only rows of its own segments
     - messages
     - assertion at each slice read and row write
   * - No restore read before the last B of its save
     - messages
     - assertion at each AR
   * - A restore returns what its save wrote
     - messages
     - assertion at RESTORE OK
   * - No row of a failed restore is written after its segments are back on the free list
     - messages
     - the row-write assertion, with a cover of rows written by a failing restore
   * - ISO_DONE only with no wave RUNNING, SAVING or RESTORING and the L2 port idle
     - messages
     - invariant
   * - No deadlock (RESTORE into a full SIMD, END during SAVE, SAVE twice)
     - messages
     - liveness: from every state the request slot can empty and every transfer can finish
   * - Every outcome of the state table is reached
     - messages
     - one cover per outcome
   * - A read sees the newest descriptor of its wave, also for LAUNCH X then SAVE X on the next edge
     - pipeline
     - assertion at each read, with a cover of that case
   * - The descriptor port is used once per edge, also for four SAVEs on consecutive edges
     - pipeline
     - assertion at each edge, with a cover of that case
   * - A SAVE sees one whole table entry
     - pipeline
     - assertion at each table read
   * - The table SRAMs are never read and written at one edge
     - pipeline
     - assertion at the commit
   * - A held request is taken and a commit is written
     - pipeline
     - liveness

A cover that is never hit fails the run, so every outcome of the table and the
cases named above are known to be reached.

Results
-------

``make -C model`` (or ``make model`` at the top) builds both verifiers and runs
them, each with a limit of 300 s. A time-out, a crash or any error fails it.

========  ==========  ===============  ========  ==================
Model     States      Rules fired      Time      Result
========  ==========  ===============  ========  ==================
messages  1,136,932   6,380,870        46 s      no error, covers hit
pipeline  537,876     8,355,564        27 s      no error, covers hit
========  ==========  ===============  ========  ==================

The first message model (data bursts of 0, 1 or 2 beats, one L2 line per
beat, every request held in the slot before its transfer, CTRL.ISO_REQ as a
register of its own) was stopped at 10 minutes with over 30 million states and
was cut to the size above. The cut is listed under Left out.

``make -C model mutants`` checks that the models catch faults. Each entry
changes one rule and expects the given failure, and every one of them is
caught. The correct rule is the one in the model files.

==========================  ========  ==========================================  ===========================================
Wrong rule                  Model     Change                                      Failure reported
==========================  ========  ==========================================  ===========================================
end_frees_saved             messages  END of a SAVED wave pushes its map          segment pushed while free
save_twice                  messages  SAVE accepted in SAVED                      segment held by two waves (invariant)
restore_waits               messages  RESTORE waits for space, no NO_SPACE cover  liveness violated
early_return                messages  segments returned at the R error            restore writes a row it does not own
save_done_at_last_w         messages  SAVE answered at its last W beat            B response with no save in flight
b_error_ignored             messages  B errors ignored                            restore returns data its save did not write
launch_in_power_up          messages  LAUNCH refused only on the request          ISO_DONE invariant
no_bypass                   pipeline  no bypass to the read                       read misses the newest descriptor
no_write_stall              pipeline  no stall at edge 2 of a write               descriptor port used twice
valid_at_arrival            pipeline  valid flop written when the commit arrives  SAVE sees a mix of two table entries
==========================  ========  ==========================================  ===========================================

Counterexamples
---------------

M1 to M3 are faults of the specification as written. M1 and M2 were found on
variants of the models that had the rule as written, run once from scratch
copies and not kept. The wrong rules launch_in_power_up and no_bypass
reproduce M1 and M3 from the kept models. M4 to M7 are rules of earlier plans,
or plausible slips in the RTL, that the models catch while the specification
already has the right rule.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - Trace
     - Resolution
     - Testbench test
   * - M1
     - Power-up. Software clears ISO_REQ, the slice reset is released, and a
       LAUNCH is taken before the clamps open. STATUS.ISO_DONE is still 1
       with a wave RUNNING, since the interface note clears it only when the
       clamps open. If ISO_DONE is cleared at the release instead, a LAUNCH
       taken after the synchronized request falls but before power releases
       the slice reset still finds ISO_DONE at 1.
     - Decided D1. LAUNCH is answered ISOLATED while the request is seen or
       ISO_DONE is set, and ISO_DONE falls at the edge that releases the
       slice reset. Modelled, no error.
     - test=isolation: LAUNCH on every edge of power-up, STATUS read after
       each; must be added
   * - M2
     - Descriptor write buffer as written in the specification: a write that
       meets a read at edge 3 goes into the one-entry buffer, and ready is low
       while the buffer is full. LAUNCH at edges 0 and 1, then a SAVE, RESTORE
       or END at edges 2 and 3: at edge 4 the read of the request from edge 3
       holds the port, the buffer holds the first write, and the second write
       arrives. The buffer overflows.
     - Decided D4. A SAVE, RESTORE or END is not taken at edge 2 of a LAUNCH
       or of a RESTORE that popped segments, so the write always has the port
       at its edge 3 and the buffer never has to hold it longer. Modelled, no
       error.
     - test=states: four SAVEs on consecutive edges, preceded by two
       LAUNCHes on consecutive edges; must be added
   * - M3
     - The bypass takes the buffered value, but the write reaches the buffer
       at edge 3. LAUNCH X at edge 0 and SAVE X at edge 1: the SAVE reads at
       edge 2 and gets the old segment map (no_bypass, in which the read at
       edge 2 has only the SRAM as its source).
     - Decided D5. The write is pending from the edge its LAUNCH or RESTORE
       is taken. Modelled, no error.
     - test=states: LAUNCH then SAVE of one wave on consecutive edges
   * - M4
     - The valid flop is written when the clk domain first sees the commit
       request, and the SRAMs in the stall slot. LAUNCH X, later SAVE X, and
       a commit arrives between the SAVE's transfer and its read: the SAVE
       reads the old tag and mask with the new valid bit (valid_at_arrival).
     - Decided D6. Modelled, no error.
     - test=states: table commits during lookups
   * - M5
     - RESTORE waits for space (the plan before R7). Two waves saved on one
       SIMD, one restored into two of its three segments, then RESTORE of the
       other waits while the END or SAVE that would free segments sits behind
       it.
     - Already fixed by the state table (NO_SPACE). The model shows the fix
       holds.
     - test=states: RESTORE into a full SIMD
   * - M6
     - R data error with the segments returned at once. The slice writes the
       staged beats into rows that are back on the free list (early_return).
     - Already fixed: segments return after cmd_done. The model shows the
       fix holds.
     - test=errors: R error on a data beat, and on the last beat of the last
       burst
   * - M7
     - SAVE answered at its last W beat. Its header B then arrives with no
       SAVE in flight on its ID (save_done_at_last_w). With that check taken
       out as well, in a scratch variant, a RESTORE of the wave issues its
       header AR while the B is outstanding and the order assertion fails.
     - Already fixed: a SAVE completes after every B. The model shows the fix
       holds.
     - test=errors: B error on the header burst

Decided cases
-------------

These rules were needed to write the models and are not stated, or stated
differently, in the interface note and the specification. The models hold
with each of them, and the specification must state them.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - ID
     - Rule
     - Testbench test
   * - D1
     - LAUNCH is answered ISOLATED while the synchronized isolation request
       is high or STATUS.ISO_DONE is 1. ISO_DONE falls at the edge that
       releases the slice reset, 16 cycles before the clamps open. SAVE and
       RESTORE stay ISOLATED until the clamps open.
     - test=isolation: LAUNCH, SAVE and RESTORE on every edge of power-up
   * - D2
     - The SIMD wait comes second in the state table, after the wave wait: a
       SAVE or RESTORE of a RUNNING or SAVED wave waits while another SAVE or
       RESTORE of its SIMD is in flight, even when isolation is requested. A
       SAVE or RESTORE of a FREE wave has no SIMD and is answered at once.
       The wave's SIMD and segment count are kept in flops next to its state,
       because ready and the RESTORE NO_SPACE check are decided at the
       transfer edge, before the descriptor is read. The state is written at
       the transfer edge, so a request on the next edge sees it.
     - test=states: SAVE of a running wave while its SIMD saves another
       wave, with and without isolation requested
   * - D3
     - A failed header (R error or check) returns the segments at once,
       because the slice gets its command only after the header passes. A
       failed data read returns them after cmd_done.
     - test=errors: R error on the header
   * - D4
     - A SAVE, RESTORE or END is not taken at edge 2 of a LAUNCH, or of a
       RESTORE that popped segments, so the descriptor write has the port at
       edge 3. LAUNCH is never held back by this. The interface note must
       allow this one cycle of disp_req_ready low.
     - test=states: LAUNCH, LAUNCH, SAVE, SAVE on consecutive edges, with
       the ready-low cycle expected
   * - D5
     - A descriptor write is pending from the edge its LAUNCH or RESTORE is
       taken. A read at edge 1 takes the descriptor of a LAUNCH or RESTORE
       of the same wave that was taken one edge earlier, else the SRAM. No
       other case can occur, because of D4 and because a RESTORING wave
       waits.
     - test=states: LAUNCH then SAVE, and END then LAUNCH then SAVE, of one
       wave on consecutive edges
   * - D6
     - As in the specification, a commit holds every request back at the
       first edge after its synchronized request and writes the valid flop,
       the tag SRAM and the mask SRAMs at the next edge. In addition, a SAVE
       samples the valid flop at the edge at which it reads the SRAMs.
     - test=states: table commits during lookups
   * - D7
     - Free-list pops happen in the order in which requests are taken. The
       model pops at the transfer edge. A RESTORE and a LAUNCH of one SIMD
       taken on consecutive edges are answered as if in that order.
     - test=states: RESTORE and LAUNCH of one SIMD on consecutive edges
       with one of them short of segments

Left out
--------

- Only the pipeline model sees timing. The message model takes every step
  atomically, so the four cycles that power waits after the request and the
  16 cycles before the clamps open are not counted.
- Free lists, L2, the slices and isolation are abstracted away from the
  pipeline model. Its free-list room is a free input at each edge, so the
  order of pops and pushes (D7) is not checked cycle by cycle, nor is the
  four-cycle wait of power for an operation taken as the isolation request
  changes.
- In the pipeline model each wave has its own SIMD, so the SIMD wait never
  binds there. It is checked in the message model.
- A SAVE sends its header burst before its data burst. Other orders, bursts
  of more than two beats, more than one data burst per wave, W ordering
  across IDs, the merge arbiter and staging credits are not modelled.
- The header check is a free choice of L2 (pass or fail), not computed from
  the masks.
- rst_n and reg_rst_n, the register port handshake and the base registers are
  not modelled.
- CTRL.ISO_REQ and its synchronizer are one variable, since no rule reads the
  register itself.
- Data bursts of one beat and one L2 line per beat were cut to keep the
  message model within five minutes. With one data burst per save, one token
  for the data area finds the same stale reads.
