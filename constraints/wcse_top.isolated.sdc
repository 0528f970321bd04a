# MODE
# Read after wcse_top.func.sdc. The slices are unpowered and clamped: the
# clamp-enable flop holds 1, which its QN pin gives as 0, so every clamp
# passes 0 and no path from a slice output reaches the top.
set_case_analysis 0 [get_pins u_power.clamp_enable*/QN]
