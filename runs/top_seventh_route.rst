Seventh route: noise cures off, desc's dispatcher input moved, the top's drop studied
=====================================================================================

The sixth route left the top at -47.3 ps and TNS -4.39 ns at SS (CI rehearsal
of 3567bcc), two RTL timing fixes that routed with 53 violations in the first
rows above slice 2 (design review F29), and a static drop of 2.54% on VDD_SW
and 3.08% on VSS against the top's 2.0%. This round finds the cause of the
band's violations, lands the two RTL fixes with it, moves the one dispatcher
input whose paths were the top's worst, and studies the drop. Trials ran in
clones of the head with the slices of the CI rehearsal of 3567bcc (the slice
flow is unchanged), at 8 threads unless said, which is the count that CI uses
for the top.

Figures are the flow's own reports (SS setup, TNS, then hold at SS and FF),
"CTS" the tree stage after its repair, "route" the routing stage after its
repair on extracted wires, "final" the finish stage after the ECO stage.

Trials
------

::

  trial  change (each on the one before unless said)         CTS            route          final
  A      RTL fixes of the sixth route; finishing step        -59.2 / -6.27  53 violations, stopped
  B      A + repairs' noise cures off                       -94.7 / -8.93  -55.1 / -8.71  -57.1 / -5.45, hold -20.4 / -12.2
  C      B + M7 slice grid every 4 um, bump map (drop)      -100.6 / -31.2 -82.0 / -94.7  -82.7 / -27.0, hold +7.0 / +1.0
  D      B + scan input in useful skew's hold test          -52.8 / -36.9  stopped after the repair on global routes (-104.6 / -161.7)
         + desc's candidate registers held by disp pins
  E      D + C's grid and bump map                          -98.7 / -120   stopped at global route (-236.7 / -395.8 before its repair)
  F      D + tree builder allowed to copy clock gates       as D (no gate copied), stopped
  G      B's routed layout, ECO with D's hold test                         -51.0 / -10.99, hold +9.9 / +6.1
  G2     B's routed layout, ECO padding the scan inputs                    -57.1 / -5.61, hold -9.1 / -9.5
  H      B + D's hold test + disp_req_wave pins moved       -70.9 / -6.55  -52.5 / -9.54  -48.9 / -5.74, hold +9.6 / +4.4

H is what lands (the three commits after dd7a549, and aee45e4 below); its
CI rehearsal follows.

The band above slice 2 (F29)
----------------------------

Trial A repeated trial 9 of the sixth route exactly (tree stage -59.2 ps),
and detailed routing again ended with 53 violations in x = 342 to 376 um,
y = 166.8 to 179.2 um (19 shorts, 23 end-of-line keep-outs, 6 end-of-line
spacings, 3 cut and 2 metal spacings, on M2 to M7). The router's finishing
step, now run after every detailed route that leaves violations, mended 2 of
them, and extraction refused the layout (RCX-0577). The first 13 um above
slice 2's pins held, in 38 um of its width, 1,305 cells (1,282 buffers,
10.2 pins per um2) against 887 on the CI rehearsal of 3567bcc.

The routing stage's repair on global routes of the CI rehearsal of 3567bcc
reads::

  RSZ-9972 Found 22038 net(s) into or over blocks that need sharper edges.
  RSZ-0038 Inserted 28117 buffers in 25941 nets.

These are the repairs' cures against switching neighbours, which no limit of
the specification or of sign-off asks for (sign-off's timing script reads
the extracted SPEF alone, with no crosstalk analysis). Trial B set them off at placement (kept in the database for the
later stages): that repair put 814 buffers, the band's congestion at
placement fell from 11,213 to 3,795 gcell edges over capacity, and detailed
routing ended with no violation, with the same RTL as trial A. Every later
trial that reached detailed routing routed clean. Trial H's final layout has
162,805 cells (53,434 buffers) in 23,566 um2 against 178,107 (89,454) in
24,816 um2 on the CI rehearsal of 3567bcc. F29 is closed by it.

Scan inputs and useful skew
---------------------------

