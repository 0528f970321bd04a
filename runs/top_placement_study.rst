Top: placement study
====================

The top placed at -678 ps (TNS -306 ns) in its first run on the RTL with the
pair banks (netlist of 4df5e8e, placement script of ba7e26d). Its failing
paths had routed lengths of three to five times the distance between their
ends, so we looked at where their buffers stood before changing anything.

Cause of the detours
--------------------

Timing-driven global placement leaves buffers and small gates where there are
no rows: 180 to 250 cells over the slices in every seed tried, and 60 to 130
over the SRAMs and in the notch. Legalization moves each to the nearest row,
which for a cell deep over a slice is often the port strip on its far side.
On ``pair_data_q[582]`` to ``u_slice0/fill_data[582]`` (seed 1), the global
placement put ``rebuffer16760``, ``rebuffer16762`` and ``_102511_`` over
``u_slice1`` at y = 92 to 185 um, repair_design built on those positions, and
legalization moved them to y = 4.7 um, below the slice: -1,047 ps, detour 4.1.

The larger effect is the routability loop. Runs whose global placement ended
in 310 to 366 iterations reached -160 to -196 ns of TNS. Runs that kept
raising their routing estimate against the 85% target for seven rounds ran to
590 to 643 iterations, and ended at -300 to -395 ns. One of them pulled 954
lookup and broadcast cells into the strip above the SRAM columns, where 40 of
the 60 worst paths then ran.

Runs
----

Every run is a whole placement (about 6 minutes at four threads). The same
script and seed gave results up to 370 ps and 190 ns apart, which is more
than most of the effects measured.

=================================================  ==============  ================  ==================
Change (seeds)                                     WNS (ps)        TNS (ns)          Band edges over
=================================================  ==============  ================  ==================
none, main build (1)                               -678            -306              113
none (1, 2, 3)                                     -1047, -304,    -351, -162, -395  166, 75, 135
                                                   -403
stranded cells moved off the slices (1, 2)         -571, -304      -345, -240        179, 99
no global-placement buffers kept, cells moved (1)  -752            -3,160            10,062
blockage above the SRAM columns (1, 2, 3)          -607, -509,     -299, -349, -196  241, 176, 77
                                                   -302
blockage and cells moved (1, 2)                    -473, -300      -159, -167        63, 67
routability target 1.0 (1, 2)                      -372, -623      -153, -125        223, 76
=================================================  ==============  ================  ==================

Decision
--------

No change went into the flow. The routability target of 1.0 gave the best
TNS on both seeds but more band congestion on one, and its WNS on seed 2 came
from a clamp-enable tree; it needs more seeds before it is adopted. Moving the
stranded cells mends the example path but pulls the clamp-enable trees out of
the port strips where they belong. The placement-time congestion estimate
also swings between runs (64 to 9,975 edges), while global routing after the
clock tree reported no overflow in both routes of the top so far, so band
congestion is judged at global route.

Not tried: halos around the slices, wider buffers for long wires, and other
wire estimates.
