# Histogram and adaptive-power unit

`histogram_unit` turns the SPAD timestamps of four lidar receive channels
into pile-up corrected histograms, finds the four strongest returns of each
channel and chooses the laser energy level of each channel's next shot. It
is built on ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C) as
one top level with four hardened copies of the partition `channel_histogram`
(`u_channel0` to `u_channel3`), three level memories (`fakeregfile_128x64`)
in each partition and two result buffers (`fakeram_256x64`) at the top. The
chip carries 32 copies of the unit.

![top level after placement](doc/images/histogram_unit_placed.png)

The design is not signed off. The RTL is frozen at commit c41a36a. Both
levels are routed to GDS from the frozen RTL (runs 005 and 006); the
partition's whole sign-off run and the top's first run are recorded in
`runs/` with every miss in `signoff/pending`. The partition has
`NUM_LEVELS` = 3, the nearest of the allowed counts to the specification's
size estimate, so the unit has 14 memory macros (12 level memories and 2
result buffers) where the plan's four levels had 18.

## Targets and results

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| clock at SS with 5% OCV, 3% setup uncertainty | 888.9 ps | partition routed: -1.1 ps clk_core before the ECO; -58.0 ps at sign-off with 38 nets left open by the ECO route; top -287.6 ps at sign-off on the abstract and latency of run 004 | 005, 006 |
| hold at SS and FF, 8 ps uncertainty | 0 ps | partition at sign-off: -6.2 ps at FF in both modes (the divider's scan hop); top -117 ps at SS on the same stale abstract | 005, 006 |
| power-selection loop | 540 clk_h | 530 clk_h worst over all bench runs, 529 in the workload | `scripts/loop_latency.py` on the bench of 40d0ccb |
| events counted at one per channel per cycle | 100% | 100% | bench run `workload` at 40d0ccb |
| skew per domain and at crossings | 100 ps, 80 ps | flat report not yet run on routed views | |
| insertion delay | 595 ps clk_core, 714 ps divided | partition boundary latency 371.6 ps at SS; flat figure not yet run | 005 |
| partition utilization | 56% | 50.8% routed (49.3% placed, `make check-floorplan-figures`) | 005 |
| channels between partitions | 8 um | 7.98, 7.93, 7.98 um | run 003 |
| SLVT share | 32% | partition 18.5%, top 11.4%, flat 17.5% (`make check-vt-mix` on the sign-off netlists) | 005, 006 |
| routing layers | partition M1 to M5, top to M7 | partition routed within M5; top routed with 0 router violations | 005, 006 |
| static IR drop | 1% partition, 2% top | partition passes (sign-off ir, run 005); top not yet judged | 005 |
| instances | about 104,000 | about 138,000: 4 x 29,320 routed partitions and 20,728 at the top | 005, 006 |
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

- The partition's whole sign-off run (run 005) passes drc, lvs apart from 38
  opens, power, ir, gatesim, rtl, equiv, crossings and the rest, and fails
  on 38 hold buffer outputs that the ECO's last route left open (mended in
  the flow since, not yet rebuilt), the timing that those nets spoil, a
  6.2 ps hold miss on the divider's scan hop, and the port skew of
  `rst_div`, which the divider captures ahead of the tree (an RTL change on
  both levels).
- The top of run 006 was placed and routed on the partition's abstract from
  run 004. The partition's pins follow its cell placement, so the frozen
  partition's pins lie elsewhere, and the top's first sign-off run finds 331
  nets open at the partitions' pins. The pins need fixed places in the
  partition's floorplan; then the top is built again on the frozen views,
  with its tree balanced to their boundary latency (371.6 ps against the
  327.6 ps it was built for) and its ECO passes.
- The flat timing, crossing-skew, insertion-delay and clock-slew checks need
  the top's sign-off netlist and parasitics, and have not run on the frozen
  layouts. The scan shift check passes on the partition's eight chains; the
  top's nine chains have not been simulated on the frozen layout. The Vt mix
  passes (17.5% SLVT flat).
- The partition is about 1.3 times the specification's estimate of 22,000
  instances, because the correction and merge widths follow from the
  accuracy the model shows (run 001).
