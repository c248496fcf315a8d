# Upupa-SVU limits of the 16-bank derivative, from the specification. It is
# built on the updated kit at 800 MHz in an outline of its own. Paths and
# lists that follow the implementation stay in signoff/svu_b16.toml.

kind = "block"
kit = "asap7"
cells = 180000                      # twice the estimate of 90,000 placed cells at 16 banks

[[corner]]
name = "SS"                         # 0.63 V, 100 C
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"                    # M8 and M9 carry supply only

[power]
macro_mw = { fakeram_256x64 = 3.5, fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 2.0 }

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk_core", "clk_axi", "clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = ["pipe*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_ops_per_cycle"
min = 3.0

[[goal]]
figure = "bench_disjoint_ops_per_cycle"
min = 4.0

[[goal]]
figure = "bench_pop_latency_cycles"
max = 7

# OUTLINE
# Fixed from the first routed layout: 340.2 by 170.1 um, the smallest height
# that keeps the routed cells and macros under 52% of the notched core
[[goal]]
figure = "die_area_um2"
min = 57867.9
max = 57868.2
