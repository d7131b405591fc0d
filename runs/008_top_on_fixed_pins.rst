Run 008: top on the partition with fixed pins
=============================================

``make route-histogram_unit`` on 7 threads on the views of run 005, whose
pins the partition of run 007 keeps, then the ECO passes and the finishing
stage on the views of run 007 (``make final-histogram_unit -o
route-histogram_unit`` with ``TOP_VIEWS`` pointing at a copy), then
``signoff run signoff/histogram_unit.toml``. A build from a clean checkout
places the top on the partition's final views, so this order was a way to
start the top two hours earlier, and is not what ``make`` does.

.. image:: images/008_histogram_unit_routed.png

Changes from run 006
   The top's scan chains keep the partitions first, joined to the
   ``scan_in`` ports as the RTL joins them, so that the partitions' scan
   inputs match the synthesized netlist. Both dividers get lockup latches
   once they move to the port (``scan_lockup_divider_h``,
   ``scan_lockup_divider_q``). ``test_mode``, held by case analysis and so
   left unbuffered by repair, gets a root buffer at its port and a buffer
   beside each partition's pin and beside the top's own loads. The tree was
   balanced to the boundary latency of run 005 (371.6 ps), and the
   partition of run 007 reads 352.1 ps.

Partition obstructions
   The partition's LEF obstructions follow its own layout: on M1 to M5 and
   the Vt layers they span 0.499 to 48.875 um in run 007 against 0.463 to
   48.6 um in run 005. The top's database holds the master that it was
   placed with, and sign-off compares it with the current LEF. A step ahead
   of the ECO (``flow/lib/refresh_abstracts.tcl``) compares size, pins and
   obstructions and, where only the obstructions differ, passes the routed
   database through DEF into a session with the current LEFs::

      refresh_abstracts: fakeram_256x64 matches its current LEF
      refresh_abstracts: channel_histogram obstructions differ from channel_histogram of the current LEF
      refresh_abstracts: 1 blocks read again from their current LEFs, 3 kept nets

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold
     - Overflow or DRC
   * - tree and repair, SS alone
     - +15.0 ps
     - SS +14.6 ps
     -
   * - global route, SS alone
     - +3.6 ps after repair
     - SS +15.0 ps after repair
     - overflow 0, 8.5% of M2 to M7
   * - routed (49 minutes on 7 threads)
     -
     -
     - 0 router violations
   * - ECO at SS, routed and extracted
     - -41.7 ps on 55 endpoints (peak trackers at clk_h), +9.7 ps after
       34 cells resized
     - SS +0.3 ps
     -
   * - ECO at FF
     -
     - -37.3 ps before 27 delay cells
     -
   * - ECO at FF, shift mode
     -
     - -29.3 ps on five peak-tracker inputs, left by the repair under the
       120 ps setup guard
     -
   * - ECO's last pass, every net routed again
     - +518.7 ps (shift mode, FF)
     - shift FF -2.3 ps
     - 0 router violations after 64 iterations (one violation held from
       the 18th to the last)
   * - sign-off, top timed by the partition's Liberty
     - -4.9 ps on 19 of 7,423 endpoints, TNS -37.9 ps
     - FF -2.3 ps on 2 endpoints, both modes
     - lvs and routing pass

The last pass's first global route ran without an upper layer: the DEF pass
had dropped the block's routing-layer settings (max -1), the router turned
off the clock nets' rules for congestion and did not finish in 25 minutes.
It was stopped, the fast pass's database given M2 to M7 and the clock
layers again, and the pass run alone; the step now carries them. The DEF
pass also dropped the supply connection rules, so the cells that the ECO
added after it (hold buffers and fill) joined no supply in the database.
Sign-off's grid check counts 78,264 such supply pins and its ir check could
not run (the current of hold29, hold28, hold27 and 989 more cannot be
counted). The cells sit on the rails in the GDS, which lvs traces, and the
step now carries the rules too.

Sign-off verdicts (``build/signoff/histogram_unit``), against the pending
rows of run 006::

   PASS  lock, placement, size, structure, design, parasitics, crossings
         (10 of 10), corners, routing, constrained, exceptions, sdc,
         coverage, bench, power
   PASS  lvs, macros, equiv   but for the pending rows of run 006, which
                              nothing fails now
   FAIL  grid         78,264 supply pins on no net (fill and ECO cells)
   ERROR ir           cells on no supply net
   OPEN  electrical   slew: 13 pins over 320 ps at SS, worst
                      test_mode_u_channel0/A 407.4 ps
   OPEN  slack        setup/func/SS -4.9 ps, g_channel[2].u_boundary.stream_rate[10]
                      to g_channel[2].u_peak_tracker.kept[42];
                      hold/func/FF and hold/shift/FF -2.3 ps,
                      u_power_select.command_pending to
                      u_stream_out.u_result_fifo.storage[0][13]/SI
   FAIL  clocks       tree: clk_core drives 2 registers with no tree between
                      (the dividers on the port); slew at TT 80.4 ps
                      against 60 ps on 20 of 3,527 clock pins

