Eighth route: staging repair, the top's hand-off views, checks at peak and on the final netlists
================================================================================================

One new layout of every level carries the slice staging repair (7a15df6,
design review F32) and the top's hand-off views (ab5f7d2). It was built by
a rehearsal of ``.ci/run`` in a clean clone with an empty HOME, on the flow
inputs of ab5f7d2 (the RTL, constraints, layout scripts and make includes of
that commit), at the CI's thread counts (slices 4, top 8). The checks that
changed after it (the power-off simulation of every top register, the scan
shift and SLVT share on the top's final netlist, the bump sources) were run
on that build from cb0d32c and f554d8d. Figures are the flow's own reports
unless marked as sign-off's. A second rehearsal of ``.ci/run``, in a clean
clone of fda5af9, passed in 4,455 s and repeated the layout exactly (the
same final netlist and corner report of the top).

The layout
----------

The staging repair adds one flop and its close logic to each slice (52,473
cells at synthesis in sign-off's count, 52,228 in the whole runs of the slice
flow of 8bc7d45),
and the slices' outlines, sized from the scan-swapped netlist, grew by two
sites in width (west view, 172.422 x 212.220 um) and by one row in height
(south view, 227.826 x 160.920 um). The
top's box grew with them to 723.06 x 554.58 um, and the bump grid, aligned to
the slices, moved up by 0.2 um. The IR sources in the top's sign-off
configuration were renewed from the bump map (the bump sources check found
the old copy stale).

::

  level          synthesis  after layout  setup SS  TNS      hold SS  hold FF  faults
  wcse_slice_w   52,473     80,215        +5.3 ps   0        +9.4 ps  +6.1 ps  0
  wcse_slice_s   52,473     85,834        +0.6 ps   0        +11.7    +2.3     0
  wcse_top       89,051     160,390       -37.8 ps  -0.77 ns +7.8     +1.6     0

The top's tree has a mean arrival of 573 ps at SS (353 ps at FF), with the
slices' clock offsets -1.5 to 6.3 ps after the tree stage's balancing. Global
routing left no overflow. The ECO stage took 220 hold buffers off late paths,
put 14 useful-skew delay buffers on leaf nets, and sized the scan-enable tree
(worst scan-enable pin 274.6 ps on the extracted wires, limit 290 in the
stage). The functional mode's worst slew is 313.4 ps at SS against 320.

The slices now meet setup in the flow's own final report, so their
flow_slack rows were removed (the slack check failed on them as listed but
passing). The top's worst paths::

  -37.8 ps  u_desc.next_simd_q[2] -> u_lookup.mask_enable_q[1]
  -37.1 ps  disp_req_wave[3] -> u_desc.desc_address_q[3]
  -36.1 ps  disp_req_wave[3] -> u_desc.next_group_q[2]   (and the other groups, to -27.2)
  -24.7 ps  u_desc.next_simd_q[2] -> u_lookup.mask_enable_q[5]
  -18.1 ps  disp_req_pc[19] -> u_lookup.skid_q[51]

The l2_wready paths into merge, the top's worst in the seventh route (-48.9
ps), end at -8.8 ps (u_merge.wdata_q), and the top's TNS is -0.77 ns against
-5.75 ns. The top's RTL and layout scripts up to the finish are those of the
seventh route; the slices' new outlines and views moved its floorplan, so this
is the layout's own spread (design review F30), not a fix.

Flat timing
-----------

``make flat-timing`` on this layout, with the slices' final netlists and
parasitics::

  FLAT func slow      setup -48.3 ps  hold +5.0 ps   level offset 18.5 ps
  FLAT func fast      setup +66.7 ps  hold -3.5 ps   level offset 17.1 ps
  FLAT isolated slow  setup -48.3 ps  hold +7.8 ps
  FLAT isolated fast  setup +66.7 ps  hold -3.5 ps
  FLAT shift slow     setup +143.7 ps hold +7.8 ps   PASS
  FLAT shift fast     setup +382.2 ps hold -3.5 ps

The worst setup path is u_desc.rsp_pc_q[7] to disp_rsp_pc[7]. The hold
misses are ten l2_wdata output ports, for example::

  302.3  clock network delay at u_merge.wdata_q[782]
  372.2  data arrival at l2_wdata[782]
  367.7  reference clock arrival (the mean over the top's and the slices' registers)
   -3.5  slack

