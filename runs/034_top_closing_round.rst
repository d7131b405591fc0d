Run 034: the top from its clock tree with a closing round that lifts the late clk_core leaves
=============================================================================================

Run 034 keeps run 032's partition (layout, views and sign-off data) and
the top's placement, and builds the top again from its clock tree at
f0140bd, since the closing round changes ``flow/top_route.mk``, which the
clock tree's stage key takes in. Threads: 11 for the top. The clock tree,
global route, hold passes and detailed route gave run 033's readings again
(the repair round's first pass read setup +5.9 ps and hold +11.1 ps on the
routed layout, as in run 033), and the repair and finishing rounds repeated
run 033's attempt 3 up to the finishing round's result, now ``5_7_eco``.

Cause
   Run 033's top missed hold by 1.26 ps at ``u_clock_reset.channel_phase[0]``
   SI and the port skew by 1.0 ps at
   ``u_shot_interface.channel_shot_level[4]``, and its clk_core domain
   spanned 114.8 ps with 595.8 ps of insertion delay. A reading of the final
   top at SS with the flow's parasitics put all 19 top clk_core leaves after
   575 ps behind five ``clk_leaf_split_*`` buffers, which the tree builder
   split off far loads and which sit one stage below their neighbours::

      clk_leaf_split_1_0  sinks 1  595.8 ps  (channel_phase[0], 26.6 um from its driver)
      clk_leaf_split_1_1  sinks 5  592.3..593.2 ps  (channel_shot_level[4] among them)
      clk_leaf_split_0_1  sinks 3  581.0..581.6 ps
      clk_leaf_split_0_0  sinks 4  578.0..579.4 ps
      clk_leaf_split_2_0  sinks 6  575.3..575.8 ps

   The partitions' memory read clocks come at 481.0 ps, so every top leaf
   must come by 581 ps for the domain's 100 ps. The finishing round's hold
   passes had also read the leaf edge repair's clock changes unrouted: they
   met hold at +0.6 ps, and the route of those changes took the scan input
   to -1.3 ps.

Fix
   f0140bd adds a closing round after the finishing round. Its clock pass
   (``flow/histogram_unit/clock_lift.tcl``) feeds each leaf buffer whose
   latest load comes after 570 ps from the net ahead of its driver, and
   routes that change alone; two hold passes at FF follow on the routed
   clocks::

      clock_lift: clk_leaf_split_1_0 to be fed ahead of clkbuf_2_1__f_clk_core_regs from clkbuf_1_0_0_clk_core_regs, its loads up to 595.8 ps estimated 50.1 ps earlier, moved to their middle
      clock_lift: clk_leaf_split_1_1 to be fed ahead of clkbuf_2_1__f_clk_core_regs from clkbuf_1_0_0_clk_core_regs, its loads up to 593.2 ps estimated 37.1 ps earlier
      clock_lift: clkbuf_2_2__f_clk_core_regs removed with 1 dummy loads, no other load left
      clock_lift: clkbuf_1_1_0_clk_core_regs from BUFx8_ASAP7_75t_L to BUFx16f
      clock_lift: 5 leaf buffers lifted
      eco: 31 nets differ from 5_7_eco, routed again
      eco: repaired worst max slack 19.7 ps
      eco: repaired worst min slack 11.3 ps

   The two hold passes at FF read hold +1.3 ps on the routed layout in both
   modes and changed nothing, so ``6_1_fill`` is the clock pass's layout.
   The closing round took 38 minutes, 10 of them in the detailed route.

   .. image:: images/034_histogram_unit_routed.png
      :width: 480

Failed attempts in this run
   The repair round's detailed route stopped twice at pins without an
   access point (DRT-1231), at ``_01580_`` and then ``net3430``, the two
   nets of run 033's list. Run 033's list held a different base digest,
   since the rebuilt route's database differs in bytes though not in
   timing, and the round's retry compares the count of listed nets: the
   new list's one net did not exceed the old list's two, so the first
   attempt stopped instead of retrying. The build was started again by
   hand and the round then retried by itself.

Sign-off
   Run 033's pending rows of the top's hold and port skew were removed
   (d5a2fb1) after a timing of slack, clocks and electrical only (``signoff
   run --only``) read them met. The top's sign-off run at d5a2fb1, on 15
   jobs, with ``--record``::

      SIGNOFF PASS histogram_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
      figures: ... cell_area_um2=2927.6 wire_length_um=1.6197e+05 power_mw=77.679 period_ns=0.88889 setup_slack_ns=0.019651 hold_slack_ns=0.001292 ...

   Setup +19.7 ps at SS, hold +1.3 ps at FF, worst port skew 23.9 ps
   against 44.4 ps, coverage 99.65% of lines and 99.11% of branches,
   mutants 90% (control 95%, survivors 20, 23, 25 and 106 as before), IR
   drop 1.205% VDD and 1.186% VSS, power 77.68 mW, and ``levels`` passes
   on run 032's partition PASS. With run 032's partition sign-off run,
   both levels now give SIGNOFF PASS.

Own checks
   On the final netlists and sign-off parasitics of both levels
   (``REPORT_RUN=034``):

   .. list-table::
      :header-rows: 1

      * - Check
        - Run 033
        - Run 034
        - Limit
      * - flat setup at SS / hold at FF, clk_core
        - +20.0 ps / -1.3 ps
        - +19.7 ps / +1.3 ps
        - 0
      * - domain skew at SS, clk_core
        - 114.8 ps
        - 88.0 ps (clk_h 73.8 ps, clk_q 7.1 ps)
        - 100 ps
      * - insertion delay at SS, clk_core
        - 595.8 ps
        - 569.2 ps (clk_h 578.2 ps, clk_q 561.8 ps)
        - 595 ps, 714 ps
      * - crossing skew
        - 67.4 ps
        - 67.4 ps (clk_core to clk_h at SS)
        - 80 ps
      * - model against flat, shift-mode setup at SS
        - control 30.3 ps, scan-out 3.5 ps
        - control 29.0 ps, scan-out 3.5 ps: fails
        - 3 ps
      * - four-state, scan shift, utilization, channels, SLVT, loop
        - pass
        - pass (57.29%, 7.98 um, flat SLVT 17.69%, 531 clk_h)
        -

   The model's miss is on ``scan_en`` in the shift mode. The partition's
   Liberty view raises each pin's rise and fall arcs by one amount, the
   largest over both edges, and at the top's flat timing the rising edge
   of ``scan_en`` binds at an arc about 35 ps above the model's rise arc
   (flat 2,002 ps against about 1,967 ps at the pin's 41 ps slew). The
   path has 1,318.5 ps of slack. A view with each edge raised on its own
   would change the arcs that the top was closed against, and was not
   made in this run.

What was not done
   The partition was not built again: its results still lack the clock
   tree and global route (Run 032), so neither level comes from one clean
   ``make`` at one commit. No hand-off views and no release were made.
   The retry of an ECO round still compares the count of listed nets, not
   their digest.
