Specification of woodrush-cse
=============================

woodrush-cse saves and restores the vector register state of waves for one
compute unit of a compute GPU. A save reads the live registers of a wave out of
its SIMD's register file, keeps the lanes that hold threads, and writes them to
L2 over an AXI4 master. A restore allocates fresh rows, reads the data back and
writes the rows with the other lanes set to zero. The chip has 96 compute
units, each with one engine.

The engine is built in ASAP7 for 1.50 GHz. A top level on the always-on rail
VDD holds the dispatcher interface, the tables and the L2 port. Four identical
slices, one per SIMD, sit on the switched rail VDD_SW, which is switched off
together with the register files.

What is seen at the ports and registers is given in the interface note
(Interface of woodrush-cse), and we do not repeat it here. This note gives the
structure behind the ports, the rules that the structure must keep, and the
budgets that the layout is built to. Figures marked as estimates rest on the
estimated cell counts, the estimated macro power or the typical-only SRAM
model. Measured figures are in the README and in runs/.

Levels
------

=============  ==========================  =============  ================  ======================================  ======
Level          RTL module                  Instances      Cells (estimate)  SRAMs                                   Supply
=============  ==========================  =============  ================  ======================================  ======
wcse_top       wcse_top                    1              38,000            9 fakeram7_64x256, 2 fakeram7_256x34    VDD
wcse_slice_w   wcse_slice_w (wcse_slice)   2 (SIMD 0, 1)  62,000            8 fakeram7_64x256                       VDD_SW
wcse_slice_s   wcse_slice_s (wcse_slice)   2 (SIMD 2, 3)  62,000            8 fakeram7_64x256                       VDD_SW
=============  ==========================  =============  ================  ======================================  ======

The engine is about 286,000 cells (estimate) and 43 SRAMs. The locked cell
ceiling of each level is twice its estimate, and the design aims at the
estimate.

Both slice levels wrap the same RTL module, wcse_slice. We harden it twice
because the register-file pins of SIMDs 0 and 1 face west and those of SIMDs 2
and 3 face south, and a standard-cell block cannot be turned by 90 degrees
(its rows must run the same way as the rest of the die). One flow builds both
views with the register-file pin side as its only parameter. Each view has its
own sign-off configuration with the same limits.

Sizing parameter
~~~~~~~~~~~~~~~~

LANES, a parameter of wcse_slice, is the number of lanes that a slice
compacts or expands per cycle. It takes 8, 16 or 32 and is planned at 32. A
slice moves one register per cycle at 32, one per two cycles at 16 and one per
four cycles at 8. After the first synthesis we set LANES to the value whose
slice cell count is nearest 62,000, and record the counts in runs/. LANES
changes only the rate of a slice, never the stream or any port.

Function
--------

Save
~~~~

A SAVE names the wave, its PC and its exec mask. The top reads the wave's
descriptor and the live-register table entry at PC[10:2], compares the tag,
and forms the live mask. The command (live mask, lane mask, segment map, beat
count) is broadcast to the slice of the wave's SIMD. The slice reads the live
registers in ascending order, one read per cycle at most, compacts their
lanes into 1,024-bit beats, and stages the beats in bursts of up to 32. The top
merges the staged bursts of the four slices onto the AW and W channels, and
writes the header as one more beat. The SAVE is answered after the B response
of every burst of the wave, the header's included.

Restore
~~~~~~~

A RESTORE pops the wave's segments, reads its header and checks it against the
descriptor. It then sends the command to the slice and reads the data. R beats
are never stalled, so the top sends a data AR only when the slice has a
staging credit for every beat of that burst. The slice writes each beat into staging,
expands the lanes and writes one row per cycle at most. The RESTORE is
answered after the slice reports its last register-file write (cmd_done).

Register allocation
~~~~~~~~~~~~~~~~~~~

The engine owns the register allocation of its four SIMDs.

- Each SIMD has 1,024 register-file rows, split into 64 segments of 16 rows.
- A wave holds up to 16 segments, listed in its segment map (16 entries of 6
  bits) in the descriptor table.
- Each SIMD has a free list of segments. The free lists are flops, one bit per
  segment, so that rst_n fills them at one edge and no initialization walk
  follows a reset.
- LAUNCH and RESTORE pop segments. A completed SAVE and an END of a running
  wave push them back. The check against the free list and the pop are one
  step, so a RESTORE either gets every segment it needs or answers NO_SPACE
  and pops nothing.
- Pushing a segment that is already free is a design error. The testbench
  asserts against it and the message model checks it.

The row of a register and the choice of segments are given in the interface
note, Names and sizes and Operations and outcomes.

Live-register table
~~~~~~~~~~~~~~~~~~~

The table has 512 entries, direct-mapped on PC[10:2].

