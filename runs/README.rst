Runs
====

====================================  ==============  ==========  ==========  =======  ==============  ======  ============
Run                                   Stage reached   WNS (ps)    TNS (ns)    Hold     Overflow        DRC     Area (um2)
====================================  ==============  ==========  ==========  =======  ==============  ======  ============
slice_first_placement, wcse_slice_w   placement       -23.4       -1.9        n.a.     n.a.            n.a.    22,408 (65%)
slice_first_placement, wcse_slice_s   placement       -23.1       -1.8        n.a.     n.a.            n.a.    64% placed
slice_first_route, wcse_slice_w       routed, views   -56.7 (SO)  -4.53 (SO)  +1.4 FF  20 edges        0       23,964 (69%)
slice_first_route, wcse_slice_s       routed, views   -47.1 (SO)  -0.98 (SO)  +5.1 FF  17 edges        0       24,099 (70%)
top_first_placement, run M            placement       -637        -376        n.a.     237 edges band  n.a.    16,793 cells
slice_second_route, wcse_slice_w      routed, views   +0.9        0.0         +6.1 FF  1 edge          0       24,953 (70%)
slice_second_route, wcse_slice_s      routed, views   -6.4        -0.11       +6.2 FF  1 edge          0       25,100 (70%)
top_placement_study, 13 runs          placement       -300 to     -125 to     n.a.     63 to 241 est.  n.a.    n.a.
                                                      -1,047      -3,160
