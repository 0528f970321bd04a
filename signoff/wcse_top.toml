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
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x34 = 1.5
# A slice's timing view carries no power, so each slice draws its peak from
# the specification (Bumps and IR drop): 27.5 mW of cells and 24 mW of
# staging SRAMs. Without it the VDD_SW islands carry no current here.
macro_mw.wcse_slice_w = 51.5
macro_mw.wcse_slice_s = 51.5
# The feed points below are generated: scripts/bump_map.py writes them to
# build/wcse_top/bumps/power_sources.toml from the top's floorplan DEF (118
# bumps at 50 um, points on the M9 straps under each 16 um pad, each a pin's
# reach inside its strap's ends); they are
# copied here unchanged and must be renewed whenever the bump map changes.
sources.VDD = [["M9", 14.540, 305.300], ["M9", 14.540, 311.300], ["M9", 14.540, 317.300], ["M9", 62.540, 255.300], ["M9", 62.540, 261.300], ["M9", 62.540, 267.300], ["M9", 122.540, 305.300], ["M9", 122.540, 311.300], ["M9", 122.540, 317.300], ["M9", 110.540, 305.300], ["M9", 110.540, 311.300], ["M9", 110.540, 317.300], ["M9", 170.540, 255.300], ["M9", 170.540, 261.300], ["M9", 170.540, 267.300], ["M9", 218.540, 205.300], ["M9", 218.540, 211.300], ["M9", 218.540, 217.300], ["M9", 218.540, 305.300], ["M9", 218.540, 311.300], ["M9", 218.540, 317.300], ["M9", 218.540, 405.300], ["M9", 218.540, 411.300], ["M9", 218.540, 417.300], ["M9", 218.540, 505.300], ["M9", 218.540, 511.300], ["M9", 218.540, 517.300], ["M9", 266.540, 255.300], ["M9", 266.540, 261.300], ["M9", 266.540, 267.300], ["M9", 266.540, 355.300], ["M9", 266.540, 361.300], ["M9", 266.540, 367.300], ["M9", 266.540, 455.300], ["M9", 266.540, 461.300], ["M9", 266.540, 467.300], ["M9", 314.540, 205.300], ["M9", 314.540, 211.300], ["M9", 314.540, 217.300], ["M9", 314.540, 305.300], ["M9", 314.540, 311.300], ["M9", 314.540, 317.300], ["M9", 362.540, 255.300], ["M9", 362.540, 261.300], ["M9", 362.540, 267.300], ["M9", 422.540, 205.300], ["M9", 422.540, 211.300], ["M9", 422.540, 217.300], ["M9", 410.540, 205.300], ["M9", 410.540, 211.300], ["M9", 410.540, 217.300], ["M9", 422.540, 305.300], ["M9", 422.540, 311.300], ["M9", 422.540, 317.300], ["M9", 410.540, 305.300], ["M9", 410.540, 311.300], ["M9", 410.540, 317.300], ["M9", 470.540, 255.300], ["M9", 470.540, 261.300], ["M9", 470.540, 267.300], ["M9", 518.540, 205.300], ["M9", 518.540, 211.300], ["M9", 518.540, 217.300], ["M9", 518.540, 305.300], ["M9", 518.540, 311.300], ["M9", 518.540, 317.300], ["M9", 566.540, 255.300], ["M9", 566.540, 261.300], ["M9", 566.540, 267.300], ["M9", 614.540, 205.300], ["M9", 614.540, 211.300], ["M9", 614.540, 217.300], ["M9", 614.540, 305.300], ["M9", 614.540, 311.300], ["M9", 614.540, 317.300], ["M9", 662.540, 55.300], ["M9", 662.540, 61.300], ["M9", 662.540, 67.300], ["M9", 662.540, 155.300], ["M9", 662.540, 161.300], ["M9", 662.540, 167.300], ["M9", 662.540, 255.300], ["M9", 662.540, 261.300], ["M9", 662.540, 267.300]]
sources.VDD_SW = [["M9", 22.540, 11.300], ["M9", 22.540, 17.300], ["M9", 10.540, 11.300], ["M9", 10.540, 17.300], ["M9", 22.540, 105.300], ["M9", 22.540, 111.300], ["M9", 22.540, 117.300], ["M9", 10.540, 105.300], ["M9", 10.540, 111.300], ["M9", 10.540, 117.300], ["M9", 22.540, 205.300], ["M9", 22.540, 211.300], ["M9", 10.540, 205.300], ["M9", 10.540, 211.300], ["M9", 22.540, 405.300], ["M9", 22.540, 411.300], ["M9", 22.540, 417.300], ["M9", 10.540, 405.300], ["M9", 10.540, 411.300], ["M9", 10.540, 417.300], ["M9", 22.540, 505.300], ["M9", 22.540, 511.300], ["M9", 22.540, 517.300], ["M9", 10.540, 505.300], ["M9", 10.540, 511.300], ["M9", 10.540, 517.300], ["M9", 70.540, 55.300], ["M9", 70.540, 61.300], ["M9", 70.540, 67.300], ["M9", 70.540, 155.300], ["M9", 70.540, 161.300], ["M9", 70.540, 167.300], ["M9", 70.540, 355.300], ["M9", 70.540, 361.300], ["M9", 70.540, 367.300], ["M9", 70.540, 455.300], ["M9", 70.540, 461.300], ["M9", 70.540, 467.300], ["M9", 118.540, 11.300], ["M9", 118.540, 17.300], ["M9", 118.540, 105.300], ["M9", 118.540, 111.300], ["M9", 118.540, 117.300], ["M9", 118.540, 205.300], ["M9", 118.540, 211.300], ["M9", 118.540, 405.300], ["M9", 118.540, 411.300], ["M9", 118.540, 417.300], ["M9", 118.540, 455.300], ["M9", 118.540, 461.300], ["M9", 118.540, 467.300], ["M9", 118.540, 505.300], ["M9", 118.540, 511.300], ["M9", 118.540, 517.300], ["M9", 166.540, 55.300], ["M9", 166.540, 61.300], ["M9", 166.540, 67.300], ["M9", 166.540, 155.300], ["M9", 166.540, 161.300], ["M9", 166.540, 167.300], ["M9", 166.540, 355.300], ["M9", 166.540, 361.300], ["M9", 166.540, 367.300], ["M9", 166.540, 455.300], ["M9", 166.540, 461.300], ["M9", 166.540, 467.300], ["M9", 214.540, 11.300], ["M9", 214.540, 17.300], ["M9", 214.540, 105.300], ["M9", 214.540, 111.300], ["M9", 214.540, 117.300], ["M9", 262.540, 55.300], ["M9", 262.540, 61.300], ["M9", 262.540, 67.300], ["M9", 262.540, 155.300], ["M9", 262.540, 161.300], ["M9", 322.540, 11.300], ["M9", 322.540, 17.300], ["M9", 310.540, 11.300], ["M9", 310.540, 17.300], ["M9", 322.540, 55.300], ["M9", 322.540, 61.300], ["M9", 322.540, 67.300], ["M9", 310.540, 55.300], ["M9", 310.540, 61.300], ["M9", 310.540, 67.300], ["M9", 322.540, 105.300], ["M9", 322.540, 111.300], ["M9", 322.540, 117.300], ["M9", 310.540, 105.300], ["M9", 310.540, 111.300], ["M9", 310.540, 117.300], ["M9", 370.540, 55.300], ["M9", 370.540, 61.300], ["M9", 370.540, 67.300], ["M9", 370.540, 155.300], ["M9", 370.540, 161.300], ["M9", 466.540, 55.300], ["M9", 466.540, 61.300], ["M9", 466.540, 67.300], ["M9", 466.540, 155.300], ["M9", 466.540, 161.300], ["M9", 514.540, 11.300], ["M9", 514.540, 17.300], ["M9", 514.540, 55.300], ["M9", 514.540, 61.300], ["M9", 514.540, 67.300], ["M9", 514.540, 105.300], ["M9", 514.540, 111.300], ["M9", 514.540, 117.300], ["M9", 562.540, 55.300], ["M9", 562.540, 61.300], ["M9", 562.540, 67.300], ["M9", 562.540, 155.300], ["M9", 562.540, 161.300], ["M9", 622.540, 11.300], ["M9", 622.540, 17.300], ["M9", 610.540, 11.300], ["M9", 610.540, 17.300], ["M9", 622.540, 105.300], ["M9", 622.540, 111.300], ["M9", 622.540, 117.300], ["M9", 610.540, 105.300], ["M9", 610.540, 111.300], ["M9", 610.540, 117.300]]
sources.VSS = [["M9", 18.540, 55.300], ["M9", 18.540, 61.300], ["M9", 18.540, 67.300], ["M9", 18.540, 155.300], ["M9", 18.540, 161.300], ["M9", 18.540, 167.300], ["M9", 18.540, 255.300], ["M9", 18.540, 261.300], ["M9", 18.540, 267.300], ["M9", 18.540, 355.300], ["M9", 18.540, 361.300], ["M9", 18.540, 367.300], ["M9", 18.540, 455.300], ["M9", 18.540, 461.300], ["M9", 18.540, 467.300], ["M9", 66.540, 11.300], ["M9", 66.540, 17.300], ["M9", 66.540, 105.300], ["M9", 66.540, 111.300], ["M9", 66.540, 117.300], ["M9", 66.540, 205.300], ["M9", 66.540, 211.300], ["M9", 66.540, 217.300], ["M9", 66.540, 305.300], ["M9", 66.540, 311.300], ["M9", 66.540, 317.300], ["M9", 66.540, 405.300], ["M9", 66.540, 411.300], ["M9", 66.540, 417.300], ["M9", 66.540, 505.300], ["M9", 66.540, 511.300], ["M9", 66.540, 517.300], ["M9", 114.540, 55.300], ["M9", 114.540, 61.300], ["M9", 114.540, 67.300], ["M9", 114.540, 155.300], ["M9", 114.540, 161.300], ["M9", 114.540, 167.300], ["M9", 114.540, 255.300], ["M9", 114.540, 261.300], ["M9", 114.540, 267.300], ["M9", 114.540, 355.300], ["M9", 114.540, 361.300], ["M9", 114.540, 367.300], ["M9", 162.540, 11.300], ["M9", 162.540, 17.300], ["M9", 162.540, 105.300], ["M9", 162.540, 111.300], ["M9", 162.540, 117.300], ["M9", 162.540, 205.300], ["M9", 162.540, 211.300], ["M9", 162.540, 217.300], ["M9", 162.540, 305.300], ["M9", 162.540, 311.300], ["M9", 162.540, 317.300], ["M9", 162.540, 405.300], ["M9", 162.540, 411.300], ["M9", 162.540, 417.300], ["M9", 162.540, 505.300], ["M9", 162.540, 511.300], ["M9", 162.540, 517.300], ["M9", 222.540, 55.300], ["M9", 222.540, 61.300], ["M9", 222.540, 67.300], ["M9", 210.540, 55.300], ["M9", 210.540, 61.300], ["M9", 210.540, 67.300], ["M9", 222.540, 155.300], ["M9", 222.540, 161.300], ["M9", 222.540, 167.300], ["M9", 210.540, 155.300], ["M9", 210.540, 161.300], ["M9", 210.540, 167.300], ["M9", 222.540, 255.300], ["M9", 222.540, 261.300], ["M9", 222.540, 267.300], ["M9", 210.540, 255.300], ["M9", 210.540, 261.300], ["M9", 210.540, 267.300], ["M9", 222.540, 355.300], ["M9", 222.540, 361.300], ["M9", 222.540, 367.300], ["M9", 210.540, 355.300], ["M9", 210.540, 361.300], ["M9", 210.540, 367.300], ["M9", 222.540, 455.300], ["M9", 222.540, 461.300], ["M9", 222.540, 467.300], ["M9", 210.540, 455.300], ["M9", 210.540, 461.300], ["M9", 210.540, 467.300], ["M9", 270.540, 11.300], ["M9", 270.540, 17.300], ["M9", 270.540, 105.300], ["M9", 270.540, 111.300], ["M9", 270.540, 117.300], ["M9", 270.540, 205.300], ["M9", 270.540, 211.300], ["M9", 270.540, 217.300], ["M9", 270.540, 305.300], ["M9", 270.540, 311.300], ["M9", 270.540, 317.300], ["M9", 270.540, 405.300], ["M9", 270.540, 411.300], ["M9", 270.540, 417.300], ["M9", 270.540, 505.300], ["M9", 270.540, 511.300], ["M9", 270.540, 517.300], ["M9", 318.540, 155.300], ["M9", 318.540, 161.300], ["M9", 318.540, 167.300], ["M9", 318.540, 255.300], ["M9", 318.540, 261.300], ["M9", 318.540, 267.300], ["M9", 366.540, 11.300], ["M9", 366.540, 17.300], ["M9", 366.540, 105.300], ["M9", 366.540, 111.300], ["M9", 366.540, 117.300], ["M9", 366.540, 205.300], ["M9", 366.540, 211.300], ["M9", 366.540, 217.300], ["M9", 366.540, 305.300], ["M9", 366.540, 311.300], ["M9", 366.540, 317.300], ["M9", 414.540, 255.300], ["M9", 414.540, 261.300], ["M9", 414.540, 267.300], ["M9", 462.540, 11.300], ["M9", 462.540, 17.300], ["M9", 462.540, 105.300], ["M9", 462.540, 111.300], ["M9", 462.540, 117.300], ["M9", 462.540, 205.300], ["M9", 462.540, 211.300], ["M9", 462.540, 217.300], ["M9", 462.540, 305.300], ["M9", 462.540, 311.300], ["M9", 462.540, 317.300], ["M9", 522.540, 155.300], ["M9", 522.540, 161.300], ["M9", 522.540, 167.300], ["M9", 510.540, 155.300], ["M9", 510.540, 161.300], ["M9", 510.540, 167.300], ["M9", 522.540, 255.300], ["M9", 522.540, 261.300], ["M9", 522.540, 267.300], ["M9", 510.540, 255.300], ["M9", 510.540, 261.300], ["M9", 510.540, 267.300], ["M9", 570.540, 11.300], ["M9", 570.540, 17.300], ["M9", 570.540, 105.300], ["M9", 570.540, 111.300], ["M9", 570.540, 117.300], ["M9", 570.540, 205.300], ["M9", 570.540, 211.300], ["M9", 570.540, 217.300], ["M9", 570.540, 305.300], ["M9", 570.540, 311.300], ["M9", 570.540, 317.300], ["M9", 618.540, 55.300], ["M9", 618.540, 61.300], ["M9", 618.540, 67.300], ["M9", 618.540, 155.300], ["M9", 618.540, 161.300], ["M9", 618.540, 167.300], ["M9", 618.540, 255.300], ["M9", 618.540, 261.300], ["M9", 618.540, 267.300], ["M9", 666.540, 11.300], ["M9", 666.540, 17.300], ["M9", 666.540, 105.300], ["M9", 666.540, 111.300], ["M9", 666.540, 117.300], ["M9", 666.540, 205.300], ["M9", 666.540, 211.300], ["M9", 666.540, 217.300], ["M9", 666.540, 305.300], ["M9", 666.540, 311.300], ["M9", 666.540, 317.300]]
