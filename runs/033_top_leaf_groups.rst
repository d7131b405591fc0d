Run 033: the top's ECO rounds again on run 032's route, with the port-register move bounded and the split leaves grouped
=====================================================================================================================

Run 033 keeps run 032's partition (its layout, views and sign-off data)
and run 032's top up to its detailed route (``5_3_abstract``), and builds
the top's two ECO rounds and its GDS again, three times, each after a fix
to the top's clock pass that the previous attempt's sign-off reading
called for. The stage keys deleted the top's results from the repair
round's first pass on each time, since each fix changes a file that the
pass reads. Threads: 11 for the top, 4 for the partition's sign-off run
beside it.

Partition sign-off again
   Run 032's partition sign-off run had failed only on the pending rows of
   run 031's misses. With those rows removed (285732d), the same layout and
   views were signed off again, on 4 jobs::

      SIGNOFF PASS channel_histogram: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
      figures: ... wire_length_um=1.0797e+05 power_mw=16.983 period_ns=0.88889 setup_slack_ns=0.007403 hold_slack_ns=0.005479 timed_endpoints=13413 ...

   Setup +7.4 ps at SS, hold +5.5 ps at FF (the slack items' worst is the
   hold of an internal register; the event inputs keep +61.9 ps setup and
   +13.6 ps hold on the own two-corner reading). Coverage 100% of lines
   (472) and branches (150), mutants 93.3% (control 90%), IR drop 0.251%
   VDD and 0.230% VSS, power 16.98 mW, gate-level simulation, DRC and LVS
   pass.

Top, attempt 1 (6a26058)
   The port-register move now keeps the new leaf within 15 ps of the port
   mean on both sides. The repair round's slow pass moved 5 port registers
   instead of run 032's 7, none onto the divider's leaf, and read setup
   +19.5 ps after the clock pass (run 032: -268.3 ps). The finishing round
   read setup +21.2 ps and split one slow leaf::

      clock_leaf_slew: clkbuf_2_0__f_clk_core_regs split, 6 of its loads 23.6 um off behind a buffer of their own

   Its six far loads stood up to 100 um apart on both sides of the driver
   (``channel_shot_level[0..2]`` at x = 14 um, ``channel_shot_level[8]`` at
   x = 113 um, the core reset synchronizer's second stage 18 um north), so
   the one BUFx12 at their middle drove 28.7 fF with a 102 ps edge at FF at
   the far pins. A timing of slack, clocks and electrical only (``signoff
   run --only``, no sign-off) read setup +20.2 ps, hold -9.6 ps at FF
   (``u_core_reset_sync`` first to second stage), port skew 46.0 ps against
   44.4 ps and a 125.6 ps clock edge at TT, both at
   ``channel_shot_level[8]``.

Top, attempt 2 (3b4d4ca)
   The leaf-edge pass gathers the far loads in groups within 15 um and gives
   each group a BUFx12 of its own::

      clock_leaf_slew: clkbuf_2_0__f_clk_core_regs split, 3 of its loads 53.3 um off behind a buffer of their own
      clock_leaf_slew: clkbuf_2_0__f_clk_core_regs split, 1 of its loads 47.3 um off behind a buffer of their own
      clock_leaf_slew: clkbuf_2_0__f_clk_core_regs split, 1 of its loads 30.9 um off behind a buffer of their own
      clock_leaf_slew: clkbuf_2_0__f_clk_core_regs split, 1 of its loads 18.5 um off behind a buffer of their own

   The clock edges at TT and the synchronizer's hold were met, and the same
   partial timing read setup +20.2 ps, hold -5.2 ps at FF on a scan input
   (``g_channel[0].u_boundary.rec_pixel_events[69]`` to
   ``u_clock_reset.channel_phase[0]`` SI) and port skew 59.6 ps at
   ``channel_shot_level[4]``. The four buffers and their wires now loaded
   the BUFx8 ahead of the split leaf, ``clkbuf_1_0_0_clk_core_regs``, with
   31.1 fF and a 61 ps edge at SS, which delayed every leaf below it: in
   the flow's own timing ``clkbuf_2_1__f_clk_core_regs`` took 52.2 ps and
   ``channel_shot_level[4]`` its clock at 607.8 ps, 30 ps after the other
   shot-level registers.

   In both attempts the finishing round's last route left hold short at FF
   in the shift mode on the flow's own reading (``eco: repaired worst min
   slack -9.6 ps`` and ``-5.2 ps``), and no later pass repairs what that
   route changes.

