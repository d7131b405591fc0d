include = "signoff/histogram_unit.limits.toml"
design = "design.json"

[files]
synth = "build/histogram_unit/results/asap7/histogram_unit/base/1_2_yosys.v"
odb = "build/histogram_unit/results/asap7/histogram_unit/base/6_final.odb"
gds = "build/histogram_unit/results/asap7/histogram_unit/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "channel_histogram"
lef = "build/views/channel_histogram.lef"
gds = "build/channel_histogram/results/asap7/channel_histogram/base/6_final.gds"
lib = { slow = "build/views/channel_histogram_slow.lib", fast = "build/views/channel_histogram_fast.lib", typical = "build/views/channel_histogram_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/histogram_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/histogram_unit.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops and chains are stitched after synthesis; the RTL declares the ports and ties the outputs low"

# coverage exclusions of the testbench
[[coverage.exclude]]
module = "clock_reset"
text = ["channel_phase != {NUM_CHANNELS{divider_state_delayed}}"]
reason = "the top's divider and the four partition dividers are reset by one register and toggle on every clk_core edge, so in the RTL, before scan chains are stitched, no input sets the phase error"
