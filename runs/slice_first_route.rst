Slice: first clock tree and route
=================================

Both views of the slice, wcse_slice_w and wcse_slice_s, were taken from
their placed databases through the clock tree, global and detailed routing,
fill and the final checks to a DEF, a GDS and the views for the top. All
stages ran with the slow and the fast corner loaded (SS and FF NLDM, the
SRAM's single view in both) and the flow constraints
(``wcse_slice.flow.sdc``, scan_en free). The two views ran side by side at
three or four threads each. Each stage saves its database, and the make
targets are ``cts-L``, ``route-L``, ``final-L`` (database, DEF, netlist, GDS
and picture) and ``views-L``.

Clock tree
----------

The tree is built from BUFx12f (BUFx16f at the root) with clock wires
estimated on M5, a slew aim of 55 ps and a skew limit of 25 ps. Before the
tree every port got a buffer of its own (2,374 and 2,305 inputs, 2,079
outputs), which the later repairs keep.

We took the SRAM clock pins off the clock net before the tree and hung them
on it afterwards. The first attempt put each SRAM on the leaf net of its
nearest register. Those leaves then carried 25 fF of SRAM pin and up to
55 um of wire: slews reached 360 ps and the tree's skew 147 ps. Each SRAM now
has a BUFx12f of its own beside its clock pin, driven from the net above that
leaf, which puts it level with the registers.

The 1,024 write data registers in ``wcse_stage`` sit behind one clock gate,
which the tree has to clock some 200 ps ahead of the registers. They take the
save or fill select, which fans out across the block. Two buffers ahead of
that clock gate clock the gate and its registers 43 to 45 ps later, which
gives the select and the gate's enable as much more time.

=====================================  ===============  ===============
Tree (estimate at the tree)            wcse_slice_w     wcse_slice_s
=====================================  ===============  ===============
clock buffers                          635              703
latency, skew (slow)                   280 to 314 ps    302 to 329 ps
worst register clock-pin slew, slow    52.7 ps          52.6 ps
register clock-pin slew, typical,      44.1 ps          41.0 ps
extracted (limit 60 ps)
mean arrival, extracted: slow,         276, 206, 168    273, 206, 168
typical, fast (ps)
=====================================  ===============  ===============

Hold
----

The SRAMs ask 50 ps of hold of their own, 55 ps with their derate. A first
run added 50 ps of uncertainty on top at their clock pins: hold repair ran
into its buffer limit at 12,814 buffers and still missed. With 18 ps there
(the constraints' 8 ps and 10 ps for the wires) and the delay cells (HB1 to
HB4, barred elsewhere in the flow) freed for hold repair alone, it closed
with about 10,300 (w) and 11,300 (s) cells. In a run of the west view just
before the final one, 4,600 of them stood on scan-in pins, 2,450 on D pins
and 1,700 on SRAM inputs. Hold margin is 6 ps everywhere.

Routing
-------

Signals route on M2 to M6 and clock trunks on M4 to M6. With the platform's
25% cut of every layer's capacity, global routing left 4,546 tracks of
overflow in the west view (20% of the die over capacity, M3 at 71%); the
placement run had seen 6,584 in the south view. At a 10% cut the overflow
fell to 20 (w) and 17 to 22 (s) gcell edges of one track each, at the
mouths of the SRAM channels. Lower cuts (5%, 8%), more rounds of the router
and untimed routing all left between 1 and 17, so the overflow is not zero.
Detailed routing finished in about a minute with no violation in either
view, and stayed clean through the repair rounds on extracted wires.

================================  ==============  ==============
Routed block                      wcse_slice_w    wcse_slice_s
================================  ==============  ==============
global route overflow (edges)     20              17 / 22
wire length (global route)        1,241 mm        1,232 mm
router violations                 0               0
antenna violations                0               0
cells (no fill, taps or SRAMs)    79,621          79,817
cell area, utilization            23,964 um2 69%  24,099 um2 70%
================================  ==============  ==============

Timing
------

Slack is that of the flow constraints. Their scan_en input timed at half a
period cannot be met at the clock gates' test enables, which the tree clocks
about 200 ps early: the worst slack at every stage below is one of those
ends (-74 to -100 ps). The repairs were set to close the ends within reach
(``set_opt_config -close_reachable``). The rows "other ends" leave scan_en
out.

============================================  ===============  ===============
Stage, slack in ps (slow setup / fast hold)   wcse_slice_w     wcse_slice_s
============================================  ===============  ===============
placement (ideal clock)                       -23.4 / n.a.     -23.1 / n.a.
tree built, before repair                     -95.4 / -43.8    -161.6 / -46.2
after repair at the tree                      -83.1 / 6.1      -98.5 / 5.9
  other ends, worst                           -46.2            -66.0
global route, after repair                    -112.2 / 6.1     -116.5 / 5.5
detailed route, extracted                     -74.0 / 0.8      -85.5 / 3.9
after repair on extracted wires               -74.0 / 0.8      -85.5 / 6.1
final, extracted, TNS (ns)                    -83.4, -159.6    -83.5, -132.4
  other ends, worst                           -68.5            -50.1
============================================  ===============  ===============

Hold at the slow corner and setup at the fast corner are met at every stage
after repair. The rounds of repair on extracted wires gained no setup, since
the worst end is one that cannot be met; they only lifted hold in the south
view. The final figures come from a fresh extraction after fill, with the port
delays' reference register picked again; they read 9 ps worse (w) and 2 ps
better (s) than those of the routing stage.

Changes and their effect
------------------------

==============================================  ====================  ====================
Change                                          Before                After
==============================================  ====================  ====================
SRAM clock from its own leaf buffer             skew 147 ps, slew     skew 26 to 34 ps,
                                                360 ps                slew 53 ps
hold uncertainty at SRAMs 50 to 18 ps, delay    12,814 buffers,       10,438 cells,
cells freed                                     hold still missed     hold met (w)
repair effort high, ends within reach closed    other ends -56 ps     -21 ps (w, tree)
global route capacity cut 25% to 10%            4,546 tracks (w)      20 edges, 0 DRC
write data clock gate 45 ps later               TNS -121 ns, 10,438   -108 ns, 9,746
                                                hold cells (w)        hold cells (w)
setup margin of 15 and 10 ps in the repairs     -74.0 / -92 ns (w)    -97.7 / -152 ns (w),
                                                                      not kept
==============================================  ====================  ====================

Sign-off
--------

Each view was run through ``signoff run ... --only slack,electrical,clocks``
on its final DEF (see the last section for the configuration used). Slack is
in ps at the worst corner of each kind.

==================================  ====================  ====================
Sign-off item                       wcse_slice_w          wcse_slice_s
==================================  ====================  ====================
setup, func, SS                     -56.7 (349 ends,      -47.1 (178 ends,
                                    TNS -4.53 ns)         TNS -0.98 ns)
output setup, func, SS              -13.8 (5 ends)        78.7
setup, func, TT and FF              84.7, 96.8            82.7, 130.0
hold, func and shift, SS/TT/FF      4.3, 3.4, 1.4         11.6, 9.4, 5.1
setup, shift (10 ns)                6,712                 6,696
electrical (slew, load, port        pass                  pass
buffers)
clocks: register clock-pin slew,    CLOCKS_W              41.4 ps, 19.3 ps,
typical; port registers from the                          67 ps, 300 ps
mean; skew; mean latency SS
==================================  ====================  ====================

The ends that miss at SS, by group:

====================================================  ======  ======
End from start (bits counted)                         w       s
====================================================  ======  ======
``u_stage.write_data_q`` from ``u_pack.fill_copy_q``  108     26
``u_stage.write_data_q`` from ``u_pack.fill_q``       70      0
``u_stage.write_data_q`` from ``restore``             12      0
``u_pack.row_q`` from ``rf_rd_data`` (port)           12      138
``u_fillin.beat`` from ``fill_data`` (port)           6       13
``u_unpack.g_window.beat_q`` from ``token_count_q``   22      0
  and ``u_stage.landed_half_q``                       15      0
``u_seq.next_window_q``, ``window_q`` from            31      0
``live_now``
others (``chunk_count``, ``lane_total``,              73      1
``offset_copy_q``, ``drain_data`` ...)
====================================================  ======  ======

A first sign-off run of the west view, on the layout before the write data
clock gate was delayed and before the repair on extracted wires, read
-39.7 ps at SS with 72 ends (TNS -0.63 ns) and -3.2 ps at two outputs. The
later layout is worse there, so the delay of the write data clock gate is not
shown to pay at sign-off; the two runs also differ by the repair rounds.

Failing paths and their causes
------------------------------

The ends that stay behind are RTL stages too deep for the period, or wide
selects that cross the block:

- ``rtl/wcse_stage.sv``: ``write_data_q`` from ``u_pack.fill_copy_q``,
  ``u_pack.fill_q`` and ``restore`` (the save or fill select of 1,024 bits).
  The select alone takes 100 to 400 ps of buffer tree and 150 to 200 ps of
  wire before six gates of logic. A copy of the select register for each
  SRAM column would cut the fan-out.
- ``rtl/wcse_lanemap.sv``: ``lane_total`` from ``lane_now`` (13 to 14 gates,
  450 to 500 ps of logic), ``chunk_select`` from ``lane_mask`` (14 to 17
  gates) and ``chunk_count`` into ``u_stage.address_q``,
  ``u_unpack.tokens_q`` and the enable of the write data clock gate
  (``count_next``, a chain of carry cells).
- ``rtl/wcse_fillin.sv``: ``owed_q`` from ``restore`` (11 to 15 gates).
- ``rtl/wcse_seq.sv``: ``window_q`` and ``next_window_q`` from ``live_now``
  (11 to 14 gates).
- ``rf_rd_data`` into ``u_pack.row_q`` and ``fill_data`` into
  ``u_fillin.beat``: the port budgets (370 and 333 ps at most, 0 ps at least)
  leave a narrow window, and hold repair at FF put delay cells on these
  inputs (the port buffer itself became an HB2), which take about 215 ps at
  SS. Sign-off reads them 10 to 17 ps worse than the flow (see below).
- ``constraints/wcse_slice.flow.sdc``: scan_en with a budget of half a
  period reaches the test enables of the 44 clock gates about 200 ps before
  the registers' clock, and misses by 60 to 100 ps whatever its buffer tree.
  Sign-off holds scan_en constant in both modes, so the flow spends repair
  effort on ends that no mode times; a budget for scan_en near a full period
  would leave the shift paths' hold repair as it is.

Not run or not met
------------------

- Global routing ends with 17 to 22 gcell edges over capacity by one track,
  so the aim of no overflow is not met, although detailed routing is clean.
- Setup at the slow corner is not met in either view (see above); hold, the
  fast corner and the electrical limits are.
- The flow times both corners in one session, and there reads the port
  paths of the south view some 10 ps better than a session with the slow
  corner alone, as sign-off runs it (``row_q`` from ``rf_rd_data``: -5.6 ps
  against -16.6 ps). The input paths there also carry the delay cells that
  hold repair put in.
- The timing views are written from the flow constraints, with the
  derates and uncertainty of the block in them.
- When these runs started, ``designs/wcse_slice_w.json`` and
  ``designs/wcse_slice_s.json`` did not exist, and ``signoff run
  signoff/L.toml`` stopped at once. The runs above used a copy of each
  configuration in the build folder, with a design file written there that
  names the same top, RTL files, clock and reset; the modes and limits are
  the configuration's. These copies are not committed.
- No DRC or LVS deck was run on the GDS. The SRAMs have no layout in the
  platform and are written as empty cells.
- Run times: a stage of one view takes one to five minutes at three threads
  (tree and repair about 4, routing and repair 4 to 8, finish and GDS under
  1, views under 1); the sign-off timing of one view took over 30 minutes,
  most of it in the clock audit.
