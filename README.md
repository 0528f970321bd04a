# woodrush-cse

woodrush-cse is the wave context save and restore engine of one GPU compute
unit. It saves the live vector registers of a wave from its SIMD's register
file to L2 over a 1,024-bit AXI4 master, restores them with lanes expanded,
and owns the register allocation of the four SIMDs. It is built in ASAP7 at
1.50 GHz as a top level (`wcse_top`, on VDD) and four slices on a switched
rail (VDD_SW), hardened as two views (`wcse_slice_w`, `wcse_slice_s`).

![Top placement](runs/wcse_top_place.png)

**Not signed off.** The sign-off command has not yet given SIGNOFF PASS at any
level. The open items are listed in `signoff/pending`.

## Targets against measured results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS | 1.50 GHz, no negative slack | slices -56.7 ps (w), -47.1 ps (s) at sign-off timing on the first routed layouts; top -637 ps at placement | runs/slice_first_route.rst, runs/top_first_placement.rst, RTL of 05d74a3 |
| Save request to first register read | 8 cycles or fewer | 8 (miss and partial-mask hit) | bench test=workload and test=states, e36b971 |
| L2 write beats per cycle, four slices saving | 0.95 or more | 1.0 | bench test=workload, e36b971 |
| Slice utilization | 63% | 64.4% (w), 64.1% (s) at placement | floorplan check, c7ed524 |
| Channels between slices | 10 um or less | 5.0 um | runs/top_first_placement.rst |
| Static IR drop | 3% at 1.25 x peak (top 2.0%, slice 0.4% at peak) | not measured by sign-off; the router's vectorless estimate reads 2.46% on VDD at placement | runs/top_first_placement.rst |
| SLVT share | 32% or less | 6.9% (w, routed) | runs/slice_first_route.rst |
| Cells | 62,000 per slice, 38,000 top (estimates) | 52,397 per slice at LANES=32, 85,762 top (synthesis) | synthesis of 0a1dcb6 |
| Band congestion (R8) | no overflow | 237 gcell edges over capacity at placement | runs/top_first_placement.rst |

Closed: the specification, interface note, design review, protocol models,
RTL of every unit at full size with 43 SRAMs, the testbench (8 of 10 runs pass),
constraints by level and mode, early constraint checks on every level, the
slice flow through routing and views, and the top flow through placement.

Open: two testbench runs that show RTL misses (test=simd_wait, test=bases),
mutants (the bench fails on the RTL as the mutation reader elaborates it),
the top's clock tree and routing, setup timing at every level, the band
overflow, IR drop at sign-off, the clamp report, the power-off and scan
simulations, flat timing, equivalence, and RTL freeze. The latest RTL
(0a1dcb6) has not yet been placed; the layouts in runs/ come from earlier
commits.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock comparison, the function checks (design and testbench) at
every level, synthesis of every level at full size, and the early constraint
checks on each synthesized netlist. The layout stages run outside CI:
`make place-wcse_slice_w`, `final-wcse_slice_w`, `views-wcse_slice_w` (and the
same for `wcse_slice_s`), `place-wcse_top`; `make floorplan-check` and
`make slack-check` judge their results. `make model` runs the protocol models
(the Debian package rumur is needed).

Tools needed: the sign-off command `signoff` (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools described in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3.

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
| scripts/, tests/cases/ | project checks and their test inputs |
| runs/ | run records and pictures |