Top, attempt 3 (1018b42)
   The buffer ahead of a split leaf goes to BUFx16f::

      clock_leaf_slew: clkbuf_1_0_0_clk_core_regs from BUFx8_ASAP7_75t_L to BUFx16f, ahead of the split leaf of clkbuf_2_0__f_clk_core_regs

   The repair round ran 18:27 to 18:35 and the finishing round to 18:52,
   with no pin without an access point; the flow's last reading after the
   finishing round's route was setup +525.9 ps in the shift mode at FF and
   hold -1.3 ps. The GDS was written at 18:52, 25 minutes after the start.

   .. image:: images/033_histogram_unit_routed.png
      :width: 480

   Sign-off of the top on 14 jobs, with the top's pending rows removed::

      SIGNOFF FAIL histogram_unit (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
      fail hold/func/FF: -0.001255 ns (at least 0), g_channel[0].u_boundary.rec_pixel_events[69]$_DFF_P_/QN to u_clock_reset.channel_phase[0]$_DFF_P_/SI; 1 of 7688 endpoints miss
      fail hold/shift/FF: -0.001255 ns (at least 0), the same path; 1 of 11023 endpoints miss
      fail port_skew/func/SS/clk_core: 0.04544 ns (at most 0.044444), u_shot_interface.channel_shot_level[4]$_DFF_P_/CLK at 0.5585, mean 0.5131; 1 of 22 port registers over
      figures: ... cell_area_um2=2928.4 wire_length_um=1.6205e+05 power_mw=77.71 period_ns=0.88889 setup_slack_ns=0.020025 hold_slack_ns=-0.001255 ...

   Setup is met by 20.0 ps at SS (``divider_state`` to a boundary
   configuration clock gate), every electrical item passes (run 031's port
   slew and TT clock edges are gone), ``levels`` passes on the partition's
   PASS, and bench 16 of 16, coverage (99.65% lines, 99.11% branches),
   mutants (90%, control 95%; survivors 20, 23, 25 and 106 as before),
   gate-level simulation, equivalence, crossings 9 of 9, DRC, LVS, power
   (77.71 mW) and IR drop (1.205% VDD, 1.186% VSS) pass. The two misses
   sit below the same level-1 buffer: ``channel_phase[0]`` takes its clock
   latest of all clk_core leaves, and ``channel_shot_level[4]`` is the one
   port register over the bar. Both call for a pass after the finishing
   round's last route, on the routed database, which the flow does not yet
   have; no fourth attempt was made in this run.

Own checks
   On the final netlists and sign-off parasitics of both levels
   (``REPORT_RUN=033``):

   .. list-table::
      :header-rows: 1

      * - Check
        - Run 033
        - Limit
      * - four-state reset
        - no unknown control output
        - no unknown control output
      * - scan shift
        - 8 partition and 9 top chains without a mismatch
        - every chain
      * - flat setup at SS, clk_core
        - +20.0 ps
        - 0
      * - flat hold at FF, clk_core, both modes
        - -1.3 ps (``channel_phase[0]`` scan input): fails
        - 0
      * - model against flat, shift-mode control setup at SS
        - 30.3 ps optimistic: fails (scan-out 3.5 ps: fails)
        - 3 ps
      * - crossing skew
        - 67.4 ps worst (clk_core to clk_h at SS)
        - 80 ps
      * - domain skew at SS
        - clk_core 114.8 ps: fails; clk_h 74.3 ps; clk_q 7.1 ps
        - 100 ps
      * - insertion delay at SS
        - clk_core 595.8 ps: fails; clk_h 578.5 ps; clk_q 561.7 ps
        - 595 ps, 714 ps
      * - partition utilization, channels
        - 57.29%, 7.98 um
        - 56%, 8 um
      * - SLVT share
        - partition 18.81%, top 11.32%, flat 17.69%
        - 32%
      * - power-selection loop
        - 531 clk_h in every bench run
        - 540 clk_h

   The clk_core domain skew runs from the partition's memory read clock
   (481.0 ps) to ``channel_phase[0]`` (595.8 ps); the late end is the same
   leaf as the hold and insertion-delay misses.

What was not done
   No hand-off views were written from runs 032 and 033, and no release was
   made. ``.ci/run`` was not rehearsed on the final commit of this run.
