Interface of woodrush-cse
=========================

woodrush-cse saves the vector registers of a wave from its SIMD's register
file to L2 and restores them, and it owns the register allocation of the four
SIMDs of one compute unit. This note gives what is seen at the ports of
``wcse_top`` and of the slice level, and the software-visible registers, in
enough detail to write a testbench from. The specification
(``specification.rst``) gives the internal structure.

Names and sizes
---------------

=====================  ======  =====================================================
Item                   Value   Meaning
=====================  ======  =====================================================
waves                  64      wave id 0 to 63
SIMDs                  4       SIMD 0 to 3, one slice each
registers per wave     256     each 32 lanes by 32 bits (1,024 bits, one L2 line)
register-file rows     1,024   per SIMD; bank = row[1:0]
segment                16      consecutive rows; 64 segments per SIMD
segments per wave      16      at most; the segment map is 16 entries of 6 bits
live-register table    512     entries, direct-mapped on PC[10:2]
=====================  ======  =====================================================

Register ``r`` of a wave with segment map ``M`` lies in row
``M[r/16]*16 + r%16`` of its SIMD's register file. Entry ``k`` of the map is
bits ``[6k+5:6k]``. Lane ``i`` of a row is bits ``[32i+31:32i]``.

Clocks and resets
-----------------

=============  =========  =============================================================
Port           Domain     Behaviour
=============  =========  =============================================================
clk            clk        1.50 GHz (0.6667 ns), locked to L2
reg_clk        reg_clk    200 MHz (5.0 ns), asynchronous to clk
rst_n          clk        active low, asserted asynchronously, released through a
                          synchronizer; minimum low time 8 clk cycles
reg_rst_n      reg_clk    active low, asserted asynchronously, released through a
                          synchronizer; minimum low time 4 reg_clk cycles
=============  =========  =============================================================

rst_n resets the whole clk domain, slices included: every wave goes to FREE,
every free list is refilled, every live-register table entry becomes invalid,
the clamps are closed and the slice reset is held. reg_rst_n resets the register
port, the register-port copies of the base addresses, the table holding
registers and CTRL, whose ISO_REQ resets to 1. The engine's own copies of
HDR_BASE and DATA_BASE, in the clk domain, are changed by neither reset, so a
save in flight keeps its addresses through a reg_rst_n. A
reg_rst_n alone therefore requests isolation, and the engine isolates the
slices once no wave is running. A reg_rst_n that falls shortly before rst_n
ends may reach the clk domain only after the slices are released, so they can
be released and isolated again, and requests taken in between are answered as
usual.

While a domain is in reset none of its ports accepts a transfer. From the
second clk edge after rst_n falls until the second clk edge after it rises,
disp_req_ready, disp_rsp_valid, every rfN_rd_valid and rfN_wr_valid, every
l2_*valid, l2_bready and l2_rready are low. l2_bready and l2_rready rise at
the third clk edge after rst_n rises, so L2 samples them high from the fourth.
The same holds for csr_ack on reg_clk edges around reg_rst_n. A transfer that is under way when a reset
arrives is abandoned. The L2 port state of this engine must be reset together
with rst_n by the integration, so that beats and responses of abandoned bursts
never reach the engine after reset (see `Integration requirements`_).

After rst_n the slices stay in reset and clamped until the isolation request is
clear (`Isolation and power sequence`_). SAVE and RESTORE are answered ISOLATED
until then.

Dispatcher port
---------------

Requests use a valid and ready handshake. A request transfers at a clk edge
where disp_req_valid and disp_req_ready are both high. Once raised,
disp_req_valid and the request fields stay unchanged until the transfer.

The engine queues requests in a head register and a one-entry skid register.
disp_req_ready is a flop, high whenever the skid register is free, so it never
depends on the request fields. A request that must wait (see below) waits in
the head. A second request is then taken into the skid register, and
disp_req_ready stays low until the head moves on. The engine decides a
request against the wave's state at the edge where it leaves the head. Up to
two requests can therefore be accepted ahead of their decision.

