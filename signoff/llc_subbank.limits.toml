# Compressed LLC data sub-bank: limits of the specification

kind = "block"
kit = "asap7"

# Planned size, about 80,000 cells
cells = 80000

# The AXI clock is divided from the core clock outside the block and is synchronous to it
related_clocks = [["clk", "axi_clk"]]

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Active macro power for the IR analysis, counted on every macro
[power]
macro_mw.fakeram_256x128 = 4.5
macro_mw.fakeram_256x64 = 2.5

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Port budgets in functional mode

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["vic_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency from the testbench's FIGURE lines:
# words_per_cycle, hit_latency (request pin to response pin, uncontended hits),
# hit_interval and fill_interval (mean cycles between hits and between non-evicting fills, sustained)

[[goal]]
figure = "hit_latency_margin_cycles"
value = "9 + 16 / bench_words_per_cycle - bench_max_hit_latency"
min = 0

[[goal]]
figure = "hit_latency_spread_cycles"
value = "bench_max_hit_latency - bench_min_hit_latency"
max = 0

[[goal]]
figure = "hit_interval_margin_cycles"
value = "16 / bench_words_per_cycle - bench_hit_interval"
min = 0

[[goal]]
figure = "fill_interval_margin_cycles"
value = "max(2, 16 / bench_words_per_cycle) - bench_fill_interval"
min = 0
