include = "signoff/wcse_slice_w.limits.toml"
design = "designs/wcse_slice_w.json"
# The timing audit traces each of some 6,500 port bits twice in every mode, which
# did not finish within the command's hour at this size (about nine tenths
# through): every time-out is doubled.
patience = 2

[files]
synth = "build/wcse_slice_w/synth.v"
def = "build/wcse_slice_w/final.def"
gds = "build/wcse_slice_w/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wcse_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcse_slice.shift.sdc"]

# PORT BUDGETS
# The top's 270 ps, 60 ps of clamp and port buffer in the top and 40 ps for the clock offset between the levels
[[timing.port]]
name = "rf_*"
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Flop to flop across the boundary, half the period plus 10 ps on each side
[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.343]
output_ns = [0.0, 0.343]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "drain_*"
input_ns = [0.0, 0.343]
output_ns = [0.0, 0.343]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.343]
output_ns = [0.0, 0.343]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Synchronous reset from a flop in the top
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Idle in functional use, timed like the other top-side ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# BENCHES
# Restore beats from the first edge after cmd_valid, ahead of the beat count
[[extra_bench]]
top = "wcse_slice_tb"
files = ["models/fakeram7_64x256.sv", "tb/wcse_slice_tb.sv"]
plusargs = ["+test=early_fill", "+test=late_fill"]

# MACROS
# The kit ships an empty stub for this SRAM, so the project's own model stands in.
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after a first placement, so the RTL drives scan_out with 0"

# POWER
# Fed over the slice's own M6 supply pins. The SRAM power is the
# specification's estimate for an active macro.
[power]
workload = "test=workload"
# Peak power: the workload's peak phase, four slices saving full waves
from_ns = "workload_peak_from_ns"
to_ns = "workload_peak_to_ns"
macro_mw.fakeram7_64x256 = 3.0
