# Histogram and adaptive-power unit

`histogram_unit` turns the SPAD timestamps of four lidar receive channels
into pile-up corrected histograms, finds the four strongest returns of each
channel and chooses the laser energy level of each channel's next shot. It
is built on ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C) as
one top level with four hardened copies of the partition `channel_histogram`
(`u_channel0` to `u_channel3`), three level memories (`fakeregfile_128x64`)
in each partition and two result buffers (`fakeram_256x64`) at the top. The
chip carries 32 copies of the unit.

![top level routed, run 015](doc/images/histogram_unit_routed.png)

Both levels give SIGNOFF PASS in whole sign-off runs of their layouts, and
every own check passes on them, but the design is not released: these
layouts were built step by step over several sessions, and no single clean
`make signoff` from an empty `build/` has yet passed on the current flow.
The clean build of runs 016 and 022 rebuilds the partition exactly, and it
passes again, also with `--release`. Its top, built by the current flow
from scratch, fails sign-off on hold at the event inputs (-7.5 ps at FF)
and on the shot port registers' clock skew (51.7 ps against 44.4 ps), and
two own checks (flat setup at the event inputs, -45.5 ps, and a clk_core to
clk_h crossing, 82.2 ps against 80 ps); see Open items. The partition is run 009's second ECO, from the frozen RTL (commit c41a36a) with
the two changes listed with their reports in the specification's Sign-off
section (2299a60, and d53b2ed, a register ahead of the peak tracker's
compare). The top is run 015: run 010's layout taken through a second ECO
round that balances the clock leaves on the routed layout, repairs slew,
trims hold cells on the paths into the partitions' inputs and routes only
the nets that changed, on the views of run 009's second ECO.

## Targets and results

