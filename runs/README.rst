Runs
====

``signoff.csv`` holds the figures that the sign-off ``record`` check compares
with. Both levels' figures were written by run 036's sign-off runs, both
SIGNOFF PASS and both with ``SIGNOFF_FLAGS=--record``.

One row for each run that decided something. WNS and TNS are setup slack at
SS with OCV and uncertainty, ideal clocks before the tree; hold is the worst
hold slack at SS and FF. Overflow is from global routing. Areas are standard
cells plus macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001 level count
     - d00f355, c88bbf3
     - partition
     - synthesis
     -
     -
     -
     -
     -
     - 5,390 at four levels, 4,140 at three
   * - 002 partition placement
     - db1d3db, 80126c0
     - partition
     - detailed placement, trial global route
     - -1.5 clk_core, -0.8 clk_h
     - -3.6
     - +9.3 SS, +0.6 FF
     - 0
     - not run
     - 3,569 + 843
   * - 003 top placement
     - 80126c0
     - top
     - detailed placement, trial global route
     - +58.5 clk_core, +152.1 clk_h, +626.9 clk_q, +311.0 clk_fab
     - 0
     - -26.1 SS (before any tree)
     - 0
     - not run
     - 2,533 + 4 partitions + 2 buffers
   * - 004 partition routed
     - 561431f (RTL before 19093dc)
     - partition
     - GDS, views, sign-off in progress
     - +17.4 clk_core, +80.8 clk_h (extracted)
     - 0
     - +11.2 SS, +2.0 FF; shift FF -1.0
     - 0
     - 0 router violations; DRC deck not finished
     - 4,651 cells, taps and memories on 8,824 core
   * - 005 partition at the freeze
     - c41a36a RTL, flow of the commit that records it
     - partition
     - GDS, views, whole sign-off run
     - -1.1 clk_core routed before the ECO; -58.0 at sign-off (with 38 open nets)
     - -5,723 at sign-off
     - SS +6.8 routed; FF -6.2 at sign-off
     - 0
     - 38 open nets (ECO route, since mended in the flow)
     - 3,642 cells, taps and 842.7 memories on 8,824 core
   * - 006 top routed
     - c41a36a RTL, flow of the commit that records it
     - top
     - GDS, first sign-off run started
     - +2.3 at global route (SS alone)
     -
     - FF -68.5 after the hold passes (mixed corners)
     - 0
     - 0 router violations
     - 2,878 cells and taps + 4 partitions + 2 buffers on 53,342 core
   * - 007 partition with fixed pins
     - 2299a60 RTL, flow of the commit that records it
     - partition
     - GDS, views, whole sign-off run
     - +15.6 clk_core routed (flow); +17.5 at sign-off
     - 0
     - FF -5.3 at sign-off (3 memory write-mask pins), SS +18.8
     - 0
     - 0 router violations, drc passes
     - 3,573 cells and taps and 842.7 memories on 8,824 core (50.6%)
   * - 008 top on fixed pins
     - 2299a60 RTL, flow of the commit that records it
     - top
     - GDS, whole sign-off run, flat checks
     - -4.9 at sign-off (19 endpoints); -21.5 flat
     - -37.9 at sign-off
     - FF -2.3 at sign-off; -20.3 flat at SS
     - 0
     - 0 router violations, drc passes
     - 2,760 cells + 4 partitions + 2 buffers on 53,342 core
   * - 009 partition at the 56% outline
     - 2299a60 RTL, flow as the record gives it
     - partition
     - GDS, whole sign-off run after the first ECO
     - -115.4 at sign-off (rst_core to 173 clock-gate enables); +1.1 at global route
     - -5,702 at sign-off
     - +3.3 (FF, shift) at sign-off
     - 0
     - 0 router violations, drc passes
     - 3,582 + 843 on 7,877 core (56.7%)
   * - 009 partition, second ECO
     - 51e2f80 flow, on the same routed layout
     - partition
     - GDS, whole sign-off run: SIGNOFF PASS
     - +21.7 at sign-off
     - 0
     - +3.7 (FF, shift) at sign-off
     - 0
     - 0 router violations, drc passes
     - 3,582 + 843 on 7,877 core (56.7%)
   * - 010 top at the outline
     - d53b2ed RTL, flow as the record gives it
     - top
     - GDS, whole sign-off run, flat checks
     - -127.2 at sign-off and flat (reset to 21 clock-gate enables)
     - -488 at sign-off
     - FF -2.1, shift SS -3.6 at sign-off; boundary +9.4 flat at SS
     - 0
     - 0 router violations
     - top cells + 4 partitions + 2 buffers on 49,917 die
   * - 011 top, second ECO round
     - flow of this record, on run 010's layout and run 009's second ECO
     - top
     - detailed route stopped at 51 violations (not converging)
     - +73.3 at the slow pass (reset to clock-gate enables, -127.2 in 010)
     -
     - 10 ps margin, 267 hold cells added at FF
     - 0
     - 44 to 51 router violations from the 10th iteration
     - run 010's plus 274 cells
   * - 012 top, full reroute of the second round
     - 69b046b
     - top
     - detailed route stopped at 70 violations (fifth iteration)
     -
     -
     -
     - 0
     - 70 router violations
     - run 011's
   * - 013 top, incremental route
     - 07f8afa
     - top
     - GDS, flat checks on the flow's SPEF
     - flat -59.4 at SS (event inputs)
     -
     - flat +3.8 (shift, FF)
     - 0
     - 0 router violations, 37 nets left without wires
     - run 011's
   * - 014 top, guides for local nets
     - the guides of cb5f768
     - top
     - detailed route (0 violations), stopped before writing
     -
     -
     -
     - 0
     - 0 router violations
     - run 011's
   * - 015 top, second round with the input trim
     - cb5f768 (4542c24 writes the same lists)
     - top
     - GDS, whole sign-off run, flat checks
     - +24.2 at sign-off, flat +9.9
     - 0
     - +3.9 (shift, FF) at sign-off, flat +3.9
     - 0
     - 0 router violations, drc passes
     - top cells 2,989 + 4 partitions + 2 buffers on 49,917 die
   * - 016 clean build, partition
     - 6cb2aba, 438aa02 (sign-off order only)
     - partition
     - GDS, views, whole sign-off run
     - +21.7 at sign-off
     - 0
     - +3.7 (shift, FF) at sign-off
     - 0
     - 0 router violations, drc passes
     - equal to run 009 (3,582.1 cells + 842.7 memories on 8,159.7 die)
   * - 016 clean build, top
     - 6cb2aba, 438aa02
     - top
     - first ECO round (stopped there)
     - -109.0 routed, before the ECO
     - not read
     - +8.4 SS, -13.2 FF routed, before the ECO
     - 0
     - not read
     - equal to run 017 to this stage
   * - 017 top from scratch, 7 threads
     - 6cb2aba
     - top
     - GDS, partial sign-off run
     - +21.7 at sign-off
     - 0
     - -11.8 (shift, FF), 5 endpoints
     - 0
     - 0 router violations, drc not run
     - top cells on 49,917 die
   * - 018 third ECO round on run 017
     - 6cb2aba with the third round of 8df4c12, before its bar on delay cells in the slew repair
     - top
     - GDS, partial sign-off run
     - +21.8 at sign-off
     - 0
     - +3.1 (shift, FF)
     - 0
     - 0 router violations, drc not run
     - top cells on 49,917 die
   * - 019, 020 third round with the delay-cell bar, and with the split
     - 8df4c12, 7c16523
     - top
     - GDS, partial sign-off run
     - +21.8 at sign-off
     - 0
     - +3.1 (shift, FF)
     - 0
     - 0 router violations, drc not run
     - top cells on 49,917 die
   * - 021 tail step of the third round, first try
     - ff3c582 on run 017's second-round layout
     - top
     - GDS, partial sign-off run
     - -16.0 at sign-off
     - -136.9
     - -30.2 (func, SS), 6 endpoints
     - 0
     - 0 router violations, drc not run
     - top cells on 49,917 die
   * - 022 clean build, third round with its clock pass
     - 6cb2aba (run 016), 8274dde (second round), 9136799 (third round)
     - top
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - +8.9 at sign-off
     - 0
     - -7.5 (func, FF), 11 endpoints
     - 0
     - drc passes
     - 2,967.8 + 4 partitions + 2 buffers on 49,917 die
   * - 023 over-lifted gates delayed up to 560 ps
     - d99474f on run 022's second-round layout
     - top
     - GDS, partial sign-off run
     - +17.1 at sign-off
     - 0
     - -6.3 (func, FF), 11 endpoints
     - 0
     - 0 router violations, drc not run
     - top cells on 49,917 die
   * - 024 port registers kept together, 100 ps guard in the third round
     - e420e53 on run 022's second-round layout (clean build)
     - top
     - GDS, partial sign-off run
     - -8.9 at sign-off
     - -33.6
     - +3.5 (func, FF)
     - 0
     - 0 router violations, drc not run
     - top cells on 49,917 die
   * - 025 closing run of the clean build
     - run 016's rebuild of run 009's second ECO; sign-off at d61eb37
     - partition
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +21.7 at sign-off
     - 0
     - +3.7 (shift, FF)
     - 0
     - drc passes
     - 3,582.1 + 842.7 on 8,159.7 die
   * - 025 last trim pair after the third round (clean build)
     - cf337dd on run 024's layout; sign-off at d61eb37
     - top
     - GDS, whole sign-off runs of both levels (SIGNOFF PASS), own checks
     - +32.4 at sign-off, flat +2.4
     - 0
     - +3.5 (func, FF), flat +5.4
     - 0
     - drc passes
     - 2,969.1 + 4 partitions + 2 buffers on 49,917 die
   * - 026 top on the pin setup uncertainty, one repair round
     - 858ff45, dc27f94, on run 016's partition views
     - top
     - detailed route, stopped in the clock pass
     - -925.2 routed
     -
     - -67.8 routed (func, SS)
     - 0 (18 extra iterations)
     - 0 router violations
     - top cells on 49,917 die
   * - 027 one build from an empty build folder
     - dee3017 (partition), resumed at d34c1f6 (top)
     - both
     - partition GDS and sign-off run (SIGNOFF PASS); top stopped in detailed route
     -
     -
     - +4.8 at the global route (shift, FF, flow's estimate)
     - 0 (top: 3 extra iterations)
     - top: 6 Rect Only (M4, M5) from the seventh iteration
     - partition equal to run 009
   * - 028 top of the present closure on run 027's partition
     - f94541e, resumed on run 027's build
     - top
     - GDS, top sign-off run (SIGNOFF FAIL: slack, record), own checks
     - -2.2 at sign-off on the model, flat +13.7
     - -3.7
     - +2.6 (func, FF), flat +4.1
     - 0 (4 extra iterations)
     - 0 router violations; sign-off drc, routing and lvs pass
     - top cells on 49,917 die
   * - 029 one build from an empty build folder
     - f510fd3
     - both
     - partition GDS and sign-off run (SIGNOFF PASS); top stopped in detailed route
     - partition +21.7 at sign-off
     - 0
     - partition +3.7 (shift, FF)
     - 0 (top: 4 extra iterations)
     - partition drc passes
     - partition equal to run 009
   * - 030 one build from an empty build folder, the balance in the repair round
     - 659c988, resumed at b453bcf and 3b819f7
     - both
     - partition GDS and sign-off run (SIGNOFF PASS); top GDS after a second run of each round (DRT-1231), no top sign-off run
     - partition +21.7 at sign-off; top -2.1 routed, +8.8 after the repair round (flow)
     -
     - top +6.2 (shift, FF, flow) after the repair round
     - 0
     - top detailed route and repair round 0 violations
     - partition equal to run 009
   * - 031 both levels on the mended port logic, from an empty build folder
     - 82bc227, resumed at 9ed6b50 and a68c1c6
     - both
     - partition and top GDS and sign-off runs (SIGNOFF FAIL: partition 27 passed, top 24 passed)
     - partition -0.25, top -14.4 at sign-off (event inputs)
     - top -37.1
     - partition -0.31 (func, FF), top -0.35 (FF)
     - 0
     - both levels 0 router violations, sign-off drc passes
     - partition 8,159.7 die; top 49,917 die
   * - 032 partition finishing round and ports pass, from an empty build folder
     - 300e60d, resumed at 3c58c42
     - both
     - partition GDS and sign-off run (SIGNOFF PASS after 285732d removed stale pending rows); top GDS and sign-off run (SIGNOFF FAIL, 24 passed)
     - partition +7.4 at sign-off; top -147.7 (port registers moved onto the divider's leaf)
     - top -228.6
     - partition +5.5; top -45.7 (FF)
     - 0
     - both levels 0 router violations, sign-off drc passes
     - partition 8,159.7 die; top 49,917 die
   * - 033 the top's ECO rounds again on run 032's route, three attempts
     - 6a26058, 3b4d4ca, 1018b42
     - top
     - top GDS and sign-off run (SIGNOFF FAIL, 26 passed)
     - top +20.0 at sign-off
     - 0
     - top -1.26 (FF, one scan input)
     - 0
     - top 0 router violations, sign-off drc passes
     - top 49,917 die
   * - 034 the top from its clock tree with the closing round
     - f0140bd, sign-off at d5a2fb1
     - top
     - top GDS and sign-off run (SIGNOFF PASS, 28 passed)
     - top +19.7 at sign-off
     - 0
     - top +1.3 (FF)
     - 0
     - top 0 router violations, sign-off drc passes
     - top 49,917 die
   * - 036 both levels from an empty build folder, the views with per-edge input arcs and the output wire
     - eeecf61 to the partition's views, 2f9c0ed for the views, the partition's sign-off and the top
     - both
     - GDS, views and sign-off runs of both levels (SIGNOFF PASS, 27 and 28 passed), every own check
     - partition +7.4, top +27.2 at sign-off
     - 0
     - partition +5.5, top +7.3 (FF)
     - 0
     - 0 router violations, sign-off drc passes at both levels
     - partition 8,159.7 die, top 49,917 die