Trial B's ECO stage moved W data registers behind delay buffers, whose scan
inputs then missed hold (-20.4 ps at SS, -12.2 ps at FF), and the hold repair
on the extracted wires took both its rounds back for the setup total they
cost, so the layout ended with those misses. With the scan input among the
inputs that must keep the hold margin (trial G, the same routed layout) hold
ended at +9.9 ps and +6.1 ps, for fewer skewed registers (32 against 83) and
a larger TNS (-10.99 ns). Padding each such scan input with a delay cell
instead (G2, 204 pads) kept the skew but left the hold repair's other misses
(-9.1 ps, -9.5 ps), and was not kept. The flow now has a hold check in CI
(scripts/check_hold.py, commit dd7a549).

Scan control slews on the extracted wires
-----------------------------------------

Trial H's final report with the scan ports free read 434.7 ps at SS (limit
320) at the far end of a scan-enable net of nine pins over 100 um: the ECO
stage's scan step had sized its BUFx2 to a BUFx3 on the routing stage's wires,
where the net read under 290 ps (335.1 ps with the BUFx2), and the net came
out longer when routed again (34.3 fF of wire against 27.1). The ECO stage
now sizes the trees again on its extracted wires and routes the sized cells'
nets again, in up to two passes (commit aee45e4). Run on trial H's routed layout::

  SCAN SLEW: 18 drivers sized up, 0 still over 290 ps; worst scan-enable pin 286.6 ps
  SCAN SLEW EXTRACTED 1: 2 drivers sized up, 1 still over 290 ps; worst scan-enable pin 336.7 ps
  SCAN SLEW EXTRACTED 2: 0 drivers sized up, 0 still over 290 ps; worst scan-enable pin 286.6 ps
  final: setup -48.9 ps, TNS -5.75 ns, hold +9.6 ps at SS and +4.4 ps at FF
  scan ports free: worst slew 309.9 ps at SS (wire209946/Y), 266.8 ps at FF

The worst slew in functional mode is the same 309.9 ps, a repeater's output
on a long wire; on the CI rehearsal of 3567bcc, with the noise cures, it was
219.3 ps. The limit holds with 10 ps to spare, and sign-off's electrical
check on the CI rehearsal of aee45e4 passed every slew item (below).

desc's dispatcher input
-----------------------

In every routed trial the worst paths ran from disp_req_wave, on the middle
of the notch's west-facing edge at (324.7, 424) um, to desc's candidate
registers in the band at (388 to 441, 287 to 305) um: about 240 um of wire
and buffers ahead of an eight-way read and its select fanout of 32
(-47.3 ps on the CI rehearsal of 3567bcc, -51.0 ps in G, with the RTL fix
in). Holding those registers at the pins (D) only moved the miss to the wave
state table behind them (-45.3 ps into u_desc.wave_state_q at the tree stage).
Trial H puts the six disp_req_wave pins on the notch's south-facing edge
between the clock pins and ``csr_``, over the band; the rest of ``disp_``
stays on the west-facing edge beside lookup, whose port paths have little slack (lane
mask +0.1 ps, pc -6.4 ps in G). desc's paths from disp_req_wave then end at
-24.7 to -29.8 ps.

Trial H's worst ends (final)::

  u_merge.reserved_q      5 ends  -48.9 ps   from l2_wready
  u_merge.fifo_count_q    4 ends  -44.0 ps
  u_merge.fifo_read_q     4 ends  -43.6 ps   from l2_wready
  u_merge.wdata_q       238 ends  -39.5 ps   from l2_wready
  u_merge.pair_data_q    26 ends  -31.8 ps
  u_desc.next_*          56 ends  -24.7 to -29.8 ps
  u_lookup.mask_enable_q  2 ends  -25.1 ps
  lookup's skid gate ENA          -21.9 ps   from disp_req_valid

The l2_wready path: the input delay counts from the reference register at
618.0 ps (late), and the capturing register is clocked at 522.7 ps (early),
95 ps before it: 38 ps of that is the register's own place in the tree,
57 ps the 5% derates on both sides. The port's 330 ps leaves 291 ps; the
path takes 244 ps through two hold buffers, the port buffer and a fanout
tree of six inverters.

