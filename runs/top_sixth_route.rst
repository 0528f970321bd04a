Sixth route: scan control slews, two RTL timing fixes and discrete clamps
=========================================================================

The fifth route left the top at -45.8 ps and TNS -4.63 ns at SS (trial 8),
with 163 scan-enable pins over the slew limit in sign-off (design review
F25) and 1,260 bits of the final netlist without a discrete clamp (F27).
This round adds a scan-control step to the ECO stage, which lands, and tries
two RTL changes for the worst ends and three ways of keeping the clamps
discrete, none of which lands. Trials ran in clones with the slices of the
CI build of 3b69115 (the slice flow is unchanged); "8 threads" is the count
that CI uses for the top, at which the flow repeats exactly.

Scan control slews in the ECO stage (kept)
------------------------------------------

The functional constraints hold scan_en and scan_mode at 0, so the timer
gives their buffer trees no slews and no repair sees them. A session on the
final layout of the CI rehearsal of 3b69115 (trial 8) with both ports free
found 368 pins over 290 ps at SS, all on 13 nets, each driven by a BUFx2 with
18 to 38 loads (worst 373.8 ps, limit 320)::

  rebuffer1071/Y  BUFx2_ASAP7_75t_R  30 loads  373.8 ps
  rebuffer369/Y   BUFx2_ASAP7_75t_R  38 loads  359.6 ps (input slew 212.0)
  rebuffer368/Y   BUFx2_ASAP7_75t_R  29 loads  347.7 ps
  ... 10 more, 293.1 to 340.6 ps

The ECO stage now lifts the case analysis of both ports, sizes up one step
each buffer or inverter of the two trees that drives a pin over 290 ps (in
up to four rounds, each kind on its own ladder), sets the constants back,
legalizes the sized cells with the rest held, and routes their nets again.
Run as the ECO stage on the routed database of trial 8 (8 threads)::

  SCAN SLEW round 1: 13 drivers over 290 ps, 13 sized up
  SCAN SLEW round 2: 0 drivers over 290 ps, 0 sized up
  ECO routed and hold mended: setup -47.0 ps at SS, TNS -4.28 ns,
  hold +6.5 ps at SS and +6.1 ps at FF, 0 router violations
  a session on its database with the ports free: 0 input pins over 290 ps

The rest of the stage came out as in trial 8 (340 hold buffers off, 108
skew buffers on 86 leaf nets). The CI rehearsal of this flow is below.

RTL: fill credits and desc's candidates (not kept)
--------------------------------------------------

Two changes for the worst ends of trial 8, both in the top only:

- fill takes each slice's fill_credit pulse into a flop, cleared with its
  counter, before the counter's adder (u_slice1/fill_credit to
  u_fill.credit_q[14], -36.6 ps); a credit is spent one cycle later, which
  128 credits per slice absorb;
- desc reads each group's head candidate both for the port's wave and for
  the skid register's, and the skid flag picks between them at the flop, so
  that disp_req_wave no longer crosses the skid multiplexer and its
  buffers before the read (disp_req_wave to u_desc.next_state_q, -45.8 ps;
  the paths behind next_simd_q had -13.5 ps of their own).

The bench passed (14 of 14 items), and coverage and mutants passed (three
top survivors, as in F19). Trial 9, the whole top flow with both changes
and the scan step (8 threads): the tree stage read -59.2 ps against -83.7
in trial 8, but detailed routing ended with 53 violations (19 shorts, 23
end-of-line keep-outs) in x = 340 to 376 um, y = 166 to 180 um, the first
rows above slice 2's top-side pins, and extraction refused the layout
(RCX-0577, 38 faults). That spot held 900 repair buffers
after the tree stage against 520 in trial 8; 652 of them drive pins of
slices 2 and 3, whose buses run along the band's lower edge there. Trial 7
of the fifth route failed in the same band. The changes were taken back;
they stay as candidates once that band routes with room to spare
(design review F29).

A trial of the routing stage on trial 9's tree that kept half of the
horizontal tracks free in a 10 um strip along each slice's band-side edge
(set_global_routing_region_adjustment on M2, M4 and M6) made detailed
routing worse (4,366 violations after four rounds against 1,099) and was
stopped.

Discrete clamps (not kept)
--------------------------

Three ways of keeping every slice output and register-file read-data bit
on a clamp of its own (F27), each stopped at the stage named:

