# woodrush-cse

woodrush-cse is the wave context save and restore engine of one GPU compute
unit. It saves the live vector registers of a wave from its SIMD's register
file to L2 over a 1,024-bit AXI4 master, restores them with lanes expanded,
and owns the register allocation of the four SIMDs. It is built in ASAP7 at
1.50 GHz as a top level (`wcse_top`, on VDD) and four slices on a switched
rail (VDD_SW), hardened as two views (`wcse_slice_w`, `wcse_slice_s`).

![Top placement](runs/wcse_top_place.png)

**Not signed off.** The sign-off command has not given SIGNOFF PASS at any
level. Every miss is listed in `signoff/pending` with its figure and cause.
The whole runs of the two slice views on the CI build of cb38a04 passed all
but one item (west: port skew at one register) and all but two (south:
setup by 5.4 ps and static drop); see runs/slice_signoff.rst. On the present
slice flow all three pass sign-off's own checks (runs/top_third_route.rst).
The top misses setup by 54.2 ps after routing (runs/top_third_route.rst).
RTL freeze is declared at 3fda68b, with one change since (see the
specification, RTL freeze).

## Targets against measured results

"CI build" is `make ci` run in a clean clone of the named commit.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS, slices | 1.50 GHz, no negative slack | sign-off +6.4 ps (w), +1.3 ps (s); the flow's own report -0.9 ps and -4.6 ps (listed) | sign-off slack check of a trial build of the slice flow of d67baf2 (runs/top_third_route.rst); flow: CI build of a6da38d |
| Clock, setup at SS, top | 1.50 GHz, no negative slack | -54.2 ps after routing, TNS -86.1 ns (flow, extracted); -71.6 ps in flat timing with the slices' netlists (miss) | runs/top_third_route.rst, CI build of a6da38d |
| Hold | no negative slack | slices met; top +6.1 ps at FF (flow); flat timing -7.0 ps at SS at the L2 AR outputs (miss), +6.1 ps at FF | CI build of a6da38d, `make flat-timing` on it |
| Levels' clock offset (R10) | 30 ps or less | 33.0 ps at SS (slice 3, miss), 13.2 ps at FF | flat timing of the CI build of a6da38d |
| Save request to first register read | 8 cycles or fewer | 8 (miss and partial-mask hit) | bench test=workload and test=states, CI build of a6da38d |
| L2 write beats per cycle, four slices saving | 0.95 or more | 1.0 | bench test=workload, CI build of a6da38d |
| Registers per cycle, one slice | 1 (interface note) | 0.959, 256 reads in 267 cycles from the first read to the last of one full wave (miss); the bench prints it but does not judge it | bench test=workload, CI build of a6da38d |
| Slice utilization | 63% | 64.8% (w), 64.8% (s) at placement | floorplan check, CI build of a6da38d |
| Channels between slices | 10 um or less | 4.95 um and 5.02 um | floorplan check, CI build of a6da38d |
| Band congestion (R8) | no overflow | no overflow at global route | CI build of a6da38d |
| Static IR drop | 3% at 1.25 x peak (top 2.0%, slice 0.4% at peak) | west slice 0.26% (VDD), 0.27% (VSS) on cb38a04; south slice 0.25%, 0.27%; top 3.51% on VDD, 3.31% on VDD_SW and 4.29% on VSS (miss) | sign-off runs (runs/slice_signoff.rst, runs/top_third_route.rst) |
| Current per VDD_SW bump | 9 mA or less | 8.17 mA at 51.5 mW a slice, nine VDD_SW bumps over each slice | bump current check, CI build of a6da38d |
| SLVT share | 32% or less | 8.9% (w), 7.2% (s) routed, 4.0% top (synthesis) | SLVT share check, CI build of a6da38d |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass at every level, four survivors listed (design review F19) | sign-off function checks, CI build of a6da38d |
| Cells | 62,000 per slice, 76,000 top | 52,236 per slice at LANES=32, 88,963 top (synthesis) | synthesis of 3fda68b (slices) and 14729c5 (top) |