- The masks (256 bits) are in eight 64x256 SRAMs. SRAM PC[10:8] holds the
  entry in row PC[7:2].
- The tags (PC[43:11], 33 bits) are in two 256x34 SRAMs. SRAM PC[10] holds the
  entry in row PC[9:2]. The 34th bit is written as 0.
- The 512 valid bits are flops, which rst_n clears. SRAM contents survive a
  reset, so a valid bit in the SRAM would leave stale entries live.

On a hit the live mask is the entry's mask ANDed with the wave's allocated
registers, and on a miss it is every allocated register. After rst_n every
SAVE misses until software commits entries again.

Software fills the table over the register port. It writes the mask and the
PC into holding registers in the reg_clk domain and then writes TABLE_COMMIT.
The clk domain writes the mask, the tag and the valid bit of the entry at one
edge, in one stall slot (see Descriptor pipeline below), so that a SAVE sees
either the old entry or the new one and never a mix.

Lanes, stream and header
~~~~~~~~~~~~~~~~~~~~~~~~

The lane mask of a wave is given at LAUNCH and names the lanes that hold
threads. The exec mask is saved in the header and returned by RESTORE, but it
does not select lanes. The stream, its cut into beats, the burst addresses and
the header fields are given in the interface note, Save stream and Header.

The slice computes the prefix sums of the lane mask once per command, so that
each lane's place in the stream is known before the first register arrives.
The beat count ``B = ceil(L*N/32)`` is computed from the live mask and the
lane mask, both on SAVE and when a RESTORE checks its header.

Wave states and decided rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 64 waves has a state in flops: FREE, RUNNING, SAVING, SAVED or
RESTORING. The outcome of every operation in every state is the table in the
interface note, Operations and outcomes. The rules below were decided in the
design review, and we give the reason for each.

- A SAVE whose B responses include an error answers ERROR, keeps its segments
  and returns the wave to RUNNING. Freeing the segments would hand out rows
  whose contents exist nowhere else.
- A RESTORE with an R error on a data beat still takes every beat of every
  burst. The top sends the remaining bursts and forwards every beat, so the
  slice writes every row and reports cmd_done as usual. Only then are the
  segments returned and ERROR answered. Returning them earlier would let a
  LAUNCH pop rows that the slice is still writing from staging.
- A RESTORE whose header read fails or whose header check fails answers ERROR
  before any data AR. No command has reached the slice, so the segments are
  returned at once.
- LAUNCH, SAVE and RESTORE are answered ISOLATED from the cycle in which the
  synchronized isolation request is seen. END still works.
- STATUS.ISO_DONE is set only when no wave is RUNNING, SAVING or RESTORING and
  merge and fill are idle. A wave still running at power-off would lose its
  registers while its state stayed RUNNING.
- Table entries are committed from holding registers in one write, as above.
- rst_n must also reset the engine's port state in L2. This is an integration
  requirement (interface note, Integration requirements), because beats of a
  burst abandoned by the reset must never reach the engine afterwards.
- The clamps also act on the register-file read-data inputs on their way into
  the slices. While VDD_SW and the register files are off those inputs float,
  and a floating input on an always-on gate draws short-circuit current.

Units and pipeline
------------------

Top units
~~~~~~~~~

=======  ===========  ===================================================================
Unit     Clock        Contents
=======  ===========  ===================================================================
lookup   clk          dispatcher interface, tag and mask SRAM reads, tag compare,
                      live-mask merge
desc     clk          wave states (flops), descriptor table (one 64x256: SIMD, count,
                      lane mask, segment map), the four free lists, the write buffer
bcast    clk          command broadcast to the owning slice, two register stages
merge    clk          burst arbiter, drain merge chain, AW, W and B channels, B counts
                      per SIMD
fill     clk          AR channel, header read and check, R broadcast, staging credits
csr      reg_clk      register port, base and holding registers, CTRL, commit handshake
power    clk          isolation sequence, clamp-enable and slice-reset flops
iso      none         clamps, one AND gate per bit, in wcse_clamp
=======  ===========  ===================================================================

B responses are counted per SIMD, since the AXI ID is the SIMD number and a
SIMD has at most one SAVE or RESTORE in flight.

Slice units
~~~~~~~~~~~

======  ====================================================================================
Unit    Contents
======  ====================================================================================
seq     bank-read sequencer with a 32-register window of the live mask, a one-cycle
        find-first-set loop, segment-map translation, one register-file read per cycle
pack    lane compactor, LANES lanes per cycle, prefix sums of the lane mask per command
stage   double-buffered staging, eight 64x256 in two halves of four (64 rows of 1,024
        bits each), used in both directions
drain   burst requests and beat streaming toward merge
fillin  restore beats from fill into staging, credit return
unpack  restore expander and register-file write sequencing
======  ====================================================================================

