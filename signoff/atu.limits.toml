kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 2.0, fakeregfile_32x46 = 2.0 }

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "dev_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_pct = [0, 42]
output_pct = [0, 42]

[[timing.port]]
name = ["ring_rx_*", "ring_tx_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_hit_throughput_pct"
min = 100

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 34042
