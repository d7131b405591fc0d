Runs 021 and 022: the top's late clock branches
===============================================

Run 020's layout gave the own flat checks their first read on the current
flow (commit 8df4c12, partition netlist and parasitics of run 009's second
ECO, which run 016 rebuilt byte for byte)::

   CHECK insertion_delay_func_SS_clk_core 656.9 595.0 FAIL
   CHECK domain_skew_func_SS_clk_core 150.5 100.0 FAIL
   CHECK domain_skew_func_SS_clk_h 139.5 100.0 FAIL
   CHECK crossing_skew_func_SS_clk_core_to_clk_h 122.8 80.0 FAIL
   CHECK domain_skew_func_FF_clk_h 104.7 100.0 FAIL

Cause
   A read of the top's tree on that layout (arrivals late at SS, with
   sign-off's parasitics) found the tails in a few branches, while the
   top's median clk_core leaf stood at 568 ps:

   * The channel 0 peak tracker's gated clock net (``clkbuf_1_0__f``,
     9 loads, 58.4 fF) reached four leaf buffers 30 to 37 um away behind
     86 to 89 ps of wire, so its registers ended at 661 to 671 ps against
     the partitions' earliest clk_h leaf at 531 ps.
   * ``clkbuf_leaf_2_clk_core`` stood 42 um from its driver and drove the
     status, stream and configuration gates of channels 1 and 2 with a
     51 ps stage. Below it, channel 2's status branch carries one buffer
     level more than channel 1's (616 to 626 ps against 592 to 596 ps), and
     a configuration buffer stood 42 um from one of its two loads (657 ps).
   * Three leaf buffers of the clk_core and clk_h register trees ended 10 to
     40 ps over the rest.

   The leaf split of commit 7c16523 had never taken effect: it looked up its
   load pins by database name, which carries the netlist's escaped bus
   brackets (``STA-0363 pin 'g_channel\\[0\\]...' not found``,
   ``RSZ-3015 insertBufferBeforeLoads: no loads specified``).