seq computes the non-empty flags of the eight windows when the command is
loaded, so an empty window costs no cycle. One half of stage is written while
the other is read, so a slice can take a register and send a beat in the same
cycle.

Save latency
~~~~~~~~~~~~

With the SIMD idle, the first register-file read of a SAVE must be sampled at
most 8 edges after the request transfers.

====  ================================================================
Edge  Stage
====  ================================================================
0     request registered in lookup
1     tag, mask and descriptor SRAMs read
2     tag compared, mask selected and registered
3     live mask merged with the allocated registers, first bcast register
4     second bcast register, which reaches the farthest slice
5     slice command register, first window loaded
6     first pick, register-file read address registered
7     register file samples the first read
====  ================================================================

Edge 8 is the limit, so one stage can slip by one edge. The testbench prints
``FIGURE save_first_read_cycles N`` for the first SAVE of the workload.

Descriptor pipeline
~~~~~~~~~~~~~~~~~~~

The descriptor, tag and mask SRAMs have one port each. A request reads them at
edge 1, and an operation writes the descriptor at edge 3.

- Only LAUNCH and RESTORE write the descriptor SRAM. The write goes into a
  one-entry write buffer, which takes the SRAM port by holding disp_req_ready
  low for one cycle.
- A read of the same wave while the write is pending gets the buffered value.
- A table commit uses a stall slot in the same way. It holds disp_req_ready
  low at the first edge after its synchronized request, ahead of any
  dispatcher request, and writes the entry at the next edge. The write is then
  done within about 3.3 ns of the request rising in reg_clk, before the next
  reg_clk edge (5 ns), the first edge at which reg_rst_n can clear the holding
  registers. A commit that waited for an idle cycle of the dispatcher could
  write a mix of old and cleared bits (design review, F2).
- Wave states are flops, so a request checks the state that the operation
  before it left without reading an SRAM.

Merge chain
~~~~~~~~~~~

The drain buses are merged as a chain along the central band. Slices 0 and 1
are merged first, then slice 2, then slice 3, and the chain ends at the AXI
logic at the east end. Each stage is one register with a select, and only the
granted slice sends beats, so the band carries one 1,024-bit drain bus instead
of four.

- A slice raises drain_req for one cycle for each burst, once the 64-row half
  of staging that holds it is full or holds the stream's last beat. The arbiter in merge
  grants whole bursts in round-robin order and sends the AW of each granted
  burst.
- The next grant is given while the current burst streams, so that the first
  beat of the next burst can follow the last beat of the current one.
- drain_ready carries the backpressure of l2_wready. The beats already in the
  chain when l2_wready falls are held in a skid buffer at the east end, which
  is sized together with the register stages of drain_ready so that no beat
  is lost.

Fill and credits
~~~~~~~~~~~~~~~~

l2_rready is high out of reset and R is never stalled. Each slice has 128
staging rows and holds one credit per row after reset. fill counts each
slice's credits from 128, spends one for every beat of a data AR before it
sends the AR, and gets one back on each fill_credit pulse, which it takes
into a flop first and counts one cycle later. The header beat is
taken by fill itself and needs no credit. RESTOREs run one at a time across
the four SIMDs, and a RESTORE's header read waits until the previous RESTORE
has completed, so R beats of different IDs never interleave.

Throughput
~~~~~~~~~~

L2 takes one 128-byte beat per cycle, so the L2 port bounds a save. The
workload target is at least 0.95 W beats per cycle, measured from the first to
the last W beat of the peak phase (four slices saving full waves). The
testbench prints ``FIGURE l2_write_beats_per_cycle X``.

- At LANES = 32 a slice reads one register and makes one full beat per cycle
  with a full lane mask. The four slices offer four beats per cycle, and the
  target depends on merge and the AXI logic alone.
- At LANES = 8 a slice makes one beat every four cycles, and the four slices
  offer exactly one beat per cycle. The target then leaves one lost cycle in
  20 for every cause together, so LANES = 8 is a risk to the target.

Memories
--------

=========================  =================  =====  =============
Purpose                    Macro              Count  Level
=========================  =================  =====  =============
live-register masks        fakeram7_64x256    8      wcse_top
live-register tags         fakeram7_256x34    2      wcse_top
wave descriptors           fakeram7_64x256    1      wcse_top
staging                    fakeram7_64x256    8      each slice
=========================  =================  =====  =============

That is 11 SRAMs in the top and 32 in the slices, 43 in all.

The macros are used only through the wrappers wcse_sram_64x256 and
wcse_sram_256x34, and clock gates and synchronizers likewise through
wcse_clock_gate (ICGx1) and wcse_sync. The kit's Verilog view of the 64x256 is
an empty stub, so simulation uses the project's own behavioral models of both
macros, kept in models/.

