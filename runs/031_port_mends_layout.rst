Run 031: both levels laid out again on the mended port logic
============================================================

Run 031 lays out both levels on the RTL that mends the port defects PD1 to
PD6 of the design review. The build folder was empty. The partition was
built from commit 82bc227 (its RTL is unchanged after that commit), resumed
at 9ed6b50 after its first ECO pass stopped, and its views were written at
a68c1c6 after the shift-mode views session stalled. The top was built at
a68c1c6 on those views. Threads: 8 for the partition, 11 for the top.

Partition
   The first ECO pass stopped in setup repair::

      [ERROR ODB-0372] Attempt to disconnect iterm _40451_/A1 of dont_touch net _24311_
      Error: eco.tcl, 264 ODB-0372

   The routed partition missed setup by 11.3 ps at three correction
   registers, so the pass ran setup repair for the first time in a clean
   build, and a pin swap met a net that was still marked dont-touch. The
   global route's last hold pass (shift mode, FF) had found hold met
   (``grt_hold: global route at slow fast worst min slack 6.3 ps``), and on
   that branch the pass wrote its database without lifting the setup guard
   that it had set on 1,492 nets. Commit 9ed6b50 lifts the guard on both
   branches. The stage keys then redid the global route, its hold passes
   and the detailed route (27 minutes, 0 violations). The ECO's slow pass
   took setup from -11.3 ps to +5.4 ps (7 cells resized, 2 pin swaps), the
   fast pass repaired 2 hold endpoints, and the full reroute ended with 0
   violations.

   The views' shift-mode session at SS then did not finish: after an hour
   its first search, from ``cfg_commit``, had not returned. A probe showed
   the same search from ``ev_valid`` ending in a second without the routed
   parasitics and not within five minutes with them, with one thread or
   three; the sign-off's own timing of the same layout in both modes took
   86 seconds. Commit a68c1c6 times that session without the parasitics,
   so its arcs miss the wire delays, which the functional arcs carry.

   .. image:: images/031_channel_histogram_routed.png
      :width: 400

   .. list-table::
      :header-rows: 1

      * - Stage
        - End
        - Minutes
      * - synthesis
        - 16:51
        - 4
      * - floorplan and placement
        - 16:59
        - 8
      * - clock tree
        - 17:02
        - 3
      * - global route and hold passes (second run)
        - 17:55
        - 10
      * - detailed route (second run)
        - 18:22
        - 27
      * - ECO passes, then every wire routed again
        - 18:45
        - 23
      * - final report and GDS
        - 18:47
        - 2
      * - views (second run)
        - 19:57
        - 6

   The stages from the second run of the global route to the GDS took an
   hour at 8 threads. Sign-off of the partition, on 4 jobs beside the
   top's build::

      SIGNOFF FAIL channel_histogram: 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults
      fail setup/func/SS: -0.000252 ns (at least 0), ev_pix[2] to u_event_input.event_pixel[2]$_DFF_P_/D; 1 of 5288 endpoints miss
      fail hold/func/FF: -0.000308 ns (at least 0), ev_pix[1] to u_event_input.event_pixel[1]$_DFF_P_/D; 1 of 5288 endpoints miss

   Both misses are on event inputs, whose window is squeezed from both
   sides. At SS the capture register ``event_pixel[2]`` takes its clock at
   345.2 ps, 47 ps before the mean arrival of 392.1 ps that the input
   budget counts from, and the port's hold cell (``HB4xp67``, 210 ps)
   drives the 11 fF wire to the input buffer. The flow's last setup reading
   at SS (+5.4 ps after the slow pass) came before the full reroute, which
   no later pass timed at SS. Bench, coverage, mutants, gate-level
   simulation, equivalence, crossings, DRC, LVS, power (16.98 mW) and IR
   drop pass, and the die is 8,159.7 um2 as planned.

