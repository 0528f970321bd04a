# woodrush-cse

woodrush-cse is the wave context save and restore engine of one GPU compute
unit. It saves the live vector registers of a wave from its SIMD's register
file to L2 over a 1,024-bit AXI4 master, restores them with lanes expanded,
and owns the register allocation of the four SIMDs. It is built in ASAP7 at
1.50 GHz as a top level (`wcse_top`, on VDD) and four slices on a switched
rail (VDD_SW), hardened as two views (`wcse_slice_w`, `wcse_slice_s`).

![Top placement](runs/wcse_top_place.png)

**Signed off: wcse_slice_w and wcse_slice_s.** Both views' whole sign-off
runs on the layout of ab5f7d2 gave SIGNOFF PASS (27 checks passed, the rest
not applicable; runs/top_eighth_route.rst). The top is not signed off: it
misses setup (-37.8 ps after routing and the ECO stage, TNS -0.77 ns;
sign-off -32.8 ps at func/SS and isolated/SS), its static drop on VDD_SW
(2.47%) and VSS (2.94%) at the workload's peak phase, discrete clamps on 913 bits of its final netlist, and
hold in flat timing at ten l2_wdata output ports (-3.5 ps at FF). A whole
run of the top does not fit in one session of this machine, since its
timing audit needs about 15 hours (runs/top_fifth_route.rst), so sign-off's
ir, slack and electrical checks were run one at a time on the present
layout. Every miss is listed in `signoff/pending` with its figure and cause.
RTL freeze is declared at 3fda68b, with three changes since, each for a
reason from a report or a failing test (see the specification, RTL freeze).

## Targets against measured results

"CI build" is `make ci` run in a clean clone of the named commit, and "CI
rehearsal" is `.ci/run` run so with an empty HOME. "The layout of ab5f7d2"
is the layout that the flow inputs of ab5f7d2 build; the CI rehearsal of
fda5af9 repeated it exactly.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS, slices | 1.50 GHz, no negative slack | sign-off +7.8 ps (w), +2.5 ps (s) in their whole runs; the flow's own report +5.3 ps and +0.6 ps | whole sign-off runs on the layout of ab5f7d2 (runs/top_eighth_route.rst) |
| Clock, setup at SS, top | 1.50 GHz, no negative slack | -37.8 ps after routing and the ECO stage, TNS -0.77 ns (flow, extracted, miss; desc into lookup, disp_req_wave into desc); -48.3 ps in flat timing with the slices' netlists; sign-off -32.8 ps at func/SS and isolated/SS (64 of 74,790 endpoints, 0.49 ns in all) | CI rehearsal of the layout of ab5f7d2 and `make flat-timing` on it; sign-off `--only slack,electrical` on it |
| Hold | no negative slack | slices +3.4 ps (w) and +0.3 ps (s) in sign-off at FF; top +7.8 ps at SS, +1.6 ps at FF (flow); sign-off +1.8 ps at FF, the same in every mode; flat timing +5.0 ps at SS, -3.5 ps at FF at ten l2_wdata output ports (miss) | as above |
| Levels' clock offset (R10) | 30 ps or less | 18.5 ps at SS, 17.1 ps at FF (functional); 18.5 and 16.8 ps (isolated) | flat timing of the layout of ab5f7d2 |
| Save request to first register read | 8 cycles or fewer | 8 (miss and partial-mask hit) | bench test=workload and test=states, CI rehearsal of the layout of ab5f7d2 and the slices' whole runs |
| L2 write beats per cycle, four slices saving | 0.95 or more | 1.0 | bench test=workload, as above |
| Registers per cycle, one slice | 1 (interface note) | 0.959, 256 reads in 267 cycles from the first read to the last of one full wave (miss); the bench prints it but does not judge it | bench test=workload, as above |
| Slice utilization | 63% | 64.6% (w), 64.6% (s) at placement | floorplan check, CI rehearsal of the layout of ab5f7d2 |
| Channels between slices | 10 um or less | 4.99 um and 5.02 um | floorplan check, as above |
| Band congestion (R8) | no overflow | no overflow at global route | CI rehearsal of the layout of ab5f7d2 (routing stage, overflow left 0) |
| Static IR drop | 3% at 1.25 x peak (top 2.0%, slice 0.4% at peak) | at the workload's peak phase: west slice 0.282%, south slice 0.255% (whole runs); top 1.60% on VDD, 2.47% on VDD_SW and 2.94% on VSS (miss on the last two) | whole sign-off runs of the slices; top: sign-off `--only ir`, both on the layout of ab5f7d2; the seventh route's study of the top's drop in runs/top_seventh_route.rst |
| Current per VDD_SW bump | 9 mA or less | 7.84 mA at 49.4 mW a slice (cells over the workload's peak phase and the staging SRAMs' estimate), nine VDD_SW bumps over each slice | bump current check, CI rehearsal of the layout of ab5f7d2 |
| SLVT share | 32% or less | 8.1% (w), 9.2% (s), 21.3% (top), all in the final netlists | SLVT share check, as above |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass at every level, with the slice bench at the slice levels; four survivors listed (design review F19) | sign-off function checks on 7a15df6 (slices) and in the CI rehearsal (top); the slices' whole runs |
| Cells | requirements' estimates: 62,000 per slice, 38,000 top | slices 52,473 at synthesis (LANES = 32), 80,215 (w) and 85,834 (s) after layout; top 89,051 at synthesis and 160,390 after layout, 2.3 and 4.2 times its estimate (off the estimate; sign-off's size check allows 1.5 times the locked 76,000 at synthesis) | synthesis and layout of ab5f7d2 (CI rehearsal) |

