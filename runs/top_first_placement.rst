Top: first placement
====================

The top level (wcse_top) was floorplanned and placed with its four slices as
hardened blocks and its eleven SRAMs, at the slow corner with the functional
constraints (``wcse_top.func.sdc``: 666.7 ps, 20 ps setup uncertainty, 5%
on-chip variation). Clocks are ideal, since no tree is built yet. The netlist
is the synthesis of the top RTL with both slice views as black boxes
(``make synth-wcse_top``), and the slices are the abstracts and slow-corner
timing views of the slice flow. The run is ``make place-wcse_top``, with the
scripts in ``flow/top/`` and the bump map of ``scripts/bump_map.py``.

Outline
-------

The two slice views differ in shape, since each is sized for 2,070
register-file pins on its own edge: wcse_slice_w is 167.076 x 212.220 um and
wcse_slice_s is 227.826 x 155.790 um. The outline is derived from them in
``floorplan.tcl``:

==========================  =============================================
Item                        Value
==========================  =============================================
width                       6 (rf strip) + 167.08 + 2 x (5.0 + 227.83) + 79 (AXI strip) = 717.71 um
height                      6 (rf strip) + 212.22 + 120.09 (band) + 216.22 (upper leg) = 554.58 um
notch                       397.9 x 216.3 um, 21.6% of the bounding box
channels between slices     5.0 um
band between slice rows     120.09 um above slice 1, 176.5 um above slices 2 and 3
rf strips                   6 um (west of slices 0 and 1, south of slices 2 and 3)
utilization (run N)         16,793 um2 of cells and taps in 145,646 um2 of rows, 11.5% (macros 156,655 um2)
==========================  =============================================

The die is a real L (a polygon die and core), so no blockages over the notch
are needed. Slices 1, 2 and 3 sit on the south edge, slice 0 in the
north-west corner, mirrored about x. Slices 2 and 3 are 56 um shorter than
slice 1, so the band is taller over them. The SRAMs stand in three columns
between slice 0 and the notch: mask 0 to 3 (pins east) and mask 4 to 7 (pins
west) face each other across a 20 um lane, and the descriptor and both tags
face the notch edge across a second lane. ``disp_`` pins are on the notch's
west-facing edge, ``csr_``, clk and rst_n and the scan ports of slices 2 and 3 on
its south-facing edge, ``l2_`` on the east edge of the lower leg, and each rf port
faces its own slice pin across the strip.

Channel and band are the least values, from 5 um and 120 um, for which one
50 um bump grid gives every slice at least 4 x 4 sites, each site centre 2 um
or more inside its slice. The band was planned at 100 um and grown to 120 um
for its congestion (below). Signals route on M2 to M7, with the pins on M4
and M6 on west and east edges and on M3 and M5 on north and south edges.

Power grid and bumps
--------------------

The top grid has M1 and M2 rails, M5 and M6 straps of the platform's sizes,
M7 straps of 0.544 um and M8 and M9 straps of 1.6 um at a 12 um pitch that
interleave VDD, VSS and VDD_SW. VDD_SW straps are cut back to the slices
after the grid is built. VDD straps stay over the slices, because the rf
strips beside them are fed from them. A macro grid joins the slices' M6
supply pins (VDD_SW through ``add_global_connection -inst_pattern``, and VSS)
to M7 and M8. Via arrays use a cut pitch of 0.078 um from M6 to M7 and
0.114 um from M8 to M9.

The bump map has 118 bumps at 50 um, each with a 16 um pad, fed at points on
the M9 straps of its net under the pad (about 3 points per strap):

=======  =====  ==============
Net      Bumps  Source points
=======  =====  ==============
VDD      25     93
VDD_SW   34     99
VSS      59     203
=======  =====  ==============

Slices 0, 2 and 3 hold 8 VDD_SW and 8 VSS bumps each. Slice 1 holds 10 and
10, since its 212 um height fits a fifth row of sites at the grid offset that
the shorter slices 2 and 3 fix. ``build/wcse_top/bumps/power_sources.toml``
holds the ``[power]`` sources for sign-off. The bump map refuses a layout in
which a slice gets fewer than 4 x 4 sites: with a 40 um pad it stops with
``u_slice0 holds 12 bumps, fewer than 4 x 4``.

Congestion in the band
----------------------

Runs A to D ran on an interim netlist and on interim slice abstracts of one
size (200.664 x 177.120 um), E to L on a netlist of 78,108 cells and the
abstracts named above, all with budget views of the slices (half the period
inside each slice for its top-side ports, 296.7 ps for its rf ports). Run N
is the result: the current RTL (79,202 cells, 28,506 registers) and the
slice flow's slow-corner views. Run N is ``make place-wcse_top`` as it stands. Overflow is that of global routing with a quarter of
each layer held back, counted inside the band (gcells over a slice excluded),
as gcell edges over capacity and the tracks they lack.

===  ==============================================================  ===================  ========
Run  Change                                                          Band overflow        WNS (ps)
===  ==============================================================  ===================  ========
A    density 0.65, timing-driven only                                84,498 tracks (die)  -445
B    density 0.35, routability-driven, slice budget views            9,783 edges, 11,930  -521
C    cells thinned to 30% over 20 um along the slice edges           872 edges, 932       -430
D    thinned to 20% over 25 um                                       489 edges, 558       -531
E    final inputs, band 100.11 um                                    727 edges, 758       -619
E2   E with 200 rounds of global routing instead of 50               314 edges, 329       -619
F    thinned to 40% over 12 um                                       775 edges, 835       -886
G    no thinning along slices 0 and 1, density 0.25                  2,463 edges, 4,146   -399
H    band 110.10 um, as E2 otherwise                                 203 edges, 206       -528
I    H with routability aimed at 85% of capacity                     0, rf1 strip 232     -1,025
J    I with every rf port facing its slice pin                       1,536 edges, 1,826   -1,175
K    band 120.09 um                                                  167 edges, 173       -1,365
K2   K with placement seed 2                                         898 edges, 1,024     -1,103
L    K with the pair-merge flops held at their slice pins            1,234 edges, 1,416   -805
N    K on the current RTL, with the slices' slow timing views        237 edges, 258       -637
===  ==============================================================  ===================  ========

