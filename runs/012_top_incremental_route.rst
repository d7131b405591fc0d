Runs 012 to 015: the second ECO round routed incrementally
==========================================================

The second ECO round of run 011 on the top (``make final-histogram_unit``,
round two of ``flow/top_route.mk``), on run 010's finished layout and the
views of run 009's second ECO, routed four more times in
``/var/cache/hist_build/r012`` to ``r015``. The slow passes and the shift
pass at FF were those of run 011 with 5 ps of hold margin in the fast
passes. Run 015 then took ``make -o route-histogram_unit
final-histogram_unit`` to GDS, ``signoff run signoff/histogram_unit.toml``
and every own check.

.. image:: images/015_histogram_unit_routed.png

Run 012, full reroute again
   The last pass cleared every signal wire and routed from new guides, as
   in runs 010 and 011, on 11 threads. Violations after each iteration::

      10293 2120 1476 243 70

   The sixth iteration again worked on one region on one thread. It was
   stopped after about 15 minutes, once run 013 had converged.

Run 013, incremental route
   The last pass compares the database with the round's routed input
   (``ECO_ROUTE_BASE=5_6_eco``), destroys the wires of the 262 nets whose
   pins, or cells on them, changed, routes them incrementally and keeps
   every other wire, so that the clock nets that the round balanced keep
   their routed parasitics. The detailed router reached 0 violations in 61
   minutes on 4 threads::

      813 253 237 4 0

   The flat checks on the flow's SPEF then found 37 drivers without
   parasitics (``flat_unannotated_drivers`` 37, and 2,387 clock pins below
   them in the crossing check). These were the new hold and balance cells'
   output nets, which had no wires. The incremental global route gives no
   guide to a net whose pins share a gcell, and the detailed router skips a
   net without guides without a message. Apart from them, the crossings
   read 61.3 ps worst at SS, clk_core's domain 99.1 ps and its insertion
   572.8 ps, and flat timing missed only setup into the event inputs::

      CHECK flat_setup_func_SS_clk_core_to_clk_core -59.4 0 FAIL
      ev2_pix[2] -> hold5032/Y (HB4xp67, 103.8 ps) -> input53 -> u_channel2/hold2529/Y (HB4xp67, 183.1 ps)
         -> u_channel2/u_event_input.event_pixel[2] D

   The same path reads +3.7 ps at SS on the partition's model, and 73.3 ps
   of hold at FF on the model against 87.9 ps flat. Twelve event-input
   endpoints missed flat, by up to 59.4 ps. On run 010's layout the same
   endpoints read down to -89.6 ps flat, hidden there behind the reset
   path's -127.2 ps. The top hold cells on them came from the hold passes
   on the global route, and on the routed layout the model no longer needs
   them.

Run 014, guides for local nets
   The last pass now gives each routed net without guides or wires the
   gcells around its pins on M1 to M3 (37 nets), and fails if any net is
   left without wires after the router. The router reached 0 violations
   (934 244 227 2 0), but the pass stopped with a Tcl error after routing,
   because ``eco.tcl`` was changed on disk while the run was reading it.
   No layout was written.

Run 015, hold cells on the partition inputs
   The round's slow pass lists the top's hold cells on paths into partition
   inputs with less than 70 ps of setup slack at SS on the model (27 cells),
   and the fast pass takes out each one whose hold slack at FF, less its
   delay, stays above the pass's 5 ps margin, or else swaps a delay cell for
   ``BUFx2_ASAP7_75t_R`` where hold allows. The first try stopped with
   GRT-0703 in the fast pass, because the removal ran after the incremental
   global route had started; the removals now come ahead of it. Then 19
   cells went, 2 became buffers and 6 stayed (hold slack 18.5 to 22.1 ps
   against 40.5 ps of delay), and the hold repair added 29 cells. The last
   pass routed 270 nets again in 20 minutes on 14 threads::

      949 268 239 5 4 4 0

Sign-off of run 015
   ``signoff run signoff/histogram_unit.toml``: lock, placement, grid,
   size, structure, design, lvs, crossings, routing, parasitics, corners,
   equiv, clocks, constrained, exceptions, sdc, bench, power, macros,
   coverage, ir and gatesim pass. ``slack`` and ``electrical`` pass every
   item and fail only on their stale pending rows, as does ``levels``.
   drc, mutants (the four survivors of the review table), goals and rtl
   pass, and ``record`` is open on run 008's recorded figures. Slack
   figures of the run (ns)::

      func SS   setup 0.024221   hold 0.004761
      func FF   setup 0.238561   hold 0.003923
      shift SS  setup 0.210564   hold 0.004761
      shift FF  setup 0.500693   hold 0.003923

   With the stale rows removed, a second whole run with ``--record`` on
   the same layout passes every check and wrote the top's figures to
   ``runs/signoff.csv``::

      SIGNOFF PASS histogram_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   ``make handoff`` then wrote both levels' views from run 015 and run
   009's second ECO and read them back. The top's functional models have
   no arcs on ``ecmd_valid`` and ``ecmd_level`` (clk_q is made inside), as
   in the trial of run 008.

Own checks on run 015's sign-off netlists and parasitics
   Every one passes. Flat timing is +9.9 ps setup at SS (clk_core) and
   +3.9 ps hold at FF, in both modes. The crossing-skew report
   (``make report-crossing-skew REPORT_RUN="run 015"``)::

      CHECK crossing_skew_func_SS_clk_core_to_clk_h 63.1 80.0 PASS
      CHECK crossing_skew_func_SS_clk_q_to_clk_core 41.4 80.0 PASS
      CHECK domain_skew_func_SS_clk_core 100.0 100.0 PASS
      CHECK insertion_delay_func_SS_clk_core 573.7 595.0 PASS
      CHECK domain_skew_func_SS_clk_h 88.5 100.0 PASS
      CHECK insertion_delay_func_SS_clk_h 587.1 714.0 PASS

   The clk_core domain passes by 0.03 ps. Its earliest leaf is a level
   memory's gated read clock in ``u_channel2`` (473.7042 ps) and its latest
   a scan lockup latch at the top (573.6738 ps), read again with four
   decimals in a session of its own. Insertion delay, Vt mix (SLVT 15.82%
   partition, 8.79% top, 14.71% flat), floorplan figures (56.74%, 7.98 um
   channels), scan shift (17 chains), four-state reset (on the RTL) and clock
   slew pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 015
   * - setup at SS, sign-off
     - -127.2 ps (21 endpoints)
     - +24.2 ps
   * - hold, sign-off
     - -3.6 ps (shift, SS)
     - +3.9 ps (FF, both modes)
   * - slew over 320 ps
     - 55 pins
     - none
   * - flat setup at SS
     - -127.2 ps, event inputs down to -89.6 ps
     - +9.9 ps
   * - worst crossing at SS
     - 155.5 ps
     - 63.1 ps
   * - clk_core domain skew at SS
     - 137.2 ps
     - 100.0 ps (99.97)
   * - clk_core insertion at SS
     - 610.1 ps
     - 573.7 ps
   * - detailed route of the last pass
     - full, 0 violations
     - 270 nets, 0 violations
