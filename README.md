# Histogram and adaptive-power unit

`histogram_unit` turns the SPAD timestamps of four lidar receive channels
into pile-up corrected histograms, finds the four strongest returns of each
channel and chooses the laser energy level of each channel's next shot. It
is built on ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C) as
one top level with four hardened copies of the partition `channel_histogram`
(`u_channel0` to `u_channel3`), three level memories (`fakeregfile_128x64`)
in each partition and two result buffers (`fakeram_256x64`) at the top. The
chip carries 32 copies of the unit.

![top level routed, run 025](doc/images/histogram_unit_routed.png)

The design is not signed off. By the specification's rule it is signed
off when one `make signoff` from a clean checkout gives SIGNOFF PASS at
every level and the own checks pass, and release 1.0 was not built so.
Its layouts pass sign-off at both levels (run 025), but the top's ECO
rounds were resumed from results made at earlier commits, with later
rounds' results deleted and source dates set back, and one `make signoff`
from an empty `build/` at commit 525f29e stopped in the top's first ECO
round with global-routing congestion (GRT-0116). The figures below are
those of run 025.

## Releases

| Release | Commit | Clean run | Partition | Top |
|---|---|---|---|---|
| 1.0 (tag `v1.0`) | 525f29e | none: run 025 resumed the top from earlier commits' results; a clean `make signoff` at 525f29e failed in the top's first ECO round | SIGNOFF PASS (run 025) | SIGNOFF PASS on run 025's resumed layout, not signed off |
| 1.1 | not made | none yet: run 030 from an empty `build/` at 659c988 stopped in the top's repair round at a pin without an access point (DRT-1231); run 028 (the top of f94541e on run 027's partition) is the newest top through a sign-off run | run 030: rebuilt equal to run 009, SIGNOFF PASS (27 checks), and with `--release` (29 checks) | run 028: fails setup by 2.2 ps on the model at the event inputs (flat +13.7 ps) |

## Targets and results

Run 025: the whole sign-off runs of `make signoff` at commit d61eb37 on the
layouts built with commit cf337dd, the own checks on their sign-off
netlists and parasitics, and the hand-off views of `make handoff` at
cf337dd.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS (27 checks); top SIGNOFF PASS (28 checks) | 025 |
| clock at SS with 5% OCV, 3% setup uncertainty | 888.9 ps | partition +21.7 ps; top +32.4 ps; flat across both levels +2.4 ps | 025 |
| hold at SS and FF, 8 ps uncertainty | 0 ps | partition +3.7 ps worst (FF, shift); top +3.5 ps (FF, func), +5.1 ps (FF, shift); flat +5.4 ps (FF, func), +5.1 ps (FF, shift) | 025 |
| power-selection loop | 540 clk_h | 531 clk_h in every bench run (`make report-loop-latency`) | 025 |
| events counted at one per channel per cycle | 100% | 100% | 025, bench run `workload` |
| skew at crossings | 80 ps | 78.4 ps worst (clk_q to clk_core at SS), 75.2 ps clk_core to clk_h (`make report-crossing-skew`) | 025 |
| skew per domain | 100 ps | clk_core 83.8 ps, clk_h 99.0 ps, clk_q 5.4 ps at SS | 025 |
| port skew at the port registers | 5% of the period | clk_core 30.6 ps against 44.4 ps | 025 |
| insertion delay | 595 ps clk_core, 714 ps divided | flat at SS: 587.9 ps clk_core, 629.5 ps clk_h, 583.1 ps clk_q; partition boundary latency 362.5 ps at SS, 217.5 ps at FF | 025 |
| partition utilization | 56% | 56.74% finished (`make check-floorplan-figures`), 55.2% placed | 025 |
| die area goals | 8,170 um2, 50,000 um2 | 8,159.7 um2 (49.14 x 166.05 um), 49,917 um2 (224.64 x 222.21 um) | 025 |
| channels between partitions | 8 um | 7.98 um widest | 025 |
| SLVT share | 32% | partition 15.8%, top 8.9%, flat 14.7% (`make check-vt-mix`) | 025 |
| routing layers | partition M1 to M5, top to M7 | both routed within their layers, 0 router violations, sign-off routing passes | 025 |
| static IR drop | 1% partition, 2% top | partition 0.251%; top 1.205% VDD, 1.185% VSS (8.4 mV) | 025 |
| power at the sustained workload | | partition 16.98 mW; unit 77.69 mW at TT (sign-off `power`) | 025 |
| scan and four-state | every chain, no unknown output | 8 partition and 9 top chains shift clean (025). The four-state check of runs 025 and 028 simulated the RTL, not a netlist, with `rst_fab_n` 722 ps after `rst_core_n`, so it stands for no netlist; it now simulates the final netlists of both levels with `rst_fab_n` 40 ns after `rst_core_n` (Specification, Resets) and has not yet run on a signed-off layout | 025 |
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
A top round whose last detailed route stops at a pin without an access point
(DRT-1231) lists the pin's net in `5_5_eco.access` or `6_1_fill.access`
with the digest of the round's routed base and runs again. That list
belongs to no stage and applies only to the base whose digest it holds.
The finishing round's list starts from the repair round's nets.