Run 009 (partition, the whole sign-off run of its second ECO, flow of commit
51e2f80) and run 015 (top, the whole sign-off run with `--record` of the
layout built with commit cb5f768; the own checks ran on its sign-off
netlists and parasitics).

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS (29 checks); top SIGNOFF PASS | 009, 015 |
| clock at SS with 5% OCV, 3% setup uncertainty | 888.9 ps | partition +21.7 ps; top +24.2 ps; flat across both levels +9.9 ps | 009, 015 |
| hold at SS and FF, 8 ps uncertainty | 0 ps | partition +3.7 ps worst (FF, shift); top +3.9 ps (FF, both modes); flat +3.9 ps (FF) | 009, 015 |
| power-selection loop | 540 clk_h | 531 clk_h in every bench run (`make report-loop-latency`) | bench of both sign-off runs |
| events counted at one per channel per cycle | 100% | 100% | bench run `workload` |
| skew at crossings | 80 ps | 63.1 ps worst (clk_core to clk_h at SS), 45.2 ps at FF (`make report-crossing-skew`) | 015 |
| skew per domain | 100 ps | clk_core 100.0 ps at SS (99.97 ps, a level memory's read clock against a top lockup latch), clk_h 88.5 ps, clk_q 9.6 ps | 015 |
| insertion delay | 595 ps clk_core, 714 ps divided | flat at SS: 573.7 ps clk_core, 587.1 ps clk_h, 537.6 ps clk_q; partition boundary latency 362.5 ps at SS, 217.5 ps at FF | 009, 015 |
| partition utilization | 56% | 56.74% finished (`make check-floorplan-figures`), 55.2% placed | 009 |
| die area goals | 8,170 um2, 50,000 um2 | 8,159.7 um2 (49.14 x 166.05 um), 49,917 um2 (224.64 x 222.21 um) | 009, 015 |
| channels between partitions | 8 um | 7.98 um widest | 015 |
| SLVT share | 32% | partition 15.8%, top 8.8%, flat 14.7% (`make check-vt-mix`) | 009, 015 |
| routing layers | partition M1 to M5, top to M7 | both routed within their layers, 0 router violations, sign-off routing passes | 009, 015 |
| static IR drop | 1% partition, 2% top | partition 0.251%; top 1.205% VDD, 1.185% VSS at sign-off (8.4 mV) | 009, 015 |
| power at the sustained workload | | partition 16.98 mW; unit 77.63 mW at TT (sign-off `power`) | 009, 015 |
| scan and four-state | every chain, no unknown output | 8 partition and 9 top chains shift clean; no control output unknown after reset | 015 |
| instances | about 104,000 | 118,090 cells over both levels, 27,514 placed cells a partition (sign-off figures) | 009, 015 |
| RTL coverage, mutants | 90% lines and branches; 85%, 70% control | partition 100% lines and branches, mutants 93.3% (control 90%); top 99.8% lines, 99.3% branches, mutants 90% (control 95%) | 009, 015 |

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

## Open items

`signoff/pending` lists the misses of the clean build's top (run 022);
the signed layouts of the table above pass. At this point:

- No clean `make signoff` from an empty `build/` has passed, and no
  release is tagged. Run 016 (`runs/016_clean_build.rst`) rebuilt the
  partition from an empty `build/` equal to run 009 byte for byte, and its
  whole sign-off run passes, as does its `signoff run --release` (run 022).
  The top of that build (runs 016 and 022, `runs/021_top_clock_tails.rst`)
  went through three ECO rounds. The third round's clock pass mends the
  tree's late tails on the routed layout (copies of a buffer at far load
  groups, lifts of late branches, delay cells ahead of over-lifted gates)
  and routes them before the repairs. It took the flat clk_core insertion
  from 656.9 to 592.0 ps and the clk_core and clk_h domains from 150.5 and
  139.5 ps to 86.3 and 98.8 ps, and fixed the slew misses, but the whole
  sign-off run of run 022 fails:
  - hold at FF -7.5 ps on 11 event inputs (`ev2_ts[11]` to
    `u_channel2/ev_ts[11]`): the ports' delays are taken from the mean
    clk_core arrival of the top's registers, which the lifts moved earlier,
    and the event inputs stand in the fast passes' setup guard;
  - clk_core port skew at SS 51.7 ps against 44.4 ps: the lifts moved one
    half of the clk_core register tree, and the shot port registers hang on
    both halves;
  - flat setup at SS -45.5 ps on the event inputs, where the partition's
    model reads setup about 63 ps more optimistic than flat timing (run 015
    read +9.9 ps; the cause of the difference was not traced);
  - the own crossing check, clk_core to clk_h 82.2 ps against 80 ps, from a
    gate that a lift took further than its estimate (commit d99474f delays
    such gates further, and run 023, on a copy of run 022's second-round
    layout, reads 75.0 ps with every crossing, domain and insertion figure
    passing; its hold and port-skew misses stay, -6.3 ps and 48.6 ps);
  - `levels` and the recorded power, from the partition's repeated run
    emptying its folder while the top's ran (fixed in the Makefile,
    e8f393c; a second run of the top on the same layout passes `levels`
    and reads 77.66 mW), and the wire length, 5.7% over the record after
    the round's changes.
  A clean build takes about seven hours on this machine, and the third
  round about 80 minutes.
- The clk_core domain skew passes by 0.03 ps at SS (run 015). Its earliest
  leaf is a level memory's gated read clock inside a partition, its latest
  a scan lockup latch at the top.
- The partition's Liberty model reads setup into the event inputs about
  63 ps more optimistic than flat timing (run 013). The top's ECO removes
  top hold cells there on the model's figures, and flat timing judges the
  result (+9.9 ps in run 015).
- The top's functional timing model has no arcs for `ecmd_valid` and
  `ecmd_level`, which leave on clk_q, a clock made inside
  (`make handoff`).
- The partition is about 1.25 times the specification's estimate of 22,000
  instances, because the correction and merge widths follow from the
  accuracy the model shows (run 001).
