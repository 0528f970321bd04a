# woodrush-cse

woodrush-cse is the wave context save and restore engine of one GPU compute
unit. It saves the live vector registers of a wave from its SIMD's register
file to L2 over a 1,024-bit AXI4 master, restores them with lanes expanded,
and owns the register allocation of the four SIMDs. It is built in ASAP7 at
1.50 GHz as a top level (`wcse_top`, on VDD) and four slices on a switched
rail (VDD_SW), hardened as two views (`wcse_slice_w`, `wcse_slice_s`).

![Top placement](runs/wcse_top_place.png)

**Signed off: wcse_slice_w and wcse_slice_s.** Both views' whole sign-off
runs on the slice flow of 8bc7d45 gave SIGNOFF PASS (28 checks passed, the
rest not applicable; runs/top_fourth_route.rst). The top is not signed off:
it misses setup (-48.9 ps after routing and the ECO stage, TNS -5.7 ns),
its static drop on VDD_SW and VSS, and discrete clamps on 1,254 bits of its
final netlist; the scan-enable slews are repaired in the ECO stage, on the
routing stage's wires and again on its own extracted wires, and sign-off's
electrical check passes every slew, capacitance and fanout item on the
present layout (CI rehearsal of aee45e4). A whole run of the top on
the CI build of 0289de1 judged 20 checks and was stopped after five hours in
its timing audit, which needs about 15 hours at this size
(runs/top_fifth_route.rst); every miss is listed in `signoff/pending` with
its figure and cause. RTL freeze is declared at 3fda68b, with two changes
since, each for a reason from the routed top's timing (see the
specification, RTL freeze).

## Targets against measured results

