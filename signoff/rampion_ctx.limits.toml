# Rampion-CTX sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power at full access, added to each instance
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

[timing]
max_delay_ns = 1.176

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Functional port budgets, kept in shift mode too
[[timing.port]]
name = ["lkp_*", "rsp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "upd_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["dbl_*", "ptb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "host_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports, half the shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Driver and load of every port, clocks too
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput and latency from the workload run
[[goal]]
figure = "bench_lookup_rate_pct"
min = 100

[[goal]]
figure = "bench_update_rate_pct"
min = 100

[[goal]]
figure = "bench_host_wr_bits_per_cycle"
min = 256

[[goal]]
figure = "bench_host_rd_bits_per_cycle"
min = 256

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# The same 256 bits per cycle each way, sustained over a stream of misses
[[goal]]
figure = "bench_host_rd_sustained_bits_per_cycle"
min = 256

[[goal]]
figure = "bench_host_wr_sustained_bits_per_cycle"
min = 256

# Outline fixed at RTL freeze: a 179.55 x 250.56 um die (core 177.39 x 248.40 um),
# from 52% starting utilization and a height 1.4 times the width
[[goal]]
figure = "die_area_um2"
min = 44980
max = 44995
