include = "signoff/histogram_unit.limits.toml"
design = "design.json"

# the partition's views; CI points this at the placed partition's views
[vars]
channel_views = "build/channel_histogram/views"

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
lef = "$channel_views/channel_histogram.lef"
gds = "build/channel_histogram/results/asap7/channel_histogram/base/6_final.gds"
lib = { slow = "$channel_views/channel_histogram_slow.lib", fast = "$channel_views/channel_histogram_fast.lib", typical = "$channel_views/channel_histogram_typical.lib" }

# the chip's feed: the crossings of the top's M7 straps with its M8 straps at the pitch that
# Integration notes, Supply, assumes, written by flow/histogram_unit/power_sources.tcl (M8_PITCH=21.6)
[power]
sources.VDD = [["M7", 2.752, 6.480], ["M7", 13.552, 6.480], ["M7", 24.352, 6.480], ["M7", 35.152, 6.480], ["M7", 45.952, 6.480], ["M7", 56.752, 6.480], ["M7", 67.552, 6.480], ["M7", 78.352, 6.480], ["M7", 89.152, 6.480], ["M7", 99.952, 6.480], ["M7", 110.752, 6.480], ["M7", 121.552, 6.480], ["M7", 132.352, 6.480], ["M7", 143.152, 6.480], ["M7", 153.952, 6.480], ["M7", 164.752, 6.480], ["M7", 175.552, 6.480], ["M7", 186.352, 6.480], ["M7", 197.152, 6.480], ["M7", 207.952, 6.480], ["M7", 218.752, 6.480], ["M7", 2.752, 28.080], ["M7", 13.552, 28.080], ["M7", 24.352, 28.080], ["M7", 35.152, 28.080], ["M7", 45.952, 28.080], ["M7", 56.752, 28.080], ["M7", 67.552, 28.080], ["M7", 78.352, 28.080], ["M7", 89.152, 28.080], ["M7", 99.952, 28.080], ["M7", 110.752, 28.080], ["M7", 121.552, 28.080], ["M7", 132.352, 28.080], ["M7", 143.152, 28.080], ["M7", 153.952, 28.080], ["M7", 164.752, 28.080], ["M7", 175.552, 28.080], ["M7", 186.352, 28.080], ["M7", 197.152, 28.080], ["M7", 207.952, 28.080], ["M7", 218.752, 28.080], ["M7", 2.752, 49.680], ["M7", 13.552, 49.680], ["M7", 24.352, 49.680], ["M7", 35.152, 49.680], ["M7", 45.952, 49.680], ["M7", 56.752, 49.680], ["M7", 67.552, 49.680], ["M7", 78.352, 49.680], ["M7", 89.152, 49.680], ["M7", 99.952, 49.680], ["M7", 110.752, 49.680], ["M7", 121.552, 49.680], ["M7", 132.352, 49.680], ["M7", 143.152, 49.680], ["M7", 153.952, 49.680], ["M7", 164.752, 49.680], ["M7", 175.552, 49.680], ["M7", 186.352, 49.680], ["M7", 197.152, 49.680], ["M7", 207.952, 49.680], ["M7", 218.752, 49.680], ["M7", 2.752, 71.280], ["M7", 13.552, 71.280], ["M7", 24.352, 71.280], ["M7", 35.152, 71.280], ["M7", 45.952, 71.280], ["M7", 56.752, 71.280], ["M7", 67.552, 71.280], ["M7", 78.352, 71.280], ["M7", 89.152, 71.280], ["M7", 99.952, 71.280], ["M7", 110.752, 71.280], ["M7", 121.552, 71.280], ["M7", 132.352, 71.280], ["M7", 143.152, 71.280], ["M7", 153.952, 71.280], ["M7", 164.752, 71.280], ["M7", 175.552, 71.280], ["M7", 186.352, 71.280], ["M7", 197.152, 71.280], ["M7", 207.952, 71.280], ["M7", 218.752, 71.280], ["M7", 2.752, 92.880], ["M7", 13.552, 92.880], ["M7", 24.352, 92.880], ["M7", 35.152, 92.880], ["M7", 45.952, 92.880], ["M7", 56.752, 92.880], ["M7", 67.552, 92.880], ["M7", 78.352, 92.880], ["M7", 89.152, 92.880], ["M7", 99.952, 92.880], ["M7", 110.752, 92.880], ["M7", 121.552, 92.880], ["M7", 132.352, 92.880], ["M7", 143.152, 92.880], ["M7", 153.952, 92.880], ["M7", 164.752, 92.880], ["M7", 175.552, 92.880], ["M7", 186.352, 92.880], ["M7", 197.152, 92.880], ["M7", 207.952, 92.880], ["M7", 218.752, 92.880], ["M7", 2.752, 114.480], ["M7", 13.552, 114.480], ["M7", 24.352, 114.480], ["M7", 35.152, 114.480], ["M7", 45.952, 114.480], ["M7", 56.752, 114.480], ["M7", 67.552, 114.480], ["M7", 78.352, 114.480], ["M7", 89.152, 114.480], ["M7", 99.952, 114.480], ["M7", 110.752, 114.480], ["M7", 121.552, 114.480], ["M7", 132.352, 114.480], ["M7", 143.152, 114.480], ["M7", 153.952, 114.480], ["M7", 164.752, 114.480], ["M7", 175.552, 114.480], ["M7", 186.352, 114.480], ["M7", 197.152, 114.480], ["M7", 207.952, 114.480], ["M7", 218.752, 114.480], ["M7", 2.752, 136.080], ["M7", 13.552, 136.080], ["M7", 24.352, 136.080], ["M7", 35.152, 136.080], ["M7", 45.952, 136.080], ["M7", 56.752, 136.080], ["M7", 67.552, 136.080], ["M7", 78.352, 136.080], ["M7", 89.152, 136.080], ["M7", 99.952, 136.080], ["M7", 110.752, 136.080], ["M7", 121.552, 136.080], ["M7", 132.352, 136.080], ["M7", 143.152, 136.080], ["M7", 153.952, 136.080], ["M7", 164.752, 136.080], ["M7", 175.552, 136.080], ["M7", 186.352, 136.080], ["M7", 197.152, 136.080], ["M7", 207.952, 136.080], ["M7", 218.752, 136.080], ["M7", 2.752, 157.680], ["M7", 13.552, 157.680], ["M7", 24.352, 157.680], ["M7", 35.152, 157.680], ["M7", 45.952, 157.680], ["M7", 56.752, 157.680], ["M7", 67.552, 157.680], ["M7", 78.352, 157.680], ["M7", 89.152, 157.680], ["M7", 99.952, 157.680], ["M7", 110.752, 157.680], ["M7", 121.552, 157.680], ["M7", 132.352, 157.680], ["M7", 143.152, 157.680], ["M7", 153.952, 157.680], ["M7", 164.752, 157.680], ["M7", 175.552, 157.680], ["M7", 186.352, 157.680], ["M7", 197.152, 157.680], ["M7", 207.952, 157.680], ["M7", 218.752, 157.680], ["M7", 2.752, 179.280], ["M7", 13.552, 179.280], ["M7", 24.352, 179.280], ["M7", 35.152, 179.280], ["M7", 45.952, 179.280], ["M7", 56.752, 179.280], ["M7", 67.552, 179.280], ["M7", 78.352, 179.280], ["M7", 89.152, 179.280], ["M7", 99.952, 179.280], ["M7", 110.752, 179.280], ["M7", 121.552, 179.280], ["M7", 132.352, 179.280], ["M7", 143.152, 179.280], ["M7", 153.952, 179.280], ["M7", 164.752, 179.280], ["M7", 175.552, 179.280], ["M7", 186.352, 179.280], ["M7", 197.152, 179.280], ["M7", 207.952, 179.280], ["M7", 218.752, 179.280], ["M7", 2.752, 200.880], ["M7", 13.552, 200.880], ["M7", 24.352, 200.880], ["M7", 35.152, 200.880], ["M7", 45.952, 200.880], ["M7", 56.752, 200.880], ["M7", 67.552, 200.880], ["M7", 78.352, 200.880], ["M7", 89.152, 200.880], ["M7", 99.952, 200.880], ["M7", 110.752, 200.880], ["M7", 121.552, 200.880], ["M7", 132.352, 200.880], ["M7", 143.152, 200.880], ["M7", 153.952, 200.880], ["M7", 164.752, 200.880], ["M7", 175.552, 200.880], ["M7", 186.352, 200.880], ["M7", 197.152, 200.880], ["M7", 207.952, 200.880], ["M7", 218.752, 200.880], ["M7", 2.752, 222.480], ["M7", 13.552, 222.480], ["M7", 24.352, 222.480], ["M7", 35.152, 222.480], ["M7", 45.952, 222.480], ["M7", 56.752, 222.480], ["M7", 67.552, 222.480], ["M7", 78.352, 222.480], ["M7", 89.152, 222.480], ["M7", 99.952, 222.480], ["M7", 110.752, 222.480], ["M7", 121.552, 222.480], ["M7", 132.352, 222.480], ["M7", 143.152, 222.480], ["M7", 153.952, 222.480], ["M7", 164.752, 222.480], ["M7", 175.552, 222.480], ["M7", 186.352, 222.480], ["M7", 197.152, 222.480], ["M7", 207.952, 222.480], ["M7", 218.752, 222.480]]
sources.VSS = [["M7", 2.080, 17.280], ["M7", 12.880, 17.280], ["M7", 23.680, 17.280], ["M7", 34.480, 17.280], ["M7", 45.280, 17.280], ["M7", 56.080, 17.280], ["M7", 66.880, 17.280], ["M7", 77.680, 17.280], ["M7", 88.480, 17.280], ["M7", 99.280, 17.280], ["M7", 110.080, 17.280], ["M7", 120.880, 17.280], ["M7", 131.680, 17.280], ["M7", 142.480, 17.280], ["M7", 153.280, 17.280], ["M7", 164.080, 17.280], ["M7", 174.880, 17.280], ["M7", 185.680, 17.280], ["M7", 196.480, 17.280], ["M7", 207.280, 17.280], ["M7", 218.080, 17.280], ["M7", 2.080, 38.880], ["M7", 12.880, 38.880], ["M7", 23.680, 38.880], ["M7", 34.480, 38.880], ["M7", 45.280, 38.880], ["M7", 56.080, 38.880], ["M7", 66.880, 38.880], ["M7", 77.680, 38.880], ["M7", 88.480, 38.880], ["M7", 99.280, 38.880], ["M7", 110.080, 38.880], ["M7", 120.880, 38.880], ["M7", 131.680, 38.880], ["M7", 142.480, 38.880], ["M7", 153.280, 38.880], ["M7", 164.080, 38.880], ["M7", 174.880, 38.880], ["M7", 185.680, 38.880], ["M7", 196.480, 38.880], ["M7", 207.280, 38.880], ["M7", 218.080, 38.880], ["M7", 2.080, 60.480], ["M7", 12.880, 60.480], ["M7", 23.680, 60.480], ["M7", 34.480, 60.480], ["M7", 45.280, 60.480], ["M7", 56.080, 60.480], ["M7", 66.880, 60.480], ["M7", 77.680, 60.480], ["M7", 88.480, 60.480], ["M7", 99.280, 60.480], ["M7", 110.080, 60.480], ["M7", 120.880, 60.480], ["M7", 131.680, 60.480], ["M7", 142.480, 60.480], ["M7", 153.280, 60.480], ["M7", 164.080, 60.480], ["M7", 174.880, 60.480], ["M7", 185.680, 60.480], ["M7", 196.480, 60.480], ["M7", 207.280, 60.480], ["M7", 218.080, 60.480], ["M7", 2.080, 82.080], ["M7", 12.880, 82.080], ["M7", 23.680, 82.080], ["M7", 34.480, 82.080], ["M7", 45.280, 82.080], ["M7", 56.080, 82.080], ["M7", 66.880, 82.080], ["M7", 77.680, 82.080], ["M7", 88.480, 82.080], ["M7", 99.280, 82.080], ["M7", 110.080, 82.080], ["M7", 120.880, 82.080], ["M7", 131.680, 82.080], ["M7", 142.480, 82.080], ["M7", 153.280, 82.080], ["M7", 164.080, 82.080], ["M7", 174.880, 82.080], ["M7", 185.680, 82.080], ["M7", 196.480, 82.080], ["M7", 207.280, 82.080], ["M7", 218.080, 82.080], ["M7", 2.080, 103.680], ["M7", 12.880, 103.680], ["M7", 23.680, 103.680], ["M7", 34.480, 103.680], ["M7", 45.280, 103.680], ["M7", 56.080, 103.680], ["M7", 66.880, 103.680], ["M7", 77.680, 103.680], ["M7", 88.480, 103.680], ["M7", 99.280, 103.680], ["M7", 110.080, 103.680], ["M7", 120.880, 103.680], ["M7", 131.680, 103.680], ["M7", 142.480, 103.680], ["M7", 153.280, 103.680], ["M7", 164.080, 103.680], ["M7", 174.880, 103.680], ["M7", 185.680, 103.680], ["M7", 196.480, 103.680], ["M7", 207.280, 103.680], ["M7", 218.080, 103.680], ["M7", 2.080, 125.280], ["M7", 12.880, 125.280], ["M7", 23.680, 125.280], ["M7", 34.480, 125.280], ["M7", 45.280, 125.280], ["M7", 56.080, 125.280], ["M7", 66.880, 125.280], ["M7", 77.680, 125.280], ["M7", 88.480, 125.280], ["M7", 99.280, 125.280], ["M7", 110.080, 125.280], ["M7", 120.880, 125.280], ["M7", 131.680, 125.280], ["M7", 142.480, 125.280], ["M7", 153.280, 125.280], ["M7", 164.080, 125.280], ["M7", 174.880, 125.280], ["M7", 185.680, 125.280], ["M7", 196.480, 125.280], ["M7", 207.280, 125.280], ["M7", 218.080, 125.280], ["M7", 2.080, 146.880], ["M7", 12.880, 146.880], ["M7", 23.680, 146.880], ["M7", 34.480, 146.880], ["M7", 45.280, 146.880], ["M7", 56.080, 146.880], ["M7", 66.880, 146.880], ["M7", 77.680, 146.880], ["M7", 88.480, 146.880], ["M7", 99.280, 146.880], ["M7", 110.080, 146.880], ["M7", 120.880, 146.880], ["M7", 131.680, 146.880], ["M7", 142.480, 146.880], ["M7", 153.280, 146.880], ["M7", 164.080, 146.880], ["M7", 174.880, 146.880], ["M7", 185.680, 146.880], ["M7", 196.480, 146.880], ["M7", 207.280, 146.880], ["M7", 218.080, 146.880], ["M7", 2.080, 168.480], ["M7", 12.880, 168.480], ["M7", 23.680, 168.480], ["M7", 34.480, 168.480], ["M7", 45.280, 168.480], ["M7", 56.080, 168.480], ["M7", 66.880, 168.480], ["M7", 77.680, 168.480], ["M7", 88.480, 168.480], ["M7", 99.280, 168.480], ["M7", 110.080, 168.480], ["M7", 120.880, 168.480], ["M7", 131.680, 168.480], ["M7", 142.480, 168.480], ["M7", 153.280, 168.480], ["M7", 164.080, 168.480], ["M7", 174.880, 168.480], ["M7", 185.680, 168.480], ["M7", 196.480, 168.480], ["M7", 207.280, 168.480], ["M7", 218.080, 168.480], ["M7", 2.080, 190.080], ["M7", 12.880, 190.080], ["M7", 23.680, 190.080], ["M7", 34.480, 190.080], ["M7", 45.280, 190.080], ["M7", 56.080, 190.080], ["M7", 66.880, 190.080], ["M7", 77.680, 190.080], ["M7", 88.480, 190.080], ["M7", 99.280, 190.080], ["M7", 110.080, 190.080], ["M7", 120.880, 190.080], ["M7", 131.680, 190.080], ["M7", 142.480, 190.080], ["M7", 153.280, 190.080], ["M7", 164.080, 190.080], ["M7", 174.880, 190.080], ["M7", 185.680, 190.080], ["M7", 196.480, 190.080], ["M7", 207.280, 190.080], ["M7", 218.080, 190.080], ["M7", 2.080, 211.680], ["M7", 12.880, 211.680], ["M7", 23.680, 211.680], ["M7", 34.480, 211.680], ["M7", 45.280, 211.680], ["M7", 56.080, 211.680], ["M7", 66.880, 211.680], ["M7", 77.680, 211.680], ["M7", 88.480, 211.680], ["M7", 99.280, 211.680], ["M7", 110.080, 211.680], ["M7", 120.880, 211.680], ["M7", 131.680, 211.680], ["M7", 142.480, 211.680], ["M7", 153.280, 211.680], ["M7", 164.080, 211.680], ["M7", 174.880, 211.680], ["M7", 185.680, 211.680], ["M7", 196.480, 211.680], ["M7", 207.280, 211.680], ["M7", 218.080, 211.680], ["M7", 2.080, 233.280], ["M7", 12.880, 233.280], ["M7", 23.680, 233.280], ["M7", 34.480, 233.280], ["M7", 45.280, 233.280], ["M7", 56.080, 233.280], ["M7", 66.880, 233.280], ["M7", 77.680, 233.280], ["M7", 88.480, 233.280], ["M7", 99.280, 233.280], ["M7", 110.080, 233.280], ["M7", 120.880, 233.280], ["M7", 131.680, 233.280], ["M7", 142.480, 233.280], ["M7", 153.280, 233.280], ["M7", 164.080, 233.280], ["M7", 174.880, 233.280], ["M7", 185.680, 233.280], ["M7", 196.480, 233.280], ["M7", 207.280, 233.280], ["M7", 218.080, 233.280]]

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

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[48]", "s_axis_tdata[49]", "s_axis_tdata[50]", "s_axis_tdata[51]"]
reason = "no request word carries anything in bits 51 to 48 (Interface, request packets), and the port keeps the stream's 64-bit width"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, transparent while the branch that it leaves is low"

