kind = "block"
kit = "asap7"
cells = 44000                  # twice the 22,000-instance estimate

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% per rail; the top has 2

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 4.0   # each level memory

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
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at 56% utilization: 4,415 um2 of cells and level memories (run 007)
# over a 48.06 um wide core, with the die's 0.54 um and 1.08 um margins
[[goal]]
figure = "die_area_um2"
max = 8170
