Run 032: the partition's finishing round and ports pass, and a top whose clock pass moved port registers onto the divider's leaf
==============================================================================================================================

Run 032 lays out both levels again on the same RTL as run 031, with the
closure changes of 300e60d (a finishing ECO round at the partition, hold
cells that stay within the setup guard, scan-input hold, leaf edges again
at the top, the views' shift session back on routed parasitics), 529fd66
(x4 drivers for slow partition inputs at the top) and 3c58c42 (the
partition's ports pass). The build folder was empty. It started as one
``make signoff SIGNOFF_FLAGS=--record REPORT_RUN=032`` at 300e60d; the
partition was stopped after its finishing round and resumed by hand, as
set out below, so run 032 is not one build at one commit. Threads: 8 for
the partition, 11 for the top.

Partition
   Synthesis to the detailed route match run 031 stage for stage (the same
   scripts and RTL; 02:53 to 03:39). The repair round's slow pass took
   setup from -11.3 ps to met, its fast pass added 3 hold cells, and every
   wire was routed again (03:41 to 04:07). The finishing round's slow pass
   took setup from -13.2 ps at ``event_pixel[2]`` to +7.0 ps with one Vt
   swap, its fast pass added 6 hold buffers (``RSZ-0064`` at
   ``event_pixel[2]``, +1.1 ps), and its route stopped twice at pins
   without an access point::

      Error: eco.tcl, 563 eco: DRT-1231 at u_status.g_pixel\[5\].count\[5\]$_SDFF_PP0_/SE, net net2458 listed in .../6_1_fill.access for the next run of the round

   The third attempt routed. A two-corner timing of the event windows on
   that result then read ``ev_pix[1]`` setup +4.25 ps at SS and hold
   +87.6 ps at FF: the slack at the partition was met, but the top's own
   wire would have taken more than the 4.25 ps. The run was stopped there,
   and the ports pass (3c58c42) was written for it.

   Two things went wrong in the resumption, and both are stated here. A
   stage-key check, run by hand after ``flow/partition_route.mk`` had
   changed, deleted the partition's results from the clock tree on, since
   the clock tree's key takes in that file. The finishing round's result
   survived as a copy in a scratch folder, where the ports pass then ran on
   it at 3c58c42's scripts::

      port_paths: ev_pix[1] hold2771 to BUFx2_ASAP7_75t_R, setup 4.3 to 114.6 ps, hold 87.6 to 47.3 ps
      port_paths: 1 cells resized

   Its two databases were copied back as ``5_7_eco.odb`` and
   ``5_8_eco_ports.odb``, and a script ran the rest of the chain from
   there: the clock-only route pass, the flow's final report and GDS (with
   ``make -o`` on the deleted stages), the views, and the sign-off runs.
   The route pass stopped once more at ``net2458`` (DRT-1231); the second
   net of the earlier stops, ``_02620_`` at ``dropped_events[4]``, was added
   to ``6_1_fill.access`` by hand, and the next attempt routed 4 nets with
   worst hold 6.3 ps at FF. The partition's results therefore have no
   clock-tree or global-route database, and ``make`` at a later commit
   builds the partition again from the clock tree.

   .. image:: images/032_channel_histogram_routed.png
      :width: 263

   .. list-table::
      :header-rows: 1

      * - Stage
        - End
        - Minutes
      * - synthesis to placement repair
        - 03:03
        - 10
      * - clock tree, global route and hold passes
        - 03:14
        - 11
      * - detailed route
        - 03:39
        - 25
      * - repair round (slow, fast, full reroute)
        - 04:07
        - 28
      * - finishing round (three route attempts)
        - 04:38
        - 31
      * - ports pass, clock-only route pass (two attempts), GDS
        - 05:01
        - 23
      * - views
        - 05:06
        - 5

   Sign-off of the partition, on 4 jobs beside the top's build, at
   3c58c42's files::

      SIGNOFF FAIL channel_histogram (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
      fail pending/*: nothing fails under the pending row channel_histogram:record: remove the row
      figures: ... setup_slack_ns=0.007403 hold_slack_ns=0.005479 timed_endpoints=13413 ...

   Every timing item passed: setup +7.4 ps at SS and hold +5.5 ps at FF.
   The run failed only because the pending rows of run 031's misses had
   nothing left under them (285732d removes them). Bench 15 of 15,
   coverage, mutants (the four survivors of run 031), gate-level
   simulation 24 of 24, equivalence, crossings, DRC, LVS, power
   (16.98 mW) and IR drop pass; the wire is 107,970 um.

Top, first attempt
   The top was built at 529fd66's scripts on those views, 11 threads:
   synthesis 05:08, placement 05:15, clock tree 05:18, the routed layout
   05:40 (0 violations), the repair round 06:20 (two more route attempts for
   DRT-1231 at ``net3430`` and ``_01580_``), the finishing round 06:33, the
   GDS 06:35.

   The repair round's slow pass read routed setup +5.9 ps and hold
   +11.1 ps, and then its clock pass moved port registers::

      clock_tails: port register u_shot_interface.channel_shot_level\[7\]$_DFF_P_/CLK from 574.5 ps to the net of u_clock_reset.quarter_state$_SDFF_PP0_/CLK, estimated 61.9 ps, clk_core port mean 553.9 ps
      clock_tails: port register u_shot_interface.channel_shot_start\[0\]$_SDFF_PP0_/CLK from 577.8 ps to the net of u_shot_interface.channel_shot_level\[7\]$_DFF_P_/CLK, estimated 85.0 ps, clk_core port mean 553.9 ps
      eco: balanced worst max slack -268.3 ps

   The move chose the leaf nearest the mean among those not above the mean
   plus 15 ps, with no bound below, and the only leaves within 50 um of the
   two registers were the clock dividers', near the clock's root. The
   finishing round's leaf-edge pass then split the divider's leaf and a
   level-2 buffer of the register tree; the split buffer, a BUFx4, drove
   28 fF with a 149 ps edge at SS onto the core reset synchronizer's second
   stage. Sign-off of the top, 12 jobs::

      SIGNOFF FAIL histogram_unit (not signed off): 24 passed; failed: slack, clocks, electrical, record; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults
      fail setup/func/SS: -0.14765 ns (at least 0), shot_start to u_shot_interface.channel_shot_start[0]$_SDFF_PP0_/D; 2 of 7688 endpoints miss
      fail hold/func/SS: -0.013027 ns (at least 0), u_clock_reset.u_core_reset_sync.first_stage_n$_DFF_PN0_/QN to u_clock_reset.u_core_reset_sync.second_stage_n$_DFF_PN0_/D
      fail hold/func/FF: -0.045748 ns (at least 0), u_clock_reset.divider_state$_SDFF_PP0_/QN to g_channel[3].u_boundary.channel_cfg_commit$_SDFFE_PP0N_/D; 4 of 7688 endpoints miss
      fail port_skew/func/SS/clk_core: 0.45431 ns (at most 0.044444), u_shot_interface.channel_shot_start[0]$_SDFF_PP0_/CLK at 0.08068, mean 0.535; 3 of 22 port registers over
      fail slew/func/TT: 145.34 ps (at most 60), u_shot_interface.channel_shot_level[8]$_DFF_P_/CLK; 6 of 3659 pins over

   The port slew of run 031 (``u_channel3/shot_level[1]``, 70 ps) is gone:
   the electrical items fail only on their stale pending rows. Bench 16 of
   16, coverage, mutants (survivors 20, 23, 25 and 106, as before),
   gate-level simulation, equivalence, crossings 9 of 9, DRC, LVS, power
   (77.68 mW) and IR drop pass. The own checks after it read flat setup
   -147.7 ps and hold -45.7 ps, clk_core domain skew 553.7 ps and insertion
   delay 639.6 ps, all from the two moved registers and the split leaf.

   6a26058 bounds the move on both sides of the mean and makes the split
   buffer a BUFx12. Run 033 builds the top's ECO rounds again with it.