The output budgets count from the mean clock arrival at the registers, which
in flat timing takes in the slices' registers as well. The flow's timing of
the top alone has no l2_wdata port among its ten worst hold paths (worst
+1.6 ps at scan_in[1]). The flat_timing row lists both misses.

Checks restored
---------------

- Power-off simulation: every register of the top on the RTL (31,335 bits
  and 31 clock gates, from a register record of the RTL) and every flop and
  clock gate of the top's final netlist (31,366 cells by type), with the
  clamp outputs where clamps are modules (12,412 bits on the RTL), in each of
  the 400 cycles with the slices off (runs/power_off_state.rst). On this
  layout: power-off, power-off-netlist PASS; power-off-bad,
  power-off-state-bad and power-off-netlist-bad fail as they must.
- Peak power: every level's sign-off power counts the workload's peak phase
  (310.5 to 995.5 ns). Sign-off's power check (``--only power``) reads 83.1
  mW for wcse_slice_w and 83.2 mW for wcse_slice_s over that window, 25.2
  and 25.4 mW of it in the cells. A slice's peak for the top is 25.4 mW of
  cells and 24 mW of staging SRAMs, 49.4 mW (51.5 mW before, from the cells'
  average over a whole run). The bump current check reads 7.84 mA a VDD_SW
  bump at that power (limit 9).
- The top's SLVT share is read from its final netlist: 21.3% (4.0% at
  synthesis). The slices read 8.1% (west) and 9.2% (south).
- The scan shift simulation reads the top's final netlist: 21 chains, a
  7,778-bit pattern in 15,492 cycles, PASS (14 s); the broken-chain case
  fails.
- Clamp report on the final netlist: 913 of 12,412 bits without a discrete
  clamp (799 of slice 1's drain_data, 105 of slice 0's, 5 rf1 read-data
  ports, and four single control bits), listed.

Sign-off
--------

Whole runs of both slice views, one at a time, ``signoff run
signoff/NAME.toml -j 6 --record`` on the CI rehearsal's build::

  wcse_slice_s  SIGNOFF PASS: 27 passed; not applicable: frozen, antenna,
                rebuilt, levels, goals, faults, record (3,904 s)
                setup +2.5 ps, hold +0.3 ps (func/FF), static drop 0.255 %,
                port skew 18.3 ps, power 83.2 mW over the peak phase
  wcse_slice_w  SIGNOFF PASS: 27 passed; the same not applicable
                (4,428 s, beside the top's runs)
                setup +7.8 ps, hold +3.4 ps, static drop 0.282 %,
                port skew 14.9 ps, power 83.1 mW over the peak phase

The record check is not applicable in a run with ``--record``, which wrote
both views' figures to runs/signoff.csv. Both runs include the slice bench's
early_fill and late_fill runs in coverage and mutants.

Checks of the top, each with its own ``--out``::

  --only ir (3,684 s)
    fail drop/VDD_SW: 2.4703 % (at most 2), 17.3 mV at u_slice2
    pass drop/VDD:    1.6019 % (at most 2), 11.2 mV at output52282
    fail drop/VSS:    2.9386 % (at most 2), 20.6 mV at u_slice3
  --only slack,electrical -j 2 (5,468 s)
    fail setup/func/SS:     -32.8 ps, u_desc.next_simd_q[2] to
                            u_lookup.mask_enable_q[1]; 64 of 74,790
                            endpoints, 0.487 ns in all
    fail setup/isolated/SS: -32.8 ps, 45 of 63,232 endpoints, 0.413 ns
    pass hold in every mode and corner (worst +1.8 ps at FF)
    fail port_buffers: 4,091 ports meet logic with no buffer or pad between
    pass every slew, capacitance and fanout item in every mode
  --only levels (109 s)
    pass wcse_slice_w, wcse_slice_s: their whole runs say PASS
    fail pending/*: nothing fails under the pending row wcse_top:levels

The drop is judged with each slice drawing 49.4 mW over the peak phase, 4.1
points below the 51.5 mW of the seventh route, and VDD with the top's own
power over that window (164 mW, against the whole run's average before). The
wcse_top:levels row was removed, and the ir, slack and electrical rows now
name the failing items only (drop/VDD_SW, drop/VSS, setup/\*/SS and
port_buffers), so that any other failure of those checks would fail.

Not run on this layout: the top's routing check (started twice and stopped
to keep memory for the other runs; it passed every item on the layout of
aee45e4), drc, and the checks of a whole top run that wait behind its
timing audit (clocks, constrained, exceptions, record).
