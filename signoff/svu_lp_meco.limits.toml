# Upupa-SVU limits of the metal-only ECO on the low-power revision, from the
# specification. They are those of svu_lp, whose routed database the ECO
# starts from. Paths, the frozen base and lists that follow the implementation
# stay in signoff/svu_lp_meco.toml.

kind = "block"
kit = "asap7"
cells = 170000                      # twice the corrected estimate of 85,000 placed cells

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
# The share of the 3% that svu takes (VSS 2.17%), so the parent keeps its own
ir_drop_pct = 2.17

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
# The workload figure of svu, so that power is compared on the same work
[[goal]]
figure = "bench_ops_per_cycle"
min = 3.103

[[goal]]
figure = "bench_disjoint_ops_per_cycle"
min = 4.0

[[goal]]
figure = "bench_pop_latency_cycles"
max = 7

# OUTLINE
# The outline of svu, 313.2 by 156.6 um, so that the revision drops into the
# same place in the parent
[[goal]]
figure = "die_area_um2"
min = 49047.0
max = 49047.3

# POWER
# At TT on the bench workload, as for svu_lp
[[goal]]
figure = "power_mw"
max = 85.0