=====================  =====  ===  ===============================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ===============================================
disp_req_valid         1      in   request present
disp_req_ready         1      out  engine takes the request at this edge
disp_req_op            2      in   0 LAUNCH, 1 SAVE, 2 RESTORE, 3 END
disp_req_wave          6      in   wave id
disp_req_simd          2      in   SIMD (LAUNCH only)
disp_req_count         8      in   register count minus one (LAUNCH only)
disp_req_lane_mask     32     in   lanes that hold threads (LAUNCH only)
disp_req_pc            44     in   program counter, word aligned (SAVE only)
disp_req_exec_mask     32     in   exec mask (SAVE only)
disp_rsp_valid         1      out  one response, for one cycle
disp_rsp_op            2      out  operation answered
disp_rsp_wave          6      out  wave answered
disp_rsp_status        3      out  0 OK, 1 NO_SPACE, 2 BAD_STATE, 3 ISOLATED, 4 ERROR
disp_rsp_seg_map       96     out  segment map (LAUNCH OK, RESTORE OK), else 0
disp_rsp_pc            44     out  saved PC (RESTORE OK), else 0
disp_rsp_exec_mask     32     out  saved exec mask (RESTORE OK), else 0
=====================  =====  ===  ===============================================

Fields that an operation does not use are ignored. Every accepted request gets
exactly one response, except a request that is still queued, or in flight,
when rst_n is asserted: rst_n abandons it without a response. Responses have no backpressure and come in any order
across waves. A wave has at most one operation in flight, so its responses come
in request order.

A wave of ``C`` registers (disp_req_count = ``C-1``) holds ``ceil(C/16)``
segments. Its allocated registers are 0 to ``C-1``. Map entries beyond the
wave's segments are 0 in every response.

Operations and outcomes
~~~~~~~~~~~~~~~~~~~~~~~

Each wave is in one of FREE, RUNNING, SAVING, SAVED or RESTORING. The engine
checks a request against the wave's state when it leaves the head. The first
row that matches gives the outcome. A request that waits stays in the head.

=========  ===========================================  ==========  ============  ==============
Operation  Condition                                    Status      Next state    Free list
=========  ===========================================  ==========  ============  ==============
any        wave SAVING or RESTORING                     waits       unchanged     unchanged
LAUNCH     isolation requested or ISO_DONE set          ISOLATED    unchanged     unchanged
LAUNCH     wave not FREE                                BAD_STATE   unchanged     unchanged
LAUNCH     SIMD's free list shorter than ceil(C/16)     NO_SPACE    FREE          unchanged
LAUNCH     otherwise                                    OK + map    RUNNING       pops ceil(C/16)
SAVE       isolation requested or clamps closed         ISOLATED    unchanged     unchanged
SAVE       wave not RUNNING                             BAD_STATE   unchanged     unchanged
SAVE       any B response not OKAY                      ERROR       RUNNING       unchanged
SAVE       otherwise                                    OK          SAVED         pushes the map
RESTORE    isolation requested or clamps closed         ISOLATED    unchanged     unchanged
RESTORE    wave not SAVED                               BAD_STATE   unchanged     unchanged
RESTORE    SIMD's free list shorter than ceil(C/16)     NO_SPACE    SAVED         unchanged
RESTORE    header R not OKAY, or header check fails     ERROR       SAVED         pop returned
RESTORE    any data R not OKAY                          ERROR       SAVED         pop returned
RESTORE    otherwise                                    OK + map,   RUNNING       pops ceil(C/16)
                                                        PC, exec
END        wave RUNNING                                 OK          FREE          pushes the map
END        wave SAVED                                   OK          FREE          unchanged
END        wave FREE                                    BAD_STATE   FREE          unchanged
=========  ===========================================  ==========  ============  ==============

A SAVE or RESTORE of a RUNNING or SAVED wave also waits in the head while
another SAVE or RESTORE of the same SIMD is in flight. This wait comes before
every other row of the table, so an ISOLATED or BAD_STATE answer to such a
request also follows the operation in flight. A SAVE or RESTORE of a FREE wave
does not wait for its SIMD. Requests are taken in order, so a waiting request
holds back the ones behind it. A LAUNCH or RESTORE that will start also waits
while the segment pops of an earlier LAUNCH or RESTORE of the same SIMD are
still under way (at most 17 cycles), and a SAVE, RESTORE or END waits for one cycle after a
LAUNCH or RESTORE is taken, while the descriptor is written. A LAUNCH or END
otherwise never waits for a SIMD.

A SAVE completes after the B response of every burst of the wave, the header
included. A RESTORE completes after its slice has issued the last register-file
write of the wave. Its segments are returned to the free list, on an error,
only then, so that no row of a failed restore is written after its segments
can be popped again. RESTOREs run one at a time across the four SIMDs. A
RESTORE's header read waits until the previous RESTORE has completed, so R
beats of different IDs never interleave.

The RESTORE pop and the NO_SPACE check are one step. The SIMD, the register
count and the lane mask of a wave are those of its LAUNCH and stay with the
wave until END. The segment map is that of the last LAUNCH or successful
RESTORE.

