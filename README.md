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

The design is not signed off. Both levels are placed at 1.125 GHz within 5%
of every period. The partition is routed to GDS and its first whole sign-off
run is open on the items in `signoff/pending`; the top's route and sign-off
are the next work. The partition has `NUM_LEVELS` = 3, the nearest of the
allowed counts to the specification's size estimate, so the unit has 14
memory macros (12 level memories and 2 result buffers) where the plan's four
levels had 18.

## Targets and results

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| clock at SS with 5% OCV, 3% setup uncertainty | 888.9 ps | partition routed: setup +17.4 ps clk_core, +80.8 ps clk_h; top placed: +58.5 ps clk_core, +152.1 clk_h, +626.9 clk_q, +311.0 clk_fab | partition sign-off run (layout of 561431f); run 003 |
| hold at SS and FF, 8 ps uncertainty | 0 ps | partition functional +11.2 (SS), +2.0 (FF); shift mode at FF -1.0 ps, open | partition sign-off run |
| power-selection loop | 540 clk_h | 529 clk_h | bench run `workload` at 1f69fc8 |
| events counted at one per channel per cycle | 100% | 100% (110,592 of 110,592) | bench run `workload` at 1f69fc8 |
| skew per domain | 100 ps | partition clk_core registers 32 ps (102 ps with the memories' clock pins), clk_h 47 ps; flat figure not yet run | partition routed (561431f) |
| skew at clk_core, clk_h, clk_q crossings | 80 ps | partition alone 88 ps worst at SS (a reset retiming pair), data crossings at most 77 ps; flat report not yet run | partition routed (561431f) |
| insertion delay | 595 ps clk_core, 714 ps divided | partition 452 ps clk_core, 453 ps clk_h; flat figure not yet run | partition routed (561431f) |
| partition utilization | 56% | 52.7% routed | partition routed (561431f) |
| channels between partitions | 8 um | 7.98, 7.93, 7.98 um | run 003 |
| SLVT share | 32% | partition 17.6%, top 12.4% (placed) | runs 002, 003 |
| routing layers | partition M1 to M5, top to M7 | partition routed within M5 (sign-off `routing` passes); top routing in progress | partition sign-off run |
| static IR drop | 1% partition, 2% top | not yet judged; the flow's own estimate at the partition reads 2.7% | |
| instances | about 104,000 | about 141,000: 4 x 30,860 routed partitions and 17,937 placed at the top | runs 001 to 003 |
| RTL coverage | 90% lines and branches | 99.82% lines, 99.30% branches | CI run at 1f69fc8 |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | CI run at 1f69fc8 |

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
| `make` | every result from the committed files |

`.ci/run` installs what the tests import and calls `make ci`. Results go to
`build/`, which may be a link to a cache folder.

## Open items

Each miss of a sign-off run stands in `signoff/pending` with its figure and
cause. At this point:

- The partition's layout was built from the RTL before commit 19093dc, which
  moved one status count, so its `rtl` check is expected to fail until the
  partition is rebuilt (about 1.5 hours on 4 threads).
- The partition's `div_phase` port is driven by the divider flop on the
  trunk, 336 ps ahead of the mean port register (limit 44 ps); it needs a
  register of its own on the leaf tree.
- A shift-mode hold miss of 1 ps at the fast corner on `ev_pix[1]` in the
  partition.
- The top is placed and its tree built; its detailed route, ECO, GDS and
  whole sign-off run, and the flat timing, crossing-skew and insertion
  reports across both levels, have not run yet.
- The partition is about 1.4 times the specification's estimate of 22,000
  instances, because the correction and merge widths follow from the
  accuracy the model shows (run 001).