"CI build" is `make ci` run in a clean clone of the named commit.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS, slices | 1.50 GHz, no negative slack | sign-off +6.4 ps (w), +1.3 ps (s) in their whole runs; the flow's own report -0.9 ps and -4.6 ps (listed) | whole sign-off runs on the slice flow of 8bc7d45 (runs/top_fourth_route.rst); flow: CI build of 049ebd1 |
| Clock, setup at SS, top | 1.50 GHz, no negative slack | -48.9 ps after routing and the ECO stage with useful skew, TNS -5.7 ns (flow, extracted, miss; l2_wready into merge's control); -48.4 ps in flat timing with the slices' netlists; sign-off read -73.8 ps at func/SS on the CI build of 0289de1 (flow -55.5 ps) | CI rehearsal of aee45e4, which repeated trial H exactly, and `make flat-timing` on trial H (runs/top_seventh_route.rst); whole sign-off run on the CI build of 0289de1 |
| Hold | no negative slack | slices met; top +9.6 ps at SS, +4.4 ps at FF (flow); sign-off +4.9 ps at FF (CI build of 0289de1); flat timing +7.8 ps at SS, +5.9 ps at FF | CI rehearsal of aee45e4 and `make flat-timing` on trial H; whole sign-off run on the CI build of 0289de1 |
| Levels' clock offset (R10) | 30 ps or less | 14.4 ps at SS, 11.5 ps at FF (functional); 13.8 and 11.8 ps (isolated) | flat timing of trial H (the CI rehearsal of aee45e4 repeated its layout) |
| Save request to first register read | 8 cycles or fewer | 8 (miss and partial-mask hit) | bench test=workload and test=states, CI rehearsal of aee45e4 (the same on the CI build of a6da38d) |
| L2 write beats per cycle, four slices saving | 0.95 or more | 1.0 | bench test=workload, CI rehearsal of aee45e4 (the same on the CI build of a6da38d) |
| Registers per cycle, one slice | 1 (interface note) | 0.959, 256 reads in 267 cycles from the first read to the last of one full wave (miss); the bench prints it but does not judge it | bench test=workload, CI rehearsal of aee45e4 (the same on the CI build of a6da38d) |
| Slice utilization | 63% | 64.8% (w), 64.8% (s) at placement | floorplan check, CI build of 049ebd1 |
| Channels between slices | 10 um or less | 4.95 um and 5.02 um | floorplan check, CI build of 049ebd1 and CI rehearsal of aee45e4 |
| Band congestion (R8) | no overflow | no overflow at global route | CI rehearsal of aee45e4 (routing stage, overflow left 0) |
| Static IR drop | 3% at 1.25 x peak (top 2.0%, slice 0.4% at peak) | west slice 0.28%, south slice 0.28% (whole runs); top 1.51% on VDD, 2.54% on VDD_SW and 3.08% on VSS (miss on the last two; with the slices' M6 pins made lossless in the same solve, 0.20% and 0.31%) | whole sign-off runs of the slices; top: sign-off `--only ir` on the CI rehearsal of aee45e4, and the study, in runs/top_seventh_route.rst |
| Current per VDD_SW bump | 9 mA or less | 8.17 mA at 51.5 mW a slice, nine VDD_SW bumps over each slice | bump current check, CI build of 049ebd1 and CI rehearsal of aee45e4 |
| SLVT share | 32% or less | 8.9% (w), 7.2% (s) routed, 4.0% top (synthesis) | SLVT share check, CI build of 049ebd1 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass at every level, four survivors listed (design review F19) | sign-off function checks, CI build of a6da38d; passed again on the CI rehearsal of aee45e4 |
| Cells | 62,000 per slice, 76,000 top | 52,236 per slice at LANES=32, 89,051 top (synthesis); 162,805 top cells after layout (178,107 on the CI rehearsal of 3567bcc, with the repairs' noise cures) | synthesis of 3fda68b (slices) and 10ad4d3 (top); CI rehearsal of aee45e4 |

Closed: the specification, interface note, design review, protocol models,
RTL of every unit at full size with 43 SRAMs (frozen), the testbench (10 of 10
runs pass, mutants and coverage within their bars, random seeds 1 to 100
but 94 pass), constraints by level and mode, the flow of every level through
routing, GDS and the slices' views, with no router violation and no grid
fault at any level, an ECO stage on the routed top, scan chains at every
level with a shift simulation through all 21, the four-state reset
simulation, the power-off simulation on the RTL and on the final netlists,
the UPF, the bump current, the south slice's whole
sign-off runs of both slice views (SIGNOFF PASS), the top's static drop on
VDD, the levels' clock offset in flat timing, the VDD_SW grid in sign-off's
grid check, the band above slice 2, which routes clean with the RTL timing
fixes since the repairs' noise cures are off (F29), hold at both corners of
every level checked in CI,
equivalence of every level's last netlist, and the CI that runs all of them
on a clean build.

Open: setup at the top (-48.9 ps after routing, TNS -5.7 ns, CI rehearsal
of aee45e4): l2_wready into merge's control and W data registers, whose
capturing registers sit early in a tree of 551 to 586 ps, where every port
path pays 5% of both latencies (the tree's latency varied from 485 to 652 ps
between trials, F30); desc's paths from disp_req_wave, the top's worst up to
the sixth route, end at -24.7 to -29.8 ps with its pins moved to the notch's
south-facing edge and desc's candidate reads split; 1,254 bits of the top's
final netlist without a discrete clamp (CI rehearsal of aee45e4), where repair remapped clamps into the merge logic (F27; four ways of keeping them discrete were tried and not kept); the top's
static drop on VDD_SW (2.54%) and VSS (3.08%) at slices 2 and 3, against
2.0%, nearly all of it in the spreading of each slice's current from its
centre line, where sign-off takes it (a denser M7 grid over the slices and a
bump map for it cost timing and were not kept, runs/top_seventh_route.rst);
the rest of the whole sign-off run of the top (sign-off's DRC of the CI
rehearsal of 3567bcc found no marker, F28, and its routing check passed
every item on the present layout); the one-slice register rate
(0.959 against 1, not judged by the bench); the flow's own setup reports of
both slice views (-0.9 ps and -4.6 ps; sign-off's timing of the same views
passes); random seed 94 of test=random, a bench fault of the reference model
(design review F18); and four surviving mutants that no legal use shows at
the top's ports (F19).

Sign-off's electrical check asks for a buffer or pad as every switching
port's first cell. The register-file read data meet their isolation clamps
first, because the register files are switched off with VDD_SW and an
always-on buffer with a floating input would draw current; those 4,077
ports are listed in `signoff/pending` under the electrical check, in a row
whose reason starts with 'tool:' since it is that check's only failing item
(CI rehearsal of aee45e4; tried again with signoff 1.6d on that of 3567bcc),
and the project's clamp report on the final netlist stands in for them
(F26).

The run records in `runs/` give the causes.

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