The free list of each SIMD holds distinct segments. A pop takes segments that
are free at that time; which ones, and in which order, is free. After rst_n
each free list holds all 64 segments. An END's push is seen by every request
decided after it, and a SAVE's by every request taken after its answer.

Live registers
~~~~~~~~~~~~~~

A SAVE looks up the live-register table at index PC[10:2]. It hits when the
entry is valid and its tag equals PC[43:11]. On a hit the live mask is the
entry's mask ANDed with the allocated registers. On a miss it is every
allocated register. The table is written only over the register port. A SAVE
sees either the whole entry before a commit or the whole entry after it, never
a mix.

Save stream
~~~~~~~~~~~

For every live register in ascending order, the 32-bit values of the lanes in
the lane mask, in ascending lane order, are appended to one stream. Stream word
``j`` goes to bits ``[32(j%32)+31 : 32(j%32)]`` of beat ``j/32``. The last beat
is zero-filled. With ``L`` live registers and ``N`` lanes in the lane mask the
wave has ``B = ceil(L*N/32)`` beats (0 to 256).

The data of wave ``w`` lies at ``DATA_BASE + w*32768``. Beat ``b`` is at offset
``128*b``. Bursts are INCR with 128-byte beats: burst ``k`` holds beats ``32k``
to ``min(32k+31, B-1)``, so that no burst crosses 4 KiB. The header of wave
``w`` is one beat at ``HDR_BASE + w*128``.

Header
~~~~~~

===============  =========  ================================================
Field            Bits       Content
===============  =========  ================================================
live mask        255:0      live registers of the save
exec mask        287:256    exec mask of the SAVE
lane mask        319:288    lane mask of the wave
PC               363:320    PC of the SAVE
register count   391:384    register count minus one
beat count       408:400    ``B``
wave             421:416    wave id
SIMD             425:424    SIMD
other bits                  0
===============  =========  ================================================

On RESTORE the header is read first. The check fails when its lane mask or
register count differs from the wave's, when its live mask has a bit outside
the allocated registers, or when its beat count differs from ``B`` computed from
its live mask and the wave's lane mask. A failed check answers ERROR before any
data is read. A restore writes every live register: lanes in the lane mask from
the stream, the other lanes as 0. Allocated registers that are not live are
not written.

Register-file ports
-------------------

Each SIMD ``N`` (0 to 3) has one port. All signals are on clk and registered
in the slice.

===============  =====  ===  ======================================================
Port             Width  Dir  Meaning
===============  =====  ===  ======================================================
rfN_rd_valid     1      out  read the row at rfN_rd_addr
rfN_rd_addr      10     out  row
rfN_rd_data      1024   in   row read two edges earlier, and is ignored when no
                              read was sampled two edges earlier
rfN_wr_valid     1      out  write rfN_wr_data to the row at rfN_wr_addr
rfN_wr_addr      10     out  row
rfN_wr_data      1024   out  row data
===============  =====  ===  ======================================================

A read sampled by the register file at edge ``n`` returns its data on
rfN_rd_data at edge ``n+2``. There is no stall. A save issues at most one read
per cycle and a restore at most one write per cycle. The engine does not read
and write one SIMD at the same time.

L2 port
-------

The L2 port is an AXI4 master with 1,024-bit data. Only the channels and
fields below exist. The AXI ID is the SIMD number. Every burst is INCR
(l2_awburst and l2_arburst 1), with 128-byte beats (l2_awsize and l2_arsize 7)
and every strobe set.

==============  =====  ===  ==============================
Port            Width  Dir  Meaning
==============  =====  ===  ==============================
l2_awvalid      1      out  write address
l2_awready      1      in
l2_awid         2      out  SIMD
l2_awaddr       48     out  byte address
l2_awlen        8      out  beats minus one
l2_awsize       3      out  7
l2_awburst      2      out  1 (INCR)
l2_wvalid       1      out  write data
l2_wready       1      in
l2_wdata        1024   out
l2_wstrb        128    out  all ones
l2_wlast        1      out
l2_bvalid       1      in   write response
l2_bready       1      out
l2_bid          2      in
l2_bresp        2      in   0 OKAY, else an error
l2_arvalid      1      out  read address
l2_arready      1      in
l2_arid         2      out  SIMD
l2_araddr       48     out  byte address
l2_arlen        8      out  beats minus one
l2_arsize       3      out  7
l2_arburst      2      out  1 (INCR)
l2_rvalid       1      in   read data
l2_rready       1      out  high out of reset: R is never stalled
l2_rid          2      in
l2_rdata        1024   in
l2_rresp        2      in   0 OKAY, else an error
l2_rlast        1      in
==============  =====  ===  ==============================