make flat-timing on trial H's build (after the scan sizing above): setup
-48.4 ps at SS in functional and isolated mode, hold +7.8 ps at SS and
+5.9 ps at FF in both, shift passes (+143.0 ps and +373.8 ps); levels' clock
offset 14.4 ps at SS and 11.5 ps at FF (functional), 13.8 ps and 11.8 ps
(isolated), against 30. Before it, the same figures but -51.0 ps at SS.

The tree's latency
------------------

The top's clock tree came out with latencies of 485 to 512 ps (B), 551 to
586 ps (H), 578 to 614 ps (D), 597 to 623 ps (C) and 619 to 652 ps (E), 17 to
19 levels, on placements whose registers span the same box (B and C: x 56 to
719 um and y 97 to 522 um between their 1st and 99th percentiles). The
ports' budgets count from the mean arrival, so every port path pays 5% of
both latencies, and the TNS of the trials follows the latency more than the
change tried. Allowing the tree
builder to copy clock gates (F) copied none. This is listed as design review
F30.

The top's static drop
---------------------

Sign-off's drop check on the top (signoff --only ir, trial 5 of the fourth
route) read 2.54% on VDD_SW and 3.08% on VSS. Its IR script, run again by
hand on floorplan databases of the same netlist with only the four slices
drawing current (so the standard cells draw none; the script's own figures,
not sign-off verdicts)::

  grid and bump map                                   VDD_SW   VSS
  as built (M7 over slices every 12 um a net)          2.54%   3.04%
  as built, extra VDD_SW sites farthest from centre    2.76%   2.48%
  M7 over slices every 6 um                            1.98%   2.55%
  M7 every 6 um, extra sites farthest                  2.20%   2.02%
  M7 every 4 um                                        1.51%   2.53%
  M7 every 4 um, extra sites farthest                  1.71%   2.02%
    and M7 resistance halved                           1.60%   1.91%
    and M8 resistance halved                           1.20%   1.56%
    and M9 resistance halved                           1.55%   1.85%
  M7 every 6 um, slices' M6 pins nearly lossless       0.20%   0.31%

