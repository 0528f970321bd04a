Design review of woodrush-cse
=============================

Before the RTL, the architecture was reviewed against the requirements by
working concrete cases through it and recomputing its budgets. Every fault is
listed below with its failing case. The fixes are part of the specification,
except where a row says that the fix is still open. Rows R come from the first review, rows S from a second review
of the fixed architecture, and rows F from faults found while the
specification was written. Testbench runs are named by their test= argument.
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
     - test=resets (planned), four-state reset simulation (planned)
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
     - test=isolation (planned), power-off simulation of the final netlist
       (planned)
   * - R3
     - medium
     - In shift the isolation flop sits in the reg_clk chain and clamps the
       slices' scan outputs whenever a 1 passes through it, so a flush reads
       the slice chains back wrong.
     - The clamp-enable and slice-reset flops are not scanned. scan_mode
       holds the clamps open and the slice resets released, and the shift
       mode sets scan_mode to 1 by case analysis.
     - scan shift simulation (planned)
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
     - test=errors (planned)
   * - R5
     - high
     - END of wave X waits behind SAVE X and then frees X's segments a second
       time, after the save has freed them. Two later waves share rows and
       the free list overflows. A second SAVE of X saves through another
       wave's segment map.
     - A wave state table gives the outcome of every operation in every
       state. An operation in the wrong state answers BAD_STATE, and END of a
       SAVED wave frees nothing.
     - test=state_table (planned), Murphi message model (planned)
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
     - test=pipeline (planned), Murphi pipeline model (planned)
   * - R7
     - high
     - SIMD 1 is full after four 256-register LAUNCHes. RESTORE A waits for
       16 segments, and the SAVE or END that would free them waits behind it,
       a deadlock.
     - RESTORE answers NO_SPACE when the free list is short. The check and
       the pop are one step.
     - test=state_table (planned), Murphi message model (planned)
   * - R8
     - high
     - Between x = 330 and 400 um the band is the only east-west path and
       carries about 2,432 bus wires, while a band of 84 um gives about 2,300
       M4 and M6 tracks after derating.
     - Band of about 100 um, buses on M4 and M6, M2 left to the band's cells,
       outline grown to about 680 x 490 um.
     - top global route with the congestion map in runs/ (planned)
   * - R9
     - high
     - With a 50 um bump grid laid without regard to the slices, each VDD_SW
       bump serves about 4,400 um2 of slice, and the slice SRAMs alone drop
       about 2.0%, more than the 1.8% then left to the top.
     - The top gets 2.0% and each slice 0.4%. The grid is aligned for 4 x 4
       sites per slice, bumps are fed as points on the straps under each pad,
       M8 and M9 straps are about 1.6 um wide, and each VDD_SW bump carries at
       most about 9 mA.
     - signoff ir at both levels with bump sources (planned), bump current
       check script (planned)
   * - R10
     - medium
     - With 270 ps at the top's rf ports and 330 ps at the slice's, input and
       output can both close only if the slice's clock arrives exactly at the
       top's mean, which OCV on the top's tree rules out.
     - Slice ``rf_`` budget of 370 ps, rf clamps and port buffers in LVT, and the
       top's tree clocks the slices' registers within 30 ps of its mean.
     - flat timing across the hierarchy (planned)
   * - R11
     - medium
     - A slice sized at 63% from the synthesized netlist reads about 65% after
       the scan swap, since an SDFHx1 is 25% larger than a DFFHQNx1.
     - The slice is sized from the scan-swapped netlist with taps, about
       37,000 um2.
     - CI floorplan check (planned)
   * - S1
     - high
     - A RESTORE of a one-lane wave (8 beats) gets an R error on its last
       beat. Its segments are freed while the slice still writes about 240
       rows from staging, a LAUNCH pops them, and the slice overwrites the new
       wave's registers.
     - Segments are returned and ERROR answered only after the slice's last
       register-file write (cmd_done).
     - test=errors (planned), Murphi message model (planned)
   * - S2
     - high
     - A LAUNCH taken during isolation starts a wave that loses its registers
       at power-off, while its state stays RUNNING.
     - LAUNCH is answered ISOLATED once isolation is requested, and ISO_DONE
       is set only when no wave is RUNNING, SAVING or RESTORING. Otherwise
       software withdraws the request, saves the wave and tries again.
     - test=isolation (planned)
   * - S3
     - high
     - A live-register table entry is replaced during traffic. Tag and mask
       sit in different SRAMs and no rule orders their writes, so a SAVE can
       hit the new tag with the old mask and skip live registers.
     - Software writes holding registers, and one commit writes mask, tag and
       valid bit in one stall slot.
     - test=pipeline (planned), Murphi pipeline model (planned)
   * - S4
     - medium
     - rst_n arrives in mid-burst. L2 still expects the W beats of an old
       burst and returns R beats of an old read with the same ID, which the
       engine takes as new.
     - Integration requirement that rst_n also resets the engine's port state
       in L2 and that abandoned transactions are discarded before rst_n
       rises.
     - test=resets, with the L2 model reset by rst_n (planned)
   * - S5
     - medium
     - While VDD_SW and the register files are off, the read data float into
       always-on buffers in the top and draw short-circuit current.
     - The read-data inputs pass through the same AND clamps, enabled by the
       clamp-enable flop, within the top's 60 ps. The clamp is the first gate
       after the pin. The inputs are in the UPF and in the clamp report.
     - clamp report script (planned), power-off simulation of the final
       netlist (planned)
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
     - test=resets (planned)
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
     - test=resets, reg_rst_n in each cycle of a commit (planned)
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
     - flat timing across the hierarchy (planned)