W beats follow the order of their AWs. L2 may return B and R of different IDs
in any order, and those of one ID in issue order, as AXI4 requires. l2_bready
is high out of reset. Any valid, ready or response timing that AXI4 allows is
accepted.

Register port
-------------

The register port is on reg_clk and uses a four-phase handshake. The requester
raises csr_req with csr_write, csr_addr and csr_wdata stable. The engine raises
csr_ack when the access is done, with csr_rdata valid for a read. The requester
then drops csr_req, and the engine drops csr_ack. A new access starts only
after csr_ack has fallen.

===========  =====  ===  ==========================
Port         Width  Dir  Meaning
===========  =====  ===  ==========================
csr_req      1      in   access request
csr_write    1      in   1 write, 0 read
csr_addr     8      in   word address
csr_wdata    32     in   write data
csr_ack      1      out  access done
csr_rdata    32     out  read data while csr_ack
===========  =====  ===  ==========================

=======  ===============  ======  ========  ===================================================
Address  Register         Access  Reset     Content
=======  ===============  ======  ========  ===================================================
0x00     CTRL             rw      0x1       bit 0 ISO_REQ, isolation request
0x01     STATUS           ro      0x0       bit 0 ISO_DONE: clamps closed and slice reset held,
                                            VDD_SW may be switched off; bit 1 BUSY: a
                                            SAVE or RESTORE is in flight, or the
                                            segment pops of a LAUNCH or RESTORE are
                                            under way
0x02     HDR_BASE_LO      rw      0x0       HDR_BASE[31:0]; bits 6:0 read as 0
0x03     HDR_BASE_HI      rw      0x0       HDR_BASE[47:32] in bits 15:0
0x04     DATA_BASE_LO     rw      0x0       DATA_BASE[31:0]; bits 14:0 read as 0
0x05     DATA_BASE_HI     rw      0x0       DATA_BASE[47:32] in bits 15:0
0x08-0F  TABLE_MASK0-7    rw      0x0       holding register, mask bits [32k+31:32k]
0x10     TABLE_PC_LO      rw      0x0       holding register, PC[31:0]; bits 1:0 read as 0
0x11     TABLE_PC_HI      rw      0x0       holding register, PC[43:32] in bits 11:0
0x12     TABLE_COMMIT     wo      -         write: commit the entry at index PC[10:2]
                                            with tag PC[43:11], the holding mask and
                                            valid = bit 0; reads as 0
=======  ===============  ======  ========  ===================================================

Bits that a register does not name read as 0 and ignore writes (CTRL 31:1,
STATUS 31:2, the ``*_HI`` registers 31:16, TABLE_PC_HI 31:12). Other addresses
read as 0 and ignore writes. A write to TABLE_COMMIT or to a
base register is acknowledged only after the clk domain has taken it: the
entry written, or the engine's copy of the base loaded. A write loads only
the bits of the register written into the engine's copy. Reads of a base
register return the register-port copy. The engine's copies have no reset, so
the bases must be written once after power-up, before the first SAVE or
RESTORE. CTRL.ISO_REQ reaches the clk domain through a synchronizer, within four
clk cycles of the acknowledge. A
commit updates the mask, the tag and the valid bit of the entry together,
between two requests of the dispatcher port. The base registers must be written
only while no SAVE or RESTORE is in flight. STATUS and the holding registers
are read without a transfer into clk. While rst_n holds the clk domain in reset a write that needs it waits. A
commit started while rst_n is low is written after it. A commit whose
access overlaps rst_n leaves its entry valid or cleared, the same for every
later SAVE.

Isolation and power sequence
----------------------------

=====  ==========================================================================
Step   Power-down
=====  ==========================================================================
1      Software saves or ends every wave, then sets CTRL.ISO_REQ.
2      The engine answers LAUNCH, SAVE and RESTORE with ISOLATED from then on.
3      Once no wave is RUNNING, SAVING or RESTORING and the L2 port is idle, it
       closes the clamps, holds the slice reset and sets STATUS.ISO_DONE.
4      Software switches VDD_SW off. While STATUS.ISO_DONE is 0 and a wave is
       still RUNNING, software clears ISO_REQ, saves the wave and starts again.
=====  ==========================================================================

=====  ==========================================================================
Step   Power-up
=====  ==========================================================================
1      Software switches VDD_SW on and clears CTRL.ISO_REQ.
2      The engine releases the slice reset and clears STATUS.ISO_DONE, and
       LAUNCH is accepted from then. It opens the clamps 16 clk cycles later,
       and SAVE and RESTORE are accepted again.
