include = "signoff/channel_histogram.limits.toml"
design = "designs/channel_histogram.json"

[files]
synth = "build/channel_histogram/results/base/1_synth.v"
odb = "build/channel_histogram/results/base/6_final.odb"
gds = "build/channel_histogram/results/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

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
