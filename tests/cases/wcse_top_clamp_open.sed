/u_clamp2_drain_valid (/,/\.pass/ s/\.pass (clamp_pass\[CLAMP_GROUPS\*2\]),/.pass (1'b1),/
