Fifth route: the top's first whole sign-off run, useful skew and isolation
==========================================================================

The fourth route left the top at -55.5 ps and TNS -6.5 ns at SS after
routing (trial 6, which the CI build of 0289de1 repeated exactly), with no
whole sign-off run of the top on this flow. This round starts that run on
the CI build of 0289de1, adds a useful-skew step to the ECO stage and mends
two layout faults that the run found. The top flow ran in clones with eight
threads; the slices were those of the CI build of 0289de1.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/wcse_top.toml -j 14 --record`` (patience 12) was
started on the CI build of 0289de1 at 18:21. It judged the checks below in
its first 132 minutes and was stopped after five hours with the rest not
judged::

  PASS  lock, size, structure, bench, design, coverage, equiv, gatesim,
        mutants, rtl, grid (1625 s), placement, power, crossings
  FAIL  lvs, parasitics, corners   every item passed; only their stale
        open items failed ("nothing fails under the pending row")
  OPEN  drc          fail rule/M8.S.5: 1 marker at (94.28, 553.88)
  OPEN  electrical   fail slew/func/SS, slew/isolated/SS, slew/shift/SS:
                     163 pins over; worst u_merge.chain_data_q[378]/SE
                     0.3599 ns (at most 0.32)
                     fail port_buffers: 3943 ports meet logic with no
                     buffer or pad between: rf0_rd_data[0], ...
  OPEN  slack        fail setup/func/SS: -0.073814 ns, u_slice1/fill_credit
                     to u_fill.credit_q[14]/D; 328 of 74782 endpoints miss,
                     by 6.227 ns in all
                     fail setup/isolated/SS: -0.05153 ns, disp_req_wave[1]
                     to u_desc.next_state_q[12]/D; 285 of 63396 endpoints

Hold passes in every mode and corner (worst +4.9 ps at func/FF and
shift/FF). The open items of the checks that passed were removed and the
others were rewritten with these figures.

The run spent the rest of its time in the timing audit, a one-thread session
for each mode that traces every one of the 11,037 port bits twice. The
functional mode's session had traced 11,744 of its 21,784 traces after 157
minutes, so the three modes need about 15 hours, and the routing, IR, level
and record checks wait behind them. No whole run of the top fits in one
session of this machine; macros, routing, ir, clocks, constrained,
exceptions, levels and record stay not judged.

What the run found:

- Scan-enable slews (design review F25). The top's constraints hold scan_en
  at 0 in every mode, and with the port constant the flow's timer takes the
  tree's slews for settled, so no repair sees them. Sign-off reads them with
  the port free. A session on the same layout with the case analysis
  removed read 191 pins over 320 ps at SS, the worst behind a BUFx2 that
  drives 31 SE pins.
- Port buffers (F26). The 3,943 failing ports are the register-file read
  data whose first cell is their clamp. The other 153 had a hold buffer
  ahead of the clamp, which the power intent does not allow either (F27).
- The M8 marker (F28) is a pair of 100 nm strips of VDD and VSS, 60 nm
  apart, left from x = 1.74 to 186.81 um along the north edge where the
  grid's M8 straps are cut back at slice 0's halo.

The clamp report on the final netlist
-------------------------------------

The project's clamp report had read only the synthesis netlist. With the
netlist reader taught to skip cells that connect nothing (fillers, taps),
it reads the final netlist of the CI build of 0289de1::

  rf0        rf0_rd_data      1024     1016       0       8
  rf1        rf1_rd_data      1024      879       0     145
  u_slice0   drain_data       1024      878       0     146
  u_slice0   fill_credit         1        0       0       1
  u_slice1   drain_data       1024       65       0     959
  u_slice1   drain_last          1        0       0       1
  FAIL clamp report: 1260 unclamped bits, 0 merged clamps, 1260 problems

