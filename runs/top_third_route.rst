Third route: pins, anchored registers and the switched rail
============================================================

The second route left the top 175.6 ps short at SS (CI build of cb38a04).
Its worst paths were pair registers placed far from the slices they drive,
the W data clock gate enabled from ``l2_wready``, and the slices' scan
ports, whose chains ended deep inside the slices. This round changes the
slice flow (scan pins, grid), the top flow (pins, placement, grid, hold
repair) and one RTL line, and takes the top to -54.2 ps. Trial builds ran
in a clone of the flow, with eight threads for the top and four for each
slice; the landed figures come from the CI build named at the end.

Slices
------

Scan pins and chains (f881b87). Each slice's four chains now start and end
at its rf edge, and ``scan_in``/``scan_out`` sit on that edge. Each chain
runs out from the edge over one half of its band and back over the other.
The top's scan ports of a slice face those pins across the rf strip.

Row ends beside the SRAMs (d67baf2). The south view dropped 0.76% at
``clkbuf_leaf_11_clk``, a clock buffer at x = 115.07 um, the west end of a
row beside an SRAM. The first M5 strap of that row lay 2.5 um in, and the
voltage along the row read::

  x (um)   115.07    115.94    117.67    120.99    126.66
  V        0.69477   0.69520   0.69864   0.69969   0.69986

The row end is fed from one side only, over bare rail. A placement blockage
now covers each row end beside an SRAM, past the end caps, up to the first
VDD and VSS straps (14 blockages in the south view, 12 in the west). The
sign-off IR check of the south view of that flow::

  PASS  drop/VDD: 0.251 % (at most 0.4), 1.76 mV at clkbuf_leaf_0_clk
  PASS  drop/VSS: 0.26871 % (at most 0.4), 1.88 mV at clkbuf_leaf_68_clk

==================================  ===========  ===========
Slice flow (final report, SS)       cb38a04      d67baf2
==================================  ===========  ===========
wcse_slice_w setup                  +0.9 ps      -0.9 ps
wcse_slice_s setup                  -6.4 ps      -4.6 ps
wcse_slice_s static drop (sign-off) 0.76% (VDD)  0.25% (VDD)
utilization at placement            64.6%        64.8%
==================================  ===========  ===========

