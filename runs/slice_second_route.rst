Slice: second route, on the frozen RTL
======================================

Both views were taken from synthesis to GDS and views again on the RTL of
the freeze (the last slice RTL change is 28de141; later commits change only
checks that synthesis does not read), with the slice flow of d432146: the M6
tracks on the offset of M4, and M5 straps at 2.7 um. Commands:
``make THREADS=4 final-wcse_slice_w views-wcse_slice_w`` and the same for
``wcse_slice_s``, side by side, about 8 minutes each.

What changed since the first route
----------------------------------

- RTL: the stage write-data select, the lane map and the sequencer's window
  pick were split over more stages (0a1dcb6), and the lane total got a reset
  (28de141). The flow's final setup slack went from -83 ps to within 7 ps.
- Grid: the first sign-off run of the south view (on the RTL of 28de141, M5
  straps at 5.4 um) measured a static drop of 1.01% on VDD and 0.96% on VSS,
  at a clock buffer, against the slice's 0.4%. With M5 straps at 2.7 um a
  trial build of the west view gave 0.30% at 84.6 mW (``signoff run
  ... --only power,ir``).
- Tracks: M6 tracks on the 12 nm offset of M4, so that the mirrored copy at
  the top has every pin on track (see top_first_route.rst).

Results
-------

=====================================  ===============  ===============
Flow, final (extracted, flow SDC)      wcse_slice_w     wcse_slice_s
=====================================  ===============  ===============
setup at SS                            +0.9 ps          -6.4 ps
hold at FF                             +6.1 ps          +6.2 ps
cell area, utilization                 24,953 um2, 70%  25,100 um2, 70%
global route overflow                  1 gcell edge     1 gcell edge
router DRC, antennas, wiring, grid     0                0
clock latency at SS (view)             256 to 367 ps    249 to 359 ps
mean clock arrival SS, TT, FF (view)   295, 222, 182    304, 230, 190
register clock-pin slew, typical       46.3 ps          45.7 ps
=====================================  ===============  ===============

The flow's slack comes from the flow constraints, in which scan_en is free;
sign-off times each mode with its own constraints.

Sign-off runs
-------------

``signoff run signoff/wcse_slice_w.toml -j 4`` on this build, and the same
for the south view on the build before it (RTL of 28de141, first grid).
The runs ended as follows (timing audit still running when this record was
written is marked so).

==========  ===================================  ===================================
Check       wcse_slice_w (this build)            wcse_slice_s (build before)
==========  ===================================  ===================================
slack       passes; only a stale pending row     passes; only a stale pending row
ir          passes                               fails: 1.01% VDD, 0.96% VSS
gatesim     fails: a check in an RTL slice at    fails: a check in an RTL slice at
            0 ns from a random start             the first edge from a random start
mutants     passes; only a stale pending row     passes; only a stale pending row
drc, lvs    pass                                 pass
others      equiv, rtl, crossings, coverage,     the same, and electrical, corners,
            electrical, corners, routing, power  routing, power pass
            pass
==========  ===================================  ===================================

Fixes that followed: the stale rows were removed from signoff/pending; the
slice-reset flops in the top are cleared without a clock edge (37ed3c9), and
the design checks are not judged at time zero (3fda68b), after which
``signoff run signoff/wcse_slice_w.toml --only gatesim`` passes 16 of 16.
The south view's sign-off run was stopped in its timing audit, which had run
for an hour; no whole run of the south view on this build was made.
