# Histogram and adaptive-power unit

`histogram_unit` turns the SPAD timestamps of four lidar receive channels
into pile-up corrected histograms, finds the four strongest returns of each
channel and chooses the laser energy level of each channel's next shot. It
is built on ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C) as
one top level with four hardened copies of the partition `channel_histogram`
(`u_channel0` to `u_channel3`), three level memories (`fakeregfile_128x64`)
in each partition and two result buffers (`fakeram_256x64`) at the top. The
chip carries 32 copies of the unit.

![top level routed, run 031](doc/images/histogram_unit_routed.png)

The design is not signed off. By the specification's rule it is signed
off when one `make signoff` from a clean checkout gives SIGNOFF PASS at
every level and the own checks pass. The RTL now mends six defects at the
ports (Design review, Port defects after release 1.0), so the layouts of
release 1.0 (run 025) and of runs 028 and 030 no longer match it. Run 031
laid out both levels on the mended RTL from an empty `build/`. Its
partition passes 27 sign-off checks and misses setup by 0.25 ps and hold
by 0.31 ps at two event inputs, and its top misses setup by 14.4 ps at the
same event input class, among the misses that `signoff/pending` lists
(`runs/031_port_mends_layout.rst`). The targets table below still gives
run 025's figures where run 031 has none, and names the run of each.

## Releases

| Release | Commit | Clean run | Partition | Top |
|---|---|---|---|---|
| 1.0 (tag `v1.0`) | 525f29e | none: run 025 resumed the top from earlier commits' results; a clean `make signoff` at 525f29e failed in the top's first ECO round | SIGNOFF PASS (run 025) | SIGNOFF PASS on run 025's resumed layout, not signed off |
| 1.1 | not made | none yet: run 031 laid out both levels on the mended RTL from an empty `build/`, with its partition resumed twice (82bc227 to a68c1c6); run 030 at 659c988 is the last build of the earlier RTL | run 031: SIGNOFF FAIL, 27 passed; setup -0.25 ps and hold -0.31 ps at the event inputs | run 031: SIGNOFF FAIL, 24 passed; setup -14.4 ps at the event inputs on the model, hold -0.35 ps, one port slew, clock slew at TT, and the partition's verdict |

## Targets and results

Rows marked 031 are run 031's sign-off runs and own checks on the layouts
of the mended RTL (`runs/031_port_mends_layout.rst`). Rows marked 025 are
release 1.0's figures, on layouts of the earlier RTL: the whole sign-off
runs of `make signoff` at commit d61eb37 on the layouts built with commit
cf337dd, the own checks on their sign-off netlists and parasitics, and the
hand-off views of `make handoff` at cf337dd.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | partition SIGNOFF FAIL (27 passed); top SIGNOFF FAIL (24 passed, and crossings 9 of 9 after 3f84922) | 031 |
| clock at SS with 5% OCV, 3% setup uncertainty | 888.9 ps | partition -0.25 ps; top -14.4 ps on the model; flat across both levels -13.6 ps, all at the event inputs | 031 |
| hold at SS and FF, 8 ps uncertainty | 0 ps | partition -0.31 ps (FF, func, event input); top -0.35 ps (FF, both modes, one scan path); flat -0.3 ps | 031 |
| power-selection loop | 540 clk_h | 531 clk_h in every bench run (`make report-loop-latency`) | 031 |
| events counted at one per channel per cycle | 100% | 100% | 031, bench run `workload` |
| skew at crossings | 80 ps | 61.9 ps worst (clk_core to clk_h at SS, `make report-crossing-skew`) | 031 |
| skew per domain | 100 ps | clk_core 109.0 ps, clk_h 57.0 ps, clk_q 6.7 ps at SS | 031 |
| port skew at the port registers | 5% of the period | clk_core 30.6 ps against 44.4 ps | 025 |
| insertion delay | 595 ps clk_core, 714 ps divided | flat at SS: 591.0 ps clk_core, 582.0 ps clk_h, 552.7 ps clk_q; partition boundary latency 364.4 ps at SS | 031 |
| partition utilization | 56% | 57.28% finished (`make check-floorplan-figures`) | 031 |
| die area goals | 8,170 um2, 50,000 um2 | 8,159.7 um2 (49.14 x 166.05 um), 49,917 um2 (224.64 x 222.21 um) | 031 |
| channels between partitions | 8 um | 7.98 um widest | 031 |
| SLVT share | 32% | partition 18.81%, top 11.42%, flat 17.70% (`make check-vt-mix`) | 031 |
| routing layers | partition M1 to M5, top to M7 | both routed within their layers, 0 router violations, sign-off routing passes | 031 |
| static IR drop | 1% partition, 2% top | partition 0.251%; top 1.205% VDD, 1.185% VSS (8.4 mV) | 025 |
| power at the sustained workload | | partition 16.98 mW; unit 77.69 mW at TT (sign-off `power`) | 031 |
| scan and four-state | every chain, no unknown output | 8 partition and 9 top chains shift clean; the four-state simulation of both levels' final netlists, with `rst_fab_n` 40 ns after `rst_core_n` (Specification, Resets), leaves no control output unknown | 031 |
| instances | about 104,000 | 118,090 cells over both levels, 27,514 placed cells a partition (sign-off figures) | 025 |
| RTL coverage, mutants | 90% lines and branches; 85%, 70% control | partition 100% lines and branches, mutants 93.3% (control 90%); top 99.8% lines, 99.3% branches, mutants 90% (control 95%) | 025 |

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
| `make handoff` | the hand-off views of both levels from the finished layouts (GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC and a manifest), each read back; `HANDOFF_RUN` names the run |
| `make report-crossing-skew`, `make report-loop-latency` | the two reports, written to `build/reports/` and summarized in `doc/reports/` |
| `make ir-estimate-histogram_unit` | the flow's estimate of the top's static drop on the placed top |
| `make` | every result from the committed files |