top_first_route, CI 59e4d07           routed, GDS     -175.1      -149.5      +4.5 FF  0 edges         14      87,880 cells
top_first_route, flat timing          routed          -189.1      n.a.        -0.3 FF  n.a.            n.a.    n.a.
top_second_route, trial 1 (moved)     placement       -1,198      -777        n.a.     n.a.            n.a.    n.a.
top_second_route, trial 2 (fences)    placement       -767        -420        n.a.     n.a.            n.a.    n.a.
top_second_route, trial 4 (M4 to M7)  routed          -188.6      -102.5      +5.0 FF  0 edges         0       n.a.
top_second_route, CI cb38a04          routed, GDS     -175.6      -146.9      +4.1 FF  0 edges         0       87,880 cells
top_second_route, flat timing         routed          -190.7      n.a.        -0.1 FF  n.a.            n.a.    n.a.
slice_signoff, wcse_slice_w           sign-off run    +2.9 (SO)   0.0 (SO)    +5.8 SO  n.a.            0       36,569 die
slice_signoff, wcse_slice_s           sign-off run    -5.4 (SO)   -0.04 (SO)  +4.3 SO  n.a.            0       36,600 die
top_third_route, trial 1 (zones off)  detailed route  n.a.        n.a.        n.a.     0 edges         12,613  n.a.
top_third_route, trial 2              routed, GDS     -60.7       -47.2       -2.2 FF  0 edges         0       n.a.
top_third_route, trial 3 (SRAM pins)  clock tree      -177.0      -38.3       +0.8 FF  n.a.            n.a.    n.a.
top_third_route, trial 4              routed, GDS     -54.2       -86.1       +6.1 FF  0 edges         0       n.a.
top_third_route, CI a6da38d           routed, GDS     -54.2       -86.1       +6.1 FF  0 edges         0       88,963 cells
top_third_route, wcse_slice_s         sign-off run    +1.3 (SO)   0.0 (SO)    +4.0 SO  n.a.            0       36,600 die
top_fourth_route, ECO on a6da38d      routed, ECO     -51.3       -48.4       +6.1 FF  0 edges         0       n.a.
top_fourth_route, CI 18fea2b          routed, GDS     -51.3       -48.4       +6.1 FF  0 edges         0       88,963 cells
top_fourth_route, disp pin order      detailed route  n.a.        n.a.        n.a.     0 edges         1,625   n.a.
top_fourth_route, trial 5             routed, GDS     -94.5       -28.6       +6.1 FF  0 edges         0       88,963 cells
top_fourth_route, flat timing         routed          -593.3      n.a.        -1.7 SS  n.a.            n.a.    n.a.
top_fourth_route, wcse_slice_w        sign-off run    +6.4 (SO)   0.0 (SO)    +3.3 SO  n.a.            0       36,569 die
top_fourth_route, wcse_slice_s PASS   sign-off run    +1.3 (SO)   0.0 (SO)    +4.0 SO  n.a.            0       36,600 die
top_fourth_route, trial 6             routed, GDS     -55.5       -6.5        +6.1 FF  0 edges         0       n.a.
top_fourth_route, trial 6 flat        routed          -55.0       n.a.        +2.0 FF  n.a.            n.a.    n.a.
top_fifth_route, CI 0289de1 sign-off  sign-off run    -73.8 (SO)  -6.23 (SO)  +4.9 SO  n.a.            1       n.a.
top_fifth_route, trial 7 (scan)       detailed route  n.a.        n.a.        n.a.     n.a.            1,306   n.a.
top_fifth_route, trial 8              routed, GDS     -45.8       -4.63       +6.1 FF  0 edges         0       n.a.
top_sixth_route, trial 9 (RTL)        detailed route  n.a.        n.a.        n.a.     0 edges         53      n.a.
top_sixth_route, trial 10 (clamps)    detailed route  -140.1      -91.5       -34 FF   n.a.            n.a.    n.a.
top_sixth_route, trial 11 (clamps)    global route    -106.2      -111.6      -52 FF   n.a.            n.a.    n.a.
top_sixth_route, trial 12 (clamps)    detailed route  -132.1      -137.9      n.a.     n.a.            5,983   n.a.
top_sixth_route, trial 13 (clamps)    global route    -377.7      -527.4      -27 FF   n.a.            n.a.    n.a.
top_sixth_route, trial 14 (clamps)    clock tree      -216.1      -729.8      +0.7 FF  n.a.            n.a.    n.a.
top_sixth_route, CI 3567bcc           routed, GDS     -47.3       -4.39       +6.1 FF  0 edges         0       n.a.
top_seventh_route, trial A (RTL)      detailed route  n.a.        n.a.        n.a.     0 edges         53      n.a.
top_seventh_route, trial B (cures)    routed, GDS     -57.1       -5.45       -12 FF   0 edges         0       n.a.
top_seventh_route, trial C (M7)       routed, GDS     -82.7       -27.0       +1.0 FF  0 edges         0       n.a.
top_seventh_route, trial D (anchor)   global route    -104.6      -161.7      n.a.     0 edges         n.a.    n.a.
top_seventh_route, trial E (grid)     global route    -236.7      -395.8      n.a.     0 edges         n.a.    n.a.
top_seventh_route, trial G (ECO)      routed, GDS     -51.0       -10.99      +6.1 FF  0 edges         0       n.a.
top_seventh_route, trial H (pins)     routed, GDS     -48.9       -5.74       +4.4 FF  0 edges         0       23,566
top_seventh_route, trial H flat       routed          -48.4       n.a.        +5.9 FF  n.a.            n.a.    n.a.
top_seventh_route, CI aee45e4         routed, GDS     -48.9       -5.75       +4.4 FF  0 edges         0       23,567
top_seventh_route, aee45e4 (SO)       sign-off parts  n.a.        n.a.        n.a.     n.a.            0       n.a.
top_eighth_route, wcse_slice_w        routed, views   +5.3        0.0         +6.1 FF  1 edge          0       12,190
top_eighth_route, wcse_slice_s        routed, views   +0.6        0.0         +2.3 FF  1 edge          0       12,593
top_eighth_route, CI ab5f7d2          routed, views   -37.8       -0.77       +1.6 FF  0 edges         0       23,488
top_eighth_route, flat timing         routed          -48.3       n.a.        -3.5 FF  n.a.            n.a.    n.a.
top_eighth_route, wcse_slice_s PASS   sign-off run    +2.5 (SO)   0.0 (SO)    +0.3 SO  n.a.            0       36,662 die
top_eighth_route, wcse_slice_w PASS   sign-off run    +7.8 (SO)   0.0 (SO)    +3.4 SO  n.a.            0       36,591 die
top_eighth_route, ab5f7d2 (SO)        sign-off parts  -32.8 (SO)  -0.49 (SO)  +1.8 SO  n.a.            n.a.    n.a.
====================================  ==============  ==========  ==========  =======  ==============  ======  ============

SO marks figures from sign-off timing (``--only slack,electrical,clocks`` or a
whole run), and runs/signoff.csv holds the figures that the whole runs
recorded; the others are the flow's own reports. The second slice route and the top
route figures are the flow's extracted timing. Sign-off slack of the west
view passes and that of the south view misses by 5.4 ps in their whole runs
(runs/slice_signoff.rst). The top's CI build repeated exactly in
the CI build of a862bf8. The row "aee45e4 (SO)" is sign-off's routing, ir
and electrical checks run one at a time on the CI rehearsal of aee45e4
(router markers 0; drop and port-buffer misses listed; runs/top_seventh_route.rst).
The row "ab5f7d2 (SO)" is sign-off's ir, slack and electrical checks on the
CI rehearsal of the layout of ab5f7d2 (setup misses at SS, drop and
port-buffer misses listed; runs/top_eighth_route.rst).
Each run's record gives its commands and the RTL it used.
