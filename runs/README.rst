Runs
====

=====================================  ==============  ==========  ==========  ========  ===============  =====  ===============
Run                                    Stage reached   WNS (ps)    TNS (ns)    Hold      Overflow         DRC    Area (um2)
=====================================  ==============  ==========  ==========  ========  ===============  =====  ===============
slice_first_placement, wcse_slice_w    placement       -23.4       -1.9        n.a.      n.a.             n.a.   22,408 (65%)
slice_first_placement, wcse_slice_s    placement       -23.1       -1.8        n.a.      n.a.             n.a.   64% placed
slice_first_route, wcse_slice_w        routed, views   -56.7 (SO)  -4.53 (SO)  +1.4 FF   20 edges         0      23,964 (69%)
slice_first_route, wcse_slice_s        routed, views   -47.1 (SO)  -0.98 (SO)  +5.1 FF   17 edges         0      24,099 (70%)
top_first_placement, run M             placement       -637        -376        n.a.      237 edges band   n.a.   16,793 cells
=====================================  ==============  ==========  ==========  ========  ===============  =====  ===============

SO marks figures from sign-off timing (``--only slack,electrical,clocks``);
the others are the flow's own reports. Each run's record gives its commands
and the RTL it used.