The macros' Liberty views have one typical corner only. Both macros have a
clock-to-output of about 218 ps and 50 ps of setup and hold at every corner.
We derate the macros by 10% on each side (about 240 ps late and 196 ps
early), and every timing figure of a path through an SRAM is an estimate. The
64x256 is 33.25 x 46.8 um and the 256x34 is 8.93 x 42.0 um, both with their
pins on the left edge on M4.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

=======  ======================  ====================  ===================
Clock    Port                    Period                Relation
=======  ======================  ====================  ===================
clk      clk                     0.6667 ns (1.50 GHz)  locked to L2
reg_clk  reg_clk                 5.0 ns (200 MHz)      asynchronous to clk
shift    clk and reg_clk         10 ns (100 MHz)       shift mode only
=======  ======================  ====================  ===================

The top's clock tree drives the clock pin of each slice, and each slice has
its own tree. The top's tree must clock the slices' registers within 30 ps of
the mean arrival at its own registers. The flat timing script checks it.

Each slice's branch is a chain of BUFx16f from the clock port. The tree stage
balances the branches on placement estimates; routed, the long branches came
out up to 39 ps later (slice 3 in the CI build of a6da38d: -5.4 ps at the
tree, +28.4 ps on the extracted wires, +33.0 ps in flat timing). The ECO
stage on the routed top therefore measures the offsets again on the extracted
wires, and while their middle lies more than half a delay buffer after the
top's mean, it puts a delay buffer ahead of the top's own tree.

Registers use synchronous reset, because ASAP7's scan flops have no
asynchronous reset. Only the two flops of each reset synchronizer
(wcse_reset_sync) clear asynchronously, so that a reset asserts while its
clock is stopped. They are non-scan cells.

rst_n alone
~~~~~~~~~~~

The port view is in the interface note, Clocks and resets. Inside, the
synchronized rst_n clears every control register of the clk domain: the wave
states, the free lists (all full), the tag valid bits, the write buffer,
merge and fill with their B counts and credits, the clk side of the commit
handshake, and power, whose flops come out of reset with the clamps closed and
the slice reset held. Each slice's reset is the synchronized rst_n ORed with
the slice-reset flop, so rst_n alone resets the slices too. The four
slice-reset flops in the top are cleared by the synchronized rst_n without
waiting for a clock edge and released on a clk edge, so a slice is held in
reset from power-up rather than from the first edge.

The SRAM contents are not cleared. Every use of them is qualified by a flop
(wave state, valid bit, credit), so none is read as valid after a reset.

The reg_clk domain keeps its registers. If CTRL.ISO_REQ is clear, power
releases the slice reset after rst_n and opens the clamps 16 cycles later. Commits
around rst_n are seen at the ports as the interface note gives them (Register
port).

reg_rst_n alone
~~~~~~~~~~~~~~~

reg_rst_n clears CTRL (ISO_REQ to 1), the register-port copies of the base
registers, the holding registers and the reg_clk side of the commit
handshake. The clk domain then sees an
isolation request and isolates the slices once no wave is RUNNING, SAVING or
RESTORING.

The clk domain keeps its own copies of HDR_BASE and DATA_BASE. A base write is
carried into clk by the same four-phase handshake as a table commit, and the
copies have no reset. An operation in flight when reg_rst_n arrives therefore
keeps its addresses (design review F1). The bases must be written once after
power-up.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

rst_n must be low for at least 8 clk cycles (5.3 ns). We want the pin still
low when the reset reaches the last slice register. On its way it passes four
registers: the two stages of the reset synchronizer, the slice-reset register
in the top and the slice's own reset register. The other four cycles are
margin for reset fanout registers that synthesis or the clock-tree step may
add. Every pipeline and handshake of the clk domain is cleared at its first
edge in reset, since its state is in flops.

reg_rst_n must be low for at least 4 reg_clk cycles (20 ns). The worst case is
a commit in its last phase, with the acknowledge high:

- The reg_clk request register clears at the first reg_clk edge of the reset,
  at most 5 ns after it asserts.
- The clk side sees the request fall after two synchronizer stages and drops
  its acknowledge at the next edge, within about 2.7 ns.
- The two reg_clk synchronizer stages of the acknowledge see it low at the
  next two reg_clk edges.

The handshake is therefore idle by the third reg_clk edge of the reset, and
the fourth is margin. The release then takes two more reg_clk edges in the
reset synchronizer.

The testbench applies each reset at its minimum length, alone and together,
from a random start state, in mid-traffic and in each cycle of a commit, and
makes an access in the first cycle after each reset ends.

Crossings
~~~~~~~~~

