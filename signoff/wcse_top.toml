include = "signoff/wcse_top.limits.toml"
design = "designs/wcse_top.json"
# The timing audit traces each of the 11,037 port bits twice in every mode,
# which takes hours at this size: every time-out is stretched twelvefold.
patience = 12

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
# Peak power: the workload's peak phase, four slices saving full waves
from_ns = "workload_peak_from_ns"
to_ns = "workload_peak_to_ns"
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x34 = 1.5
# A slice's timing view carries no power, so each slice draws its peak from
# the specification (Bumps and IR drop): 25.4 mW of cells in the peak phase
# and 24 mW of staging SRAMs. Without it the VDD_SW islands carry no current
# here.
macro_mw.wcse_slice_w = 49.4
macro_mw.wcse_slice_s = 49.4
# The feed points below are generated: scripts/bump_map.py writes them to
# build/wcse_top/bumps/power_sources.toml from the top's floorplan DEF (129
# bumps at 50 um, points on the M9 straps under each 16 um pad, each a pin's
# reach inside its strap's ends); they are
# copied here unchanged and must be renewed whenever the bump map changes.
sources.VDD = [["M9", 18.540, 305.500], ["M9", 18.540, 311.500], ["M9", 18.540, 317.500], ["M9", 10.540, 305.500], ["M9", 10.540, 311.500], ["M9", 10.540, 317.500], ["M9", 66.540, 255.500], ["M9", 66.540, 261.500], ["M9", 66.540, 267.500], ["M9", 58.540, 255.500], ["M9", 58.540, 261.500], ["M9", 58.540, 267.500], ["M9", 114.540, 305.500], ["M9", 114.540, 311.500], ["M9", 114.540, 317.500], ["M9", 170.540, 255.500], ["M9", 170.540, 261.500], ["M9", 170.540, 267.500], ["M9", 162.540, 255.500], ["M9", 162.540, 261.500], ["M9", 162.540, 267.500], ["M9", 218.540, 205.500], ["M9", 218.540, 211.500], ["M9", 218.540, 217.500], ["M9", 210.540, 205.500], ["M9", 210.540, 211.500], ["M9", 210.540, 217.500], ["M9", 218.540, 305.500], ["M9", 218.540, 311.500], ["M9", 218.540, 317.500], ["M9", 210.540, 305.500], ["M9", 210.540, 311.500], ["M9", 210.540, 317.500], ["M9", 218.540, 405.500], ["M9", 218.540, 411.500], ["M9", 218.540, 417.500], ["M9", 210.540, 405.500], ["M9", 210.540, 411.500], ["M9", 210.540, 417.500], ["M9", 218.540, 505.500], ["M9", 218.540, 511.500], ["M9", 218.540, 517.500], ["M9", 210.540, 505.500], ["M9", 210.540, 511.500], ["M9", 210.540, 517.500], ["M9", 266.540, 255.500], ["M9", 266.540, 261.500], ["M9", 266.540, 267.500], ["M9", 258.540, 255.500], ["M9", 258.540, 261.500], ["M9", 258.540, 267.500], ["M9", 266.540, 355.500], ["M9", 266.540, 361.500], ["M9", 266.540, 367.500], ["M9", 258.540, 355.500], ["M9", 258.540, 361.500], ["M9", 258.540, 367.500], ["M9", 266.540, 455.500], ["M9", 266.540, 461.500], ["M9", 266.540, 467.500], ["M9", 258.540, 455.500], ["M9", 258.540, 461.500], ["M9", 258.540, 467.500], ["M9", 314.540, 205.500], ["M9", 314.540, 211.500], ["M9", 314.540, 217.500], ["M9", 314.540, 305.500], ["M9", 314.540, 311.500], ["M9", 314.540, 317.500], ["M9", 314.540, 405.500], ["M9", 314.540, 411.500], ["M9", 314.540, 417.500], ["M9", 314.540, 505.500], ["M9", 314.540, 511.500], ["M9", 314.540, 517.500], ["M9", 370.540, 255.500], ["M9", 370.540, 261.500], ["M9", 370.540, 267.500], ["M9", 362.540, 255.500], ["M9", 362.540, 261.500], ["M9", 362.540, 267.500], ["M9", 418.540, 205.500], ["M9", 418.540, 211.500], ["M9", 418.540, 217.500], ["M9", 410.540, 205.500], ["M9", 410.540, 211.500], ["M9", 410.540, 217.500], ["M9", 418.540, 305.500], ["M9", 418.540, 311.500], ["M9", 418.540, 317.500], ["M9", 410.540, 305.500], ["M9", 410.540, 311.500], ["M9", 410.540, 317.500], ["M9", 466.540, 255.500], ["M9", 466.540, 261.500], ["M9", 466.540, 267.500], ["M9", 458.540, 255.500], ["M9", 458.540, 261.500], ["M9", 458.540, 267.500], ["M9", 514.540, 205.500], ["M9", 514.540, 211.500], ["M9", 514.540, 217.500], ["M9", 514.540, 305.500], ["M9", 514.540, 311.500], ["M9", 514.540, 317.500], ["M9", 570.540, 255.500], ["M9", 570.540, 261.500], ["M9", 570.540, 267.500], ["M9", 562.540, 255.500], ["M9", 562.540, 261.500], ["M9", 562.540, 267.500], ["M9", 618.540, 205.500], ["M9", 618.540, 211.500], ["M9", 618.540, 217.500], ["M9", 610.540, 205.500], ["M9", 610.540, 211.500], ["M9", 610.540, 217.500], ["M9", 618.540, 305.500], ["M9", 618.540, 311.500], ["M9", 618.540, 317.500], ["M9", 610.540, 305.500], ["M9", 610.540, 311.500], ["M9", 610.540, 317.500], ["M9", 666.540, 55.500], ["M9", 666.540, 61.500], ["M9", 666.540, 67.500], ["M9", 658.540, 55.500], ["M9", 658.540, 61.500], ["M9", 658.540, 67.500], ["M9", 666.540, 155.500], ["M9", 666.540, 161.500], ["M9", 666.540, 167.500], ["M9", 658.540, 155.500], ["M9", 658.540, 161.500], ["M9", 658.540, 167.500], ["M9", 666.540, 255.500], ["M9", 666.540, 261.500], ["M9", 666.540, 267.500], ["M9", 658.540, 255.500], ["M9", 658.540, 261.500], ["M9", 658.540, 267.500], ["M9", 714.540, 5.500], ["M9", 714.540, 11.500], ["M9", 714.540, 17.500], ["M9", 714.540, 105.500], ["M9", 714.540, 111.500], ["M9", 714.540, 117.500], ["M9", 714.540, 205.500], ["M9", 714.540, 211.500], ["M9", 714.540, 217.500], ["M9", 714.540, 305.500], ["M9", 714.540, 311.500], ["M9", 714.540, 317.500]]
sources.VDD_SW = [["M9", 15.872, 11.500], ["M9", 15.872, 17.500], ["M9", 7.872, 11.500], ["M9", 7.872, 17.500], ["M9", 15.872, 105.500], ["M9", 15.872, 111.500], ["M9", 15.872, 117.500], ["M9", 7.872, 105.500], ["M9", 7.872, 111.500], ["M9", 7.872, 117.500], ["M9", 15.872, 205.500], ["M9", 15.872, 211.500], ["M9", 7.872, 205.500], ["M9", 7.872, 211.500], ["M9", 15.872, 405.500], ["M9", 15.872, 411.500], ["M9", 15.872, 417.500], ["M9", 7.872, 405.500], ["M9", 7.872, 411.500], ["M9", 7.872, 417.500], ["M9", 15.872, 505.500], ["M9", 15.872, 511.500], ["M9", 15.872, 517.500], ["M9", 7.872, 505.500], ["M9", 7.872, 511.500], ["M9", 7.872, 517.500], ["M9", 71.872, 55.500], ["M9", 71.872, 61.500], ["M9", 71.872, 67.500], ["M9", 63.872, 55.500], ["M9", 63.872, 61.500], ["M9", 63.872, 67.500], ["M9", 71.872, 155.500], ["M9", 71.872, 161.500], ["M9", 71.872, 167.500], ["M9", 63.872, 155.500], ["M9", 63.872, 161.500], ["M9", 63.872, 167.500], ["M9", 71.872, 355.500], ["M9", 71.872, 361.500], ["M9", 71.872, 367.500], ["M9", 63.872, 355.500], ["M9", 63.872, 361.500], ["M9", 63.872, 367.500], ["M9", 71.872, 455.500], ["M9", 71.872, 461.500], ["M9", 71.872, 467.500], ["M9", 63.872, 455.500], ["M9", 63.872, 461.500], ["M9", 63.872, 467.500], ["M9", 119.872, 11.500], ["M9", 119.872, 17.500], ["M9", 111.872, 11.500], ["M9", 111.872, 17.500], ["M9", 119.872, 105.500], ["M9", 119.872, 111.500], ["M9", 119.872, 117.500], ["M9", 111.872, 105.500], ["M9", 111.872, 111.500], ["M9", 111.872, 117.500], ["M9", 119.872, 205.500], ["M9", 119.872, 211.500], ["M9", 111.872, 205.500], ["M9", 111.872, 211.500], ["M9", 119.872, 405.500], ["M9", 119.872, 411.500], ["M9", 119.872, 417.500], ["M9", 111.872, 405.500], ["M9", 111.872, 411.500], ["M9", 111.872, 417.500], ["M9", 119.872, 455.500], ["M9", 119.872, 461.500], ["M9", 119.872, 467.500], ["M9", 111.872, 455.500], ["M9", 111.872, 461.500], ["M9", 111.872, 467.500], ["M9", 119.872, 505.500], ["M9", 119.872, 511.500], ["M9", 119.872, 517.500], ["M9", 111.872, 505.500], ["M9", 111.872, 511.500], ["M9", 111.872, 517.500], ["M9", 167.872, 55.500], ["M9", 167.872, 61.500], ["M9", 167.872, 67.500], ["M9", 159.872, 55.500], ["M9", 159.872, 61.500], ["M9", 159.872, 67.500], ["M9", 167.872, 155.500], ["M9", 167.872, 161.500], ["M9", 167.872, 167.500], ["M9", 159.872, 155.500], ["M9", 159.872, 161.500], ["M9", 159.872, 167.500], ["M9", 167.872, 355.500], ["M9", 167.872, 361.500], ["M9", 167.872, 367.500], ["M9", 159.872, 355.500], ["M9", 159.872, 361.500], ["M9", 159.872, 367.500], ["M9", 167.872, 455.500], ["M9", 167.872, 461.500], ["M9", 167.872, 467.500], ["M9", 159.872, 455.500], ["M9", 159.872, 461.500], ["M9", 159.872, 467.500], ["M9", 215.872, 11.500], ["M9", 215.872, 17.500], ["M9", 207.872, 11.500], ["M9", 207.872, 17.500], ["M9", 215.872, 105.500], ["M9", 215.872, 111.500], ["M9", 215.872, 117.500], ["M9", 207.872, 105.500], ["M9", 207.872, 111.500], ["M9", 207.872, 117.500], ["M9", 271.872, 55.500], ["M9", 271.872, 61.500], ["M9", 271.872, 67.500], ["M9", 263.872, 55.500], ["M9", 263.872, 61.500], ["M9", 263.872, 67.500], ["M9", 271.872, 155.500], ["M9", 271.872, 161.500], ["M9", 263.872, 155.500], ["M9", 263.872, 161.500], ["M9", 319.872, 11.500], ["M9", 319.872, 17.500], ["M9", 311.872, 11.500], ["M9", 311.872, 17.500], ["M9", 319.872, 55.500], ["M9", 319.872, 61.500], ["M9", 319.872, 67.500], ["M9", 311.872, 55.500], ["M9", 311.872, 61.500], ["M9", 311.872, 67.500], ["M9", 319.872, 105.500], ["M9", 319.872, 111.500], ["M9", 319.872, 117.500], ["M9", 311.872, 105.500], ["M9", 311.872, 111.500], ["M9", 311.872, 117.500], ["M9", 367.872, 55.500], ["M9", 367.872, 61.500], ["M9", 367.872, 67.500], ["M9", 359.872, 55.500], ["M9", 359.872, 61.500], ["M9", 359.872, 67.500], ["M9", 367.872, 155.500], ["M9", 367.872, 161.500], ["M9", 359.872, 155.500], ["M9", 359.872, 161.500], ["M9", 471.872, 55.500], ["M9", 471.872, 61.500], ["M9", 471.872, 67.500], ["M9", 463.872, 55.500], ["M9", 463.872, 61.500], ["M9", 463.872, 67.500], ["M9", 471.872, 155.500], ["M9", 471.872, 161.500], ["M9", 463.872, 155.500], ["M9", 463.872, 161.500], ["M9", 519.872, 11.500], ["M9", 519.872, 17.500], ["M9", 511.872, 11.500], ["M9", 511.872, 17.500], ["M9", 519.872, 55.500], ["M9", 519.872, 61.500], ["M9", 519.872, 67.500], ["M9", 511.872, 55.500], ["M9", 511.872, 61.500], ["M9", 511.872, 67.500], ["M9", 519.872, 105.500], ["M9", 519.872, 111.500], ["M9", 519.872, 117.500], ["M9", 511.872, 105.500], ["M9", 511.872, 111.500], ["M9", 511.872, 117.500], ["M9", 567.872, 55.500], ["M9", 567.872, 61.500], ["M9", 567.872, 67.500], ["M9", 559.872, 55.500], ["M9", 559.872, 61.500], ["M9", 559.872, 67.500], ["M9", 567.872, 155.500], ["M9", 567.872, 161.500], ["M9", 559.872, 155.500], ["M9", 559.872, 161.500], ["M9", 615.872, 11.500], ["M9", 615.872, 17.500], ["M9", 607.872, 11.500], ["M9", 607.872, 17.500], ["M9", 615.872, 105.500], ["M9", 615.872, 111.500], ["M9", 615.872, 117.500], ["M9", 607.872, 105.500], ["M9", 607.872, 111.500], ["M9", 607.872, 117.500]]
sources.VSS = [["M9", 21.206, 55.500], ["M9", 21.206, 61.500], ["M9", 21.206, 67.500], ["M9", 13.206, 55.500], ["M9", 13.206, 61.500], ["M9", 13.206, 67.500], ["M9", 21.206, 155.500], ["M9", 21.206, 161.500], ["M9", 21.206, 167.500], ["M9", 13.206, 155.500], ["M9", 13.206, 161.500], ["M9", 13.206, 167.500], ["M9", 21.206, 255.500], ["M9", 21.206, 261.500], ["M9", 21.206, 267.500], ["M9", 13.206, 255.500], ["M9", 13.206, 261.500], ["M9", 13.206, 267.500], ["M9", 21.206, 355.500], ["M9", 21.206, 361.500], ["M9", 21.206, 367.500], ["M9", 13.206, 355.500], ["M9", 13.206, 361.500], ["M9", 13.206, 367.500], ["M9", 21.206, 455.500], ["M9", 21.206, 461.500], ["M9", 21.206, 467.500], ["M9", 13.206, 455.500], ["M9", 13.206, 461.500], ["M9", 13.206, 467.500], ["M9", 69.206, 5.500], ["M9", 69.206, 11.500], ["M9", 69.206, 17.500], ["M9", 61.206, 5.500], ["M9", 61.206, 11.500], ["M9", 61.206, 17.500], ["M9", 69.206, 105.500], ["M9", 69.206, 111.500], ["M9", 69.206, 117.500], ["M9", 61.206, 105.500], ["M9", 61.206, 111.500], ["M9", 61.206, 117.500], ["M9", 69.206, 205.500], ["M9", 69.206, 211.500], ["M9", 69.206, 217.500], ["M9", 61.206, 205.500], ["M9", 61.206, 211.500], ["M9", 61.206, 217.500], ["M9", 69.206, 305.500], ["M9", 69.206, 311.500], ["M9", 69.206, 317.500], ["M9", 61.206, 305.500], ["M9", 61.206, 311.500], ["M9", 61.206, 317.500], ["M9", 69.206, 405.500], ["M9", 69.206, 411.500], ["M9", 69.206, 417.500], ["M9", 61.206, 405.500], ["M9", 61.206, 411.500], ["M9", 61.206, 417.500], ["M9", 69.206, 505.500], ["M9", 69.206, 511.500], ["M9", 69.206, 517.500], ["M9", 61.206, 505.500], ["M9", 61.206, 511.500], ["M9", 61.206, 517.500], ["M9", 117.206, 55.500], ["M9", 117.206, 61.500], ["M9", 117.206, 67.500], ["M9", 109.206, 55.500], ["M9", 109.206, 61.500], ["M9", 109.206, 67.500], ["M9", 117.206, 155.500], ["M9", 117.206, 161.500], ["M9", 117.206, 167.500], ["M9", 109.206, 155.500], ["M9", 109.206, 161.500], ["M9", 109.206, 167.500], ["M9", 117.206, 255.500], ["M9", 117.206, 261.500], ["M9", 117.206, 267.500], ["M9", 109.206, 255.500], ["M9", 109.206, 261.500], ["M9", 109.206, 267.500], ["M9", 117.206, 355.500], ["M9", 117.206, 361.500], ["M9", 117.206, 367.500], ["M9", 109.206, 355.500], ["M9", 109.206, 361.500], ["M9", 109.206, 367.500], ["M9", 165.206, 5.500], ["M9", 165.206, 11.500], ["M9", 165.206, 17.500], ["M9", 165.206, 105.500], ["M9", 165.206, 111.500], ["M9", 165.206, 117.500], ["M9", 165.206, 205.500], ["M9", 165.206, 211.500], ["M9", 165.206, 217.500], ["M9", 165.206, 305.500], ["M9", 165.206, 311.500], ["M9", 165.206, 317.500], ["M9", 165.206, 405.500], ["M9", 165.206, 411.500], ["M9", 165.206, 417.500], ["M9", 165.206, 505.500], ["M9", 165.206, 511.500], ["M9", 165.206, 517.500], ["M9", 221.206, 55.500], ["M9", 221.206, 61.500], ["M9", 221.206, 67.500], ["M9", 213.206, 55.500], ["M9", 213.206, 61.500], ["M9", 213.206, 67.500], ["M9", 221.206, 155.500], ["M9", 221.206, 161.500], ["M9", 221.206, 167.500], ["M9", 213.206, 155.500], ["M9", 213.206, 161.500], ["M9", 213.206, 167.500], ["M9", 221.206, 255.500], ["M9", 221.206, 261.500], ["M9", 221.206, 267.500], ["M9", 213.206, 255.500], ["M9", 213.206, 261.500], ["M9", 213.206, 267.500], ["M9", 221.206, 355.500], ["M9", 221.206, 361.500], ["M9", 221.206, 367.500], ["M9", 213.206, 355.500], ["M9", 213.206, 361.500], ["M9", 213.206, 367.500], ["M9", 221.206, 455.500], ["M9", 221.206, 461.500], ["M9", 221.206, 467.500], ["M9", 213.206, 455.500], ["M9", 213.206, 461.500], ["M9", 213.206, 467.500], ["M9", 269.206, 5.500], ["M9", 269.206, 11.500], ["M9", 269.206, 17.500], ["M9", 261.206, 5.500], ["M9", 261.206, 11.500], ["M9", 261.206, 17.500], ["M9", 269.206, 105.500], ["M9", 269.206, 111.500], ["M9", 269.206, 117.500], ["M9", 261.206, 105.500], ["M9", 261.206, 111.500], ["M9", 261.206, 117.500], ["M9", 269.206, 205.500], ["M9", 269.206, 211.500], ["M9", 269.206, 217.500], ["M9", 261.206, 205.500], ["M9", 261.206, 211.500], ["M9", 261.206, 217.500], ["M9", 269.206, 305.500], ["M9", 269.206, 311.500], ["M9", 269.206, 317.500], ["M9", 261.206, 305.500], ["M9", 261.206, 311.500], ["M9", 261.206, 317.500], ["M9", 269.206, 405.500], ["M9", 269.206, 411.500], ["M9", 269.206, 417.500], ["M9", 261.206, 405.500], ["M9", 261.206, 411.500], ["M9", 261.206, 417.500], ["M9", 269.206, 505.500], ["M9", 269.206, 511.500], ["M9", 269.206, 517.500], ["M9", 261.206, 505.500], ["M9", 261.206, 511.500], ["M9", 261.206, 517.500], ["M9", 317.206, 155.500], ["M9", 317.206, 161.500], ["M9", 317.206, 167.500], ["M9", 309.206, 155.500], ["M9", 309.206, 161.500], ["M9", 309.206, 167.500], ["M9", 317.206, 255.500], ["M9", 317.206, 261.500], ["M9", 317.206, 267.500], ["M9", 309.206, 255.500], ["M9", 309.206, 261.500], ["M9", 309.206, 267.500], ["M9", 317.206, 355.500], ["M9", 317.206, 361.500], ["M9", 317.206, 367.500], ["M9", 309.206, 355.500], ["M9", 309.206, 361.500], ["M9", 309.206, 367.500], ["M9", 317.206, 455.500], ["M9", 317.206, 461.500], ["M9", 317.206, 467.500], ["M9", 309.206, 455.500], ["M9", 309.206, 461.500], ["M9", 309.206, 467.500], ["M9", 365.206, 5.500], ["M9", 365.206, 11.500], ["M9", 365.206, 17.500], ["M9", 365.206, 105.500], ["M9", 365.206, 111.500], ["M9", 365.206, 117.500], ["M9", 365.206, 205.500], ["M9", 365.206, 211.500], ["M9", 365.206, 217.500], ["M9", 365.206, 305.500], ["M9", 365.206, 311.500], ["M9", 365.206, 317.500], ["M9", 421.206, 255.500], ["M9", 421.206, 261.500], ["M9", 421.206, 267.500], ["M9", 413.206, 255.500], ["M9", 413.206, 261.500], ["M9", 413.206, 267.500], ["M9", 469.206, 5.500], ["M9", 469.206, 11.500], ["M9", 469.206, 17.500], ["M9", 461.206, 5.500], ["M9", 461.206, 11.500], ["M9", 461.206, 17.500], ["M9", 469.206, 105.500], ["M9", 469.206, 111.500], ["M9", 469.206, 117.500], ["M9", 461.206, 105.500], ["M9", 461.206, 111.500], ["M9", 461.206, 117.500], ["M9", 469.206, 205.500], ["M9", 469.206, 211.500], ["M9", 469.206, 217.500], ["M9", 461.206, 205.500], ["M9", 461.206, 211.500], ["M9", 461.206, 217.500], ["M9", 469.206, 305.500], ["M9", 469.206, 311.500], ["M9", 469.206, 317.500], ["M9", 461.206, 305.500], ["M9", 461.206, 311.500], ["M9", 461.206, 317.500], ["M9", 517.206, 155.500], ["M9", 517.206, 161.500], ["M9", 517.206, 167.500], ["M9", 509.206, 155.500], ["M9", 509.206, 161.500], ["M9", 509.206, 167.500], ["M9", 517.206, 255.500], ["M9", 517.206, 261.500], ["M9", 517.206, 267.500], ["M9", 509.206, 255.500], ["M9", 509.206, 261.500], ["M9", 509.206, 267.500], ["M9", 565.206, 5.500], ["M9", 565.206, 11.500], ["M9", 565.206, 17.500], ["M9", 565.206, 105.500], ["M9", 565.206, 111.500], ["M9", 565.206, 117.500], ["M9", 565.206, 205.500], ["M9", 565.206, 211.500], ["M9", 565.206, 217.500], ["M9", 565.206, 305.500], ["M9", 565.206, 311.500], ["M9", 565.206, 317.500], ["M9", 621.206, 55.500], ["M9", 621.206, 61.500], ["M9", 621.206, 67.500], ["M9", 613.206, 55.500], ["M9", 613.206, 61.500], ["M9", 613.206, 67.500], ["M9", 621.206, 155.500], ["M9", 621.206, 161.500], ["M9", 621.206, 167.500], ["M9", 613.206, 155.500], ["M9", 613.206, 161.500], ["M9", 613.206, 167.500], ["M9", 621.206, 255.500], ["M9", 621.206, 261.500], ["M9", 621.206, 267.500], ["M9", 613.206, 255.500], ["M9", 613.206, 261.500], ["M9", 613.206, 267.500], ["M9", 669.206, 5.500], ["M9", 669.206, 11.500], ["M9", 669.206, 17.500], ["M9", 661.206, 5.500], ["M9", 661.206, 11.500], ["M9", 661.206, 17.500], ["M9", 669.206, 105.500], ["M9", 669.206, 111.500], ["M9", 669.206, 117.500], ["M9", 661.206, 105.500], ["M9", 661.206, 111.500], ["M9", 661.206, 117.500], ["M9", 669.206, 205.500], ["M9", 669.206, 211.500], ["M9", 669.206, 217.500], ["M9", 661.206, 205.500], ["M9", 661.206, 211.500], ["M9", 661.206, 217.500], ["M9", 669.206, 305.500], ["M9", 669.206, 311.500], ["M9", 669.206, 317.500], ["M9", 661.206, 305.500], ["M9", 661.206, 311.500], ["M9", 661.206, 317.500], ["M9", 717.206, 55.500], ["M9", 717.206, 61.500], ["M9", 717.206, 67.500], ["M9", 709.206, 55.500], ["M9", 709.206, 61.500], ["M9", 709.206, 67.500], ["M9", 717.206, 155.500], ["M9", 717.206, 161.500], ["M9", 717.206, 167.500], ["M9", 709.206, 155.500], ["M9", 709.206, 161.500], ["M9", 709.206, 167.500], ["M9", 717.206, 255.500], ["M9", 717.206, 261.500], ["M9", 717.206, 267.500], ["M9", 709.206, 255.500], ["M9", 709.206, 261.500], ["M9", 709.206, 267.500]]