The test_mode buffers took the worst slew from 1,097 ps to 407 ps: the
root at the port drives the five group buffers across the die on one net,
and the partitions' buffers see its far end.

Flat timing (``make check-flat-timing``, both netlists, ``read_spef -path``
for each partition copy), worst of each mode and corner::

   CHECK flat_setup_func_SS_clk_core_to_clk_core -21.5 0 FAIL   u_channel3/u_event_input.event_pixel[2]
   CHECK flat_hold_func_SS_clk_core_to_clk_core -20.3 0 FAIL    g_channel[2].u_boundary.stream_level_sat[1]
   CHECK flat_setup_func_SS_clk_core_to_clk_h -4.9 0 FAIL
   CHECK flat_hold_func_FF_clk_core_to_clk_core -6.3 0 FAIL
   CHECK flat_hold_func_FF_clk_h_to_clk_h -2.3 0 FAIL
   CHECK flat_unannotated_drivers_func_SS 1000 0 FAIL

Every other pair of clocks passes in both modes at both corners. The
boundary misses follow from the tree: it was balanced to the partition
latency of run 005 (371.6 ps), and the partition of run 007 has 351.8 ps,
so the partitions' boundary registers launch and capture about 20 ps
earlier than the top's tree allows for. The top's run on the partition's
timing model does not show them.

Supply pins mended
   ``flow/lib/restore_supplies.tcl`` set the two supply rules on the
   finished ECO's database again and joined every cell's supply pins, and
   the finishing stage ran again on it::

      restore_supplies: supply rules set again
      restore_supplies: every supply pin on its net

   ``signoff run --record --only placement,size,grid,macros,routing,lvs,slack,exceptions,constrained,bench,power,ir``
   on the mended layout (``build/signoff/histogram_unit_record``) then
   passed grid, lvs, routing, macros and power, and wrote the top's figures
   into ``runs/signoff.csv``. The ir check could run, and fails::

      fail drop/VDD: 3.5791 % (at most 2), 25.1 mV at u_channel1 (81.864, 96.88)
      fail drop/VSS: 3.862 % (at most 2), 27 mV at u_channel1 (81.672, 96.88)

   The drop collects inside a partition's outline, where the top's grid
   meets the partition's M5 supply pins. Power is 77.65 mW for the unit at
   the workload.

Reports
   The flat crossing-skew report (``make check-crossing-skew``, written to
   ``build/reports/crossing_skew.rpt``), at SS::

      clk_core to clk_h: 5851 launch and capture pairs, worst difference 57.9
      clk_h to clk_core: 780 launch and capture pairs, worst difference -59.8
      clk_q to clk_core: 157 launch and capture pairs, worst difference 45.5
      clk_q to clk_h: 88 launch and capture pairs, worst difference 25.5
      clk_h: 8627 clock pins, earliest 501.5, latest 576.1, skew 74.6
      clk_core: 3674 clock pins, earliest 7.1 at u_clock_reset.quarter_state$_SDFF_PP0_/CLK,
         latest 554.2, skew 547.1

   and at FF 39.3 ps worst at the crossings. The loop latency report
   (``make report-loop-latency`` on this run's bench)::

      worst over every run: 530 clk_h cycles (test=config_atomic,seed=3, sub-frame 224)
      sustained workload figure: 529 clk_h cycles (test=workload)
      limit: 540 clk_h cycles

   The scan shift check passes on the top's nine chains with the
   partitions' chains in series, the Vt mix reads 15.7% SLVT in the
   partition, 11.7% at the top and 15.2% flat, and the floorplan figures
   49.3% placed utilization and 7.98 um channels. No SDC sets a clock-path
   slew limit, so the clock slew script measures nothing.

What is open
   The top's tree needs balancing to the partition's 351.8 ps, with a
   buffer between the port and the dividers, a split of the boundary
   registers' heaviest clock leaf, and a test_mode buffer near each pair of
   partitions; that is a new build from the tree on, followed by the ECO
   for the last setup and hold paths. The flat session's 1,000
   unannotated drivers (``report_parasitic_annotation -report_unannotated``)
   are 953 dummy clock loads (``clkload*``), 41 tie cells, the 4 unread
   ``s_axis_tdata`` inputs and 2 tree delay buffers, all without loads; the
   session should leave such drivers out of its count.
