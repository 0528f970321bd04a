Slice: first placement
======================

The slice (wcse_slice at LANES = 32) was synthesized and placed as both of its
views, wcse_slice_w (register-file pins west) and wcse_slice_s (south), at the
slow corner with the flow constraints (``wcse_slice.flow.sdc``: 666.7 ps,
20 ps setup uncertainty, 5% on-chip variation, scan_en free). Clocks are ideal,
since no tree is built yet; the port delays are referenced to the mean clock
arrival, so the ideal clock stands for a balanced tree, and placement used the
virtual tree of the timing-driven placer. The RTL is that of the working tree
after the slice was declared complete.

Synthesis
---------

=========  ==========  ==========  ==========================  ============
LANES      Cells       Registers   Area (um2, SRAMs included)  Estimate
=========  ==========  ==========  ==========================  ============
8          34,656      13,281      18,001.8                    -11 ps
16         40,375      13,795      18,734.2                    -11 ps
32         51,565      14,854      20,296.6                    -8 ps
=========  ==========  ==========  ==========================  ============

The counts include the eight SRAMs (``make -f tools/tools.mk synth-lanes``,
note FLOW-040). LANES = 32 is the nearest to the planned 62,000 and stays far
under the ceiling of 186,000. Of the standard cells 38.1% are LVT (flops, by
construction), 56.5% RVT and 5.4% SLVT. The top, with both slice views as
black boxes and ``wcse_top.func.sdc``, gives 78,012 cells and 28,116 registers
against a plan of 38,000, and its estimate misses the clock by 198 ps on
``u_power.clamp_enable`` to ``scan_out[15]``; the top was not placed here.

Outline
-------

The core is sized at 63% from the netlist as it stands after the scan swap,
with its taps and SRAMs (log of ``2_floorplan``):

===============================  ========  =============
Item                             Count     Area (um2)
===============================  ========  =============
standard cells from synthesis    51,557    8,157.3
flops to SDFH (x1.25 each)       14,854    +1,082.9
taps (estimate)                  4,572     133.3
SRAMs (64x256)                   8         12,448.8
total                                      21,822.2
===============================  ========  =============

=============  ===================  ===================  =============  ===========
View           Core (um)            Die (um)             Taps placed    Utilization
=============  ===================  ===================  =============  ===========
wcse_slice_w   164.916 x 210.060    167.076 x 212.220    3,902          63% / 64%
wcse_slice_s   225.666 x 153.630    227.826 x 155.790    4,262          63% / 64%
=============  ===================  ===================  =============  ===========

Utilization is given after the floorplan and after placement. The farthest
cell from a tap is 12.5 um in both views. Pin room, at one pin every other
track of the edge's two layers, is 3,867 on the west edge of wcse_slice_w
(M4, M6) and 5,537 on the south edge of wcse_slice_s (M3, M5) for 2,070
register-file pins, and 4,060 and 5,537 on the north edges for 2,462 others.

SRAM arrangement
----------------

The first cut put the eight SRAMs of both views in two rows of four along the
north edge, with 16 um pin channels. A global route of the placed slice (a
scratch check, not a step of the flow) showed that the west view could not be
routed: the SRAM rows stood between the logic and the north pins, and every
bus to the SRAMs had to turn into the narrow channels, since the fakeram has
its pins on its left edge only. We moved the SRAMs against the edge opposite
the register-file pins, so that the logic lies on the side where their pins
face: two columns of four on the east for the west view, four columns of two
on the north for the south view. The channels now keep 20 um of rows beside
the halos (14 um are needed for the taps); six more microns cut the south
view's overflow by half and left the west view unchanged.

=============================  ==========  ==========  ===========  ============
Global route, layers M2 to M6  Over 100%   Peak        Overflow     Wire (mm)
=============================  ==========  ==========  ===========  ============
w, north rows, 16 um channels  45%         178%        85,617       1,511
s, north rows, 16 um channels  26%         149%        28,155       1,212
w, east columns, final         14.8%       114%        2,187        1,190
s, north rows, final           16.2%       131%        6,584        1,232
=============================  ==========  ==========  ===========  ============

The south view in east columns was worse (40% over 100%), as its
register-file pins then lay below a narrow and tall logic strip. The two views
therefore have different outlines; both come from one script, in which the
register-file side decides the pin edge and the SRAM block.