=========================  ===============  ==================================================
Signal                     Direction        Method
=========================  ===============  ==================================================
CTRL.ISO_REQ               reg_clk to clk   wcse_sync, two stages, level
STATUS.ISO_DONE, BUSY      clk to reg_clk   wcse_sync, two stages, level
commit request             reg_clk to clk   four-phase level handshake, wcse_sync on each side
commit acknowledge         clk to reg_clk   same handshake
holding registers          reg_clk to clk   quasi-static while the commit request is high
HDR_BASE, DATA_BASE        reg_clk to clk   four-phase commit handshake; quasi-static
                                            while its request is high
rst_n, reg_rst_n           pin to domain    wcse_reset_sync, asserted at once, released after
                                            two edges
=========================  ===============  ==================================================

The quasi-static paths are limited to one clk period, datapath only. The
holding registers settle before the commit request rises, and the request
needs two synchronizer edges to reach the clk side, so they have been stable
for more than one period when the commit samples them.

Modes
~~~~~

========  ===========================  ==========================================
Mode      What is timed                Case analysis
========  ===========================  ==========================================
func      everything                   scan_en = 0, scan_mode = 0, clamps open
isolated  top alone, slices unpowered  scan_en = 0, scan_mode = 0, clamps closed
shift     scan shift on every chain    scan_en = 1, scan_mode = 1, clamps open
========  ===========================  ==========================================

The clamp state is set by case analysis on the output of the clamp-enable
flop. In shift both clocks run at 100 MHz and scan_en also opens every clock
gate through its test enable.

Power intent
------------

========  =============================  =====================================
Domain    Contents                       Supply
========  =============================  =====================================
top       wcse_top outside the slices    VDD, always on
slices    u_slice0 to u_slice3           VDD_SW, switched by the package
                                         regulator with the register files
========  =============================  =====================================

VSS is common to both domains. There are no switch cells and no level shifters, since both
rails have one voltage.

- Every slice output that enters the top (the ``rf_`` outputs, cmd_done,
  ``drain_``, fill_credit and scan_out) passes through a clamp to 0 in the
  top.
- Every register-file read-data input passes through a clamp on its way into
  its slice. That clamp is the first gate after the pin, ahead of any port
  buffer. With the enable input at 0 the AND gate's series n-stack is open, so
  a floating data input draws no current through it, while a buffer on the
  pin would.
- The clamps are enabled by the clamp-enable flop of power, which is on clk
  and VDD.
- scan_mode holds the clamps open and the slice resets released. The
  clamp-enable and slice-reset flops are not scanned, so a shifted pattern
  never clamps a slice's scan_out.

The steps of power-down and power-up are in the interface note, Isolation and
power sequence. Inside power, the synchronized request first makes lookup
answer ISOLATED. Once the request has been seen for four cycles, so that an
operation taken in the cycle of the change has reached the wave states, and no
wave is RUNNING, SAVING or RESTORING and merge and fill are idle, power closes
the clamps and holds the slice reset at one edge and then sets ISO_DONE.
Release runs in reverse, with the slice reset released first and the clamps
opened 16 cycles later.

Synthesis keeps each clamp as a module of its own, so that every clamp is a
discrete AND gate on VDD and no gate with other inputs takes a floating value.
The UPF names both domains, the clamp cells and their enable. The clamp
report reads the top's final netlist and shows that every slice output and
every read-data input meets a discrete clamp first, and the power-off
simulation forces the slice outputs unknown with the clamps closed and checks
that no top register or output goes unknown, on the RTL and on the final
netlists. On the RTL it watches every register bit of the top's own hierarchy,
as the register record of a synthesis names them, and every clock gate. On a
netlist it watches every flop, latch and clock gate of the top, found by cell
type. Where the clamps are still modules (the RTL and the synthesis netlist),
their outputs are watched too. A bit at X in any of the 400 cycles with the
slices off fails the run, and so does an empty list. The layout flow must keep the clamps discrete and
keep buffers off the read-data ports, which it does not yet do (design review
F27).

Timing budgets
--------------

Ports of wcse_top
~~~~~~~~~~~~~~~~~

=====================  =================  =======  ======================
Prefix                 Interface          Clock    Input and output delay
=====================  =================  =======  ======================
``rf0_`` to ``rf3_``   register files     clk      270 ps
``disp_``              dispatcher         clk      300 ps
``l2_``                AXI4 master to L2  clk      330 ps
``csr_``               register port      reg_clk  2,500 ps
``scan_``              scan chains        shift    3,000 ps
=====================  =================  =======  ======================

Delays are taken from the mean clock arrival at each level's registers.

Slice ports
~~~~~~~~~~~

Every slice port is driven by a flop and captured by a flop on the slice's
side.

- ``rf_`` ports, 370 ps. This is the top's 270 ps, plus at most 60 ps in the
  top between the pin and the slice (clamp and port buffer in LVT, in the rf
  strip), plus 40 ps for the clock offset between the levels.