The solver takes each slice's 73.6 mA at one point of each of its M6 pin
straps, the one nearest the slice's centre, so the current enters along the
slice's centre line and spreads from there through the slice's own pins and
the top's M7, M8 and M9 to bumps 15 to 35 um away. With the pins lossless
the whole net drops 0.20% and 0.31%: nearly all of the judged drop lies in
that spreading from the centre line. Trials C and E carried the 4 um M7 grid
with the far-site bump map; both came out far worse in timing than their
pairs without it (C: TNS -94.7 ns on the routed layout against B's -8.71;
E: -395.8 ns on global routes against D's -277.8), with the tree's latency
among the highest of the round, so the grid change was not kept. A slice
grid with its own 2 um M8 straps for VSS and VDD_SW took VSS to 1.63%, but
cut the top's M8 straps over the slices, left VDD_SW over slices 2 and 3
unconnected (PSM-0069) and raised the flow's VSS estimate in the strip under
slice 3 to 3.72%, so it was not kept either. The drop stays open
(signoff/pending, wcse_top:ir).

CI rehearsal
------------

``.ci/run`` in a clean clone of aee45e4 with an empty HOME passed in 60:08
(CI EXIT 0). It repeated trial H exactly (the tree stage, the repair on
global routes and the final report match figure for figure)::

  final: setup -48.9 ps at SS, TNS -5.75 ns; hold +9.6 ps at SS, +4.4 ps
  at FF; 0 faults in the final checks
  flow_hold_wcse_top: hold fast +4.4 ps, slow +9.6 ps (met)
  floorplan check of the top: 43 passed, 0 failed (disp_req_wave on the
  notch's south-facing edge, the rest of disp_ on the west-facing edge)
  clamp report: 1,254 of 12,412 bits without a discrete clamp (listed)
  bump current: 8.17 mA per VDD_SW bump (limit 9)

Sign-off
--------

``signoff run signoff/wcse_top.toml --only electrical`` on the CI rehearsal
of 3567bcc, the layout of the sixth route, was run again with signoff 1.6d
to try its 'tool:' row: 18 of 19 items passed in 5,399 s and port_buffers
alone failed, on the 3,943 register-file read-data ports that meet their
isolation clamps first (design review F26), as before. The row stays.

``signoff run signoff/wcse_top.toml --only routing -j 2`` on trial H's final
layout (after aee45e4's ECO stage; the CI rehearsal of aee45e4 repeated it
figure for figure), 4,645 s::

  pass  inside      0 signal nets have a wire or pin wholly outside the die
  pass  opens       0 of 178823 signal nets open
  pass  rules       0 violations
  pass  shorts      0 shorts
  pass  top_layer   0 nets above M7
  pass  top_supply_layer  0 nets above M9
  fail  pending/*   nothing fails under the pending row wcse_top:routing: remove the row
  note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  wire length 4,000,507 um, 2,283,902 vias, router violations 0

The check passed every item of its own, so wcse_top:routing is removed from
signoff/pending. It had not been judged before: the whole run on the CI
build of 0289de1 was stopped ahead of it.

``signoff run signoff/wcse_top.toml --only ir -j 4`` on the CI rehearsal of
aee45e4, 3,138 s::

  pass  drop/VDD     1.51 %
  fail  drop/VDD_SW  2.54 % (at most 2), 17.8 mV at u_slice2 (297.225, 86.277)
  fail  drop/VSS     3.081 % (at most 2), 21.6 mV at u_slice3 (530.073, 85.893)

Both misses are listed (wcse_top:ir) and read as on trial 5 of the fourth
route: the grid and bumps are unchanged, and the slices' current dominates.

``signoff run signoff/wcse_top.toml --only electrical -j 3`` on the CI
rehearsal of aee45e4, 5,340 s: 18 of 19 items passed, every slew,
capacitance and fanout item in every mode at every corner, so the worst
functional slew of 309.9 ps in the flow's report stays under the limit in
sign-off too. port_buffers failed on 4,077 ports (3,943 on the CI rehearsal
of 3567bcc): the register-file read-data ports that meet their isolation
clamps first (F26, the 'tool:' row); hold repair now leaves buffers ahead of
the clamps at 19 of the 4,096 ports, against 153 before, so more of them
meet the clamp first.

Not kept
--------

- Finishing step alone for the band (A): 51 of 53 violations left.
- The 4 um M7 slice grid and the far-site bump map (C, E), the M8 slice grid.
- desc's candidate registers held at the disp pins (D).
- Copies of clock gates in the tree (F): none made.
- Scan-input pads after useful skew (G2).
- Trial H's first ECO stage, before the scan sizing on extracted wires (the
  434.7 ps above).
- Trial I, the ECO stage on the CI rehearsal's routed layout with the scan
  input left out of useful skew's hold test and padded afterwards instead
  (merge's reserved and FIFO count registers, at -48.9 ps, had scan inputs
  with 15 to 25 ps of hold slack): the first round moved 43 registers and
  took the TNS to -2.4 ns but the worst slack to -56.1 ps, and was taken
  back, so the stage ended with no register moved.

Weaknesses left
---------------

- Useful skew tests a move's hold cost with the delay buffer's FF delay
  only, while the buffer delays more at SS; G2 ended with SS hold misses at
  W data registers' D inputs (-9.1 ps), which may come from this (not
  traced).
- The ECO stage mends hold with a repair that takes its rounds back when they
  cost setup, so a hold miss can stay in the final layout (B); CI now fails
  on it (scripts/check_hold.py).
- No CI check reads the scan-free slews of the flow's final report; sign-off's
  electrical check judges them.

The trials' logs are not kept in the repository. Each trial was
``make THREADS=8 final-wcse_top`` in a clone of the head with its change
applied and the slices of the CI rehearsal of 3567bcc copied in; G, G2 and
H's second ECO ran the ECO and finish stages alone on a trial's routed
database; the drop study ran sign-off's generated IR script by hand.
