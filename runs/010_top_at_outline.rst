Run 010: top on the 56% partitions
==================================

``make place-histogram_unit`` on the partition's views from global
routing, then the tree, global routing and hold passes
(``make route-histogram_unit``) on views written from the partition's
routed layout ahead of its ECO, and ``make final-histogram_unit`` on the
partition's final views of run 009 (first ECO), on 4 to 8 threads in
``/var/cache/hist_build/r010``; then ``make power-sources-histogram_unit``
and ``signoff run signoff/histogram_unit.toml``. A clean ``make`` builds
the top on the partition's final views alone, so this order, chosen to
start the top two hours earlier, is not what ``make`` does.

.. image:: images/010_histogram_unit_routed.png

Changes from run 008
   The die is 224.64 x 222.21 um (49,917 um2, goal 50,000) for the shorter
   partitions. The grid's M6 straps are placed so that a VDD and VSS pair
   crosses the partitions' middle, and the M7 pitch is 5.4 um; the feed
   points are written from the finished grid. ``test_mode`` is a small tree
   (root at the port, a buffer over each pair of partitions, one above each
   partition pin and one for the top's loads). The dividers hang on a clock
   buffer of their own under the port, tree buffers left without loads are
   removed, and clock leaves wider than 40 um are split (6 in this run).
   The peak tracker registers its input on clk_h (commit d53b2ed), and the
   top's SDC derates the partition model's early arcs and adds hold
   uncertainty at its clock pins. The tree was balanced to 349.7 ps of
   partition latency, read from the routed partition before the views took
   the trunk's pin slew (362.8 ps at SS in the final views).

Placement, tree and global route
   The flow's drop estimate on the placed top read 1.20% on VDD and 1.18%
   on VSS (``make ir-estimate-histogram_unit``), against 3.58% and 3.86% on
   run 008's layout. After the tree the groups met within 14 ps of the
   partitions' mean arrival (clk_core 501.9, clk_h 503.2, clk_q 498.3 and
   the partitions 512.1 ps at SS, estimate), and repair left +3.3 ps of
   setup and +14.7 ps of hold. Global routing had no overflow
   (10.4% of M2 to M7), and the hold passes inserted 118 delay cells.

Routing and ECO
   Detailed routing took about an hour on 8 threads beside the partition's
   ECO, with 0 violations. The ECO on the extracted layout read setup
   -91.1 ps at SS (17 endpoints, the event inputs into the partitions and
   the result buffer's write data, with the model's new margins) and hold
   -110.4 ps at FF (39 endpoints), resized 26 cells and inserted 46 hold
   cells, and its last pass routed every net again (0 violations).

Sign-off (``signoff run signoff/histogram_unit.toml``)
   lock, design, bench (531 clk_h cycles, 100% of events), coverage,
   mutants (90%, control 95%), gatesim, rtl, equiv, placement, grid, size,
   structure, macros, crossings, parasitics, corners, routing, lvs, drc (0
   violations), constrained, exceptions, sdc, goals (die 49,917 um2),
   power (77.63 mW at TT) and ir pass. The static drop is 1.205% (8.4 mV)
   against 2%, at the 410 VDD and 420 VSS feed points written from the
   grid (run 008: 3.58%), and ``ir`` fails only on run 008's stale pending
   row. ``clocks`` passes every item: the dividers' own buffer cleared
   ``tree`` and the split leaves cleared the 80 ps slew at TT, and only the
   two stale pending rows fail. Open::

      fail setup/func/SS: -0.12724 ns (at least 0), u_clock_reset.rst_core$_DFF_P_/QN
        to g_channel[3].u_boundary.u_config_gate.u_icg/ENA; 21 of 7679 endpoints miss
      fail hold/func/FF: -0.002056 ns, scan_lockup_6_20/Q to
        u_shot_interface.channel_shot_level[9]$_DFF_P_/SI; 2 of 7678 endpoints miss
      fail slew/func/SS: 55 pins over; worst _29074_/A1 0.418 ns (at most 0.32)

   The slew misses sit on net1741, one placement buffer driving 64 loads of
   the result formatter, which the ECO does not repair. The setup misses are
   clock-gating checks: the boundary's clock gates are clocked ahead of the
   leaf tree, their enables hold the reset, and the flow's repair does not
   see such checks, so neither the tree stage nor the ECO touched them.

Own checks on the signed-off netlists
   Flat timing (top of run 010 with the partition of run 009) meets the
   partition boundary: hold at SS from the partition's outputs reads +9.4 ps
   (run 008: -20.3 ps), and clk_core to clk_h setup +4.2 ps (run 008:
   -4.9 ps). The two reset-to-enable paths fail flat as at sign-off, and a
   few holds fail by 0.4 to 4.0 ps. Crossing skew fails at SS: clk_core to
   clk_h 126.0 ps, clk_core to clk_q 113.0 ps, clk_q to clk_core 155.5 ps,
   clk_core domain 137.2 ps, clk_core insertion 610.1 ps. The tree was
   balanced on placement parasitics; routed, the peak trackers' gated
   branches (their gates stand at the die's middle, up to 55 um from their
   registers) and the split configuration leaves came out up to about 90 ps
   later. Scan shift passes on all 17 chains, the four-state reset check on the RTL
   passes, the Vt mix is 15.8%, 8.7% and 14.7% SLVT, and the finished
   partition reads 56.74% with 7.98 um channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 010
   * - die
     - 224.64 x 241.92 um, 54,344.9 um2
     - 224.64 x 222.21 um, 49,917 um2 (goal 50,000)
   * - setup at SS (sign-off)
     - -4.9 ps, peak tracker compare
     - -127.2 ps, reset to clock-gate enables
   * - hold (sign-off)
     - -2.3 ps at FF
     - -2.1 ps at FF, -3.6 ps in the shift mode
   * - test_mode slew
     - 407 ps
     - under 320 ps (no test_mode pin among the 55 over)
   * - clocks check
     - tree and TT slew fail
     - passes
   * - flat boundary hold at SS
     - -20.3 ps
     - +9.4 ps
   * - worst crossing skew at SS
     - 59.8 ps
     - 155.5 ps
   * - static IR drop at sign-off
     - 3.58% VDD, 3.86% VSS
     - 1.205%
   * - power at TT, workload
     - 77.65 mW
     - 77.63 mW
