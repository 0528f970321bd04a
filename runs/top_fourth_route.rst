Fourth route: an ECO stage on the routed top, and the top's static drop
=======================================================================

The third route left the top at -54.2 ps and TNS -86.1 ns at SS after
routing (CI build of a6da38d), with the levels' clock offset at 33.0 ps in
flat timing against 30 (R10) and a static drop of 3.51% on VDD, 3.31% on
VDD_SW and 4.29% on VSS against the top's 2.0% (design review F21). This
round adds a scripted ECO stage on the routed top (flow/top/eco.tcl, between
routing and the finish) and changes the bump map and the M8 and M9 grid.
Trials ran in clones of the flow with eight threads for the top; the slices
were those of the CI build of a6da38d, which the CI build of 18fea2b
reproduced exactly.

Hold buffers on late paths
--------------------------

The worst group of the third route, the 911 L2 read-data registers, missed
setup by 54.2 ps behind 11 hold buffers, with 46.2 ps of hold slack left at
FF::

  u_fill.r_data_q[49] at SS: input external delay 330.0 ps, input buffer
  42.1 ps, eleven hold buffers 245 ps, capture clock 552.8 ps (early, 5%
  OCV), reference clock 622.8 ps (late), slack -54.2 ps
  the same path at FF: hold slack +46.2 ps

The routing stage's repair on extracted wires inserted about 10,700 hold
buffers over its rounds (36,656 hold cells in the routed top), and the cells
sized for setup after them left much of the padding in hand. ``repair_timing -setup -sequence unbuffer`` on the routed database took
none of them off. The ECO stage does it by script: in rounds, it takes off
each hold buffer that drives one pin, lies on a path that misses setup at SS,
and leaves every path through it 10 ps of hold over the 8 ps uncertainty
(its own early delay read from the arrivals at its pins). One buffer of a
run of hold buffers goes in a round. A round that worsens the worst setup
slack by over 2 ps or gains no total slack is taken back (``begin_trial``,
``end_trial -undo``). The joined nets are routed again from their drivers,
and ends that then miss hold are padded (``repair_routed_timing``, hold
margin 6 ps, missed ends only).

=================================================  ========  =========  ========
ECO on the routed top of the CI build of a6da38d   WNS (ps)  TNS (ns)   Hold FF
=================================================  ========  =========  ========
routed, before the ECO                             -54.2     -86.1      +6.1
any hold buffer, 16 rounds                         -175.5    -66.4      -7.3
buffers that drive one pin, 16 rounds              -53.8     -52.3      -7.3
the same with rounds taken back, hold mended       -51.3     -48.4      +6.1
and the slice clock balance below                  -53.1     -41.6      +6.1
=================================================  ========  =========  ========

The first row shows why only buffers that drive one pin qualify: taking off
buffers at the roots of fanout trees (l2_wready to 1,000 registers) made the
port drive the tree (-175.5 ps). The fourth row is commit 57bffc1, and the
CI build of 18fea2b repeated it exactly: 1,851 buffers off in four rounds
(the fifth taken back), 1,208 nets routed again, no router violation, two
minutes at eight threads.

What the ECO cannot reach: l2_wready to merge's W data registers (-46.0 ps,
963 ends; the hold cells there drive the fanout tree), the L2 read data
whose hold slack is used up (-45.4 ps, 551 ends), and ``disp_req_wave`` to
desc's wave-table reads (-53.1 ps, 88 ends, no hold cells: eleven stages over
170 um from the pin).

Slice clock balance on extracted wires
--------------------------------------

The tree stage balances each slice's branch (a chain of BUFx16f from the
clock port) on placement estimates. On the extracted wires of the CI build
of a6da38d the offsets were larger, and flat timing added about 4.5 ps::

  slice                        0       1       2       3
  at the tree (estimate, SS)   -3.8    -9.5    -5.7    -5.4 ps
  extracted, top's timing      +4.8   +14.1   +25.7   +28.4 ps
  flat timing                  +8.9   +18.5   +29.8   +33.0 ps

The ECO stage now measures them again on the extracted wires, and while
their middle lies more than half a delay buffer after the top's mean, it
puts a BUFx4f ahead of the top's own tree (placed with every other cell
held, the clock port's net routed again). On the same routed top one buffer
moved the top's mean from 579.0 to 593.0 ps and the offsets to -11.3 to
+12.7 ps at SS and -15.8 to +2.2 ps at FF. Slice-to-top paths gained
(fill credits from -51.3 to -35.3 ps), top-to-slice paths lost (slice 2's
command inputs from -27.5 to -43.8 ps).