Setup repair remapped 1,107 clamps of slice outputs into the merge and fill
logic (AO33 and AO32 cells named remap*), and hold repair put 153 buffers
between read-data ports and their clamps. The power-off simulation of the
final netlists passes on the same build, so the bits are still blocked in
logic, but not by a discrete isolation cell. CI now runs the report on the
final netlist, and the miss is listed.

Useful skew in the ECO stage
----------------------------

The worst paths of trial 6 capture from the ports or the slices. A port's
delay counts from the mean clock arrival, while the capturing register
sees its own early arrival with 5% OCV on some 550 ps of insertion::

  disp_req_wave[0] to u_desc.next_state_q[18]: reference clock 583.1 ps
  (late), capture clock 486.3 ps (early), slack -48.0 ps
  u_slice1/fill_credit to u_fill.credit_q[14]: capture clock 486.9 ps,
  slack -55.5 ps, while credit_q's own paths keep 114 ps

The ECO stage now moves a register that misses setup behind a BUFx4f on its
own leaf net, where the paths it launches keep 10 ps of setup after 30 ps of
delay at SS and its functional inputs keep the hold margin after 20 ps at
FF. Scan inputs that then miss hold are padded with the other missed ends.
Up to three rounds; a round that worsens the worst slack or gains no total
slack is taken back.

================================================  ========  =========  =======
ECO on the routed top of the CI build of 0289de1  WNS (ps)  TNS (ns)   Hold FF
================================================  ========  =========  =======
trial 6 (hold buffers off, slice clock balance)   -55.5     -6.57      +6.1
with useful skew: 72, 26 and 10 delay buffers     -45.4     -4.52      +6.1
================================================  ========  =========  =======

Trial 8 is the whole top flow of 3ed2511 from the floorplan (the grid
without the M8 strips, the ECO stage with useful skew, the final report with
the scan control trees' slews). Its placement and clock tree came out as
trial 6's, and its ECO stage gave the figures of the table's second row::

  routed, ECO and finish: setup -45.8 ps at SS, TNS -4.63 ns, hold +7.5 ps
  at SS and +6.1 ps at FF; 0 router violations after the ECO's routing,
  0 faults in the final checks
  scan control ports free: u_merge.chain_data_q[378]/SE 373.8 ps at SS
  (limit 320), as before
  make flat-timing: setup -46.5 ps at SS (func and isolated), hold +7.2 ps
  at SS and +0.6 ps at FF, shift passes, levels' clock offset 5.2 ps at SS
  and 14.7 ps at FF (limit 30)

The next worst ends are the dispatcher's wave inputs to desc's next_* reads
(-45.8 ps), whose own paths have 18 ps or less to give (next_simd_q none),
the fill credits (-36.6 ps), the pair clock gate's enable and the W data
registers behind l2_wready (-29.7 ps).

Not kept
--------

- Trial 7, scan trees repaired with the scan ports free at the clock-tree stage
  (``repair_design -slew_margin 10`` with the case analysis lifted): 32 slew
  violations found, 72 buffers and 172 resized cells. The tree stage read
  -92.8 ps against -83.7, and detailed routing ended with 1,306 violations
  in a hot spot at x = 300 to 400 um, y = 150 to 200 um of the band (2,453
  in the report, 724 of them shorts); extraction then refused the layout.
- The top's flow constraints (constraints/wcse_top.flow.sdc, unused by the
  top flow) with scan_en and scan_mode free: scan_mode's path through the
  clamps to the rf outputs (-306 ps) and the scan-enable tree (-472 ps at
  placement) took the repairs' effort, and the placement read TNS -4.9 us
  against -0.17 us. scan_mode made false left the scan-enable tree at
  -472 ps.
- The clamps and the read-data port nets kept untouched from placement on:
  buffer_ports could not buffer the rf outputs behind their clamps
  (RSZ-0084), and hold repair stopped at its buffer limit (27,837 buffers,
  RSZ-0508) with -45.8 ps of hold left at the tree stage.

Still open: the scan-enable slews, the discrete clamps, setup at the top,
the top's drop on VDD_SW and VSS, and the rest of the whole run.