Timing at placement
-------------------

=========================================================  ============  ============
Run (flow constraints)                                     WNS w (ps)    WNS s (ps)
=========================================================  ============  ============
after repair_design, before repair_timing                  -546.6        -595.1
one repair_timing, FAx1 allowed                            -43.3         -47.4
one repair_timing, FAx1 barred                             -66.9         -25.1
two repair_timing passes, FAx1 barred (final)              -23.4         -23.1
=========================================================  ============  ============

Final TNS is -1,886.7 ps (w) and -1,793.4 ps (s); in functional mode, with
scan_en held at 0, WNS is -23.4 and -23.1 ps and TNS -29.7 and -61.4 ps
(``reports/3_place_func.rpt``). Both are inside the -33 ps aim. Before
repair_timing 14,566 (w) and 15,326 (s) ends fail, nearly all of them SE
pins, by up to 600 ps: the flow
constraints give scan_en half a period, and the slew-only tree of
repair_design cannot meet it. The first repair spends its passes there and
stops short (RSZ-0062), so a second one follows on the legal placement.
Barring FAx1 came from the chunk_count path, which ran through five FAx1 at
50 to 60 ps each.

The worst ends after repair (``reports/3_place.failing.tsv``):

====  ==============================  ==============================  ======  ========  =====
View  End                             Start                           Slack   Logic     Gates
====  ==============================  ==============================  ======  ========  =====
w     u_lanemap.chunk_count           u_lanemap.group_zeros_q         -23.4   502 ps    11
w     u_stage.g_landed[0].beat_q/SE   scan_en                         -23.0   192 ps *  0
w     u_stage.write_data_q            u_pack.fill_copy_q              -5.8    353 ps    7
s     u_stage.write_data_q            u_pack.fill_copy_q              -23.1   303 ps    7
s     u_stage.g_landed[1].beat_q/SE   scan_en                         -12.2   195 ps *  0
s     u_lanemap.chunk_count           u_lanemap.group_zeros_q         -8.0    409 ps    9
====  ==============================  ==============================  ======  ========  =====

\* buffers of the scan_en tree, not logic.

These are RTL stages that are too deep for the period rather than wire:

- ``rtl/wcse_lanemap.sv``: ``chunk_count`` from ``group_zeros_q`` (the chain
  of subtractions in ``count_next``), ``lane_total`` from ``lane_now`` (the
  32-bit count in ``total_next``) and ``chunk_select`` from ``lane_mask``
  take 9 to 17 gates and 410 to 570 ps of logic, close to the whole period
  before any clock tree or routing. They are worked out once per command and
  can take one more cycle.
- ``rtl/wcse_stage.sv``: ``write_data_q`` from ``u_pack.fill_copy_q`` (the
  save or fill select of 1,024 bits) has 7 gates and the select's fan-out,
  and crosses 100 to 180 um from the compactor to the SRAM channels.
- ``constraints/wcse_slice.flow.sdc``: the scan_en tree to 14,854 SE pins
  and 44 clock-gate test enables takes 180 to 220 ps of buffers and 40 to
  75 ps of wire, more than the 333 ps that the input delay leaves.

Scan
----

All 14,854 flops became SDFH of the same drive (LVT) after the floorplan and
were stitched by location after the first placement into four chains of
3,713 or 3,714 flops, all in the clk domain, with scan_out driven by the last
flop of each chain. No flop was left off a chain, none has an asynchronous
reset, and the slice has no synchronizer. The scan_en tree has at most 64
loads on a net.

Not run or not met
------------------

- No clock tree, hold repair, routing or extraction: the figures above are
  placement estimates. The global routes in the table were run as a check
  only; the south view still has 16% of its area over capacity.
- ``signoff run signoff/wcse_slice_s.toml --early`` stopped at once, as
  ``designs/wcse_slice_s.json`` does not exist yet; the tap and constraint
  checks of sign-off have not been run. The tap distance was measured by a
  script of our own.
- Results move by some 10 to 20 ps between runs whose outline differs by a
  site; each figure comes from one run.
- The slice outlines (167 x 212 um and 228 x 156 um) differ from the first
  cut of about 195 x 190 um that the top floorplan assumed.
