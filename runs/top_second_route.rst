Top: bump pins, switched islands and the stage registers
========================================================

The first top route (top_first_route.rst) ended with 14 router violations at
bump pins, one grid fault on VDD_SW and a bump current of 15.1 mA against
9 mA. This round mends those three and tries four ways to shorten the long
paths across the band, none of which is kept. Experiment builds use the
slices of the slice flow of d432146 and eight threads for the top; the
figures of the landed flow come from its CI build (see The landed flow).

Bump pins
---------

The 14 violations were Port Not Drawn on M9 supply pins at the slice edges.
Each bump feeds its straps at three points under its pad, and the flow draws
a pin 2 um long at each point. Where a strap ends at a slice edge, a point
within 1 um of the end left the pin hanging past the strap. The bump map now
takes the strap ends without the half-width extension and keeps every point
1 um inside them (scripts/bump_map.py, ``--pin-reach``). Router DRC at the
final checks went from 14 to 0.

Switched islands
----------------

The final check reported slices 0, 2 and 3 as unconnected on VDD_SW, not only
slice 0 as the first record said. Each slice's VDD_SW grid is an island with
its own bumps, and ``check_power_grid`` without ``-fed_at_ports`` takes one
island as the grid and the others as loose. The flow now checks VDD_SW with
``-fed_at_ports``, which counts an island as fed where it holds a bump pin.
VDD and VSS are still checked as one grid each. Grid faults went from 1 to 0.

Bump current
------------

The 84.6 mW of the earlier check was sign-off's power figure for the slice.
That figure adds the configuration's 3 mW to each staging SRAM on top of
the 4.2 mW that the SRAM's Liberty view already gives, so it counts the
SRAMs twice. From the whole sign-off run of wcse_slice_w (slice flow of
d432146, ``power/instances.tsv``):

==================================  =========
Part of the slice                   mW (TT)
==================================  =========
cells (flops, buffers, clock tree)  27.5
staging SRAMs, Liberty view         33.8
staging SRAMs, added by the config  24.0
sign-off total                      85.3
==================================  =========

At the specification's 3 mW a staging SRAM the slice draws 27.5 + 24.0 =
51.5 mW, 73.6 mA at 0.7 V: 9.2 mA on each of eight VDD_SW bumps, over the
limit. The bump map now gives one more site over each slice to VDD_SW (the
VSS site nearest the slice's center with a VDD_SW strap under its pad), nine
VDD_SW and seven VSS. The bump current check reads 8.17 mA a bump (slice 1,
with ten, 7.36 mA). The top's sign-off IR sources follow the new map, and a
check (``bump-sources``) holds the configuration's copy of them to the map.

Stage registers
---------------

At the routed top the slow corner misses by about 175 ps. The worst groups,
read from the extracted database of the first top route:

=====================================================  =========  =========
Start to end                                           Endpoints  Worst ps
=====================================================  =========  =========
broadcast pair 1 registers to slice 3 command pins     285        -134
fill pair registers to slices 2 and 3 fill data        529        -124
l2_wready to the W data clock gate                     1          -195
scan ports to and from the slices (functional mode)    16         -285
dispatcher wave to the descriptor's next state         80         -105
l2_rdata to the read data register                     110        -72
slice 0 register-file write data (slice output)        721        -28
=====================================================  =========  =========

The pair registers of pair 1 drive slices 2 and 3, whose pins lie about
233 um apart, yet the placer put them at x = 186 to 254 um, beside the
broadcast's first stage and some 300 um west of slice 3. Their paths took
eight or nine buffers at about 1 ns a millimetre. Four trials tried to bring
the registers or their wires closer:

1. Each stage register, with its output inverter and the gate that serves it
   alone, moved after global placement onto the line from its driver to the
   centre of its loads (70% of the way for the pair registers, 10% for the L2
   read register, 85% for the W data register). Placement WNS went from -499
   to -1,198 ps: buffers of the moved nets were legalized into the 6 um
   register-file strip under slices 2 and 3, and their chains ran 5 to 7
   times the pin distance.
2. Fences (inclusive regions) for the pair registers in the band beside
   their slices and for the L2 port registers in the east strip. Placement
   WNS went to -767 ps. The legalizer keeps other cells out of a fence's
   rows, so the buffers of the fenced registers' nets were pushed to the
   fences' edges and zig-zagged. With only the L2 fence, the whole fill
   pipeline followed its first register east (-946 ps).
3. Register copying by the placer (``set_opt_config -copy_registers any``).
   No register was copied at placement, and the tool named reg_rst_n as the
   reset of any copy, which is the wrong domain for clk registers. Not
   pursued.
4. Nets still 120 um long after the tree's repair (806 nets) held to M4 to
   M7 at global route. After routing and repair: WNS -188.6 ps and TNS
   -102.5 ns, against -175.6 ps and -146.9 ns without (same placement and
   tree). The total improved by 30% while the worst path got 13 ps worse.

None is kept. The scan paths of the slices cannot close from the top alone:
a slice's chains end deep inside it (the west view gives 557 ps from its
clock pin to ``scan_out[3]``), and the constraint check holds those ports to
half a period in functional mode. The clock-gate path needs the W data
register's enable taken off ``l2_wready`` in the RTL. These, and pair
registers copied per slice, are the next work.

The landed flow
---------------

The CI build of cb38a04 (``make ci`` in a clean clone with an empty HOME,
57 minutes, exit 0) gave:

=========================================  ==================  ==================
Figure (slow corner unless named)          first route         this round
=========================================  ==================  ==================
router DRC at the final checks             14                  0
grid faults (VDD, VDD_SW, VSS)             0, 1, 0             0, 0, 0
setup after routing, extracted             -175.1 ps           -175.6 ps
setup TNS after routing                    -149.5 ns           -146.9 ns
hold at FF (flow)                          +4.2 ps             +4.1 ps
global route overflow                      0                   0
flat timing, setup at SS                   -189.1 ps           -190.7 ps
flat timing, hold at FF                    -0.3 ps             -0.1 ps
levels' clock offset, SS and FF            29.9, 28.1 ps       29.9, 28.1 ps
current per VDD_SW bump                    15.1 mA             8.17 mA
=========================================  ==================  ==================

The placement and the tree are those of the first route: the new bump pins
change neither. The flat hold miss lies at the L2 outputs. In flat timing
their budget counts from the mean clock arrival over every level's
registers (340 ps at FF), while the top registers that launch them see
286 ps, so the top's own hold repair, which counts from its own registers,
does not see it. The power-off simulation of the final netlists passes in
the same build.

Whole sign-off run of the top
-----------------------------

A whole run (``signoff run signoff/wcse_top.toml -j 6 --record``, patience
12) was started on the routed top of the first route. The command runs the
top's large steps one at a time, each timing session about ten minutes, and
had run 3 of its 9 timing sessions and judged 12 checks when it was stopped
after an hour to free the machine for the CI build. Passed: lock, size, design, bench, coverage, placement,
mutants. Failed only on stale open items: structure, antenna, equiv, rtl and
gatesim, whose rows in signoff/pending passed and were removed. The grid
checks of VDD and VSS found every shape connected. No timing, DRC, LVS or IR
result was reached.
