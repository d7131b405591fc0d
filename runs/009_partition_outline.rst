Run 009: partition at the 56% outline
=====================================

``make route-channel_histogram`` and ``make views-final-channel_histogram``
on 8 and 7 threads, from the RTL of run 007, then ``signoff run
signoff/channel_histogram.toml``. The synthesized netlist is run 007's.

.. image:: images/009_channel_histogram_routed.png

Changes from run 007
   The core is 607 rows (48.06 x 163.89 um) and the die 49.14 x 166.05 um,
   so the finished cells and memories of run 007 fill 56.06% of the core
   (Specification, Floorplan). The north pins keep their x positions on the
   new edge. The M5 supply pins are 0.312 um wide, the nearest width that
   the M5 grid allows above 0.288 um (pdngen refused 0.288 um), because the
   top's drop analysis draws the whole partition's current through them.
   The three write-mask pins that missed hold at FF in run 007 shared their
   net with the lane select of the bin update loop, whose setup guard kept
   the hold repair off them. A buffer beside each memory now takes the mask
   pins of each such net (17 buffers), and the repair pads them alone.

Placement and global route
   The placed partition reads 55.2% (``scripts/check_floorplan.py``, cells,
   taps and memories over the core), inside the CI band of 54.5 to 56%.
   Global routing had no overflow (23.6% of M2 to M5 in use), and setup at
   SS after the tree's estimate and repair was +1.1 ps, so the partition
   went on to detailed routing (57 minutes, 0 violations).

   .. image:: images/009_channel_histogram_placed.png

First ECO and sign-off
   The first ECO on the routed layout read +21.3 ps of setup at SS, and its
   fast pass put three hold cells in. Sign-off then read -116.5 ps of setup
   at SS on 174 endpoints, all clock-gate enables fed from the ``rst_core``
   port::

      fail setup/func/SS: -0.1165 ns (at least 0), rst_core to
      u_status.u_drop_gate.u_icg/ENA; 174 of 5288 endpoints miss

   One of the fast pass's hold cells (``hold2740``, a 126 ps HB4 cell at SS)
   sat on the port's own net. The setup guard lists the nets of cell outputs
   within 120 ps of a setup miss, and a port's net is driven by no cell, so
   the fast pass was free to delay a path that had 25 ps of setup. The guard
   now takes in input-port nets (``flow/lib/setup_guard.tcl``), and every
   ECO pass reads its mode's constraints from ``constraints/``. The ECO was
   run again from the same routed layout, and its fast pass left that net
   alone.

Sign-off of the first ECO (``signoff run signoff/channel_histogram.toml``)
   27 checks pass: lock, design, bench (531 clk_h cycles worst, 100% of
   events), coverage (100% lines and branches), mutants (93.3%, control
   90%), gatesim, equiv, rtl, crossings, placement, macros, grid, routing,
   power (16.98 mW), ir (0.251%, 1.76 mV), drc (0 violations), lvs,
   corners, parasitics, clocks, electrical, sdc, constrained, exceptions,
   size, structure and goals. Hold passes at every corner and mode (+6.2 ps
   at FF in the functional mode, +3.3 ps in the shift mode), so the
   write-mask buffers closed run 007's miss. Setup fails as above, and
   ``record`` fails because the outline and slack changed from the recorded
   run 007.

Second ECO
   The ECO was run again from the same routed layout with the guard that
   lists input-port nets (in a copy of the build, so that the top's
   sign-off kept the layout it was built on). Its slow pass guarded 1,395
   nets, ``rst_core`` among them, and its shift-mode pass put its six hold
   cells elsewhere. Routing took about 80 minutes beside the top's, with 0
   violations. Sign-off of the second ECO: ``slack`` passes every corner
   and mode, and only the stale pending row for the setup miss failed.
   The copy's first GDS had lost its cells, because the flow's
   ``klayout.lyt`` finds the LEFs by a path relative to the original build,
   and sign-off's ``lvs`` caught it; the GDS was merged again in place.

Whole sign-off of the second ECO
   ``signoff run signoff/channel_histogram.toml --record`` on the second
   ECO's layout passed every check but ``record``, and wrote its figures to
   ``runs/signoff.csv``; ``record`` failed only on the stale pending row for
   the recorded figures. With that row removed, the next whole run gave::

      SIGNOFF PASS channel_histogram: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   Its figures: setup +21.7 ps at SS, hold +3.7 ps (FF, shift mode), power
   16.98 mW, IR drop 0.251%, 531 clk_h cycles of loop latency, 100% of
   events counted, 27,172 synthesized cells, 3,582.1 um2 of cells on a
   7,876.6 um2 core, 106,601 um of wire, 0 DRC violations. The top of
   run 011 is built on this layout's views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 009, first ECO
   * - die
     - 49.14 x 185.76 um, 9,128.2 um2
     - 49.14 x 166.05 um, 8,159.7 um2 (goal 8,170)
   * - utilization at sign-off
     - 50.6%
     - 56.7%
   * - placed cells, cell area
     - 27,463, 3,572.6 um2
     - 27,514, 3,582.1 um2
   * - setup at SS
     - +17.5 ps
     - -115.4 ps (rst_core to clock-gate enables)
   * - hold, worst corner
     - -5.3 ps at FF
     - +3.3 ps (FF, shift)
   * - boundary latency, SS and FF
     - 351.8 ps, not measured
     - 362.8 ps and 217.7 ps at the trunk's pin slew
   * - IR drop
     - 0.305%
     - 0.251%
   * - wire length
     - 107,931 um
     - 106,580 um
   * - second ECO at sign-off
     -
     - setup +21.7 ps at SS, hold +5.4 ps (FF) and +3.7 ps (FF, shift),
       SIGNOFF PASS