Run 021
   ``flow/histogram_unit/clock_tails.tcl`` (commit ff3c582) on run 017's
   second-round layout, in one pass with the repairs: copies of a buffer at
   far load groups behind more than 45 ps of wire, then lifts of the highest
   all-late cell of a branch over its driver. A comma in make's call
   dropped the slew repair, the leaf split and the long-wire step from this
   try (fixed in 4bc64e0). The long-wire step
   (``flow/histogram_unit/long_wire_slew.tcl``) answers run 017's two data
   slew misses at SS, a register's QN driving a 71 um wire to an inverter
   (339 ps against the library's 320 ps) and a 35 um one to an AND5
   (328 ps). The ECO's repair counts such nets but leaves them, because its
   rebuffering estimates wires that the session only reads from
   extraction, so the step puts a BUFx4 at the driver for each load group
   more than 15 um off. Flat at SS after the pass's route:

   .. list-table::
      :header-rows: 1

      * - Check
        - Run 020
        - Run 021
      * - clk_core insertion
        - 656.9 ps
        - 609.5 ps
      * - clk_core domain
        - 150.5 ps
        - 107.1 ps
      * - clk_h domain
        - 139.5 ps
        - 111.5 ps
      * - clk_core to clk_h crossing
        - 122.8 ps
        - 100.2 ps

   The copies worked as meant: the peak tracker's far registers came to 544
   to 559 ps. Three faults showed:

   * The repairs ran against the changed clock nets before they were
     routed, and sign-off then read setup -16.0 ps and hold -30.2 ps at SS.
   * A lift onto a clock gate's output slowed that gate by 31 ps (the power
     selection's gate, whose registers went later, to 643 ps).
   * The lift of ``clkbuf_leaf_2_clk_core`` gained 68 ps where its driver's
     delay gave 37, and took channel 1's stream gate from 571 to 502 ps,
     which set both the clk_core domain and the crossing miss.

Run 022, the clean build's third round
   The build of run 016 (``/var/cache/hist_build/clean_wt``, started from
   an empty ``build/`` at 6cb2aba, ``NUM_CORES=8``) went on at 8274dde
   through the second round, whose layout gave the same routed figures as
   run 017's (setup +21.7 ps, hold +5.2 ps at SS). Its third round ran at
   commit 9136799: a clock pass (``ECO_CLOCK_ONLY``) that makes the tree
   changes and routes them, then the four repair passes on the routed
   clock wires. A lift needs a buffer as its new driver, its gain is the
   cell's routed input arrival less the new driver's output and 0.5 ps/um
   of new wire, and a gate that a lift takes under 550 ps gets BUFx4 delay
   cells ahead of it again. The new driver is a buffer because of the gate
   that slowed by 31 ps in run 021. The gain is an estimate, since the moved
   pin has no routed wire yet, and it reads low: on a lift of run 021 it
   gives 50 ps where the routed layout read 57 ps.

   The clock pass made two copies, nine lifts and one gate delay, and
   routed 51 nets. On its routed layout, before any repair, setup read
   +31.7 ps and hold -11.4 ps at SS. The slow pass repaired 8 slew nets and
   put buffers ahead of 7 long wires, the fast pass added 73 hold cells, and
   the last pass routed 402 nets again and read hold +4.8 ps at FF in the
   shift mode after its route. The flat clock figures on the finished
   layout, first read with the same flat sessions on an extraction of
   ``6_final.odb`` and then equal in ``make signoff``'s own checks on the
   sign-off netlists and parasitics:

   .. list-table::
      :header-rows: 1

      * - Check at SS
        - Limit
        - Run 020
        - Run 022
      * - clk_core insertion
        - 595 ps
        - 656.9 ps
        - 592.0 ps
      * - clk_core domain
        - 100 ps
        - 150.5 ps
        - 86.3 ps
      * - clk_h domain
        - 100 ps
        - 139.5 ps
        - 98.8 ps
      * - clk_core to clk_h crossing
        - 80 ps
        - 122.8 ps
        - 82.2 ps
      * - clk_q to clk_core crossing
        - 80 ps
        - 79.2 ps
        - 76.6 ps

   Every other crossing, domain and insertion figure passes at SS and FF.
   The crossing miss is a register of channel 1's status gate at 521.3 ps
   against the result formatter's ``memory_write_data[15]`` at 603.6 ps.
   The lift of ``clkbuf_leaf_2_clk_core`` took that gate from 591.5 to
   520.5 ps where the estimate gave 546 ps, so the gate got no delay cell.

   ``make signoff`` then ran both sign-off runs::

      SIGNOFF PASS channel_histogram: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
      SIGNOFF FAIL histogram_unit (not signed off): 25 passed; failed: slack, clocks, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
      fail hold/func/FF: -0.007493 ns (at least 0), ev2_ts[11] to u_channel2/ev_ts[11]; 11 of 7678 endpoints miss, by 0.04524 ns in all
      fail port_skew/func/SS/clk_core: 0.051696 ns (at most 0.044444), u_shot_interface.channel_shot_level[1]$_DFF_P_/CLK at 0.5579, mean 0.5062; 4 of 22 port registers over
      fail channel_histogram: no run of its own has judged this GDS
      fail power_mw: 9.7444, recorded as 77.629 (within 1.55)
      fail wire_length_um: 1.7598e+05, recorded as 1.6647e+05 (within 3.33e+03)

   .. image:: images/022_histogram_unit_routed.png

   Setup passes at +8.9 ps, and drc, lvs, ir, power, electrical (no pin
   over the slew limit), the benches, gate-level simulation, coverage and
   mutants pass. Causes:

   * Hold at the event inputs. The top's SDC takes every port's delay from
     the mean clk_core arrival of the top's registers, and the lifts moved
     391 of its 962 clk_core leaves earlier by about 70 ps, so the event
     inputs' data came earlier. Their paths end at the partitions' pins,
     whose clock comes down the trunk and did not move. The event inputs
     stand in the setup guard (within 120 ps of a setup miss at SS), so the
     fast passes added no hold cell there.
   * Port skew. The shot interface's port registers hang on both halves of
     the clk_core register tree, and the lifts moved one half by about
     50 ps.
   * ``levels`` and the recorded power. ``make signoff`` repeats the
     partition's run beside the top's build, and the top's run started
     while the partition's folder stood empty, so it found no run of the
     partition and counted the partitions' power as nothing. Commit e8f393c
     makes the top's run wait for the partition's. A second whole run of
     the top on the same layout, after the partition's had finished, reads
     ``levels`` passing and 77.66 mW against 77.63 mW recorded::

        SIGNOFF FAIL histogram_unit (not signed off): 26 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, faults
   * The wire length is 5.7% over the record, from the round's changes; it
     is recorded again once the top passes.

   The own checks that ``make signoff`` ran after the sign-off runs:
   four-state reset (on the RTL), scan shift through all 17 chains, insertion delay,
   floorplan figures (56.74%, channels 7.98 um), Vt mix (14.73% SLVT flat),
   clock slew and the loop latency (531 clk_h) pass. Flat timing fails
   setup at SS, and the crossing report fails on the crossing above::

      flat_timing: setup clk_core to clk_core worst from ev1_ts[3] to u_channel1/u_event_input.event_bin[0]$_DFF_P_/D
      CHECK flat_setup_func_SS_clk_core_to_clk_core -45.5 0 FAIL
      CHECK flat_hold_func_FF_clk_core_to_clk_core 4.8 0 PASS
      CHECK crossing_skew_func_SS_clk_core_to_clk_h 82.2 80.0 FAIL

   The flat setup miss is on the event inputs, where the partition's model
   reads setup about 63 ps more optimistic than flat timing (run 013), and
   flat hold there passes (+4.8 ps at FF) where the model fails (-7.5 ps).
   Why this build reads 55 ps worse than run 015 (+9.9 ps) was not traced;
   the second round's removal of hold cells on these inputs, which judges
   setup on the model, and the moved port reference are the candidates.

   So the lifts that mend the tails move too much of the tree at once: the
   next step is to keep the port registers of a clock together and to hold
   the clk_core mean, or to lift less and let copies and delay cells do
   more.

Run 023, the over-lifted gate delayed
   Commit d99474f raises the bar for delaying over-lifted gates from 550 to
   560 ps. Its third round ran on a copy of run 022's second-round layout
   (``/var/cache/hist_build/clean2_wt``, 7 threads) and delayed channel 1's
   status gate by one BUFx4 besides the stream gate. A partial sign-off run
   (``--only parasitics,slack,electrical,clocks``) and the flat clock
   checks on it read:

   .. list-table::
      :header-rows: 1

      * - Check
        - Limit
        - Run 022
        - Run 023
      * - clk_core to clk_h crossing, SS
        - 80 ps
        - 82.2 ps
        - 75.0 ps
      * - clk_q to clk_core crossing, SS
        - 80 ps
        - 76.6 ps
        - 78.4 ps
      * - clk_core insertion, SS
        - 595 ps
        - 592.0 ps
        - 592.0 ps
      * - clk_core and clk_h domains, SS
        - 100 ps
        - 86.3, 98.8 ps
        - 87.9, 99.1 ps
      * - hold at FF (sign-off)
        - 0
        - -7.5 ps
        - -6.3 ps
      * - clk_core port skew at SS (sign-off)
        - 44.4 ps
        - 51.7 ps
        - 48.6 ps

   Every crossing, domain and insertion figure now passes at SS and FF, with
   2 ps or less to spare on three of them. The two sign-off misses stay, as
   their causes above say they would. Flat timing was not run on run 023.

   The partition's ``signoff run --release`` on the same checkout also
   gives ``SIGNOFF PASS channel_histogram: 28 passed`` (lock not
   applicable, since the clean checkout has no locked limits beside it).
