include = ["signoff/histogram_unit.limits.toml", "$power_sources"]
design = "design.json"

# the partition's views; CI points this at the placed partition's views
[vars]
channel_views = "build/channel_histogram/views"
# the chip feed points, written from the built grid by the sign-off target
power_sources = "signoff/histogram_unit.sources.toml"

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
gated_by = ["u_clock_reset.rst_h", "u_clock_reset.rst_q", "u_clock_reset.rst_fab", "u_stream_in.core_hold"]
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
gated_by = ["u_clock_reset.rst_h", "u_clock_reset.rst_q", "u_clock_reset.rst_fab", "u_stream_in.core_hold"]
reason = "FIFO clear handshake: each side holds its clear level until it has seen the other side's pointer at zero, so every change is seen through a two-flop synchroniser, cleared by the sequenced reset of its own side"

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
from = ["rst_fab_n"]
modes = ["shift"]
reason = "test_mode holds both core reset synchronisers, the core clocks' and the inbound port's on clk_fab, so in the shift mode only rst_fab_n reaches a reset synchroniser"