The stock-like run A piled the merge FIFO, the merge registers and the drain
clamps against the north edges of slices 2 and 3, and their horizontal wires
filled the lowest tracks of the band. A low density target with
routability-driven placement (B) spread the cells, and thinning the cells
along the slice edges (C, D) moved the bus register banks towards the middle
of the band, which took the overflow down by a factor of twenty.

With the final inputs the remaining overflow sits in the lower half of the
band above slice 1 and at the west end of slice 2, mostly on M4 (run K: M4
104, M6 44, M2 24 tracks).
Tracing the nets of the overflowing gcells in run L gives the cause: 785 of
them are bits of ``fill_data``, each a four-sink net from one register
(``u_fill.fill_data_q``, placed near x = 470 um) to all four slices, whose
trunks run west along the band bottom next to the pins of slices 1, 2 and 3
and branch up to slice 0 only at the end. 90 more are the command bus from
``u_bcast``. Holding the 1,024 ``u_merge.pair_data_q`` flops at their slice
pins (L) spread them as intended (x from 31 to 141 um) but left the overflow,
so the merge chain is not the cause. Between seeds the overflow varies by a
factor of five (K, K2), so single runs only show trends. The kept settings
are those of K: a 120 um band, cells held to 20% over 25 um along the slice
edges, density 0.3, routability aimed at 85%, rf ports facing their slice
pins. R8 is not met: the band still overflows. The fix that the trace points
to is in the RTL: a register stage of the fill and command broadcast for each
pair of slices (``rtl/wcse_fill.sv`` ``fill_data_q``, ``rtl/wcse_bcast.sv``
``cmd_live_q``, ``cmd_map_q``), which turns each four-sink net into short
ones and also removes the two worst timing paths below.

Timing
------

Setup at placement in run N is -637.4 ps (TNS -375,720 ps, 153 failing
registers or ports), against a target of -33 ps. The worst paths are
structural, not placement effects:

=============================================  ===========================================  =========
Path                                           Stage too deep or too far                    Slack
=============================================  ===========================================  =========
``u_fill.fill_data_q`` to slices 1 and 0       one register bank drives all four slices,    -637.4 ps
                                               500 to 620 um (``rtl/wcse_fill.sv``)
``disp_req_wave`` to ``u_desc.next_segs_q``,   9 to 10 gates after the 300 ps input         -303.9 ps
``next_simd_q``, ``next_count_q``              budget (``rtl/wcse_desc.sv``)
``u_clk_reset.rst_n`` to                       the synchronized reset reaches the merge     -272.4 ps
``u_merge.fifo_read_q``                        FIFO 230 um away through 500 ps of buffers
``scan_in[19]`` to slice 3, slice 3 to         the end flops' budget of 50 ps, 360 um       -268.9 ps
``scan_out``                                   from the pins
``l2_wready`` to ``u_merge.reserved_q``,       8 to 10 gates after the 330 ps input         -237.8 ps
``fifo_count_q``                               budget (``rtl/wcse_merge.sv``)
``u_bcast.cmd_map_q`` to slice 3               one register bank for all four slices,       -230.0 ps
                                               470 um (``rtl/wcse_bcast.sv``)
=============================================  ===========================================  =========

In run K the clamp enable, one flop behind ``clamp_pass`` for about 8,300
clamps, was the second worst path (-630 ps). The current RTL has a copy of
the flop for each group of clamps, and its worst path is now -158.9 ps, from
``u_power.release_count_q`` to the copies. The fill and command broadcasts
need a register stage near each pair of slices, and the AXI ready inputs and
the dispatcher fields a register before their control logic. Three max-slew
violations remain after ``repair_design`` (``build/wcse_top/reports/drv.rpt``).

What was not run or not met
---------------------------

- R8: the band overflows (see above), and run N also overflows by 511
  tracks, mostly on M3, M5 and M7, in the west rf strip beside slice 1
  (y = 40 to 80 um). Detailed routing was not run.
- Timing misses -33 ps by hundreds of picoseconds. No clock tree was built,
  no timing repair ran beyond ``repair_design``, and hold was not judged.
- The static drop of the router's analysis is vectorless (default activity)
  and fed at the bump points: VDD 15.5 mV (2.46%) and VSS 15.6 mV (2.48%) in
  run N, against the top's share of 2.0%, worst at the two tag SRAMs next to
  the notch, where the nearest bump column is left out because its pad would
  cross the notch edge. VDD_SW reads 0, since the slices draw no current in this analysis.
  Sign-off's ir check, with the workload, was not run.
- Slice 0 is mirrored, and the slice's M4 and M6 tracks are 4 nm out of step
  modulo 16 nm, so its M4 and M6 register-file pins cannot both be on the
  top's tracks. The M4 pins are aligned, and 881 M6 pins are off track by a
  fraction of a pitch. The slice flow can remove this by giving M6 the same
  track offset as M4 (modulo 16 nm).
- The synthesized top has more cells than the top's locked ceiling of 76,000
  (FLOW-040).
