Run 030: a build from an empty build folder with the clock balance in the repair round
=========================================================================================

Run 030 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder at commit 659c988, in its own worktree, the partition on 8 threads
and the top on 11. It was the first build of the top with the clock
balance inside the repair round's slow pass, the result buffers behind
their own BUFx12 and the clk_h root shift bounded by the partitions'
boundary latency. The partition passed its sign-off. The top stopped
twice, first at a test of file dates ahead of the repair round and then in
the repair round's detailed route at a pin without an access point, and
was resumed each time from the stage keys.

.. image:: images/030_histogram_unit_routed.png
   :width: 480

The picture is the top's final layout of the resumed build at 3b819f7.

Partition
   The partition again equals run 009's (``6_final.v`` and ``6_final.spef``
   identical to run 029's), and its sign-off run passed with the recorded
   figures::

      SIGNOFF PASS channel_histogram: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   ``signoff run signoff/channel_histogram.toml --release`` on the same
   layout, from the project's checkout at b453bcf, passed with the lock
   (29 checks). Stage times at 8 threads, beside scratch runs on 7:

   .. list-table::
      :header-rows: 1

      * - Stage
        - End
        - Minutes
      * - synthesis
        - 06:20
        - 5
      * - floorplan and placement
        - 06:34
        - 14
      * - clock tree
        - 06:38
        - 4
      * - global route and its three hold passes
        - 06:53
        - 15
      * - detailed route
        - 07:43
        - 50
      * - ECO passes, then every wire routed again
        - 08:34
        - 51
      * - final report, GDS and views
        - 08:45
        - 11

   The partition takes 2 h 30 min to its views. Its ECO clears every wire
   and routes the block again from new guides (49 minutes), since with
   the old wires kept its router had stopped at untouched pins
   (DRT-1231).

Top to the repair round
   Synthesis started at 08:45, and the top was placed at 09:00, through
   the clock tree at 09:04 (10 clk_core, 4 clk_h and 7 clk_q delay
   buffers), global route at 09:08, its hold passes at 09:20 and detailed
   route, 34.4 minutes at 11 threads with 0 violations, at 09:57. It
   stopped at 09:59 at the test ahead of the repair round::

      make[1]: *** [flow/top_route.mk:58: final-histogram_unit] Error 1

   The abstracts' refresh copies the routed database, and the copy kept
   its date, so ``5_3_abstract.odb`` was not newer than ``5_route.odb``.
   Commit b453bcf dates the copy, and the run was resumed at 10:30.

Repair round
   The slow pass balanced the trees on the routed parasitics::

      clock_balance: partition leaves at 505.6 ps from their views
      clock_balance: before clk_h top leaves 1755, 510.3 to 574.7 ps, mean 530.8 ps
      clock_balance: clk_h root shift held to 0 buffers, its latest top leaf at 574.7 ps
      clock_balance: after clk_q top leaves 632, 567.7 to 575.6 ps, mean 571.7 ps
      eco: balanced worst max slack 1.8 ps
      eco: balanced worst min slack -18.8 ps

   The last pass, which routes the round's 820 changed nets with every
   other wire kept, stopped in the router's second iteration::

      [ERROR DRT-1231] Pin u_config_registers.read_addresses\[13\]\[1\]$_DFFE_PP_/SE does not have access point
      Error: eco.tcl, 466 DRT-1231

   The register, its cells and its nets were unchanged from the routed
   base, and the nearest changed cell stood 7.6 um away. The same pass
   at 7 threads in a scratch folder stopped at the same pin.

First fix, in the same session
   Commit c1c1447 caught the error, removed the wire of the pin's net and
   ran ``detailed_route`` again in the same session. On the scratch copy
   the second route reached the second iteration, then stayed at 259
   violations for 64 iterations and wrote a layout with them, because the
   router keeps its design from the stopped route. The resume at c1c1447
   was stopped; it had also redone the partition's ECO, whose key reads
   ``eco.tcl`` (identical layout and views).

Second fix, a new run of the round
   Commit 3b819f7 lists the pin's net in ``5_5_eco.access`` with the digest
   of the round's routed base and stops the pass. ``final-histogram_unit``
   then runs the round again (at most three times while the list grows),
   and the last pass routes the listed nets again from new guides with the
   round's changes.

   On the scratch copy (7 threads), the second run of the last pass read
   the list and routed the listed net with the round's changes::

      eco: 1 nets from .../5_5_eco.access routed again from new guides
      eco: 821 nets differ from 5_3_abstract, routed again
      [INFO DRT-0199]   Number of violations = 0.
      eco: repaired worst min slack 6.2 ps

   The router passed its second iteration at 244 violations and ended at
   0, and the pass's hold reading at FF in the shift mode was +6.2 ps.

