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
The whole runs of the two slice views on the CI build of cb38a04 pass all
but one item (west: port skew at one register) and all but two (south:
setup by 5.4 ps and static drop); see runs/slice_signoff.rst.
RTL freeze is declared at 3fda68b (see the specification, RTL freeze).

## Targets against measured results

"CI build" is `make ci` run in a clean clone of the named commit.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS, slices | 1.50 GHz, no negative slack | sign-off slack +2.9 ps (w); -5.4 ps at 21 endpoints (s, miss) | whole sign-off runs of the slices, CI build of cb38a04 (runs/slice_signoff.rst) |
| Clock, setup at SS, top | 1.50 GHz, no negative slack | -175.6 ps after routing (flow, extracted); -190.7 ps in flat timing with the slices' netlists (miss) | runs/top_second_route.rst, CI build of cb38a04 |
| Hold | no negative slack | slices met; top +4.1 ps at FF (flow), -0.1 ps in flat timing at FF (miss) | CI build of cb38a04 |
| Levels' clock offset (R10) | 30 ps or less | 29.9 ps (SS), 28.1 ps (FF), flat timing | CI build of cb38a04 |
| Save request to first register read | 8 cycles or fewer | 8 (miss and partial-mask hit) | bench test=workload and test=states, CI build of cb38a04 |
| L2 write beats per cycle, four slices saving | 0.95 or more | 1.0 | bench test=workload, CI build of cb38a04 |
| Slice utilization | 63% | 64.6% (w), 64.5% (s) at placement | floorplan check, CI build of cb38a04 |
| Channels between slices | 10 um or less | 4.95 um and 5.02 um | floorplan check, CI build of cb38a04 |
| Band congestion (R8) | no overflow | no overflow at global route | CI build of cb38a04 |
| Static IR drop | 3% at 1.25 x peak (top 2.0%, slice 0.4% at peak) | west slice 0.26% (VDD), 0.27% (VSS); south slice 0.76%, 0.72% (miss); top not yet reached by a whole sign-off run | whole sign-off runs of the slices, CI build of cb38a04 (runs/slice_signoff.rst) |
| Current per VDD_SW bump | 9 mA or less | 8.17 mA at 51.5 mW a slice, nine VDD_SW bumps over each slice | bump current check, CI build of cb38a04 |
| SLVT share | 32% or less | 9.6% (w), 16.6% (s) routed, 4.3% top (synthesis) | SLVT share check, CI build of cb38a04 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass at every level | sign-off function checks, CI build of cb38a04 |
| Cells | 62,000 per slice, 76,000 top | 52,236 per slice at LANES=32, 87,880 top (synthesis) | synthesis of 3fda68b |

Closed: the specification, interface note, design review, protocol models,
RTL of every unit at full size with 43 SRAMs (frozen), the testbench (10 of 10
runs pass, mutants and coverage within their bars), constraints by level and
mode, the flow of every level through routing, GDS and the slices' views,
with no router violation and no grid fault at any level, scan chains at every
level with a shift simulation through all 21, the four-state reset
simulation, the power-off simulation on the RTL and on the final netlists,
the clamp report, the UPF, the bump current, equivalence of every level's
last netlist, flat timing, and the CI that runs all of them on a clean build.

Open: the west slice's port skew (42.1 ps at one port register, 33.3
allowed), the south slice's setup (-5.4 ps) and static drop (0.76% against
0.4%), setup at the top (-175.6 ps; pair registers far from the slices that
they drive, the W data clock gate enabled from `l2_wready`, and the slices'
scan ports in functional mode, see runs/top_second_route.rst), hold at the
top's L2 outputs in flat timing (-0.1 ps), a whole sign-off run of the top
(the command runs the top's large steps one at a time, and the one run
started had judged 12 checks after an hour), and random seeds 64, 67 and 70
of test=random, which fail on reference-model faults not yet diagnosed (the
bench's runs use seeds 1 to 3; seeds 1 to 60 pass). The run records in
`runs/` give the causes.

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
