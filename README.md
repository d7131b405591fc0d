# Histogram and adaptive-power unit

`histogram_unit` turns the SPAD timestamps of four lidar receive channels
into pile-up corrected histograms, finds the four strongest returns of each
channel and chooses the laser energy level of each channel's next shot. It
is built on ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C) as
one top level with four hardened copies of the partition `channel_histogram`
(`u_channel0` to `u_channel3`), three level memories (`fakeregfile_128x64`)
in each partition and two result buffers (`fakeram_256x64`) at the top. The
chip carries 32 copies of the unit.

![top level routed, run 036](doc/images/histogram_unit_routed.png)

Both levels give SIGNOFF PASS on the mended RTL (Design review, Port
defects after release 1.0), and every own check passes, in run 036
(`runs/036_model_output_wire.rst`): one `make signoff` from an empty
`build/` at eeecf61, resumed once at 2f9c0ed after the views writer was
mended. The stage keys kept the partition's layout stages at 2f9c0ed, and
the partition's views, its sign-off run and the whole top were made there.
By the specification's rule, which asks for one uninterrupted `make
signoff` at one commit, the design is therefore still not signed off, and
release 1.1 is not made (Open items). The targets table below gives run
025's figures where run 036 has none, and names the run of each.

## Releases

| Release | Commit | Clean run | Partition | Top |
|---|---|---|---|---|
| 1.0 (tag `v1.0`) | 525f29e | none: run 025 resumed the top from earlier commits' results; a clean `make signoff` at 525f29e failed in the top's first ECO round | SIGNOFF PASS (run 025) | SIGNOFF PASS on run 025's resumed layout, not signed off |
| 1.1 | not made | none yet: run 036 built both levels from an empty `build/` at eeecf61 and was resumed once at 2f9c0ed, with the partition's layout stages kept by their keys | run 036: SIGNOFF PASS, 27 passed | run 036: SIGNOFF PASS, 28 passed, on the views of 2f9c0ed |

## Targets and results

Rows marked 036 are run 036's sign-off runs of both levels (SIGNOFF PASS)
and its own checks on both levels' final netlists and parasitics, on the
mended RTL (`runs/036_model_output_wire.rst`). Rows marked 025 are release
1.0's figures, on layouts of the earlier RTL: the whole sign-off runs of
`make signoff` at commit d61eb37 on the layouts built with commit cf337dd,
the own checks on their sign-off netlists and parasitics, and the hand-off
views of `make handoff` at cf337dd.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS (27 passed); top SIGNOFF PASS (28 passed) | 036 |
| clock at SS with 5% OCV, 3% setup uncertainty | 888.9 ps | partition +7.4 ps; top +27.2 ps on the model; flat across both levels +6.5 ps (clk_core to clk_h inside a partition) | 036 |
| hold at SS and FF, 8 ps uncertainty | 0 ps | partition +5.5 ps; top +7.3 ps (FF); flat +6.0 ps | 036 |
| partition model against flat timing | 3 ps optimistic | every boundary class passes in both modes at SS and FF (`make check-flat-timing`) | 036 |
| power-selection loop | 540 clk_h | 531 clk_h in every bench run (`make report-loop-latency`) | 036 |
| events counted at one per channel per cycle | 100% | 100% | 036, bench run `workload` |
| skew at crossings | 80 ps | 67.2 ps worst (clk_core to clk_h at SS, `make report-crossing-skew`) | 036 |
| skew per domain | 100 ps | clk_core 96.1 ps, clk_h 73.6 ps, clk_q 7.2 ps at SS | 036 |
| port skew at the port registers | 5% of the period | 31.0 ps worst over every clock, corner and mode (sign-off `clocks`) | 036 |
| insertion delay | 595 ps clk_core, 714 ps divided | flat at SS: 570.4 ps clk_core, 579.2 ps clk_h, 562.3 ps clk_q | 036 |
| partition utilization | 56% | 57.29% finished (`make check-floorplan-figures`) | 036 |
| die area goals | 8,170 um2, 50,000 um2 | 8,159.7 um2 (49.14 x 166.05 um), 49,917 um2 (224.64 x 222.21 um) | 036 |
| channels between partitions | 8 um | 7.98 um widest | 036 |
| SLVT share | 32% | partition 18.81%, top 11.33%, flat 17.69% (`make check-vt-mix`) | 036 |
| routing layers | partition M1 to M5, top to M7 | both routed within their layers, 0 router violations, sign-off routing passes | 036 |
| static IR drop | 1% partition, 2% top | partition 0.251% VDD, 0.230% VSS; top 1.205% VDD, 1.186% VSS (8.4 mV) | 036 |
| power at the sustained workload | | partition 16.98 mW; unit 77.68 mW at TT (sign-off `power`) | 036 |
| scan and four-state | every chain, no unknown output | 8 partition and 9 top chains shift clean; the four-state simulation of both levels' final netlists, with `rst_fab_n` 40 ns after `rst_core_n` (Specification, Resets), leaves no control output unknown | 036 |
| instances | about 104,000 | 118,090 cells over both levels, 27,514 placed cells a partition (sign-off figures) | 025 |
| RTL coverage, mutants | 90% lines and branches; 85%, 70% control | partition 100% lines and branches, mutants 93.3% (control 90%); top 99.65% lines, 99.11% branches, mutants 90% (control 95%) | 036 |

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
`5_5_eco.access`, `5_7_eco.access` or `6_1_fill.access` at the top) with the
digest of the round's routed base, and runs again. That list belongs to no
stage and applies only to the base whose digest it holds. The top's
finishing round's list starts from the repair round's nets, and its closing
round's from the finishing round's.

## Open items

`signoff/pending` is empty: nothing fails on run 036's layouts. At this
point:

- Run 036 is not one uninterrupted `make signoff` at one commit. It was
  stopped by hand while the top was at its clock tree, once the cause of
  the model's scan-out miss was found, and resumed at 2f9c0ed, where the
  stage keys kept the partition's layout stages of eeecf61.
- The model reads the scan outputs 9.8 ps pessimistic in the shift mode at
  SS, since it lumps each pin's own capacitance at the driver without the
  shielding of the wire's resistance. `scan_out[2]` and `scan_out[0]` have
  their output buffers 2.2 and 1.7 kOhm from their pins.
- An ECO round is run again only when its access list holds more nets than
  before, so a list left from another base with more nets stops the round
  instead (run 034). The retry should compare the list's content.
- No hand-off views were written from run 036, and release 1.1 is not
  made.
- The partition's ports pass and the ECO passes share a six-line block that
  writes the extraction script (`flow/lib/port_pass.tcl` and
  `flow/lib/eco.tcl`).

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
