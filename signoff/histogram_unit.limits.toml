kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own 16,000-instance estimate

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail; each partition has 1

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0  # each result buffer

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.0534]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.1067]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ev*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "ecmd_*"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# worst power-selection loop, in clk_h cycles
[[goal]]
figure = "bench_max_loop_clk_h"
max = 540

# events counted per event offered at one per channel per clk_core cycle
[[goal]]
figure = "bench_event_rate_pct"
min = 100

# outline of four partitions at 56% in their row, 8 um channels, and the
# top's strip above them as in run 008
[[goal]]
figure = "die_area_um2"
max = 50000
