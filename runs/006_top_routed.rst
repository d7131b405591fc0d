Run 006: top routed to GDS
==========================

``make route-histogram_unit`` on 6 and then 7 threads, on the views of the
partition from run 004 (the same outline and pins), then the finishing stage
on the routed layout and the views of run 005, then ``signoff run
signoff/histogram_unit.toml``. The ECO passes did not run on this layout.

.. image:: images/006_histogram_unit_routed.png

The top was synthesized again from the frozen RTL and placed as in run 003.
Its tree was built at the slow corner alone and balanced to the partition
boundary latency of run 004 (327.6 ps). In the shift mode the bypass muxes
now take clk_core from the delay chain of the clk_core tree, where it
arrives about as late as the dividers' outputs::

   clock_tree: u_clock_reset.u_clk_h_mux.u_mux/B1 on clk_core_delay_2, 121.6 ps against 128.8 ps
   clock_tree: u_clock_reset.u_clk_q_mux.u_mux/B1 on clk_trunk_west, 151.4 ps against 173.7 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Overflow or DRC
   * - tree and repair, SS alone
     - +4.8 ps
     - SS +9.6 ps
     -
   * - global route, SS alone
     - +2.3 ps
     - SS +15.1 ps
     - overflow 0, 9.2% of M2 to M7
   * - hold passes, both corners loaded
     - (mixed corners, not a figure)
     - FF -78.1 ps on 858 endpoints, -68.5 ps after
     -
   * - routed (55 minutes on 7 threads)
     - not judged before sign-off
     - not judged before sign-off
     - 0 router violations

With both corners loaded the hold passes mend little here: the clk_h and
clk_q paths read setup misses that the slow corner alone does not have
(-158 ps), so the repair keeps off them. The same layout at the fast corner
alone, shift mode, reads -10.1 ps (placement parasitics). The shift-mode
constraints bounded ``scan_en`` to the clk_fab flops by the functional
888.9 ps after its 4 ns input budget (-4,510 ps); every path from
``scan_en`` now takes the test period.

The finished database had 23 tree nets named like their buffers, which
stopped Yosys in the power and ir checks (cannot add cell
``clk_core_delay_0``). They were renamed on ``6_final.odb`` with the ECO's
own rename step run alone, and the sign-off run was started again; the tree
now names them apart.

Sign-off (``build/signoff/histogram_unit_r006``), as far as it had come when
this record was written::

   PASS  lock, placement, grid, size, design, crossings (10 of 10)
   FAIL  structure   s_axis_tdata[51:48] unread; now listed under [[allow]]
   PASS  routing, parasitics, corners
   FAIL  lvs         331 of 19,911 nets open at the partitions' pins, e.g.
                     u_channel3/cfg_pixel_mask[4] with no placed shape;
                     1 short, _05561_ to the inside of u_channel2
   FAIL  macros      277 differences from the LEF the layout was made with
   FAIL  electrical  slew: 126 pins over 320 ps at SS, worst the clk_h and
                     clk_q mux select inverters behind test_mode (1,097 ps)
   FAIL  slack       setup/func/SS -287.6 ps (239 endpoints), from
                     g_channel[0].u_boundary.stream_rate[5];
                     hold -117 ps at SS to -110 ps at FF on boundary
                     registers' scan hops, both modes
   FAIL  equiv       8 partition scan_in pins differ from the synthesized
                     netlist (the stitched chains)

The opens show that the partition's pins are not where the top was routed:
the partition's pin placement follows its cell placement, so the pins of
run 005 are not those of run 004, whose abstract the top was placed and
routed on (1,108 lines of the two LEFs differ, all pin rectangles). A top
can only be built on the final views of the partition it merges.

What is open
   The partition's pins should be fixed by the floorplan, not by placement,
   so that the levels can move on apart. Then the top is placed again on
   the frozen partition's views, its tree balanced to the frozen boundary
   latency (371.6 ps, 44 ps more than this tree allows for), its ECO passes
   run (slow, fast, shift, with one detailed route) and a whole sign-off
   run made. The flat checks follow from that run's netlist and parasitics.