The west view's flow miss is one drain_data output register (TNS -1.5 ps).
The south view's is at the fill data beat registers, whose input path
carries about 240 ps of input and hold buffers at SS (an HB1xp67 input
buffer and two hold cells). Sign-off's own timing of the same views
(``signoff run ... --only slack``) passes both; the south view failed only
on its open item, which is now removed::

  wcse_slice_w  PASS  slack  36 of 36 items passed, setup +6.4 ps, hold +3.3 ps
  wcse_slice_s  FAIL  slack  36 of 37 items passed, setup +1.3 ps, hold +4.0 ps
                fail pending/*: nothing fails under the pending row
                wcse_slice_s:slack: remove the row

The west view's port skew, 42.1 ps at one register in its whole run on
cb38a04, passes sign-off's clocks check on this flow (``--only clocks``,
7,497 s)::

  port_skew/func/SS/clk pass 0.023195 ns (at most 0.033335),
    u_slice.u_unpack.g_row[0].row_part_q[883]$_DFF_P_/CLK at 0.2831, mean 0.3063;
    0 of 4524 port registers over

Neither view has had a whole sign-off run on this flow.

Top
---

The top's changes, in the order they were tried:

1. Anchored registers (d73e88d). A register that drives slice pins or L2
   ports, or takes its data from them, through buffers, inverters and
   clamps only, is placed at the mean of those pins before global placement
   and held there. About 7,000 registers qualify (6,981 in trial 4): the
   broadcast and fill pair banks, merge's drain capture registers and the
   L2 port registers.
2. The slices' scan ports facing the slices' scan pins, and the top's own
   chains split at each column's median so that they end near their ports
   (bd14ee1).
3. The W data registers take ``l2_wready`` at their inputs (14729c5, RTL).
4. VDD_SW bridges (4ad6d1c), below.
5. No hold repair on global routes (7a7b2cc), below.

=====================================  ===============  ===============  ===============
Stage, SS setup WNS / TNS              CI cb38a04       trial 2          trial 4
=====================================  ===============  ===============  ===============
placement                              -499 / -151 ns   -293 / -199 ns   -337 / -141 ns
after the tree and repair              -246 / -29 ns    -90 / -47 ns     -87 / -45 ns
global route, repaired                 -217 / -147 ns   -71 / -22 ns     -109 / -147 ns
routed, extracted (final report)       -175.6 / -147 ns -60.7 / -47 ns   -54.2 / -86 ns
hold at FF (final report)              +4.1 ps          -2.2 ps          +6.1 ps
router violations, grid faults         0, 0             0, 0             0, 0
=====================================  ===============  ===============  ===============

Trial 1 anchored the registers 3 um beyond the sparse zones along the
slices' band edges and lifted those zones before repair. Placement reached
-495 ps, but buffers filled the zones at the slices' pin edges, and detailed
routing ended with 12,613 violations (shorts and end-of-line spacing at
x = 300 to 400 um, y = 150 to 200 um, the pin edge of slice 2). The zones now
stay until legalization is done, and the anchors stand 12 um beyond them.

Trial 2 (slices with the new scan pins, anchors also at the SRAMs' pins)
reached -60.7 ps. Trial 3 added the new slice grid, the bridges and the hold
change, and stopped after the tree at -177.0 ps: registers anchored at the
lookup SRAMs' pins (``mask_enable_q``, ``write_mask_q``) had drawn the desc
and lookup paths long. An SRAM pin has the whole period on both sides, so
nothing gains from the anchor there, and trial 4 anchors only at slice and L2
pins. Trial 4 is the flow as landed.

The worst groups of the CI build of cb38a04 against trial 4:

=====================================================  ===============  ===============
Start to end                                           cb38a04          trial 4
=====================================================  ===============  ===============
slices' scan_out to scan_out ports                     -175.6           -38.3
l2_wready to the W data clock gate                     -171.9           gone
broadcast pair 1 to slice 3 command pins               -163.1           met
fill pair 1 to slices 2 and 3 fill data                -147.2           met
l2_rdata to r_data_q (911 endpoints)                   -92.7            -54.2
l2_wready to the W data registers (984 endpoints)      n.a.             -54.0
dispatcher wave to desc next state                     -81.2            -53.8
slice 1 fill_credit to the fill credit counters        -94.0            -51.3
slice 1 drain_valid to merge's pair registers          -55.9            -44.2
slice 0 rf write data to rf0 ports                     -45.3            -28.8
=====================================================  ===============  ===============

Hold repair on global routes
----------------------------

In trial 2 the rf outputs still missed by 40.8 ps, and each carried an HB2
and an HB1 hold cell (about 130 ps at SS) although the extracted layout
showed 93.4 ps of hold slack at FF with them in place. Those cells came from
the hold repair on global routes. There the reference register of the port
budgets was clocked at 403.0 ps at FF, against 326.0 ps on extracted wires,
so the port outputs looked early. Hold is now repaired after extraction
only. In trial 4 the rf outputs improved to -28.8 ps, but the L2 input registers
lead the list. ``u_fill.r_data_q[49]`` is clocked 70 ps before the mean
arrival at SS (552.8 against 622.8 ps) and 74 ps after it at FF (409.3
against 335.0 ps), so its input takes an HB1 input buffer and eleven hold
cells, about 285 ps at SS, and still keeps 46.2 ps of hold slack at FF.
The clock of the east-edge registers, and hold repair that pads no further
than the margin, are the next fixes.

The switched rail
-----------------

A whole sign-off run of the top on the CI build of cb38a04 (``-j 6``,
patience 12) was stopped after three and a half hours, having judged 16
checks::

  PASS  lock, size, structure, design, bench, coverage, equiv, gatesim,
        placement, rtl, mutants
  FAIL  crossings    9 of 10 items passed (only a stale open item)
  OPEN  grid         8 of 9 items passed, 4383 s
        fail connected/VDD_SW: 250 pins and shapes are cut off: u_slice0/VDD,
        u_slice2/VDD, u_slice3/VDD, M6 (7.128um, 343.167um) - ...

Sign-off checks VDD_SW as one grid, and each slice's island was fed only by
its own bumps. One M9 strap now runs from slice 1 across the band to slice 0
(x = 93.7 um) and one M8 strap across the channels of slices 1 to 3
(y = 81.7 um). Sign-off's grid check of trial 4 (``--only grid``, 978 s)::

  fed/VDD_SW pass has a way in
  connected/VDD_SW pass 0 pins and shapes are cut off
  connected/VDD pass, connected/VSS pass (9 of 9 items, and the stale open item) The run's mutation check caught 29 of 30 and 18 of 20, with
four survivors that no legal use shows at the top's ports (doc/design_review.rst,
F19).

The landed flow
---------------

The CI build of a6da38d (``make ci`` in a clean clone with an empty HOME)
repeated trial 4 and the slices' trial builds exactly: the top at -54.2 ps
and TNS -86.1 ns at SS after routing, hold +6.1 ps at FF, 6,981 anchored
registers; the west view at -0.9 ps and the south view at -4.6 ps in the
flow; no router violation, antenna, wiring or grid fault at any level; no
global-route overflow. The project checks of that build: SLVT share 8.9%
(w), 7.2% (s) and 4.0% (top, synthesis), slice utilization 64.8% at
placement, channels 4.95 and 5.02 um, 8.17 mA a VDD_SW bump. Its run failed
once at the slack check's bad input, which had read a negative slack for the
west slice, whose flow slack is now listed; the input was changed (8b8b966)
and the checks after it were run on the same build.

Whole run of wcse_slice_s
-------------------------

``signoff run signoff/wcse_slice_s.toml -j 8 --record`` on the CI build of
a6da38d (flow files as at 49bf4f4), 49 minutes, recorded in
runs/signoff.csv. 26 checks pass, one fails::

  FAIL  lvs          6 of 7 items passed, 232 s
        fail wells: 546 n-wells reach no tap (fill every row): 125.685,149.31 um,
        125.685,115.29 um, ...
  SIGNOFF FAIL wcse_slice_s (not signed off): 26 passed; failed: lvs

==========================  =============================================
Check                       Figure
==========================  =============================================
slack                       setup +1.3 ps at SS, hold +4.0 ps
clocks                      port skew 19.1 ps at most (33.3 allowed)
ir                          0.251% on VDD, 0.269% on VSS (limit 0.4%)
power                       76.14 mW, workload at TT
drc                         clean, 258 rules
mutants                     30 of 30 and 19 of 20 caught
coverage                    634 of 634 lines, 180 of 180 branches
gatesim                     passes on the synthesized and final netlists
sdc, constrained            pass (the audit finished)
==========================  =============================================

The row ends kept free beside the SRAMs were left without fill, so the wells
of the short rows between SRAMs, whose only taps were their end caps, were
cut off from every tap. The blockages are now lifted before fill (219ce89).
On a trial build of that flow, lvs passes on both views::

  wcse_slice_s  PASS  lvs  7 of 7 items passed, 118 s
  wcse_slice_w  PASS  lvs  7 of 7 items passed, 121 s

and the views (LEF, Liberty at three corners) are byte-identical to those of
a6da38d, so the top is unchanged. No whole run was repeated after the fix.

Static drop of the top
----------------------

Sign-off judged the top's drop for the first time (``--only ir`` on trial 4,
the bump map's feed points as sources). The first run gave VDD 3.51% and
VSS 3.31% and VDD_SW 0.00%: a slice's timing view carries no power, so the
switched islands drew no current. The configuration now gives each slice
the specification's peak of 51.5 mW (``macro_mw``), and the second run
gave::

  VDD     3.51 %  24.6 mV at u_lookup.g_tag[0].u_tag.u_ram (300.6, 420.3 um)
  VDD_SW  3.31 %  at u_slice3 (530.1, 86.3 um); slices 2 and 3 at 0.677 V,
                  slices 0 and 1 at 0.684 V
  VSS     4.29 %  30.0 mV at u_slice3 (530.1, 85.9 um)

against the top's 2.0%. The VDD drop sits in the upper leg beside the
notch, among the nine lookup and descriptor SRAMs (about 30 mW in 136 um of
width, with the notch taking the bumps east of them). Sign-off reports each
slice's drop at its supply terminal with the slice's whole current there.
Both grids are still to be sized.

Flat timing
-----------

``make flat-timing`` on the CI build of a6da38d, both netlists and their
parasitics, three modes at two corners::

  FLAT func slow setup -71.6 ps hold -7.0 ps
  CLOCK u_slice3 mean arrival 612.0 ps over 16517 registers, +33.0 ps from the top's
  CLOCK worst level offset 33.0 ps (limit 30)
  FLAT func fast setup 87.3 ps hold 6.1 ps
  CLOCK worst level offset 13.2 ps (limit 30)

Isolated mode gives the same figures, and shift mode passes setup (+144.6
ps at SS) with the same hold miss. The hold miss is at the L2 AR outputs:
``u_fill.araddr_q[37]`` at the east edge is clocked at 510.6 ps at SS,
while the flat budget counts from a slice 3 register at 640.2 ps. The
levels' offset grew from 29.9 ps (cb38a04) to 33.0 ps at SS, against the
specification's 30 ps (R10). Both come from the top's tree: the east-edge
branch runs through fifteen buffers and is early at SS and late at FF
against the levels' mean. Both are listed as open items.

Not done
--------

- No whole sign-off run of the west view or the top on this flow, and none
  of the south view after the fill fix.
