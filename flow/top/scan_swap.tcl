# SCAN SWAP
# The isolation flops stay out of the chains, since they must keep the clamps
# closed through a shift, and so do the reset synchronizers, whose
# asynchronous clear has no scan twin.
set block [ord::get_db_block]
set unscanned_patterns {u_power.clamp_enable* u_power.slice_reset_hold* g_slice_reset* u_clk_reset.* u_reg_reset.*}
source flow/common/scan_swap.tcl
