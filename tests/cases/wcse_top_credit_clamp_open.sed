/u_clamp2_fill_credit (/,/\.pass/ s/\.pass (clamp_pass\[CLAMP_GROUPS\*2\]),/.pass (1'b1),/
/u_fill (/,/);/ s/\.slice_rst_n       (slice_rst_n_q),/.slice_rst_n       (4'hf),/
