include = "signoff/wcse_top.limits.toml"
design = "designs/wcse_top.json"

[files]
synth = "build/wcse_top/synth.v"
def = "build/wcse_top/final.def"
gds = "build/wcse_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wcse_top.func.sdc"]

[[mode]]
name = "isolated"
sdc = ["constraints/wcse_top.func.sdc", "constraints/wcse_top.isolated.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcse_top.shift.sdc"]

# PORT BUDGETS
# The functional ports keep their budgets in shift, since the D pins of scan
# flops are still timed there.
[[timing.port]]
name = "rf*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Idle in functional use, timed like the other top-side ports
[[timing.port]]
name = "scan_*"
modes = ["func", "isolated"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks and the asynchronous resets
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_rst_n"
driver = "BUFx4_ASAP7_75t_R"

# MACROS
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

# The kit ships an empty stub for this SRAM, so the project's own model stands in.
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "wcse_slice_w"
lef = "build/wcse_slice_w/wcse_slice_w.lef"
gds = "build/wcse_slice_w/final.gds"
lib = { slow = "build/wcse_slice_w/wcse_slice_w_slow.lib", fast = "build/wcse_slice_w/wcse_slice_w_fast.lib", typical = "build/wcse_slice_w/wcse_slice_w_typical.lib" }

[[macro]]
name = "wcse_slice_s"
lef = "build/wcse_slice_s/wcse_slice_s.lef"
gds = "build/wcse_slice_s/final.gds"
lib = { slow = "build/wcse_slice_s/wcse_slice_s_slow.lib", fast = "build/wcse_slice_s/wcse_slice_s_fast.lib", typical = "build/wcse_slice_s/wcse_slice_s_typical.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.iso_request_q*", "u_csr.commit_request_q*"]
reason = "the isolation request and the table commit request enter clk through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_lookup.commit_ack_q*", "u_power.iso_done_q*", "u_desc.busy_q*"]
reason = "the commit acknowledge and the STATUS bits enter reg_clk through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_csr.mask_q*", "u_csr.pc_low_q*", "u_csr.pc_high_q*", "u_csr.valid_q*", "u_csr.commit_bases_q*", "u_csr.hdr_low_q*", "u_csr.hdr_high_q*", "u_csr.data_low_q*", "u_csr.data_high_q*"]
reason = "table holding registers, base registers and the commit kind, held stable from the commit request until its acknowledge; clk reads them only in the slot that follows the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "isolated"]
reason = "asserted asynchronously at the pins and released through the two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "held inactive by the tester in shift; the structure is the functional one, since no scan path bypasses the reset synchronizers"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the top's chains are stitched after a first placement, so the RTL drives scan_out[4:0] with 0"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["l2_awsize", "l2_awburst", "l2_arsize", "l2_arburst", "l2_wstrb"]
reason = "every burst is INCR with 128-byte beats and every strobe set, as the interface fixes"

[[allow]]
what = "unread_input"
names = ["l2_rlast"]
reason = "the fill side counts the beats of each burst from its own length, so RLAST carries nothing that it needs"

# POWER
# The SRAM power is the specification's estimate for an active macro.
[power]
workload = "test=workload"
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x34 = 1.5
# sources.VDD and sources.VDD_SW, the bump feed points on the M9 straps, are
# still to be set from the top floorplan's bump grid.
