kind = "block"
kit = "asap7"
cells = 76000

# 3% at 1.25 times peak power is 2.4% at peak, of which each slice takes 0.4%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.6667

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "isolated"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "isolated"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# REGISTER FILES
[[timing.port]]
name = "rf*"
modes = ["func", "isolated"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# DISPATCHER
[[timing.port]]
name = "disp_*"
modes = ["func", "isolated"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# L2
[[timing.port]]
name = "l2_*"
modes = ["func", "isolated"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# REGISTER PORT
[[timing.port]]
name = "csr_*"
modes = ["func", "isolated"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_l2_write_beats_per_cycle"
min = 0.95

[[goal]]
figure = "bench_save_first_read_cycles"
max = 8