- ``cmd_``, ``drain_``, ``fill_`` and ``scan_`` ports, 343 ps at both levels,
  half the period plus 10 ps. Each level counts its 20 ps of setup
  uncertainty and the flat path counts it once, so an even split tolerates
  only 20 ps between the slices' registers and the top's mean. The extra
  10 ps on each side raise that to 40 ps, as on the ``rf_`` ports, against the
  30 ps that the top's tree is allowed (design review, F3).

Corners and margins
~~~~~~~~~~~~~~~~~~~

- Setup at SS, 0.63 V, 100 C with maximum RC. Hold at SS and at FF (0.77 V,
  0 C) with minimum RC.
- Clock uncertainty of 20 ps for setup and 8 ps for hold.
- 5% OCV on cells and nets, and 10% on the SRAM macros.
- SLVT cells make up at most 32% of the cells of each level's final netlist.
- The SRAM inputs need 50 ps of hold at every corner, so hold buffers near
  the macros are expected.

Floorplan
---------

The outline is an L. The instruction cache takes the north-east corner, about
a fifth of the bounding box. Coordinates are in um from the south-west corner
and are those of the first cut. The sketch is to scale in x only.

::

   y=490 +-------------------+-------------+ . . . . . . . . . . . . . . . . .
         | slice 0           | lookup      |         instruction cache       .
         | w, MX             | desc        |                                 .
         | rf0 west          |       disp_ |                                 .
   y=296 +-------------------+-------------+------------- csr_ --------------+
         | central band: bcast, merge chain, fill                            |
   y=196 +-------------------++-------------------++------------------++-----+
         | slice 1           || slice 2           || slice 3          ||AXI  |
         | w, R0             || s, R0             || s, R0            ||l2_  |
         | rf1 west          || rf2 south         || rf3 south        ||east |
   y=0   +-------------------++-------------------++------------------++-----+
         x=0                             x=337                           x=680

Slice size
~~~~~~~~~~

A slice is about 195 x 190 um, about 37,000 um2 (estimate). We size it for
63% utilization, counting cells, tap cells and macros over the core area, from
the scan-swapped netlist with taps and not from synthesis alone. An SDFHx1 is
1.35 um wide against 1.08 um for a DFFHQNx1, 25% more, and a slice sized from
the synthesized netlist at 63% would read about 65% after the swap.

- The eight staging SRAMs take about 12,450 um2 (8 x 33.25 x 46.8 um).
- At 63% that leaves about 10,900 um2 for cells and taps, about 0.18 um2 per
  cell at the estimate of 62,000 cells.
- The size is set again from the first scan-swapped netlist, and the
  utilization target of 63% holds at RTL freeze.

Central band
~~~~~~~~~~~~

The band runs west to east between the two rows of slices and carries the
command broadcast, the drain merge chain and the fill broadcast. Over the
slices the top has M7 alone, which runs north and south, so every east-west
wire of the top crosses in the band. Its height follows from its tracks:

- At any cut the band carries about 2,450 wires: the drain bus (1,024), the
  fill bus (1,024) and the command (about 400).
- M4 (48 nm pitch) and M6 (64 nm pitch) give about 36 horizontal tracks per
  um, 27 after a 75% derating for the router.
- The buses need 2,450 / 27, about 90 um. With M2 left to the band's own cells
  and some room for the merge stages, the band is about 100 um.

Outline and notch
~~~~~~~~~~~~~~~~~

- Width: a 6 um rf strip, three slices of 195 um, three channels of 10 um and
  an east strip of about 59 um for the AXI logic give about 680 um.
- Height: a 6 um rf strip, a slice row of 190 um, the band of 100 um and slice
  0 at 190 um give 486 um, about 490 um with the core margin.
- The bounding box is about 680 x 490 um (333,000 um2).
- The notch is about 343 x 194 um, a fifth of the bounding box. Its west edge
  at x = 337 um leaves about 136 um east of slice 0 for lookup, desc and the
  nine top SRAMs, and its south edge lies on the band.
- Channels between slices are 10 um or less.

Placement and pins
~~~~~~~~~~~~~~~~~~

- Slice 1 takes the south-west corner with its rf pins west. Slices 2 and 3
  follow along the south edge with their rf pins south.
- Slice 0 takes the north-west corner, mirrored about the x axis (MX), so that
  its top-side pins face south. Its rf pins stay on the west edge.
- Every slice has its ``cmd_``, ``drain_`` and ``fill_`` pins on the edge
  facing the band.
- A slice's scan data pins (``scan_in``, ``scan_out``) sit on its rf edge,
  where its chains start and end, and the top's scan ports of that slice face
  them across the rf strip. A chain that ended deep inside the slice gave
  557 ps from the slice's clock pin to ``scan_out``, which the functional
  mode's half period at the top could not hold.