# coverage exclusions of the testbench
[[coverage.exclude]]
module = "clock_reset"
text = ["channel_phase != {NUM_CHANNELS{divider_state_delayed}}"]
reason = "the top's divider and the four partition dividers are reset by one register and toggle on every clk_core edge, so in the RTL, before scan chains are stitched, no input sets the phase error"

# crossings between clk_fab and the core clocks
[[crossing]]
scheme = "synchroniser"
from = [
  "u_stream_in.u_request_fifo.write_gray[0]", "u_stream_in.u_request_fifo.write_pointer[1]",
  "u_stream_in.u_request_fifo.read_gray[0]", "u_stream_in.u_request_fifo.read_pointer[1]",
  "u_stream_out.u_result_fifo.write_gray[0]", "u_stream_out.u_result_fifo.write_pointer[1]",
  "u_stream_out.u_result_fifo.read_gray[0]", "u_stream_out.u_result_fifo.read_pointer[1]",
  "u_stream_out.u_response_fifo.write_gray[0]", "u_stream_out.u_response_fifo.write_pointer[1]",
  "u_stream_out.u_response_fifo.read_gray[0]", "u_stream_out.u_response_fifo.read_pointer[1]",
]
gated_by = ["u_clock_reset.rst_h", "u_clock_reset.rst_q", "u_clock_reset.rst_fab"]
reason = "Gray-coded pointers of the asynchronous FIFOs into two-flop synchronisers, cleared by the sequenced reset of their own side; the high bit of a two-bit Gray count equals the binary pointer's, and synthesis keeps that register once"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_stream_in.u_request_fifo.write_clear", "u_stream_in.u_request_fifo.write_release",
  "u_stream_in.u_request_fifo.read_clear",
  "u_stream_out.u_result_fifo.write_clear", "u_stream_out.u_result_fifo.write_release",
  "u_stream_out.u_result_fifo.read_clear",
  "u_stream_out.u_response_fifo.write_clear", "u_stream_out.u_response_fifo.write_release",
  "u_stream_out.u_response_fifo.read_clear",
]
gated_by = ["u_clock_reset.rst_h", "u_clock_reset.rst_q", "u_clock_reset.rst_fab"]
reason = "FIFO clear handshake: each side holds its clear level until it has seen the other side's pointer at zero, so every change is seen through a two-flop synchroniser, cleared by the sequenced reset of its own side"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.rst_q"]
reason = "the core side's reset level, which the inbound port samples on clk_fab and holds s_axis_tready low behind"

[[crossing]]
scheme = "qualified"
from = ["u_stream_in.u_request_fifo.storage", "u_stream_out.u_result_fifo.storage", "u_stream_out.u_response_fifo.storage"]
reason = "FIFO words, written one clk_fab or core cycle ahead of the Gray pointer that announces them and read only behind the synchronised pointer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through reset synchronisers on each clock that they reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift"]
reason = "test_mode holds the core reset synchroniser, so in the shift mode the pins reach only the clk_fab side's reset synchronisers"
