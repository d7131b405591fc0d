# clk_core's slew at a partition's clock pin, in ps, as the top's trunk
# buffers deliver it (flat timing of run 008: 41.2 ps at SS, 27.2 ps at FF);
# the partition's views and its boundary latency are taken at these slews
set ::clock_pin_slew {slow 41.2 typical 33.0 fast 27.2}