- Top registers that drive the pins of a slice or the L2 port, or
  that take their data from them through buffers, inverters and clamps only,
  start global placement at the mean of those pins and are held there. Such a
  register has half a period (or the port's budget) on the pin side and the
  whole period on the logic side, so the logic side takes the distance. The
  mean moves out of each macro's 6 um margin and 12 um beyond the sparse
  zones along the slices' band edges, which keeps room for the buffers.
- The ``l2_`` pins sit on the east edge of the lower leg, ``disp_`` on the
  notch's inner west-facing edge, and ``csr_`` on its inner south-facing edge.
  ``disp_req_wave`` alone sits on the south-facing edge, between the clock
  pins and ``csr_``: it selects desc's candidate reads, whose registers sit in
  the band below the notch, and from the middle of the west-facing edge its
  paths were the top's worst in every routed trial up to the seventh route
  (-47.3 ps on the CI rehearsal of 3567bcc; -24.7 to -29.8 ps with the pins
  moved and desc's candidate reads split, trial H of
  runs/top_seventh_route.rst).
- The rf ports, with their clamps and port buffers, sit in strips of about
  6 um between the die edge and each slice. One slice has about 2,070 rf
  pins, so a strip holds about 2,070 clamps and as many buffers, about
  330 um2 in 1,140 um2.
- Slice rf pins use M4 and M6 on west edges and M3 and M5 on south edges.

Layers and grids
~~~~~~~~~~~~~~~~

- Slices route signals up to M6, with their grid on M1 to M6 and supply pins
  on M6.
- The top routes signals up to M7.
- M8 and M9 carry the VDD and VDD_SW grids, interleaved with VSS. VDD_SW
  straps run only over slices, but for two bridges: one M9 strap from slice 1
  across the band to slice 0 and one M8 strap across the channels of slices
  1 to 3. VDD_SW is one rail, switched in the package, and sign-off's grid
  check takes a slice's island that is fed only by its own bumps as cut off
  from the rest of the net. M8 and M9 straps are about 1.6 um wide, and
  each net has one every 8 um on both layers (1.07 um between neighbours,
  against the deck's 1.0 um for wide metal). They carry no signal. At 12 um,
  sign-off's static drop on VDD was 3.51%, and with the two layers' resistance
  halved in the same analysis it was 2.32% (runs/top_fourth_route.rst).
- M6 tracks lie on the 12 nm offset of M4 at both levels (the kit's is
  16 nm). Only then can the mirrored slice 0 have its M4 and its M6 pins on
  the top's tracks at one height.
- The slice's M5 straps are 2.7 um apart (first tried on a trial build of
  wcse_slice_w at c9bbe2c). That keeps the west view's static drop within its
  share (0.26% at 85.3 mW in its whole sign-off run, runs/slice_signoff.rst).
- A row that ends at an SRAM's halo is fed by the M5 straps from one side
  only, and up to 2.7 um of bare rail can lie between its end and the first
  strap. In the south view a clock buffer there dropped 0.76%. Each such row
  end is kept free of cells up to the first VDD and VSS straps (a placement
  blockage beside each SRAM, past its end caps), which brought the south
  view to 0.25% on VDD and 0.27% on VSS (runs/top_third_route.rst).
- Every macro keeps four rows (1.08 um) free of cells around it at both
  levels.

Bumps and IR drop
~~~~~~~~~~~~~~~~~

Bumps sit on a 50 um pitch over the outline, the notch excluded, and VDD_SW
bumps sit only over slices. The grid is aligned so that each slice has 4 x 4
sites. Among the offsets that give that and keep at least half the room of
the roomiest one between the sites and the slices' edges, the bump map takes
along each axis the one that puts the most pads on the outline: 129 bumps.
The roomiest offset alone left the column beside the notch 0.12 um outside
it, so that the lookup and descriptor SRAMs there had bumps on their west
side only, and their VDD drop was sign-off's worst (3.51%). The sites over a
slice alternate between VDD_SW and VSS, and one VSS site over each
slice (the nearest its center with a VDD_SW strap under its pad) carries
VDD_SW as well, for nine VDD_SW and seven VSS. Slice 1, with 4 x 5 sites,
keeps ten of each. Each bump feeds its straps at points at least 1 um inside
the straps' ends, since the supply pin drawn at each point reaches 1 um
along the strap. The slice rows are 290 um apart, 5.8
pitches, so the sites over slice 0 sit about 10 um off its center line. Every
site lies at least 5.3 um inside its slice (the floorplans of a6da38d and of
the present bump map alike).

The limit is a static drop of 3% at 1.25 times peak power, which is 2.4% at
peak. The drops of the two levels add, so we share the 2.4%:

- The top gets 2.0% and each slice 0.4%. A slice fed on its M6 pins drops
  about 0.2% (estimate), and most of the drop lies between the bumps and the
  slice pins, in the top's grid.
- Each VDD_SW bump carries at most about 9 mA. With eight bumps a slice may
  draw about 72 mA, about 50 mW. A slice draws 49.4 mW at peak: 25.4 mW in
  its cells, from the sign-off power check of wcse_slice_s over the
  workload's peak phase at TT (25.2 mW for wcse_slice_w, both on the layout
  of ab5f7d2), and 24 mW in its
  eight staging SRAMs at 3 mW each. That is 70.5 mA, 8.8 mA on each of eight
  bumps and 7.8 mA on each of nine, so the ninth VDD_SW site leaves margin.
