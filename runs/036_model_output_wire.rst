Run 036: the partition from an empty build, its views with per-edge input arcs and the output wire, and the top on them
========================================================================================================================

Run 036 builds both levels on the RTL of runs 032 and 034 in an empty
build folder. It started as one ``make signoff SIGNOFF_FLAGS=--record``
at eeecf61 (06:26), whose views writer raises each edge of an input's
setup and hold arcs on its own (9c8747c). The partition ran to its views
unattended. While the top was at its clock tree, the cause of the
scan-out miss was found in the partition's output arcs, so the build was
stopped (08:21), the writer was mended (2f9c0ed), and ``make signoff`` was
started again at 2f9c0ed in the same folder (08:22). The partition's
stage keys hold none of the views writer's files, so every partition
stage was kept as built, and the views, the partition's sign-off run and
the whole top were made again. Threads: 8 for the partition, 11 for the
top. Run 035, one such build at 9c8747c on the machine before, gave
SIGNOFF PASS at both levels (top setup +19.9 ps, hold +1.3 ps); its own
checks had not been read when that machine was replaced, and none of its
files remain.

Cause
   Two faults of the partition's Liberty model made it read the shift
   mode's setup better than flat timing on run 034 (``scan_en`` 29.0 ps,
   scan outputs 3.5 ps, against the 3 ps bound).

   The views writer raised a pin's rise and fall arcs by one amount, the
   largest over both edges, and in the shift mode the rising edge of
   ``scan_en`` binds with the smaller arc. Run 036's slow view reads::

      write_final_views: slow scan_en setup rise arc 1121.0 ps, derated 2027.1 ps, 2009.6 ps in shift
      write_final_views: slow scan_en setup fall arc 1172.8 ps, derated 2009.7 ps, 1992.2 ps in shift

   On the scan inputs the shared raise left no arc more than 0.2 ps below
   its own edge's check, so it does not explain the scan outputs.

   ``write_timing_model`` writes each clock-to-output arc as the arrival at
   the pin with no external load, plus the driver cell's change of delay
   over its own load axis. The resistance between the output buffer and
   the pin therefore never sees the top's load. A timing of run 036's
   partition (equal to run 032's) at SS with nominal delays and no
   external load, made by hand for this diagnosis, read the wire from each
   output's driver to its pin::

      port_wire: scan_out[2] driver output113/Y wire 14.18 ps
      port_wire: scan_out[0] driver output111/Y wire 6.63 ps
      port_wire: scan_out[1] driver output112/Y wire 1.64 ps
      port_wire: scan_out[5] driver output116/Y wire 0.48 ps
      port_wire: hs_bin[7] driver output87/Y wire 0.30 ps

   and every other output less. Only the scan outputs have a buffer far
   from their pin, which is why only that class missed.

Fix
   9c8747c times each input's checks from each edge
   (``find_timing_paths -rise_from`` and ``-fall_from``) and raises each
   edge's arc to its own worst check, in the functional and the shift
   sessions. 2f9c0ed reads the resistance from each output's driver to its
   pin from the partition's SPEF and raises every clock-to-output table
   entry above the pin's own capacitance by that resistance times the load
   beyond it::

      write_final_views: slow scan_out[2] behind 2198.8 ohm from output113:Y, 12.00 fF of its own
      write_final_views: slow scan_out[0] behind 1668.0 ohm from output111:Y, 7.32 fF of its own
      write_final_views: 70 inputs limited to 60.0 ps, 264 constraint values adjusted, 402 output tables raised

   Both changes are in ``flow/lib/write_final_views.tcl``; the
   Specification's section on the partition boundary in the top's timing
   states them.

Partition
   From the empty folder at eeecf61, the partition's stages repeat runs
   032 and 035 (the same RTL and scripts at the same thread count): the
   repair round's route, the finishing round's route (retried by itself
   after DRT-1231 at ``net2458`` and then ``_02620_``) and the route pass
   after the ports pass (retried after DRT-1231 at ``net2458``) all
   routed, and its sign-off figures equal run 032's.

   .. list-table::
      :header-rows: 1

      * - Stage
        - Done at
      * - synthesis, floorplan, placement
        - 06:28, 06:29, 06:34
      * - clock tree, global route with hold passes
        - 06:35, 06:42
      * - detailed route
        - 07:01
      * - repair round, finishing round, ports pass and route
        - 07:23, 07:49, 08:05
      * - final report and GDS, views (eeecf61)
        - 08:05, 08:11
      * - views again (2f9c0ed)
        - 08:28

   .. image:: images/036_channel_histogram_routed.png
      :width: 263

Top
   From synthesis on the views of 2f9c0ed: placement 08:35, clock tree
   08:38, global route 08:44, detailed route 08:58. The repair round's
   route stopped three times at pins without an access point (DRT-1231 at
   ``_03392_``, ``_01580_`` and ``net3428``), each net was listed and the
   round ran again by itself, and the fourth attempt routed (09:44). The
   finishing round routed at the first attempt with the three listed nets
   (09:57), and the closing round lifted five late clk_core leaves as in
   run 034::

      clock_lift: 5 leaf buffers lifted
      eco: 31 nets differ from 5_7_eco, routed again

   The GDS was written at 10:22.

   .. image:: images/036_histogram_unit_routed.png
      :width: 480

Sign-off
   Both sign-off runs were made by this ``make signoff`` with
   ``SIGNOFF_FLAGS=--record`` and wrote ``runs/signoff.csv``::

      SIGNOFF PASS channel_histogram: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS histogram_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
      figures: ... wire_length_um=1.6261e+05 power_mw=77.677 period_ns=0.88889 setup_slack_ns=0.027183 hold_slack_ns=0.007313 ...

   ``lock`` is not applicable in the build's worktree, which has no locked
   limits beside it. The top reads setup +27.2 ps at SS (``ev3_pix[2]``),
   hold +7.3 ps at FF, worst port skew 31.0 ps against 44.4 ps, drop
   1.205% on VDD and 1.186% on VSS, lines 99.65% and branches 99.11%, and
   mutants 90% (control 95%, survivors 20, 23, 25 and 106 as before). The
   own checks then ran on both levels' sign-off netlists and parasitics,
   and the build ended with ``signoff: every step passed``.

Model against flat timing
   ``make check-flat-timing`` on run 036's layouts, with the model that the
   top was signed off on (2f9c0ed), and, in the same sessions, with the
   slow views written from the same partition by the writer before
   9c8747c and by eeecf61. Differences are model less flat slack, limit
   3 ps:

   .. list-table::
      :header-rows: 1

      * - Class, mode, corner, check
        - Before 9c8747c
        - eeecf61
        - 2f9c0ed
      * - control, shift, SS, setup
        - +21.1 (fails)
        - -16.6
        - -16.6
      * - scan_out, shift, SS, setup
        - +3.0
        - +3.0
        - -9.8
      * - scan_out, shift, FF, hold
        - not written
        - -3.2
        - -0.6
      * - stream, func, SS, setup
        - not run
        - -1.2
        - -2.0
      * - result, func, SS, setup
        - not run
        - +0.3
        - -1.0

   Every class passes in both modes and at both corners with 2f9c0ed's
   model (``doc/integration.rst``, Partition model against flat timing).
   Flat and model both bind the scan-out class between partitions on
   ``scan_out[0]`` (flat from ``u_channel0`` to ``u_channel1``, 9,164.5 ps;
   the model from ``u_channel2`` to ``u_channel3``, 9,154.7 ps). On this
   layout the scan outputs read 3.0 ps optimistic without the raise, at
   the bound, against 3.5 ps on run 034. With it they read 9.8 ps
   pessimistic: the model takes the pin's own capacitance at the driver,
   where the wire's resistance shields part of it in flat timing, and the
   table's entries at 5.76 and 11.52 fF bracket ``scan_out[0]``'s own
   7.3 fF, so the raise is interpolated over that span.

Own checks
   .. list-table::
      :header-rows: 1

      * - Check
        - Run 034
        - Run 036
        - Limit
      * - flat setup at SS / hold at FF
        - +19.7 ps / +1.3 ps (clk_core)
        - +6.5 ps (clk_core to clk_h inside ``u_channel0``; clk_core +25.9 ps) / +6.0 ps
        - 0
      * - domain skew at SS
        - clk_core 88.0 ps, clk_h 73.8 ps, clk_q 7.1 ps
        - clk_core 96.1 ps, clk_h 73.6 ps, clk_q 7.2 ps
        - 100 ps
      * - insertion delay at SS
        - 569.2 ps, 578.2 ps, 561.8 ps
        - 570.4 ps, 579.2 ps, 562.3 ps
        - 595 ps, 714 ps
      * - crossing skew
        - 67.4 ps
        - 67.2 ps (clk_core to clk_h at SS)
        - 80 ps
      * - model against flat
        - control 29.0 ps, scan-out 3.5 ps: fails
        - every class passes
        - 3 ps
      * - four-state, scan shift, utilization, channels, SLVT, loop
        - pass
        - pass (57.29%, 7.98 um, flat SLVT 17.69%, 531 clk_h)
        -

   Run 036's flat setup is the worst over every pair of clocks. The
   partition's own sign-off reads +7.4 ps on the clk_core to clk_h path
   that binds flat at +6.5 ps.

What was not done
   The build is not one ``make signoff`` from an empty folder at one
   commit: it was stopped once by hand and resumed at 2f9c0ed, where the
   stage keys kept the partition's layout stages. No hand-off views and no
   release were made. The retry of an ECO round still compares the count
   of listed nets, not their digest.