- Trial 10 (trial 9's placement, 7 threads): the clamp cells and the
  read-data port nets set dont-touch after the port buffers. 35 slice
  outputs already met a buffer ahead of the clamp, put there by
  timing-driven placement. The repairs do not buffer a net whose driver is
  dont-touch, so neither the clamps' outputs nor their hold could be
  mended: hold -55.0 ps at SS and -73.6 ps at FF on global routes, setup
  -140.1 ps after detailed routing. Stopped.
- Trial 11 (8 threads after a first start at 7): as trial 10 with the slice
  output nets also dont-touch after global placement: 13 buffers ahead of
  clamps, and the same hold misses (-51.2 ps at SS on global routes).
  Stopped.
- Trials 12 and 13 (8 threads, with and without the RTL changes): the slice
  output nets dont-touch before global placement, the read-data port nets
  from the port buffers on, the clamp cells free. No cell stood ahead of a
  clamp (12,412 clamps first), but half the clamps stood 20 to 50 um or more
  from their slice pins (as in trial 8's placement: slice 0 has 1,013 of
  2,079 clamps 50 um or more away), so those wires went unbuffered: in
  trial 13 the repair on global routes reported 9,615 pins with edges over
  113 ps (worst a clamp input, u_clamp0_drain_data/_0032_/B, 231.5 ps), and
  setup read -132.1 ps (trial 12) and -377.7 ps (trial 13) after it.
  Stopped; trial 12's detailed routing also stood at 5,983 violations.
- Trial 14: each clamp placed at its slice pin or read-data port and held
  through global placement, each clamp-enable copy at the mean of its
  clamps. The enable copies drive some 240 clamps each along a slice edge,
  and placement read -1,181 ps (an enable copy to a merge register through
  the clamps of slice 2's drain_data); -1,443 ps before the copies were
  placed. Every slice output and read-data bit met its clamp first
  (12,412), but the tree stage read -216.1 ps and TNS -730 ns after its
  repair (trial 8: -83.7 ps, -7.9 ns). Stopped.

What this leaves for F27: the clamps must sit at the pins, and the
clamp-enable fanout then has to be built as a tree along each edge (or
the enable copies made finer in the RTL) before placement is judged.

CI rehearsal
------------

``.ci/run`` in a clean clone of 3567bcc (the scan step alone on the flow of
trial 8) with an empty HOME. The top's placement, tree and routing came out
as trial 8's, and the ECO stage as above::

  ECO: 340 hold buffers taken off; 108 delay buffers on 86 leaf nets
  SCAN SLEW: 13 drivers sized up, 0 still over 290 ps
  final: setup -47.3 ps at SS, TNS -4.39 ns; hold +7.0 ps at SS, +6.1 ps
  at FF; 0 faults in the final checks (placement, router DRC, antennas,
  wiring, three grids)
  scan control ports free: worst slew 280.4 ps at SS (load_slew172582/A),
  165.4 ps at FF (u_merge.chain_data_q[378]/SE), limit 320; trial 8 had
  373.8 ps
  make flat-timing on that build: setup -46.9 ps at SS in functional and
  isolated mode, hold +7.8 ps at SS and +0.2 ps at FF, shift passes; the
  levels' clock offset 5.2 ps at SS and 14.7 ps at FF (functional), 6.5 and
  15.2 ps (isolated), against 30

Sign-off on the CI rehearsal of 3567bcc
---------------------------------------

``signoff run signoff/wcse_top.toml --only
electrical,drc,ir,macros,routing,levels,antenna -j 8`` on that build::

  N/A   antenna   the kit has no antenna rules
  drc   every item passed (818 of 4,088 windows drawn, 5,272 s); it failed
        only on its stale open item, which is removed: the M8 strips of
        F28 are gone
  electrical  18 of 19 items passed (7,320 s): every slew, capacitance
        and fanout item in every mode; fail port_buffers: the 3,943
        register-file read-data ports that meet their clamps first (F26),
        now a 'tool:' row of its own

The run was stopped at 07:06, in its IR solves, when the session ended;
ir, macros, routing and levels were not reported on this build. An earlier
``--only macros,routing,ir,drc,levels,antenna`` run on the CI rehearsal of
3b69115 (trial 8: the same floorplan, macros and grid; the head's ECO
changes standard cells only) passed every macros item (19 of 20, 3,087 s)
and failed only on the stale open item, which is removed; that run was
stopped when the trials needed its memory, before its other checks
reported.

