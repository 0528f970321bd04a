Top: first clock tree and route
===============================

The top was taken from its netlist to a routed, extracted database and a GDS
for the first time, with the slices' routed views (slice_second_route.rst).
Three attempts led there. The figures below come from the CI build of
59e4d07 (``make ci`` in a clean clone, eight threads for the top), unless a
row says otherwise.

Clock tree
----------

The SRAM and slice clock pins are taken off the clock net before the tree is
built. The SRAMs are hung back on the register tree beside their nearest
register, as in the slices. Each slice gets a branch of BUFx16f from the
clock port, one every 60 um or less, because a slice clocks its registers
about 300 ps after its pin (the mean arrival of its slow view) and the top's
tree reaches its own registers some 500 ps after the port. Delay buffers
then go ahead of the top's tree while a slice is late, and ahead of a slice's
branch while it is early, until each slice is within 10 ps at the slow
corner.

The first trial measured each slice pin's arrival with the worst over the
corners, and read the fast corner 100 ps off. With the arrival taken at each
corner (43b93cb) the offsets came out within 9 ps at both corners.

=========================================  =============================
Tree                                       CI build of 59e4d07
=========================================  =============================
delay buffers ahead of the top's tree      4
slice offsets after repair, SS             -8.1, +4.6, -2.2, -3.9 ps
slice offsets after repair, FF             -5.0, +8.6, -5.2, +0.5 ps
level offset in flat timing, SS and FF     29.9 ps and 28.1 ps (limit 30)
=========================================  =============================

The flow balances the slice pin against the slice's mean arrival as its
view reports it, and flat timing averages every register of each level; the
two differ by about 20 ps for slices 1 to 3, which leaves little room under
the 30 ps of R10.

Routing
-------

Signals and clocks route on M2 to M7 with a 10% cut of every layer's
capacity. Global routing found no overflow in either routed attempt, so the
band's congestion (R8) is met at global route, although the placement-time
estimate of the same runs counted thousands of crowded edges (see
top_placement_study.rst). The congestion picture is
``runs/wcse_top_congestion.png``.

The first detailed route stopped with DRT-0073: 1,409 pins of slice 0 had no
access point. Slice 0 is the west view mirrored about x, and with the kit's
track offsets (M4 at 12 nm, M6 at 16 nm, pitches 48 and 64 nm) no height puts
both its M4 and its M6 pins on the top's tracks; its origin was also off the
vertical tracks. With M6 tracks on the 12 nm offset at both levels and slice
0 in slice 1's column (d432146), every pin of every slice is on track.

The second route left 782 violations: 768 between the ports on the notch's
edges and the notch, which the router takes for an obstruction, and 14 at
bump pins. The notch ports now stop 0.1 um short of the edges (9a124f2),
and the CI build's route ended with the 14 alone.

========================================  ==================  =================
Stage (slow corner unless named)          Setup WNS, TNS      Hold
========================================  ==================  =================
placement                                 -499 ps, -151 ns    n.a.
clock tree, after repair                  -246 ps, -29 ns     +12.1 SS, +0.8 FF
global route, after repair                -217 ps, -147 ns    +21.8 SS, +8.7 FF
detailed route, extracted, after repair   -175 ps, -151 ns    +16.3 SS, +4.2 FF
flat timing with the slices' netlists     -189 ps             +7.0 SS, -0.3 FF
========================================  ==================  =================

Final checks: router DRC 14, antennas 0, wiring 0, grid VDD 0, grid VSS 0,
grid VDD_SW 1. The 14 are Port Not Drawn on M9 bump pins of 1.6 x 2.0 um
that overhang the ends of their straps at the slice edges. The grid fault is
slice 0, whose mirrored M6 supply pins are not joined to the top's VDD_SW
straps. Both are listed in signoff/pending.

Not done
--------

- No whole sign-off run of the routed top was made in this session, so the
  top's sign-off slack, IR, DRC and LVS are not measured. A run of some
  checks on the CI build (``--only slack,electrical,corners,parasitics,
  power,ir,grid,routing,placement,macros``) passed the placement check; its
  static timing, one mode and corner at a time at about ten minutes each,
  had not finished when this record was written.
- The power-off simulation of the final netlists was not run.
- Setup misses by 175 ps at the slow corner: the failing paths are the long
  buses across the band, as at placement.
