Slices: whole sign-off runs
===========================

Both slice views of the CI build of cb38a04 were taken through a whole
``signoff run signoff/LEVEL.toml -j 8 --record``, one at a time, in the
clean clone of that CI build. The slice configurations now double every
time-out (patience 2): the timing audit, which traces each of the 4,530
timed port bits twice in every mode, had not finished within the command's
hour in the earlier run of wcse_slice_w and took about 70 minutes here.
``runs/signoff.csv`` holds the figures that each run recorded.

wcse_slice_w
------------

26 checks pass, one fails, in 68 minutes::

  FAIL  clocks       9 of 10 items passed, 4065 s
        fail port_skew/func/SS/clk: 0.042051 ns (at most 0.033335),
        u_slice.u_stage.write_data_q[177]$_DFF_P_/CLK at 0.3467, mean 0.3047;
        1 of 4529 port registers over
  SIGNOFF FAIL wcse_slice_w (not signed off): 26 passed; failed: clocks

One port register of the staging write data, fed from the rf edge, is
clocked 42.1 ps after the mean arrival at the slow corner, against the 5%
of the period (33.3 ps) that the specification allows at port registers.
It passes at TT (32.3 ps) and FF (27.3 ps). The fix is a change of its leaf
in the slice's clock tree, which moves the slice's views and so the top;
it is listed in signoff/pending and left for the next round.

Among the passing checks:

==========================  =============================================
Check                       Figure
==========================  =============================================
slack                       setup +2.9 ps at SS, hold +5.8 ps
electrical                  no pin over its slew or capacitance limit
power                       85.28 mW, workload at TT
ir                          0.257% on VDD, 0.265% on VSS (limit 0.4%)
drc, lvs                    clean, 258 rules
mutants                     30 of 30 and 19 of 20 caught
coverage                    634 of 634 lines, 180 of 180 branches
gatesim                     16 of 16 runs on the synthesized and final netlists
equiv, rtl                  16,509 of 16,509 registers proved
sdc, constrained            pass (the audit finished)
==========================  =============================================

The figures equal those of the earlier whole run of the same view (slice
flow of d432146): the slice flow repeats exactly at four threads.

wcse_slice_s
------------

25 checks pass, two fail, in 71 minutes::

  FAIL  slack        35 of 36 items passed, 458 s
        fail setup/func/SS: -0.005361 ns (at least 0), fill_data[687] to
        u_slice.u_fillin.beat[687]$_DFF_P_/D; 21 of 35146 endpoints miss,
        by 0.04429 ns in all
  FAIL  ir           0 of 2 items passed, 1197 s
        fail drop/VDD: 0.75571 % (at most 0.4), 5.29 mV at clkbuf_leaf_11_clk
        fail drop/VSS: 0.71529 % (at most 0.4), 5.01 mV at clkbuf_leaf_11_clk
  SIGNOFF FAIL wcse_slice_s (not signed off): 25 passed; failed: ir, slack

The setup miss is the one that the flow's own report shows (-6.4 ps, listed
as flow_slack_wcse_slice_s); its worst endpoints are fill data beat
registers, with a live-mask and a pack row register among them. The drop is
nearly three times the west view's at a slightly lower power (76.6 mW
against 85.3 mW), with the supply taken over 30 M6 pin shapes against the
west view's 39. The M5 pitch of 2.7 um was chosen on the west view alone
(c9bbe2c), and the south view's grid is still to be sized. Its timing audit
finished, and clocks, sdc, constrained and exceptions pass.
