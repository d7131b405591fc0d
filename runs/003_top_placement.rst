Run 003: top placed on the partition's views
============================================

``make place-histogram_unit`` at commit 80126c0, with partition views
written from run 002's placed database, on 8 threads, 10 minutes from the
macro floorplan.

.. image:: images/003_histogram_unit_placed.png

The first top placement put the channel between ``u_channel1`` and
``u_channel2`` at 8.028 um, because ``place_macro`` snaps a macro onto the
M5 pin tracks. The row is now laid out one M5 pitch short, which gives
channels of 7.980, 7.932 and 7.980 um.

The first placement also missed setup on 224 endpoints (WNS -209 ps at
``u_channel0/scan_en``): scan enable was timed at the functional clock. The
functional SDC now holds ``scan_en`` at 0, and the flow reads the same file
with ``scan_en`` free and its setup false, so that hold repair still covers
the shift paths.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (SS)
   * - clk_core
     - +58.5 ps (``u_channel2/ev_valid``)
   * - clk_h
     - +152.1 ps
   * - clk_q
     - +626.9 ps
   * - clk_fab
     - +311.0 ps, crossing bound +237.7 ps

The top has 17,937 instances (logic 9,708, inverters 2,157, buffers 880,
flops 3,501 of which 23 synchroniser first stages and reset synchroniser
flops stay plain, clock gates 21, ties 18, taps 1,646), four partitions and
two result buffers, on a die of 224.64 x 219.24 um. SLVT cells are 12.4% of
the top's instances. A trial global route on M2 to M7 had no overflow.

What is open
   Hold at the boundary reads -26.1 ps on about 400 capture registers, with
   no clock tree at either level and the partition's placed view giving a
   clock-to-output of -16.9 ps; it belongs to the tree stage. The top's nine
   scan chains are not stitched yet.