- Sign-off's own power figure for the slice over the peak phase, 83.2 mW,
  adds the configuration's 3 mW to each SRAM on top of the 4.2 mW that the
  SRAM's Liberty view gives, so it counts the staging SRAMs twice. Its IR
  check uses that larger figure.
- IR drop is judged with each bump fed as points on the straps under its pad.

Peak power
~~~~~~~~~~

Peak power is the workload's peak phase: four slices saving full waves, every
lane in the lane mask and every register live. Its activity comes from the
testbench's workload run between the times that it prints as
workload_peak_from_ns and workload_peak_to_ns, which every level's sign-off
power takes as its window, and macro power is added as 3 mW per active 64x256 and 1.5 mW per
256x34 (estimates).

- A saving slice has all eight staging SRAMs active (one half written, one
  read), 24 mW of macro power, which leaves about 26 mW of the 50 mW for its
  cells (estimate).
- We count all eleven top SRAMs as active, 30 mW, although lookup reads them
  only once per request.

Scan
----

Chains stay within one clock domain and one power domain. The chain numbering
is in the interface note, Scan port.

- The top has four clk chains (0 to 3) and one reg_clk chain (4). Each goes
  out from the west edge over the upper half of its flops and back over the
  lower half, split at each 10 um column's own median height, so that it ends
  near its ports.
- Each slice has four chains of its own, in bands along its rf edge. Each
  goes out from that edge over one half of its band and back over the other,
  so that both ends lie at the edge beside the scan pins.
- Flops are swapped to SDFH after the floorplan and stitched by location after
  a first global placement, so the RTL drives scan_out with 0.
- The clamp-enable flop, the slice-reset flop and the reset synchronizers are
  not scanned.
- No chain ends on a synchronizer's first stage, so that its output never
  drives a long route to a port.
- A scan shift simulation of the project flushes every chain of the final
  netlists, the slice chains through the top netlist included.

Protocol models
---------------

Wave ownership, segment ownership and the order of a save before its restore
across AXI IDs are the main correctness rules of the engine. Two Murphi models
check them at the smallest size at which requests collide. One models the
messages (dispatcher operations and AXI transactions with responses out of
order between IDs), and the other models the descriptor pipeline cycle by
cycle. What
they check, what they leave out and what they found are in the note Protocol
models.

RTL freeze
----------

RTL freeze is declared at commit 3fda68b. From there on, an RTL change needs
a reason from a report, a review or a failing test, given in its commit
message. The first full layout pass called for the last changes before it:
the slice-reset flops cleared without a clock edge, the clamps kept as
discrete gates by synthesis, the lane total reset, and the checks not judged
at time zero.

Changes after the freeze:

- 14729c5: merge's W data registers take l2_wready at their inputs, and
  their clock gate opens whenever the W FIFO holds a beat. The path from
  l2_wready to the gate's enable was the top's worst (-171.9 ps at SS in the
  CI build of cb38a04), since the enable is checked against the gate's early
  clock.
- 10ad4d3: desc reads each group's candidate at the port's wave and at the
  skid register's, picked at the flop, and fill takes each credit pulse into
  a flop before its counter. The paths from disp_req_wave through lookup's
  skid multiplexer into desc (-45.8 ps at SS) and from slice 1's fill_credit
  into the credit counter (-36.6 ps) were among the top's worst on the CI
  rehearsal of 3567bcc.
- 7a15df6: staging judges a half's close only once the slice has taken
  ``B``, and closes a half that already holds every beat at that edge. The
  slice bench's early_fill run, restore beats from the first edge after
  cmd_valid, failed on the frozen RTL (design review F32).

Outline and utilization at freeze, from the floorplans of the layouts built
on that RTL's layout scripts (slices from the slice flow of d432146, top from
its floorplan report):

=============  ==========================  ===========  ========================
Level          Outline (um)                Area (um2)   Slice utilization
=============  ==========================  ===========  ========================
wcse_slice_w   172.314 x 212.220           36,569       64.6% at placement
wcse_slice_s   227.826 x 160.650           36,600       64.5% at placement
wcse_top       722.952 x 554.580 box,       314,887      n.a.
               less a 397.872 x 216.270
               notch
=============  ==========================  ===========  ========================

This outline is the one for the locked limits to take up.