Resume at 3b819f7
   The build folder was resumed with ``make signoff`` at 3b819f7 at 16:13.
   The partition's ECO was redone once more (``eco.tcl`` changed) and gave
   the same layout and views, and its sign-off run passed again (27
   checks). The top was redone from the clock tree, whose key reads
   ``flow/top_route.mk``: clock tree at 17:22, global route at 17:25, hold
   passes at 17:35, detailed route (33.3 minutes, 0 violations) at 18:11.
   The routed base had the same digest as the scratch copy's, so the top
   rebuilt exactly, and the round's last pass stopped at the same pin at
   18:34 and listed its net::

      Error: eco.tcl, 522 eco: DRT-1231 at u_config_registers.read_addresses\[13\]\[1\]$_DFFE_PP_/SE, net net2333 listed in .../5_5_eco.access for the next run of the round
      final-histogram_unit: round to 5_5_eco run again with the nets of 5_5_eco.access

   The build was stopped at 18:35 in the round's second run, and resumed
   with ``make final-histogram_unit NUM_CORES=11`` at 18:38 from the same
   keys. The round ran once, read the list and routed clean, with the
   scratch copy's figures (the flow's readings, setup at SS and hold at
   FF):

   .. list-table::
      :header-rows: 1

      * - Pass
        - Setup (ps)
        - Hold (ps)
        - End
      * - detailed route
        - -2.1
        - +9.8 (SS)
        - 18:11
      * - repair round, balanced (slow pass)
        - +1.8
        - -18.8 (SS)
        - 18:40
      * - repair round, routed (821 nets, 24.1 minutes, 0 violations)
        - +8.8
        - +6.2
        - 19:09
      * - finishing round's passes (2 hold buffers at FF in the shift mode)
        - +8.8
        - +6.2
        - 19:32

   The finishing round's last pass stopped at the same pin, although its
   net had been routed from new guides in the repair round, listed it in
   ``6_1_fill.access`` at 19:40 and ran the round again. Each such stop
   costs a run of the round, about 30 minutes at 11 threads, so the list
   should pass from one round to the next. The second run of the
   finishing round routed clean (hold +6.1 ps at FF in the shift mode,
   flow reading), and the final stage wrote the top's GDS at 19:58. The
   top's sign-off run was not started, since it would not have ended
   before this state landed.

Clock arrivals after the repair round
   Arrivals at the top's leaves at SS, read in a session of their own with
   the functional constraints on the scratch copy's repaired layout and its
   routed parasitics (``5_5_eco_after.spef``), against run 028 at
   sign-off:

   .. list-table::
      :header-rows: 1

      * - Top leaves at SS
        - clk_core
        - clk_h
        - clk_q
      * - run 028 at sign-off (flat, own check)
        - to 585.2 ps
        - to 646.1 ps (result buffer)
        - 565.4 to 573.6 ps
      * - run 030, repair round (scratch copy)
        - 38.0 to 588.2 ps
        - 510.8 to 575.3 ps (a power selection register)
        - 567.6 to 575.6 ps
      * - run 030, final layout (``6_final.spef``)
        - 38.0 to 588.2 ps
        - 510.6 to 575.3 ps
        - 567.4 to 575.4 ps

   The result buffers are no longer the latest clk_h pins, and the top's
   own clk_h leaves span 64.5 ps. The domain's skew with the partitions'
   clk_h registers needs the flat check, which was not run on run 030.

Check on run 028's layout
   Before run 030 started, the new repair round was run on run 028's
   routed top (its ``5_3_abstract.odb``, on run 027's partition views) in
   a scratch build folder at 7 threads. The result buffers' BUFx12 was
   checked on run 029's placed top at the clock tree stage, where the
   macros had been the latest clk_h pins (593.0 ps network latency) and
   came out under the power selection's registers.

   .. list-table::
      :header-rows: 1

      * - Top leaves at SS (routed parasitics, flow's session)
        - clk_core
        - clk_h
        - clk_q
      * - run 028 before its clock pass
        - 37.9 to 603.2 ps
        - 502.3 to 579.1 ps
        - 488.6 to 496.6 ps
      * - repair round with the balance, routed (793 nets)
        - to 584.9 ps
        - 502.7 to 586.2 ps (result buffer)
        - 565.8 to 574.1 ps
      * - after the finishing round (29 nets)
        - to 584.9 ps
        - 501.8 to 585.8 ps (result buffer)
        - 565.8 to 574.1 ps

   The two detailed routes took 36.6 and 28.8 minutes at 7 threads.

Build time
   The four-hour goal for one ``make signoff`` is missed by far. The
   partition takes 2 h 30 min to its views at 8 threads, of which 99
   minutes are its two detailed routes, and the top took 1 h 12 min from
   synthesis to its routed layout at 11 threads. The top's two rounds,
   final stage and sign-off run come on top. The partition's ECO clears
   every wire, since it was written before the list of pins without access
   points existed. Its last pass with the routed layout as base (69 nets
   routed again, every other wire kept) was tried on a scratch copy of run
   030's partition at 4 threads: 33.1 minutes of detailed route to 0
   violations and +5.0 ps of hold at FF in the shift mode, against 49
   minutes at 8 threads and +4.9 ps for the full route. That change gives
   a new partition layout, which needs its own sign-off run, and is not in
   the flow yet.

Not run
   The top of run 030 reached its final layout but no sign-off run, so
   run 030 gives no verdict for the top, and the figures
   of ``signoff/pending`` stay those of run 028. ``make report-crossing-skew``,
   ``make check-flat-timing`` and the other own checks were not run on
   run 030.
