include = "signoff/channel_histogram.limits.toml"
design = "designs/channel_histogram.json"

[files]
synth = "build/channel_histogram/results/asap7/channel_histogram/base/1_2_yosys.v"
odb = "build/channel_histogram/results/asap7/channel_histogram/base/6_final.odb"
gds = "build/channel_histogram/results/asap7/channel_histogram/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# port budgets at the partition boundary: events come straight from the top's
# pins behind one buffer, every other port meets a clk_core register of the top
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_pct = [0, 55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/channel_histogram.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_histogram.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops and chains are stitched after synthesis; the RTL declares the ports and ties the outputs low"

[[allow]]
what = "unread_input"
names = ["ev_ts[0]", "ev_ts[1]", "ev_ts[2]"]
reason = "an event is binned at 2 ns, so the three low bits of the 250 ps timestamp select nothing in the partition; the port keeps the interface's full width"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the chain stitch places where a scan chain crosses from one clock branch to another; transparent while the clock is low, they hold the shifted bit for the next branch"