`.ci/run` installs what the tests import and calls `make ci`. Results go to
`build/`, which may be a link to a cache folder.

A resumed build redoes only the stages whose inputs changed. Every layout
stage of a level has a key, including the hold and ECO passes of `flow/`: a
SHA-256 over the project files that the stage reads, its input database and
the previous stage's key. `flow/lib/stage_keys.py` writes each key beside the
stage's result after every successful flow call. Before a level's flow
starts, the keys are computed again, and the first stage whose key differs,
or whose results stand without a key, is deleted together with every later
stage. An ECO round is deleted from its first pass, because its recipe runs
all its passes again. The remaining results are handed to the flow as old
files (`make -o`), so that the newer file dates of a fresh checkout do not
rebuild them. The installed tools, the PDK and the Makefile are not keyed,
and a change to them needs the level built from a clean `build/`. Results
made before the keys existed have none, so the first `make` deletes them.
An ECO round whose last detailed route stops at a pin without an access
point (DRT-1231) lists the pin's net in a file named after the round's
result (`5_7_eco.access` or `6_1_fill.access` at the partition,
`5_5_eco.access` or `6_1_fill.access` at the top) with the digest of the
round's routed base, and runs again. That list belongs to no stage and
applies only to the base whose digest it holds. The top's finishing round's
list starts from the repair round's nets.

## Open items

The design is not signed off, and `signoff/pending` lists the misses of
run 031, the newest layout of both levels
(`runs/031_port_mends_layout.rst`). Run 031 built the RTL that mends the
port defects, the partition in about an hour to its GDS at 8 threads and
the top in 64 minutes from synthesis to its GDS at 11 threads, with no
stop in either round. At this point:

- The event inputs of the partition miss both ways by a fraction of a
  picosecond at the partition's sign-off (setup -0.25 ps at SS, hold
  -0.31 ps at FF), and the top sees the same window through the model
  (-14.4 ps, and flat -13.6 ps). The event port register takes its clock
  47 ps before the mean arrival that the input budget counts from, and the
  port's hold cell drives the long wire to the input buffer. The port
  registers' clock arrivals are the next fix, then a new top.
- The views' shift session now times without the routed parasitics,
  because with them its first search at SS did not end. The model then
  reads the shift mode's control setup 30.3 ps more optimistic than flat
  timing, against the 3 ps bound.
- clk_core's domain skew is 109.0 ps against 100 ps in run 031; clk_h's is
  57.0 ps, and every crossing passes (61.9 ps worst). The top also misses
  hold by 0.35 ps on one scan path, one port slew (70 ps at
  `u_channel3/shot_level[1]`) and the clock slew at TT on 12 pins.

Items from run 030, on the earlier RTL:

- Release 1.1 is not made. Run 030, one `make signoff` from an empty
  `build/` at 659c988, rebuilt the partition equal to run 009 and passed
  its sign-off (27 checks, and 29 with `--release` and the lock). The top
  stopped twice: at a date test ahead of the repair round (fixed in
  b453bcf), and in the repair round's last detailed route at an unchanged
  register's pin without an access point (DRT-1231). A second route in
  the same session kept the stopped router's 259 violations, so the pass
  now lists that pin's net and the round runs again (3b819f7). On a
  scratch copy the round then routed with 0 violations. The resumed build
  at 3b819f7 reproduced the stop and the listing, routed its repair round
  clean, stopped at the same pin in the finishing round, ran it again
  clean and wrote the top's GDS at 19:58, with no sign-off run. The
  finishing round now starts from the repair round's list (85a11b6), and
  run 031 met no such stop.
- The build does not fit in four hours. In run 030 the partition took
  2 h 30 min to its views at 8 threads, 99 minutes of it in its two
  detailed routes, since its ECO still clears every wire and routes the
  block again. The top took 1 h 12 min from synthesis to its routed layout
  at 11 threads, before its two rounds, its final stage and its sign-off
  run.
- Four mutant survivors are killed only by the unit benches of
  `tests/unit`, which the sign-off mutants check does not run, and two are
  equivalent (Design review, Mutants without a failing bench run).
- The release runs of 1.0 were made in a worktree without the locked
  limits beside it, where `lock` is not applicable. `signoff run --only
  lock` passes at both levels in the project's own checkout.
- The partition is about 1.25 times the specification's estimate of 22,000
  instances, because the correction and merge widths follow from the
  accuracy the model shows (run 001).