=====  ==========================================================================

While the clamps are closed every slice output that enters the top, and every
register-file read-data input on its way to a slice, is held at 0. In scan mode
(scan_mode = 1) the clamps are open and the slice reset is released.

Scan port
---------

===========  =====  ===  =================================================
Port         Width  Dir  Meaning
===========  =====  ===  =================================================
scan_en      1      in   shift enable, 0 in functional use
scan_mode    1      in   test mode, 0 in functional use
scan_in      21     in   chain inputs
scan_out     21     out  chain outputs
===========  =====  ===  =================================================

Chains 0 to 3 are the top's clk chains, chain 4 its reg_clk chain, and chain
``5 + 4s + j`` is chain ``j`` of slice ``s``. Shift runs at 100 MHz on both
clocks. Chains are stitched after placement, so the RTL drives scan_out with 0.

Performance
-----------

=====================================  =======  ===========================================
Figure                                 Target   Condition
=====================================  =======  ===========================================
save request to first register read    8        edges from the request's transfer to the
                                                first rfN_rd_valid sample; idle SIMD, no
                                                other SAVE started in the two cycles
                                                before it, and no restore command sent to
                                                a slice in the two cycles before its own
                                                command (SAVEs start at most one in three
                                                cycles)
L2 write beats per cycle               0.95     four slices saving full waves, L2 always
                                                ready, first to last W beat
registers per cycle, one slice         1        lane mask full, at LANES = 32
=====================================  =======  ===========================================

Slice ports
-----------

Each slice has the ports below. Every output is driven by a flop and every
input is captured by a flop inside the slice. rst_n of a slice is synchronous
to clk and comes from the top.

================  =====  ===  =============================================================
Port              Width  Dir  Meaning
================  =====  ===  =============================================================
rf_*                          register-file port of its SIMD, as rfN_* above
cmd_valid         1      in   a command, for one cycle; sent only while the slice is idle
cmd_restore       1      in   0 save, 1 restore
cmd_live_mask     256    in   live registers
cmd_lane_mask     32     in   lanes kept
cmd_seg_map       96     in   segment map
cmd_beats         9      in   ``B``; see below for its timing
cmd_done          1      out  one cycle: a save has sent its last beat, or a restore
                              has issued its last register-file write
drain_req         1      out  one cycle for each burst, once the 64-row half of
                              staging that holds it is full or holds the
                              stream's last beat
drain_grant       1      in   one cycle for each burst that the top grants, in order
drain_ready       1      in   a permit: one beat for each cycle it is high
drain_valid       1      out  a beat of a granted burst
drain_data        1024   out
drain_last        1      out  last beat of a burst
fill_valid        1      in   a restore beat, in stream order; never stalled. A
                              fill beat may come at any edge after cmd_valid
fill_data         1024   in
fill_credit       1      out  one cycle for each further beat that the slice can take
scan_en           1      in
scan_in           4      in
scan_out          4      out
================  =====  ===  =============================================================

Each cycle in which the slice samples drain_ready high, while it holds a
granted burst with beats left, lets exactly one beat of that burst out. The
slice's drain_valid flop takes the beat at the fifth edge after the edge that
loads the top's drain_ready flop, four edges after the slice samples the
permit. A permit sampled at the edge of a burst's drain_grant counts only
toward a burst granted earlier. The top sizes its W FIFO from this latency.

cmd_beats is zero at cmd_valid exactly when ``B`` is zero. Its final value may
arrive up to two cycles after cmd_valid, and the slice takes ``B`` from the
value it samples two edges after cmd_valid. The top holds cmd_beats from then
until the next command. This lets a SAVE that hits the table with a partial
mask be sent before its beat count is known. The other ``cmd_`` fields are
sampled with cmd_valid only.

A slice runs one command at a time. It holds one credit for each of its 128
staging rows after reset, which the top counts from 128, and returns a credit
only when that row can be written again. A save with ``B = 0`` signals cmd_done
without a burst. A restore with ``B = 0`` still writes every live register, as
zeros.

Integration requirements
------------------------

- rst_n must also reset this engine's port state in L2, so that the W beats, B
  responses and R beats of bursts abandoned by the reset are discarded before
  rst_n rises.
- VDD_SW is switched off only while STATUS.ISO_DONE is 1, and together with the
  register files of the four SIMDs.
- The register file of a SIMD is not used by its SIMD for the rows of a wave
  that is being saved or restored.
- HDR_BASE must be 128-byte aligned and DATA_BASE 32 KiB aligned, and the
  areas must not overlap.