Two tries were not kept: ``repair_clock_tree -judge_by total_slack`` on the
routed top (TNS -48.4 to -46.6 ns, hold 6.1 to 4.4 ps, skew unchanged), and
the ``disp_`` pins ordered from the band up by where their logic lies
(control and wave first): its placement was worse after the tree (-135.6
against -86.7 ps) and detailed routing did not converge (1,500 to 1,700
violations at the twentieth iteration, 30 minutes); it was stopped.

The top's static drop
---------------------

Sign-off's IR check (``--only ir`` on trial 4 of the third route) was
studied with its own scripts, run again by hand with one layer's resistance
changed at a time, on the same database and sources (the figures below are
those scripts' own reports, not sign-off verdicts)::

  net      as judged   M8, M9 halved   M6 halved   M6 near zero
  VDD      24.6 mV     16.2 mV         n.a.        n.a.
  VDD_SW   23.2 mV     18.1 mV         16.4 mV     3.78 mV
  VSS      30.0 mV     21.2 mV         n.a.        n.a.

VDD_SW has no M6 of the top's own: its M6 is the slices' supply pins. The
solver takes each slice's current at one point of each pin strap, that
nearest the slice's centre, so the whole current of a slice (73.6 mA) runs
along its M6 pin straps to that point; the last 3.9 um of each strap into
slice 3's centre carried about 2 mA. With the slices' M6 made almost
lossless the drop on VDD_SW falls from 23.2 to 3.78 mV (0.54%), so about
five sixths of the judged VDD_SW drop lies in the slices' own pin straps,
which the slice's own run judges as fed everywhere. This is how sign-off
models a hardened block; it stays a plain miss here, not a tool item, since
the top's VDD and VSS miss on their own as well.

The VDD drop peaked at the lookup tag SRAM by the notch (300.6, 420.3 um),
which had bumps on its west side only: the bump column beside the notch stood
0.12 um outside the outline. With two VDD bumps added there in the same
scripts, VDD fell from 24.6 to 17.1 mV (3.51% to 2.44%).

Two changes follow (trial 5 below):

- The bump map (scripts/bump_map.py) takes, along each axis, among the grid
  offsets that give every slice its 4 x 4 sites and keep at least half the
  room of the roomiest one, the offset that puts the most pads on the
  outline: x 14.9 um in place of 17.2, which takes in the column beside the
  notch (four bumps) and one along the east edge (seven), 129 bumps in all
  against 118. The outline is unchanged. A first try moved the notch edge
  0.65 um east instead, which would have changed the outline declared at
  RTL freeze; it was not kept.
- M8 and M9 carry each net every 8 um in place of 12 (straps 1.6 um wide,
  1.07 um apart): 1.5 times the conductance, and the 16 um pads cover two
  straps of their net. The flow's own placement-stage drop estimate went
  from 2.96% to 1.24% on VDD and from 2.56% to 1.12% on VSS.

Trial 5: the flow of 049ebd1
----------------------------

The whole top flow with the ECO stage (hold buffers and slice clock
balance), the new bump map and the 8 um strap pitch, on the slices of the
CI build of a6da38d::

  placement (flow's estimate)  -312.6 ps; drop 1.24% VDD, 1.12% VSS
                               (-337.0 ps, 2.96% and 2.56% before)
  after the tree               -74.7 ps, TNS -6.4 ns     (CI 18fea2b: -86.7, -44.7)
  routed, repaired             -109.7 ps, TNS -79.4 ns   (CI 18fea2b: -51.3, -76.8)
  ECO: slice offsets           +11.2 +20.4 +28.6 +13.0 ps, one delay buffer,
                               then -4.9 +4.3 +12.5 -3.1 ps at SS
  ECO: hold buffers            490 off in four rounds (the fifth taken back)
  final                        -94.5 ps, TNS -28.6 ns at SS, hold +6.1 ps at FF,
                               no router violation, no grid fault

  sign-off --only ir:  VDD     1.53 %  10.7 mV   PASS (2.0)
                       VDD_SW  2.54 %  17.8 mV at u_slice2
                       VSS     3.08 %  21.6 mV at u_slice3

  make flat-timing     func and isolated, SS: setup -94.0 ps, hold +7.8 ps,
  (script of 049ebd1): levels' offset 16.5 ps; FF: setup +90.5 ps, hold
                       +0.8 ps, offset 17.2 ps; shift passes setup and hold
                       (that script read no SLVT sequential library; with
                       it, -593.3 ps at SS, see the last section)

The bump pins and the grid were the only inputs of placement that changed
(the bump points are block terminals from the start of placement), and the
placement moved; the top's worst paths moved with it, to the band between slices and the band logic: fill credits from slice 1
to the credit counters (-94.5 ps: the clamp, four BUFx12f over 200 um, then
an adder of seven levels), the pair command registers to slice 3 (-84.7 ps),
merge's chain and pair data registers from slice 1 (-81.3 ps; a chain of
BUFx2 repeaters from the slew repair). ``repair_routed_timing -skip_hold`` on
the ECO's database gained nothing. Total negative slack fell by 41% against
the CI build of 18fea2b; the worst slack grew by 43 ps. Registering each
slice's fill credit at the slice before the counters would take the credit
path out, at one cycle of credit return; that RTL change was not made here.

The CI build of 049ebd1 repeated trial 5 exactly (the same slice clock
offsets, the same 490 buffers off, -94.5 ps and TNS -28.6 ns).

Whole sign-off runs of the slices
---------------------------------

Both views of the slice flow of 8bc7d45 (the flow of 049ebd1 builds the same
views), one run at a time, ``signoff run signoff/NAME.toml -j 6``::

  wcse_slice_s  SIGNOFF PASS: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, goals, faults (69 minutes)
                setup +1.3 ps, hold +4.0 ps, static drop 0.275 %,
                port skew 20.1 ps, power 76.1 mW
  wcse_slice_w  SIGNOFF FAIL: 27 passed; failed: record (102 minutes,
                beside other runs)
                fail wire_length_um: 1.1616e+06, recorded as 1.0872e+06
                setup +6.4 ps, hold +3.3 ps, static drop 0.285 %,
                port skew 23.2 ps, power 85.5 mW

The west view's record rows dated from the flow of cb38a04;
scripts/record_signoff.py now writes a level's rows from a whole run's
report, and runs/signoff.csv holds both views' figures from these runs (the
south view's were unchanged).

A blind spot in the flow's timing
---------------------------------

A partial sign-off run of the top on trial 5 (``--only
macros,routing,power,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``,
stopped before its audits ended) passed power and sdc, and its functional
timing at SS read setup -566.7 ps, against the flow's -94.5 ps::

  -566.7 ps  u_clk_reset.rst_n (DFFASRHQNx1_ASAP7_75t_SL) -> u_fill.r_valid_q
  -545.8 ps  u_clk_reset.rst_n -> u_lookup.entry_valid_q[211]
  -160.0 ps  u_clk_reset.rst_n -> g_slice_reset[1].u_hold.rst_n
  max slew at SS: 135 pins over their limit, the worst u_merge.wdata_q[902]/SE
  (348.7 ps against 320)

The flow's placement stage reads the sequential libraries of all three
threshold voltages, but its corners from the tree on (flow/top/corners.tcl)
and the flat timing script read LVT and RVT only. Placement repair swapped
39 non-scan flops to SLVT (two DFFASRHQNx1 reset synchronizers and 37
DFFHQNx1 and DFFHQNx2); from the tree on the flow has no timing arcs for
them, and laypnr reports their outputs with infinite slack. The slices have
no SLVT sequential cell. With every sequential library read, ``make
flat-timing`` on the CI build of 049ebd1 gives::

  func      SS: setup -593.3 ps, hold -1.7 ps     FF: setup -69.6 ps, hold -10.2 ps
  isolated  SS: setup -593.3 ps, hold +7.8 ps     FF: setup +33.1 ps, hold +1.6 ps
  shift     SS: setup +120.7 ps, hold +7.8 ps     FF: setup +386.3 ps, hold +1.6 ps
  levels' clock offset 16.5 ps at SS, 17.2 ps at FF (limit 30)

The flat timing script now reads every sequential library, and so do the
flow's corners (34a69cd).

Trial 6: the flow of 34a69cd
----------------------------

On the placement of the CI build of 049ebd1 (rebuilt from its floorplan in
the trial's clone, with the same placement-stage slack of -312.60 ps), from
the tree on with every sequential library::

  after the tree        -83.7 ps, TNS -7.9 ns (-74.7 ps, -6.4 ns untimed)
  routed, repaired      -86.2 ps, TNS -16.6 ns
  ECO: slice offsets    +24.4 +33.2 +29.3 +27.0 ps, two delay buffers,
                        then -7.4 +1.2 -2.7 -4.9 ps at SS
  ECO: hold buffers     340 off in four rounds
  final                 -55.5 ps, TNS -6.5 ns at SS, hold +6.1 ps at FF,
                        no router violation, no grid fault
  make flat-timing      func SS: setup -55.0 ps, hold +7.8 ps; FF: setup
                        +99.3 ps, hold +2.0 ps; isolated SS -47.6 ps; shift
                        passes; levels' offset 5.6 ps at SS, 14.9 ps at FF

On its netlist the top's equivalence (25 s), the scan shift through all 21
chains, the power-off netlist simulation and the final, slack and project
checks pass. The CI build of 0289de1 (34a69cd and a refactor of the ECO
script) repeated trial 6 exactly: two delay buffers, 340 hold buffers off,
-55.5 ps and TNS -6.5 ns, hold +6.1 ps at FF.