Closed: the specification, interface note, design review, protocol models,
RTL of every unit at full size with 43 SRAMs (frozen), the testbench (10 of 10
runs pass, mutants and coverage within their bars, random seeds 1 to 100
but 94 pass), constraints by level and mode, the flow of every level through
routing, GDS and the slices' views, with no router violation and no grid
fault at any level, scan chains at every level with a shift simulation
through all 21, the four-state reset simulation, the power-off simulation on
the RTL and on the final netlists, the clamp report, the UPF, the bump
current, the south slice's static drop and setup and the west slice's port
skew in sign-off's own checks, the VDD_SW grid in sign-off's grid check,
equivalence of every level's last netlist, flat timing, and the CI that
runs all of them on a clean build.

Open: the top's static drop (3.51% on VDD at the lookup SRAMs beside the
notch, 3.31% on VDD_SW and 4.29% on VSS at slice 3, against 2.0%); setup at the top
(-54.2 ps; the L2 port registers, clocked 70 ps
before the mean arrival at SS and 74 ps after it at FF, with about 285 ps
of hold cells on their inputs, the l2_wready fanout to the W data
registers, the dispatcher inputs to desc and lookup, and the slices'
drain_valid and fill_credit, see runs/top_third_route.rst); in flat timing,
setup -71.6 ps, hold -7.0 ps at SS at the L2 AR outputs, and a levels'
clock offset of 33.0 ps against 30 (slice 3); the one-slice register rate
(0.959 against 1, not judged by the bench); the flow's own setup reports of
both slice views (-0.9 ps and -4.6 ps; sign-off's timing of the same views
passes); a passing whole sign-off run of any level (the south view's whole
run on the CI build of a6da38d passed 26 checks and failed lvs on wells cut
off by the empty row ends, since filled and passing lvs alone; one run of
the top on cb38a04 was stopped after three and a half hours with 16 checks
judged; it found the VDD_SW islands cut off, now bridged); random
seed 94 of test=random, a bench fault of the reference model (design review
F18); and four surviving mutants that no legal use shows at the top's ports
(F19). The run records in `runs/` give the causes.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs, on a clean build and in about an hour: the lock comparison; the
design, testbench, coverage and mutation checks at every level; the flow of
every level at full size through synthesis, placement, clock tree, routing,
the final checks and GDS (the slices first, then the top with their views);
the early sign-off checks on each placed layout; the floorplan check, the
flow's slack and final checks against `signoff/pending`; equivalence of each
level's last netlist with the RTL; and the project's own checks (clamp
report, UPF, SLVT share, utilization and channels, bump current and the
sign-off IR sources, reset and power-off simulations, the power-off
simulation of the final netlists, scan shift), each beside a run on a bad
input that it must fail.

Outside CI: `make signoff` (every level rebuilt to GDS, a whole sign-off
run of each level in turn, then the project's own scripts; it fails at the
end on any miss), `make flat-timing` (three modes at two corners), and
`make model` (the protocol models; the Debian package rumur is needed).

Tools needed: the sign-off command `signoff` (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools described in
`tools/README.rst`, OpenROAD, Verilator, KLayout, ImageMagick and Python 3.

## Layout

| Folder | Content |
|---|---|
| doc/ | specification, interface note, design review, protocol models |
| rtl/, models/ | RTL, one module per file; simulation models of the SRAMs and the clock gate |
| tb/ | testbench and reference model |
| model/ | Murphi protocol models |
| constraints/ | SDC by level and mode |
| flow/, tools/ | layout scripts; tool-specific make include and synthesis script |
| signoff/ | sign-off configurations, locked limits, open items |
| scripts/, checks/, tests/ | project checks, their make rules, the simulation benches of the checks and their bad inputs |
| upf/ | power intent |
| runs/ | run records and pictures |