## Open items

The design is not signed off, and `signoff/pending` lists the two misses of
run 028, the newest top (`runs/028_routed_top_closure.rst`). Run 028 built
the top of commit f94541e on run 027's partition and took it through one
clock pass, one repair round and one finishing round on the routed top,
with 0 router violations. At this point:

- Setup at SS fails the top's sign-off by 2.2 ps at `ev3_valid`, which
  flat timing passes at +13.7 ps. The model's single-valued arcs were
  written at the 60 ps slew limit, where the top drives the event inputs
  at 13 ps. Commit bd68a55 writes the arcs as tables over the input slew.
  On run 028's layout its model reads every boundary class within 3.9 ps of
  flat timing and the event inputs at +14.2 ps, but no top has been built
  and signed off on it.
- The clk_h domain's skew is 131.0 ps against 100 ps in run 028. The
  clock pass balanced the top's clk_h registers to the clk_core target
  without counting the partitions' clk_h registers or the result buffers'
  clock pins. The balance now runs in the repair round's slow pass and
  holds the top's latest clk_h leaf within 90 ps of the partitions' leaves,
  and the result buffers have their own clock buffers. After run 030's
  repair round the top's clk_h leaves span 64.5 ps (510.8 to 575.3 ps at
  SS), but no top built so has had the flat skew check or a sign-off run
  (`runs/030_clean_build_access.rst`). Every crossing of run 028 passes
  with margin (38.7 ps worst against 80 ps), and clk_core's domain skew is
  95.1 ps, under 5 ps from its limit.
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
  clean and wrote the top's GDS at 19:58, with no sign-off run yet. Each
  stop costs a run of the round (about 30 minutes), so the list should
  pass from one round to the next.
- The build does not fit in four hours. In run 030 the partition took
  2 h 30 min to its views at 8 threads, 99 minutes of it in its two
  detailed routes, since its ECO still clears every wire and routes the
  block again. The top took 1 h 12 min from synthesis to its routed layout
  at 11 threads, before its two rounds, its final stage and its sign-off
  run.
- Run 028's top also fails sign-off's `record` check, with a wire length
  7% under run 025's recorded figure. Its chains shift clean and no
  control output is unknown after reset. It got no hand-off.
- Four mutant survivors are killed only by the unit benches of
  `tests/unit`, which the sign-off mutants check does not run, and two are
  equivalent (Design review, Mutants without a failing bench run).
- The release runs of 1.0 were made in a worktree without the locked
  limits beside it, where `lock` is not applicable. `signoff run --only
  lock` passes at both levels in the project's own checkout.
- The partition is about 1.25 times the specification's estimate of 22,000
  instances, because the correction and merge widths follow from the
  accuracy the model shows (run 001).