Top
   The top was built at a68c1c6 on the new views, 11 threads: synthesis at
   19:57, the routed layout at 20:32 with 0 violations, the repair round at
   20:47 (686 nets routed again from new guides, 0 violations, no pin
   without an access point) and the finishing round at 20:59 (69 nets), the
   GDS at 21:01, 64 minutes in all. Its routed setup read -105.2 ps at SS,
   at the boundary's configuration clock gate, which the repair round's
   slow pass resized; what it could not repair is an event input of the
   partition::

      eco: routed worst max slack -14.4 ps
      final | 0 | 0 | 0 | 0 | 0 | +0.0% | -14.392 | -3402.3 | -36.9 | 4 | u_channel1/ev_pix[2]

   The partition's model carries the squeezed arc of its own sign-off miss
   above, so no cell at the top moves it.

   .. image:: images/031_histogram_unit_routed.png
      :width: 480

   Sign-off of the top at the working tree of 3839df0 (the layout's RTL and
   scripts, with the testbench's later case), on 14 jobs::

      SIGNOFF FAIL histogram_unit: 24 passed; failed: crossings, slack, clocks, electrical, levels; open: record
      fail setup/func/SS: -0.014421 ns (at least 0), ev1_pix[2] to u_channel1/ev_pix[2]; 4 of 7688 endpoints miss, by 0.03705 ns in all
      fail hold/func/FF: -0.000346 ns (at least 0), g_channel[0].u_boundary.stream_bin[7]$_DFF_P_/QN to u_clock_reset.core_request$_DFF_P_/SI
      fail slew/func/SS: 1 pins over; worst u_channel3/shot_level[1] 0.06996 ns (at most 0.06)
      fail slew/func/TT: 95.772 ps (at most 60), u_shot_interface.channel_shot_level[7]$_DFF_P_/CLK; 12 of 3659 pins over
      fail reset/rst_core_n#2: rst_core_n: matches no crossing that an earlier entry has not taken

   The crossing entry was the configuration's: in the shift mode
   ``test_mode`` now holds both core reset synchronizers, so ``rst_core_n``
   reaches none. With the entry naming ``rst_fab_n`` alone (3f84922) the
   crossings check passes 9 of 9 on the same layout. ``levels`` fails
   because the partition's run fails. The clock slew misses appear at TT
   only and their cause was not read. Bench, coverage, mutants (survivors
   20, 23, 25 and 106, all listed before), gate-level simulation,
   equivalence, DRC, LVS, power (77.69 mW) and IR drop pass.

Own checks
   On the final netlists and sign-off parasitics of both levels:

   .. list-table::
      :header-rows: 1

      * - Check
        - Run 031
        - Limit
      * - four-state reset, ``rst_fab_n`` 40 ns after ``rst_core_n``
        - no unknown sample; 4 ``ecmd_valid`` cycles, 2 inbound and 23
          outbound words
        - no unknown control output
      * - the same with ``rst_fab_n`` 722 ps after ``rst_core_n`` (top
          synthesized, partition final)
        - 63,447 unknown samples, no inbound or outbound word: fails
        - (the check's failing case)
      * - scan shift
        - 8 partition and 9 top chains without a mismatch
        - every chain
      * - flat setup at SS, clk_core
        - -13.6 ps (``ev1_pix[2]``)
        - 0
      * - flat hold at FF, both modes
        - -0.3 ps (the top's ``core_request`` scan input)
        - 0
      * - model against flat, shift control setup at SS
        - 30.3 ps more optimistic
        - 3 ps
      * - crossing skew
        - 61.9 ps worst (clk_core to clk_h)
        - 80 ps
      * - domain skew at SS
        - clk_core 109.0 ps, clk_h 57.0 ps, clk_q 6.7 ps
        - 100 ps
      * - insertion delay at SS
        - clk_core 591.0 ps, clk_h 582.0 ps, clk_q 552.7 ps
        - 595 ps, 714 ps
      * - partition utilization, finished
        - 57.28% (29,393 instances), channels 7.98 um widest
        - 56%, 8 um
      * - SLVT share
        - partition 18.81%, top 11.42%, flat 17.70%
        - 32%
      * - power-selection loop
        - 531 clk_h
        - 540 clk_h

   The clk_h domain, 131.0 ps in run 028, now reads 57.0 ps: the balance
   in the repair round works. clk_core reads 109.0 ps, from a level
   memory's read clock at 481.9 ps to a shot port register at the top at
   591.0 ps. The shift control class of the model comes from the views'
   change at a68c1c6, whose shift session no longer sees wire delay.

What failed or went unchecked
   - Both levels miss sign-off by the figures above, which stand in
     ``signoff/pending``. The event input window of the partition is the
     main cause at both levels and needs its port registers' clock
     arrivals moved toward the mean, followed by a new top.
   - The views' shift session at SS with parasitics did not end; its cause
     inside the timer was not found.
   - The partition's stages were made at three commits (82bc227, 9ed6b50,
     a68c1c6) and the sign-off runs at the working tree of 3839df0, so this
     is not one ``make signoff`` at one commit.
   - No hand-off views were built from this run.
