# Histogram and adaptive-power unit

`histogram_unit` turns the SPAD timestamps of four lidar receive channels
into pile-up corrected histograms, finds the four strongest returns of each
channel and chooses the laser energy level of each channel's next shot. It
is built on ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C) as
one top level with four hardened copies of the partition `channel_histogram`
(`u_channel0` to `u_channel3`), three level memories (`fakeregfile_128x64`)
in each partition and two result buffers (`fakeram_256x64`) at the top. The
chip carries 32 copies of the unit.

![top level routed, run 008](doc/images/histogram_unit_routed.png)

The design is not signed off. The RTL is frozen at commit c41a36a, with one
change since, for a sign-off report (2299a60, listed in the specification's
Sign-off section). Both levels are routed to GDS from it: the partition of
run 007 has its pins fixed by the floorplan and passes its whole sign-off
run but for 5.3 ps of hold at three memory pins, and the top of run 008 was
built on it and has its first clean lvs, equivalence and routing. Each miss
stands in `signoff/pending` with its figure and cause. The partition has
`NUM_LEVELS` = 3, the nearest of the allowed counts to the specification's
size estimate, so the unit has 14 memory macros (12 level memories and 2
result buffers) where the plan's four levels had 18.

## Targets and results

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| clock at SS with 5% OCV, 3% setup uncertainty | 888.9 ps | partition +17.5 ps at sign-off; top -4.9 ps on 19 endpoints at sign-off (timed by the partition's Liberty), -21.5 ps flat | 007, 008 |
| hold at SS and FF, 8 ps uncertainty | 0 ps | partition -5.3 ps at FF on 3 memory pins; top -2.3 ps at FF, -20.3 ps flat at SS | 007, 008 |
| power-selection loop | 540 clk_h | 530 clk_h worst over all bench runs, 529 in the workload | `make report-loop-latency` on the sign-off bench of run 008 |
| events counted at one per channel per cycle | 100% | 100% | bench run `workload`, sign-off of run 008 |
| skew per domain and at crossings | 100 ps, 80 ps | crossings 59.8 ps worst at SS, 39.3 ps at FF (`build/reports/crossing_skew.rpt`); clk_h 74.6 ps, clk_q 10.2 ps; clk_core 547.1 ps, counting the two dividers that sit on the port ahead of the tree | 008 |
| insertion delay | 595 ps clk_core, 714 ps divided | flat at SS: 554.2 ps clk_core, 576.1 ps clk_h, 515.0 ps clk_q; partition boundary latency 351.8 ps | 007, 008 |
| partition utilization | 56% | 50.6% at sign-off | 007 |
| channels between partitions | 8 um | 7.98 um widest (`make check-floorplan-figures`) | 008 |
| SLVT share | 32% | partition 15.7%, top 11.7%, flat 15.2% (`make check-vt-mix` on the sign-off netlists) | 007, 008 |
| routing layers | partition M1 to M5, top to M7 | both routed within their layers with 0 router violations; sign-off routing passes at both levels | 007, 008 |
| static IR drop | 1% partition, 2% top | partition 0.305%; top 3.58% VDD and 3.86% VSS, worst inside u_channel1 | 007, 008 |
| instances | about 104,000 | 128,133 placed cells without fill, decap and taps: 4 x 27,463 in the partitions and 18,281 at the top (sign-off placement figures) | 007, 008 |
| RTL coverage | 90% lines and branches | 99.82% lines, 99.30% branches | CI run at 1f69fc8 |
| mutants | 26 of 30, 14 of 20 control | pass; survivors 9, 20, 23, 25 and 105 (a synchronizer reset, a clock gate test enable, a memory read gate in reset, the clk_h bypass select, a commit register) have no check of their own | `make ci-function-top` at 7fbc4df |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hist_pkg.sv` holds the sizes, with `NUM_LEVELS` = 3 |
| `models/` | behavioural models of the two memory macros, written from their Liberty pins |
| `model/` | Python reference model, the correction arithmetic and the table generator |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/` | model tests, the correction unit test and its vectors |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | Tcl flow library (`lib/`) and the setup, floorplan, power-grid, clock and ECO files of each level, on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, correction arithmetic, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
Only the ASAP7 kit is used.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench of both levels with mutants, the model and unit tests, the partition through global placement with its checks, `signoff run --early` on both levels, and the floorplan and scan check |
| `make place-channel_histogram` | the partition from RTL to detailed placement |
| `make place-histogram_unit` | the partition's views, then the top placed on them |
| `make views-final-channel_histogram` | the partition to GDS, with its abstract: LEF, Liberty at each corner, netlist, SPEF, SDC and boundary latency |
| `make final-histogram_unit` | the top to GDS on the partition's final views |
| `make signoff` | both levels to GDS, the `signoff` command on each, then the own checks and the two reports (crossing skew, loop latency) |
| `make` | every result from the committed files |

`.ci/run` installs what the tests import and calls `make ci`. Results go to
`build/`, which may be a link to a cache folder.

## Open items

Each miss of a sign-off run stands in `signoff/pending` with its figure and
cause. At this point:

- The partition (run 007) passes its whole sign-off run but for hold at FF:
  -5.3 ps on three write-mask pins of one level memory, whose paths lie
  within the ECO's setup guard. A delay cell at each memory pin is the next
  ECO.
- The top (run 008) passes lvs, routing, equivalence, macros, crossings,
  bench, power and coverage. It misses setup by 4.9 ps on 19 peak-tracker
  endpoints and hold by 2.3 ps at FF on two scan inputs, the worst
  `test_mode` slew is 407 ps against 320 ps, and sign-off flags the two
  dividers on the `clk_core` port ahead of the tree and a clock leaf at
  80 ps of slew at TT. Static IR drop at the top is 3.58% on VDD and
  3.86% on VSS against 2%, worst inside a partition's outline where the
  top's grid meets the partition's supply pins. The cells that the ECO
  added after the database's pass through DEF had joined no supply in the
  database; they were joined again on the finished layout (run 008), and
  the flow now carries the supply rules through that pass.
- Flat timing across the hierarchy misses by up to 21.5 ps of setup and
  20.3 ps of hold at SS on the partition boundary: the top's tree was
  balanced to the boundary latency of run 005 (371.6 ps), and the partition
  of run 007 has 351.8 ps. The flat session also counts 1,000 drivers
  without parasitics, all of them without loads (dummy clock loads, tie
  cells, unread inputs), which fails every flat check until the session
  leaves them out. The clk_core domain skew reads 547 ps because the two dividers on
  the port are counted with the leaf registers.
- The partition is about 1.25 times the specification's estimate of 22,000
  instances, because the correction and merge widths follow from the
  accuracy the model shows (run 001).
