Design review of woodrush-cse
=============================

Before the RTL, the architecture was reviewed against the requirements by
working concrete cases through it and recomputing its budgets. Every fault is
listed below with its failing case. The fixes are part of the specification,
except where a row says that the fix is still open. Rows R come from the first review, rows S from a second review
of the fixed architecture, and rows F from faults found by the
project's own work: while the specification was written (F1 to F3), and
later by the testbench, the sign-off checks and the layout runs. Testbench runs are named by their test= argument.
A covering run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - rst_n is pulsed while slice 1 drains wave 3. The top goes idle and
       SIMD 1's free list refills, but the slice, which only a reg_clk
       request resets, goes on draining, and wave 3's descriptor still maps
       segments 4 to 7, which the next LAUNCH pops again. After power-up the
       tag valid bits are unknown.
     - Each slice's reset is the synchronized rst_n ORed with the slice-reset
       flop. Wave states and the 512 tag valid bits are flops that rst_n
       clears, so every SAVE misses after it.
     - test=resets, four-state reset simulation
   * - R2
     - high
     - An isolation request on reg_clk clamps slice 2 in mid-burst. The W
       channel still owes 22 beats, merge keeps its grant and every slice
       stalls, and a SAVE taken inside the synchronizer window never
       completes. The clamp path is untimed in every mode.
     - The request is synchronized into clk. power answers ISOLATED, waits
       until merge and fill are idle, and only then sets the clamp-enable and
       slice-reset flops on clk. Release is reset first, clamps later.
       STATUS.ISO_DONE tells software when VDD_SW may switch. Both flops reset
       to clamped and held.
     - test=isolation, power-off simulation of every top register and
       flop (RTL and final netlists, runs/power_off_state.rst)
   * - R3
     - medium
     - In shift the isolation flop sits in the reg_clk chain and clamps the
       slices' scan outputs whenever a 1 passes through it, so a flush reads
       the slice chains back wrong.
     - The clamp-enable and slice-reset flops are not scanned. scan_mode
       holds the clamps open and the slice resets released, and the shift
       mode sets scan_mode to 1 by case analysis.
     - scan shift simulation
   * - R4
     - high
     - The sixth B response of a 256-register save is SLVERR. The save is
       answered OK and frees its segments, and a later RESTORE returns stale
       data. An R error on the header gives a beat count that is garbage.
     - A SAVE with any B error answers ERROR, keeps its segments and returns
       the wave to RUNNING. A RESTORE with an R error takes every beat and
       answers ERROR, and the wave stays SAVED. The beat count is computed
       from the live mask and the lane mask and checked against the header
       before any data AR.
     - test=errors
   * - R5
     - high
     - END of wave X waits behind SAVE X and then frees X's segments a second
       time, after the save has freed them. Two later waves share rows and
       the free list overflows. A second SAVE of X saves through another
       wave's segment map.
     - A wave state table gives the outcome of every operation in every
       state. An operation in the wrong state answers BAD_STATE, and END of a
       SAVED wave frees nothing.
     - test=states, Murphi message model
   * - R6
     - high
     - Four SAVEs at edges 0 to 3 give the single-port descriptor SRAM a read
       and a write at one edge. LAUNCH X at edge 0 and SAVE X at edge 1 read
       the entry before the LAUNCH writes it, and the save uses another
       wave's rows.
     - Wave states are flops. Only LAUNCH and RESTORE write the descriptor
       SRAM, through a one-entry write buffer that stalls requests for one
       cycle, and a read of the same wave gets the buffered value. Table
       commits use the same stall slot.
     - Murphi pipeline model
   * - R7
     - high
     - SIMD 1 is full after four 256-register LAUNCHes. RESTORE A waits for
       16 segments, and the SAVE or END that would free them waits behind it,
       a deadlock.
     - RESTORE answers NO_SPACE when the free list is short. The check and
       the pop are one step.
     - test=states, Murphi message model
   * - R8
     - high
     - Between x = 330 and 400 um the band is the only east-west path and
       carries about 2,432 bus wires, while a band of 84 um gives about 2,300
       M4 and M6 tracks after derating.
     - Band of about 100 um, buses on M4 and M6, M2 left to the band's cells,
       outline grown to about 680 x 490 um.
     - top global route with the congestion map in runs/
   * - R9
     - high
     - With a 50 um bump grid laid without regard to the slices, each VDD_SW
       bump serves about 4,400 um2 of slice, and the slice SRAMs alone drop
       about 2.0%, more than the 1.8% then left to the top.
     - The top gets 2.0% and each slice 0.4%. The grid is aligned for 4 x 4
       sites per slice, bumps are fed as points on the straps under each pad,
       M8 and M9 straps are about 1.6 um wide (each net every 8 um), and each
       VDD_SW bump carries at most about 9 mA.
     - signoff ir at both levels with bump sources (slices pass in their
       whole runs; the top's ``--only ir`` passes VDD and misses VDD_SW and
       VSS, see F21), bump current check (passes, see F11)
   * - R10
     - medium
     - With 270 ps at the top's rf ports and 330 ps at the slice's, input and
       output can both close only if the slice's clock arrives exactly at the
       top's mean, which OCV on the top's tree rules out.
     - Slice ``rf_`` budget of 370 ps, rf clamps and port buffers in LVT, and the
       top's tree clocks the slices' registers within 30 ps of its mean.
     - flat timing across the hierarchy (scripts/flat_timing.tcl)
   * - R11
     - medium
     - A slice sized at 63% from the synthesized netlist reads about 65% after
       the scan swap, since an SDFHx1 is 25% larger than a DFFHQNx1.
     - The slice is sized from the scan-swapped netlist with taps, about
       37,000 um2.
     - CI floorplan check
   * - S1
     - high
     - A RESTORE of a one-lane wave (8 beats) gets an R error on its last
       beat. Its segments are freed while the slice still writes about 240
       rows from staging, a LAUNCH pops them, and the slice overwrites the new
       wave's registers.
     - Segments are returned and ERROR answered only after the slice's last
       register-file write (cmd_done).
     - test=errors, Murphi message model
   * - S2
     - high
     - A LAUNCH taken during isolation starts a wave that loses its registers
       at power-off, while its state stays RUNNING.
     - LAUNCH is answered ISOLATED once isolation is requested, and ISO_DONE
       is set only when no wave is RUNNING, SAVING or RESTORING. Otherwise
       software withdraws the request, saves the wave and tries again.
     - test=isolation
   * - S3
     - high
     - A live-register table entry is replaced during traffic. Tag and mask
       sit in different SRAMs and no rule orders their writes, so a SAVE can
       hit the new tag with the old mask and skip live registers.
     - Software writes holding registers, and one commit writes mask, tag and
       valid bit in one stall slot.
     - Murphi pipeline model
   * - S4
     - medium
     - rst_n arrives in mid-burst. L2 still expects the W beats of an old
       burst and returns R beats of an old read with the same ID, which the
       engine takes as new.
     - Integration requirement that rst_n also resets the engine's port state
       in L2 and that abandoned transactions are discarded before rst_n
       rises.
     - test=resets, with the L2 model reset by rst_n
   * - S5
     - medium
     - While VDD_SW and the register files are off, the read data float into
       always-on buffers in the top and draw short-circuit current.
     - The read-data inputs pass through the same AND clamps, enabled by the
       clamp-enable flop, within the top's 60 ps. The clamp is the first gate
       after the pin. The inputs are in the UPF and in the clamp report.
     - clamp report, power-off simulation (RTL and final netlists)
   * - F1
     - high
     - reg_rst_n is pulsed while SIMD 2 saves a full 256-register wave in 9
       bursts. HDR_BASE and DATA_BASE clear at the next reg_clk edge, and the
       clk domain, which reads them without a handshake, addresses the
       remaining bursts from 0, or from a mix of old and new bits in the
       cycle of the change. The SAVE still answers OK, and a later RESTORE
       reads data that were never written there.
     - The clk domain keeps its own copy of both bases, loaded through the
       commit handshake and reset by neither reset, so that reg_rst_n cannot
       move an operation in flight. The interface note, Register port,
       states it.
     - test=resets, test=bases
   * - F2
     - medium
     - Software commits a table entry while the dispatcher offers a request
       every cycle. If the commit waits for an idle cycle, a reg_rst_n that
       arrives meanwhile clears the holding registers at the next reg_clk
       edge while the clk domain writes them, and the entry can be written
       with its old tag, a partly cleared mask and the valid bit set. SAVEs
       at that PC then skip live registers.
     - The commit takes the stall slot at the first edge after its
       synchronized request, ahead of any dispatcher request. The entry is
       then written within about 3.3 ns of the request rising, before the
       next reg_clk edge at 5 ns.
     - test=resets; reg_rst_n in each cycle of a commit is planned
   * - F3
     - medium
     - The ``cmd_``, ``drain_`` and ``fill_`` ports split the period evenly, 333 ps a
       side, and each level subtracts its 20 ps of uncertainty. With the
       slices' registers 30 ps after the top's mean, which the tree
       requirement allows, a drain path that closes at zero slack in both
       levels arrives at 30 + 313 + 313, about 657 ps, against 647 ps in the flat
       timing, 10 ps late.
     - Input and output delay of 343 ps at both levels, half the period plus
       10 ps, which tolerates 40 ps between the levels as the ``rf_`` ports do.
     - flat timing across the hierarchy (scripts/flat_timing.tcl)
   * - F4
     - medium
     - The mutation reader's copy of the descriptor job map, written by a
       variable part-select at the segment index, placed every segment after
       the first at bit 0, so a LAUNCH read back segment 0 twice there while
       the simulator passed.
     - The map is written through a decode of the index onto fixed slots.
     - mutants (no-mutant runs pass at every level)
   * - F5
     - high
     - A RESTORE of a RUNNING wave on a SIMD with a SAVE in flight was answered
       BAD_STATE at once, ahead of the SAVE's answer, and SAVEs during
       isolation were answered ISOLATED ahead of the one in flight.
     - The SIMD wait is checked before every other row of the state table.
     - test=simd_wait
   * - F6
     - high
     - After reg_rst_n, a write of HDR_BASE reloaded DATA_BASE's engine copy
       from its cleared register-port copy, so the next SAVE wrote its data
       to address 0.
     - Each base register's write commits only its own bits.
     - test=bases
   * - F7
     - medium
     - The lane total in the slice had neither reset nor a free clock, so the
       sequencer's first read-space check after power-up was unknown and
       rf0_rd_valid went unknown in four states.
     - The lane total is reset and loaded on the free clock.
     - four-state reset simulation
   * - F8
     - medium
     - From a random start, the slice-reset flops in the top could be 1 at the
       first clk edge, so the slices ran one edge out of reset and their
       assertions fired in gate simulation.
     - The slice-reset flops are cleared with the engine's reset without a
       clock edge and released on the edge, behind a wrapper.
     - gatesim at every level
   * - F9
     - medium
     - Synthesis merged 2,058 clamp AND gates (the drain data of slices 0
       and 1 among them) into the logic behind them, so no discrete
       isolation gate stood at those slice outputs.
     - Each clamp is kept as a module of its own at the top.
     - clamp report
   * - F10
     - high
     - Slice 0 is the west view mirrored about x. With the stock track
       offsets (M4 12 nm, M6 16 nm) no height puts both its M4 and M6 pins on
       the top's tracks, and its origin was not on the vertical tracks: 1,409
       pins had no access point and detailed routing stopped.
     - M6 tracks at the 12 nm offset of M4 in both levels, slice 0 in slice
       1's column, and a height found for every horizontal layer.
     - top floorplan report of pins off track, top detailed route
   * - F11
     - high
     - Sign-off's power for the slice is 84.6 to 85.3 mW, which counts each
       staging SRAM twice (its Liberty power and the configured 3 mW). At the
       specification's 3 mW an SRAM the slice draws 51.5 mW, which still
       puts 9.2 mA on each of eight VDD_SW bumps against 9 mA.
     - A ninth VDD_SW site over each slice: 8.2 mA a bump
       (runs/top_second_route.rst).
     - bump current check, bump sources check
   * - F12
     - medium
     - The slice's static drop was 1.01% on VDD against its 0.4% share.
     - M5 straps at 2.7 um pitch in the slice: 0.30% at 84.6 mW.
     - signoff ir of wcse_slice_w
   * - F13
     - medium
     - Bump supply pins 2 um long overhung the ends of straps that stop at
       slice edges (14 router violations), and the final grid check took each
       slice's VDD_SW island but one for loose.
     - Feed points 1 um inside strap ends; VDD_SW checked with each island
       fed at its own bumps.
     - top final checks (router DRC 0, grid faults 0)
   * - F14
     - high
     - The top misses setup by about 175 ps at SS. Pair registers that drive
       two slices sit far from both, the W data clock gate takes its enable
       from l2_wready, and the slices' scan chains end far from their scan
       pins, which the functional mode times at half a period.
     - Partly fixed (runs/top_third_route.rst): registers that face slice or
       L2 pins start global placement at those pins, the W data registers
       take l2_wready at their inputs, and the slices' chains start and end
       at their scan pins on the rf edge (54 ps short after routing). The
       ECO stage (F22, F23) then took TNS from -86.1 to -48.4 ns; with the
       new bump map the placement moved, and with every sequential library
       timed (F24) trial 6 misses by 55.5 ps (TNS -6.5 ns) at the fill
       credits and the band's paths to and from the slices
       (runs/top_fourth_route.rst). The ECO stage then clocks registers
       that capture late port and slice paths later where their own paths
       have slack: -45.8 ps and TNS -4.63 ns in trial 8
       (runs/top_fifth_route.rst). Open.
     - flow slack check (listed), top whole sign-off run
   * - F15
     - medium
     - The VDD_SW islands of slices 0, 2 and 3, each fed by its own bumps,
       are cut off from slice 1 in the sign-off grid check, which takes a
       net as one grid.
     - One M9 and one M8 VDD_SW strap bridge the islands
       (runs/top_third_route.rst).
     - top final checks; sign-off grid check
   * - F16
     - medium
     - In the south view a clock buffer at the end of a row beside an SRAM,
       2.5 um from the first M5 strap, dropped 0.76% against the 0.4% share.
     - Each row end beside an SRAM is kept free of cells up to the first VDD
       and VSS straps: 0.25% and 0.27%.
     - signoff ir of wcse_slice_s
   * - F17
     - medium
     - Global routes put the top's clock tree about 75 ps later at FF than
       extraction does, so hold repair on them padded the slices' rf and
       scan outputs with some 130 ps (at SS) of hold cells that the
       extracted layout does not need.
     - Hold is repaired on extracted wires only (runs/top_third_route.rst).
     - top flow slack and hold reports
   * - F18
     - low
     - The random test planned a write error on data burst 0 of a SAVE whose
       table hit left no live register, which writes its header alone, and
       the reference model kept a released wave's segments reserved until
       its LAUNCH or RESTORE answered (seeds 64, 67 and 70 failed).
     - The bench moves such an error to the header and frees the segments
       when the release is decided. Seed 94 still fails on a bench fault of
       the same kind (a request held behind a waiting one is decided later
       than the model assumes).
     - test=random, seeds 1 to 100 (99 pass)
   * - F19
     - low
     - Four mutants survive the bench (top: slice-reset flop 1 without its
       clear, merge's fresh_q stuck at 0, the pair gate enabled on every late
       beat count; both slices: drain's owed-request test inverted). Each
       changes nothing at the top's ports in legal use, or only the timing of
       W beats, which the documents do not state.
     - Open. Catching them needs a stated drain latency and a bench of the
       slice alone.
     - mutants (all bars met)
   * - F20
     - low
     - The bench prints the one-slice register rate (0.959 in test=workload,
       256 reads in 267 cycles) but does not judge it against the interface
       note's target of 1 register per cycle.
     - Open: the rate misses its target, and the bench should fail on it.
     - planned
   * - F21
     - high
     - With each slice at its 51.5 mW peak, the top drops 3.51% on VDD among
       the lookup and descriptor SRAMs beside the notch, 3.31% on VDD_SW and
       4.29% on VSS at slice 3, against its 2.0% share. Sign-off also took
       the slices as drawing no current until the configuration gave them
       their power.
     - Partly fixed (runs/top_fourth_route.rst): the bump map takes in the
       column beside the notch and one along the east edge (129 bumps
       against 118), and M8 and M9 carry each net every 8 um. VDD 1.53%
       (passes), VDD_SW 2.54% and VSS 3.08% at slices 2 and 3. Sign-off takes
       each slice's current at one point of each of its M6 pin straps; with
       those straps almost lossless the VDD_SW drop was 0.54%. Open.
     - signoff ir of wcse_top
   * - F22
     - medium
     - Routed, the slices' clock branches come out later than the tree
       stage's estimate: slice 3's registers were clocked 33.0 ps after the
       top's mean in flat timing, against the 30 ps of R10 (CI build of
       a6da38d).
     - The ECO stage measures the offsets again on the extracted wires and
       puts delay buffers ahead of the top's tree while their middle lies
       late: 16.5 ps at SS and 17.2 ps at FF in flat timing of trial 5
       (runs/top_fourth_route.rst).
     - flat timing (make flat-timing)
   * - F23
     - medium
     - Hold repair on extracted wires leaves port paths padded for the fast
       corner: the L2 read-data registers missed setup by 54.2 ps behind
       eleven hold buffers with 46.2 ps of hold slack left at FF.
     - The ECO stage takes hold buffers off paths that miss setup while
       every path through them keeps 10 ps of hold: 1,851 buffers, TNS
       -86.1 to -48.4 ns in the CI build of 18fea2b.
     - top flow slack report and the flow slack check
   * - F24
     - high
     - The top flow's timing from the clock tree on, and the flat timing
       script, read no SLVT sequential library, while the placement stage
       reads all three. Placement repair swapped 39 non-scan flops to SLVT,
       the two reset synchronizers among them, and from then on their paths
       were untimed in the flow: sign-off's timing of trial 5 reads -566.7 ps
       at func/SS from u_clk_reset.rst_n, and flat timing -593.3 ps.
     - The flat timing script and the flow's corners read every sequential
       library (34a69cd). Trial 6 of that flow: -55.5 ps and TNS -6.5 ns
       after routing, -55.0 ps in flat timing with hold met.
     - flat timing; sign-off timing of the top
   * - F25
     - high
     - The top's constraints hold scan_en and scan_mode at 0, and the flow's
       timer then leaves the slews of their buffer trees unseen. Sign-off
       reads 163 scan-enable pins over the 320 ps limit at SS in every mode
       (worst u_merge.chain_data_q[378]/SE at 359.9 ps) in the whole run of
       trial 6.
     - The ECO stage lifts both ports' case analysis and sizes up each
       buffer or inverter of the two trees that drives a pin over 290 ps,
       then legalizes and routes those cells' nets again. On trial 8's
       routed top it sized up 13 BUFx2 and left no pin over 290 ps
       (runs/top_sixth_route.rst). A repair of the trees at the clock-tree
       stage had left a hot spot in the band (runs/top_fifth_route.rst).
       Sign-off's electrical check of the CI rehearsals of 3567bcc and
       aee45e4 passed every slew item in every mode; the ECO stage sizes the
       trees again on its own extracted wires since aee45e4. Closed.
     - the flow's final corners report (scan ports free); sign-off
       electrical check of the top
   * - F26
     - medium
     - Sign-off's electrical check wants a buffer or pad as the first cell
       of every port that switches. The register-file read data meet their
       clamps first, since the register files are switched off with VDD_SW
       and an always-on buffer with a floating input would draw current
       (3,943 ports in the whole run of trial 6).
     - The clamp-first inputs stay as the power intent has them, and the
       item is listed as a limit of the check (a 'tool:' row since the
       scan-enable slews passed; it is the electrical check's only failing
       item on the CI rehearsals of 3567bcc and aee45e4, 4,077 ports on the
       latter, and was tried again with signoff 1.6d). The clamp report on
       the final netlist stands in for it.
     - clamp report (final netlist)
   * - F27
     - high
     - The clamp report ran on the synthesis netlist only. On the final
       netlist of the CI build of 0289de1 it finds 1,260 bits without a
       discrete clamp: repair remapped 1,107 clamps of the slices'
       drain_data, drain_last and fill_credit into the merge and fill logic,
       and hold repair put 153 buffers between rf0 and rf1 read-data ports
       and their clamps. The power-off simulation of the final netlists
       still passes, so the bits stay blocked in logic.
     - The clamp report now reads the final netlist, and the netlist reader
       skips fillers and taps (listed miss). Keeping the clamps and the
       read-data port nets untouched from placement on took the output port
       buffers away and ran hold repair out of buffers at the clock-tree
       stage, so it was not kept (runs/top_fifth_route.rst). Four more
       trials (runs/top_sixth_route.rst): dont-touch clamps stop every
       repair from buffering their outputs (hold -55 ps on global routes);
       dont-touch slice-output nets with free clamps leave half the clamps
       20 to 50 um or more from their pins on unbuffered wires (setup -132
       ps and worse); clamps held at their pins make the clamp-enable
       copies drive some 240 clamps each along a slice edge (-1,181 ps at
       placement). Open: the clamps belong at the pins, with the enable
       fanout built as a tree along each edge first.
     - clamp report (make project-checks)
   * - F28
     - medium
     - Where the top grid's M8 straps are cut back at slice 0's halo, a
       100 nm VDD strip and a 100 nm VSS strip are left 60 nm apart along
       the die's north edge, against the 80 nm of M8.S.5 (one marker in
       the whole run of trial 6).
     - The power grid removes M8 and M9 strips narrower than half a strap,
       with the vias on them from M7 and M9 (82 shapes). Sign-off's drc
       found no marker on the CI rehearsal of 3567bcc (818 of 4,088 windows
       drawn; runs/top_sixth_route.rst). Closed.
     - sign-off drc of the top
   * - F29
     - medium
     - The first rows of the band above slice 2's top-side pins carry the
       buses of slices 2 and 3 and their repair buffers. Trial 9 (two RTL
       timing fixes) put 900 buffers into 45 x 25 um there against 520 in
       trial 8, and detailed routing ended with 53 violations in that
       spot; trial 7 of the fifth route failed in the same band. Trial 8's
       layout routes clean, so the flow passes, but with little room.
     - The cause was the repairs' cures against switching neighbours, which
       no limit asks for: on the CI rehearsal of 3567bcc the repair on
       global routes put 28,117 buffers on 25,941 nets, 22,038 of them into
       or over the slices. With the cures off, trial 9's RTL routed clean in
       every trial of the seventh route that reached detailed routing and in
       the CI rehearsal of aee45e4, whose final layout has 162,805 cells
       against 178,107 (runs/top_seventh_route.rst).
       The router's finishing step now runs after any detailed route that
       leaves violations. Closed.
     - detailed routing of the top (router violations in the final checks)
   * - F30
     - medium
     - The top's clock tree came out with latencies from 485 to 652 ps and
       17 to 19 levels on placements whose registers span the same box. The
       port budgets count from the mean arrival, so every port path pays 5%
       of both latencies, and the top's TNS followed the latency more than
       the change tried (seventh route, trials B to H).
     - Open. Allowing the tree builder to copy clock gates copied none.
       Latency is bounded below by the slices' own insertion (about 330 ps)
       and the branches to them.
     - the flow's tree-stage report (CTS latency), runs/top_seventh_route.rst
   * - F31
     - medium
     - Useful skew in the ECO stage tested a register's functional inputs
       for hold but not its scan input. In trial B of the seventh route the
       moved W data registers missed hold at their scan inputs by 20.4 ps at
       SS and 12.2 ps at FF, and the hold repair on extracted wires took
       its rounds back for the setup they cost, so the final layout kept the
       misses; the CI checks read setup alone.
     - The scan input is now among the inputs that must keep the hold margin
       (trial G: hold +9.9 ps and +6.1 ps), and CI checks hold at both
       corners of every level's final report (scripts/check_hold.py), which
       fails on tests/cases/corners_hold_miss.rpt. Closed.
     - make hold-check (CI), trial G of runs/top_seventh_route.rst
   * - F32
     - high
     - A slice takes ``B`` two edges after cmd_valid, but a restore beat may
       come at any edge after it. Staging judged a half's close against the
       previous command's ``B`` until then. A restore of ``B = 1`` or
       ``B = 2`` whose last beat came at the first or second edge after
       cmd_valid was never read back (no register-file write, no credit, no
       cmd_done), and a ``B = 57`` restore after a save of ``B = 1`` closed
       a half after its first beat. The top sends its first fill beat five
       edges after cmd_valid, so only the slice views' own ports show it.
     - Until ``B`` is taken only a full half closes. At the edge that takes
       it, that edge's write is judged against the new ``B``, and a half
       that already holds every beat closes then. Closed.
     - the slice bench's early_fill and late_fill runs (coverage and mutants
       at both slice levels)
   * - F33
     - medium
     - Several checks were weaker than the requirement or the documents. The
       power-off simulation of the final netlists watched no top register,
       and on the RTL only 11 hand-picked groups. Sign-off's power, and so
       the drop and the bump current, averaged the whole workload run, not
       its peak phase. Pending rows of the top covered whole checks while
       their reasons named one item. The SLVT share of the top was read from
       its synthesized netlist and the scan shift simulation from its placed
       database.
     - The power-off simulation now watches every register of the top on
       the RTL and every flop of its final netlist. Power counts the
       workload's peak phase at every level, and a slice's peak for the top
       is 49.4 mW (drop at the top 2.47% on VDD_SW and 2.94% on VSS, listed;
       bump current 7.84 mA). The top's rows name their items. The SLVT
       share and the scan shift read the final netlists. Closed.
     - power-off, power-off-netlist and their bad inputs, sign-off's ir and
       power checks, slvt-share and scan-shift (runs/top_eighth_route.rst,
       runs/power_off_state.rst)
