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
| clock at SS with 5% OCV, 3% setup uncertainty | 888.9 ps | partition routed: -1.1 ps clk_core before the ECO, +6.8 ps estimated after it; top routed, not yet judged | 005, 006 |
| hold at SS and FF, 8 ps uncertainty | 0 ps | partition routed: SS +6.8 ps, FF -26.4 ps before the ECO; shift mode at FF -6.2 ps after it; top not yet judged | 005 |
| power-selection loop | 540 clk_h | 530 clk_h worst over all bench runs, 529 in the workload | `scripts/loop_latency.py` on the bench of 40d0ccb |
| events counted at one per channel per cycle | 100% | 100% | bench run `workload` at 40d0ccb |
| skew per domain and at crossings | 100 ps, 80 ps | flat report not yet run on routed views | |
| insertion delay | 595 ps clk_core, 714 ps divided | partition boundary latency 371.6 ps at SS; flat figure not yet run | 005 |
| partition utilization | 56% | 50.8% routed (49.3% placed) | 005 |
| channels between partitions | 8 um | 7.98, 7.93, 7.98 um | run 003 |
| SLVT share | 32% | partition 17.6%, top 12.4% (placed, runs 002, 003); routed figure not yet run | |
| routing layers | partition M1 to M5, top to M7 | partition routed within M5; top routed with 0 router violations | 005, 006 |
| static IR drop | 1% partition, 2% top | partition 0.305% (layout of run 004) | 004 |
| instances | about 104,000 | about 138,000: 4 x 29,320 routed partitions and 20,728 at the top | 005, 006 |
| RTL coverage | 90% lines and branches | 99.82% lines, 99.30% branches | CI run at 1f69fc8 |
| mutants | 26 of 30, 14 of 20 control | pass (survivors listed in the run record) | `make ci-function-top` at 7fbc4df |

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
cause, and each own check's miss under a key without a colon. At this point:

- The top's tree was balanced to a partition boundary latency of 327.6 ps
  (run 004); the frozen partition reads 371.6 ps, so the top needs its tree
  built again on the final views, then its ECO passes, before its timing
  means much. Its first sign-off run was on the layout without the ECO.
- Hold at the fast corner stays short on memory address and mask inputs
  whose paths are also near setup misses at SS (partition shift mode
  -6.2 ps after the ECO).
- The flat timing, crossing-skew, insertion-delay, clock-slew, Vt-mix and
  scan-shift checks need both levels' sign-off netlists and parasitics, and
  have not run on the frozen layouts.
- The partition is about 1.3 times the specification's estimate of 22,000
  instances, because the correction and merge widths follow from the
  accuracy the model shows (run 001).