Closed: the specification, interface note, design review, protocol models,
RTL of every unit at full size with 43 SRAMs (frozen), the testbench (10 of 10
runs pass, mutants and coverage within their bars, random seeds 1 to 100
but 94 pass) and the slice bench, whose restore beats from the first edge
after cmd_valid found the staging defect of design review F32 (repaired),
constraints by level and mode, the flow of every level through routing, GDS
and the hand-off views of every level, with no router violation and no grid
fault at any level, an ECO stage on the routed top, scan chains at every
level with a shift simulation through all 21 on the final netlists, the
four-state reset simulation, the power-off simulation of every top register
and flop on the RTL and on the final netlists, the UPF, the bump current and
sign-off's power at the workload's peak phase, the SLVT share of every
level's final netlist, the whole sign-off runs of both slice views (SIGNOFF
PASS), the slices' setup in the flow's own reports, the top's static drop on
VDD, the levels' clock offset in flat timing, the VDD_SW grid in sign-off's
grid check, hold at both corners of every level checked in CI, equivalence of
every level's last netlist, and the CI that runs all of them on a clean
build.

Open: setup at the top (-37.8 ps after routing, TNS -0.77 ns, CI rehearsal
of the layout of ab5f7d2): desc's next_simd_q into lookup's mask_enable_q,
and disp_req_wave into desc's address and group registers (-37.1 to -27.2
ps); every port path pays 5% of both clock latencies, and the top's TNS has
followed the tree's latency between layouts more than any change (F30);
hold at ten l2_wdata output ports in flat timing (-3.5 ps at FF), whose
budget counts from a mean clock arrival that in flat timing takes in the
slices' registers; 913 bits of the top's final netlist without a discrete
clamp, where repair remapped clamps into the merge logic (F27; four ways of
keeping them discrete were tried and not kept); the top's static drop on
VDD_SW (2.47%) and VSS (2.94%) at slices 2 and 3, against 2.0%, nearly all
of it in the spreading of each slice's current from its centre line, where
sign-off takes it (a denser M7 grid over the slices and a bump map for it
cost timing and were not kept, runs/top_seventh_route.rst); the rest of the
whole sign-off run of the top (clocks, constrained, exceptions and record
not judged; its levels check passes on the slices' whole runs; its routing
check passed every item on the layout of aee45e4 and was not repeated on the
present one); the one-slice register
rate (0.959 against 1, not judged by the bench); random seed 94 of
test=random, a bench fault of the reference model (design review F18); and
four surviving mutants that no legal use shows at the top's ports (F19).

Sign-off's electrical check asks for a buffer or pad as every switching
port's first cell. The register-file read data meet their isolation clamps
first, because the register files are switched off with VDD_SW and an
always-on buffer with a floating input would draw current. Those 4,091
ports are listed in `signoff/pending` under the electrical check's
port_buffers item, in a row whose reason starts with 'tool:' since it is
that check's only failing item (signoff 1.6d, CI rehearsal of the layout of
ab5f7d2), and the project's clamp report on the final netlist stands in for
them (F26).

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

Hand-off views, built by `make ci` and `make signoff` under `build/LEVEL/`
for each of `wcse_top`, `wcse_slice_w` and `wcse_slice_s`:

| View | File |
|---|---|
| GDS | `final.gds` (the top's with the slices' layouts merged in) |
| Abstract LEF | `LEVEL.lef` |
| Liberty, slow, fast and typical corners | `LEVEL_slow.lib`, `LEVEL_fast.lib`, `LEVEL_typical.lib`, each written in a session with that corner alone |
| Netlist | `final.v` |
| SPEF | `final.spef` |
| SDC | `constraints/wcse_top.func.sdc`, `.isolated.sdc` and `.shift.sdc`; `constraints/wcse_slice.func.sdc` and `.shift.sdc` for both slice views |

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
