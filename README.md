# Histogram and adaptive-power unit

`histogram_unit` turns the SPAD timestamps of four lidar receive channels
into pile-up corrected histograms, finds the four strongest returns of each
channel and chooses the laser energy level of each channel's next shot. It
is built on ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C) as
one top level with four hardened copies of the partition `channel_histogram`
(`u_channel0` to `u_channel3`), three level memories (`fakeregfile_128x64`)
in each partition and two result buffers (`fakeram_256x64`) at the top. The
chip carries 32 copies of the unit.

![top level routed, run 010](doc/images/histogram_unit_routed.png)

The design is not signed off. The partition is: run 009's second ECO, from
the frozen RTL (commit c41a36a) with the two changes listed with their
reports in the specification's Sign-off section (2299a60, and d53b2ed, a
register ahead of the peak tracker's compare), gives SIGNOFF PASS in a whole
sign-off run. The top of run 010 was built and signed off on the partition's
first ECO. It passes lvs, drc, routing, equivalence, macros, crossings,
bench, gatesim, coverage, mutants, power, static IR drop (1.205% against
2%), clocks and its die-area goal, and misses setup at clock-gate enables
behind its own reset register, a few picoseconds of hold, and 55 pins of
slew, and the flat crossing skew between its clocks is over the
specification's 80 ps. A second ECO round on the top (run 011), which
balances the clock leaves on the routed layout and repairs slew, did not
finish routing: its detailed route stalled between 44 and 51 violations.
Each miss stands in `signoff/pending` with its figure and cause.

## Targets and results

Runs 009 (partition, the whole sign-off run of its second ECO, which
passes) and 010 (top, on the partition's first ECO); the commits are those
of the run records.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS (29 checks); top not signed off | 009, 010 |
| clock at SS with 5% OCV, 3% setup uncertainty | 888.9 ps | partition +21.7 ps; top -127.2 ps on 21 clock-gate enables behind `u_clock_reset.rst_core`, otherwise met; flat the same two paths | 009, 010 |
| hold at SS and FF, 8 ps uncertainty | 0 ps | partition +3.7 ps worst (FF, shift); top -2.1 ps at FF, -3.6 ps at SS in the shift mode; flat -4.0 ps worst (shift, SS), and the partition boundary passes flat (+9.4 ps at SS, -20.3 ps in run 008) | 009, 010 |
| power-selection loop | 540 clk_h | 531 clk_h in every bench run | bench of both sign-off runs |
| events counted at one per channel per cycle | 100% | 100% | bench run `workload` |
| skew per domain and at crossings | 100 ps, 80 ps | crossings up to 155.5 ps at SS (clk_q to the boundary's configuration registers), clk_core domain 137.2 ps, clk_h 84.7 ps, clk_q 9.6 ps (`make report-crossing-skew`) | 010 |
| insertion delay | 595 ps clk_core, 714 ps divided | flat at SS: 610.1 ps clk_core, 560.9 ps clk_h, 459.8 ps clk_q; partition boundary latency 362.5 ps at SS, 217.5 ps at FF | 009, 010 |
| partition utilization | 56% | 56.74% finished (`make check-floorplan-figures`), 55.2% placed | 009 |
| die area goals | 8,170 um2, 50,000 um2 | 8,159.7 um2 (49.14 x 166.05 um), 49,917 um2 (224.64 x 222.21 um) | 009, 010 |
| channels between partitions | 8 um | 7.98 um widest | 010 |
| SLVT share | 32% | partition 15.8%, top 8.7%, flat 14.7% (`make check-vt-mix`) | 009, 010 |
| routing layers | partition M1 to M5, top to M7 | both routed within their layers, 0 router violations, sign-off routing passes | 009, 010 |
| static IR drop | 1% partition, 2% top | partition 0.251%; top 1.205% at sign-off (8.4 mV; 3.58% in run 008), flow estimate on the placed top 1.20% VDD, 1.18% VSS | 009, 010 |
| power at the sustained workload | | partition 16.98 mW; unit 77.63 mW at TT (sign-off `power`) | 009, 010 |
| scan and four-state | every chain, no unknown output | 8 partition and 9 top chains shift clean; no control output unknown after reset | 009, 010 |
| instances | about 104,000 | 27,514 placed cells a partition (sign-off placement figures) | 009 |
| RTL coverage, mutants | 90% lines and branches; 85%, 70% control | partition 100% lines and branches, mutants 93.3% (control 90%); top mutants 90% (control 95%) | 009, 010 |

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

Each miss of a sign-off run stands in `signoff/pending` with its figure and
cause. At this point:

- Top (run 010): setup -127.2 ps at SS from `u_clock_reset.rst_core` to the
  boundary registers' clock-gate enables, where the ECO's fast pass put
  hold cells on the net that the reset shares with the clk_q divider's
  phase; 55 pins over 320 ps of slew behind a 64-load buffer, since the
  ECO ran no design repair; hold misses of 2 to 4 ps at FF and in the shift
  mode; `levels`, since it was built on the partition's first ECO.
- Clocks (run 010): the routed gated branches came out up to about 90 ps
  from the partitions' leaves; crossings reach 155.5 ps and clk_core's
  insertion 610.1 ps flat at SS.
- Run 011, a second ECO round on the top's finished layout with the
  partition's passing views, balanced the clock leaves (top clk_core up to
  564.5 ps, clk_q 527.6 to 537.2 ps, clk_h 501.4 to 589.6 ps at SS before
  its route), took the reset path to +73.3 ps and repaired slew, but its
  detailed route stalled between 44 and 51 violations and was stopped, so
  it has no sign-off figure. It added 267 hold cells at a 10 ps margin,
  against 46 in run 010 at 5 ps, which is the likely cause. The same round
  with the fast passes at 5 ps (30 cells) reached 70 violations at the
  fifth iteration, against 201, and was stopped at the end of the session
  in a slow sixth iteration.
- No clean `make signoff` from an empty `build/` has been run on the
  current flow, and no release is tagged. The partition's hand-off views
  (`make handoff-channel_histogram`) were built from its signed-off layout
  and read back.
- The top's functional timing model has no arcs for `ecmd_valid` and
  `ecmd_level`, which leave on clk_q, a clock made inside
  (`make handoff`).
- The partition is about 1.25 times the specification's estimate of 22,000
  instances, because the correction and merge widths follow from the
  accuracy the model shows (run 001).
