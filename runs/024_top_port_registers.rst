Runs 024 and 025: port registers and the event inputs after the third round
===========================================================================

Run 022, the clean build's top, failed two sign-off items and one own check
(``runs/021_top_clock_tails.rst``)::

   fail hold/func/FF: -0.007493 ns (at least 0), ev2_ts[11] to u_channel2/ev_ts[11]; 11 of 7718 endpoints miss
   fail port_skew/func/SS/clk_core: 0.051696 ns (at most 0.044444), u_shot_interface.channel_shot_level[1]$_DFF_P_/CLK at 0.5579, mean 0.5062; 4 of 22 port registers over
   CHECK flat_setup_func_SS_clk_core_to_clk_core -45.5 0 FAIL

Cause
   * Port skew. The third round's clock pass lifted
     ``clkbuf_1_1_0_clk_core_regs`` twice (15.5 and 37.0 ps estimated). It
     carries three of the 13 shot port registers (``channel_shot_level[3]``,
     ``[5]``, ``[8]``), which then came about 48 ps ahead of the other ten.
   * Hold at FF. The eleven misses are event inputs of the two east
     partitions, with 108 to 120 ps of setup slack at SS on the partition's
     model. They lay inside the fast passes' 120 ps setup guard, so the
     fast pass found them (-7.33 ps at ``u_channel2/ev_ts[11]``) and could
     not add a cell. The east partitions' clock pins are 16 ps later than
     the west ones' (``clk_trunk_east`` against ``clk_trunk_west``), and the
     lifts moved the top's mean clk_core arrival, from which the port
     delays are taken, about 28 ps earlier.
   * Flat setup. A flat and a model report of ``ev1_ts[3]`` were compared
     line by line on run 022's layout. The arrival at the partition pin is
     the same in both (1231.3 ps). The model's setup arc (-209.6 ps) carries
     no clock uncertainty, because the pins' hold uncertainty replaces the
     clock's, and none of the 5% variation inside the partition (the
     capture clock's 342 ps and the 141 ps of data path to the port
     register), so flat timing reads 54.4 ps less. The path carries two
     top hold cells (HB4xp67, 106 and 110 ps at SS, 34 and 36 ps at FF)
     ahead of the partition's own, and flat hold at FF reads +50.8 ps.

Fix (commit e420e53)
   * ``clock_tails.tcl`` finds each clock's port registers (reached from an
     input port or reaching an output, leaving out the clocks, resets,
     ``scan_en`` and ``test_mode``). After the lifts, a port register more
     than 15 ps over its clock's port mean moves to the leaf net of a
     register of the same clock below the same gate, within 50 um, whose
     estimate with 0.5 ps/um of new wire comes nearest the mean.
   * The third round's slow pass lists the hold cells on paths into the
     partitions' inputs within 70 ps of setup again, for its fast pass to
     take out or shrink, and writes the guard at 100 ps instead of 120.

Run 024
   Round 3 again on the clean build (``clean_wt``, its second round as in
   run 022), flow of commit e420e53. The clock pass moved five shot port
   registers and ``ecmd_phase``::

      clock_tails: port register u_shot_interface.channel_shot_level\[1\]$_DFF_P_/CLK from 591.6 ps to the net of u_shot_interface.channel_shot_level\[5\]$_DFF_P_/CLK, estimated 567.3 ps, clk_core port mean 557.7 ps
      clock_tails: 1 buffers copied, 9 branches lifted, 6 port registers moved, 2 gates delayed

   The slow pass listed no hold cell for trimming, since the flow read
   the event inputs at 90 to 102 ps of setup there (the cells that held
   ``ev1_ts[3]`` to 8.9 ps in run 022 were added later in that round).
   The fast pass added 89 hold cells (flow's hold WNS at FF +3.7 ps).
   ``signoff run --only parasitics,slack,clocks`` and the flat checks on an
   export of the routed database::

      pass port_skew/func/SS/clk_core: 0.03055 ns (at most 0.044444) ... 0 of 22 port registers over
      pass hold/func/FF: 0.003472 ns (at least 0), ev2_ts[9] to u_channel2/ev_ts[9]
      fail setup/func/SS: -0.008889 ns (at least 0), ev3_ts[5] to u_channel3/ev_ts[5]; 8 of 7679 endpoints miss
      CHECK flat_setup_func_SS_clk_core_to_clk_core -63.0 0 FAIL
      CHECK crossing_skew_func_SS_clk_core_to_clk_h 74.9 80.0 PASS
      CHECK crossing_skew_func_SS_clk_q_to_clk_core 78.4 80.0 PASS
      CHECK insertion_delay_func_SS_clk_core 588.0 595.0 PASS
      CHECK domain_skew_func_SS_clk_h 99.1 100.0 PASS

   Port skew and hold now pass. With the 100 ps guard, the fast pass put an
   HB4xp67 (``hold4910``, 106.2 ps at SS) on ``ev3_ts[5]``, which missed
   hold by a few picoseconds, behind the HB4xp67 and BUFx4 already there.

Fix (commits a9e4fa6, cf337dd)
   The third round now ends at ``5_13_eco``, and a last pair of passes
   follows under the 120 ps guard: a slow functional pass that repairs
   setup and lists the hold cells on paths into the partitions' inputs
   within 70 ps of setup, a fast functional pass that takes them out or
   swaps an HB4xp67 for a BUFx2 where hold at FF keeps 5 ps, and a fast
   shift pass that routes the nets that differ from ``5_13_eco``. Run 024's
   routed database served as ``5_13_eco`` (renamed from ``6_1_fill``, its
   content unchanged).

Run 025
   The last pair on run 024's layout (``r025_wt``). The slow pass read
   -8.9 ps, mended it with 17 threshold-voltage swaps, and listed 15 hold
   cells. The fast pass removed three and swapped seven HB4xp67 cells for
   BUFx2, and kept five where hold would drop under 5 ps::

      eco: hold4503 from HB4xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R on a path into a partition input, hold slack 35.7 ps, then 10.9 ps
      eco: hold4898 kept, hold slack 10.9 ps through its 40.6 ps

   The shift pass routed the 51 nets that differ from ``5_13_eco`` with no
   router violation. ``make signoff SIGNOFF_FLAGS=--record`` then ran the
   partition's and the top's whole sign-off runs and the own checks::

      SIGNOFF PASS channel_histogram: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
      pass setup/func/SS: 0.032365 ns (at least 0), g_channel[0].u_boundary.stream_valid$_SDFF_PP0_/QN to u_result_formatter.dump_collect[47]$_DFFE_PP_/D
      pass hold/func/FF: 0.003546 ns (at least 0), ev2_ts[9] to u_channel2/ev_ts[9]
      pass port_skew/func/SS/clk_core: 0.030568 ns (at most 0.044444), g_channel[2].u_boundary.channel_cfg_frame_len[11]$_DFF_P_/CLK at 0.4786, mean 0.5092; 0 of 22 port registers over
      pass slew/func/TT: 55.167 ps (at most 60), u_shot_interface.channel_shot_level[1]$_DFF_P_/CLK; 0 of 3655 pins over
      pass drop/VDD: 1.2051 % (at most 2), 8.44 mV at u_channel1 (82.08, 87.032)
      pass total: 77.69 mW on the run test=workload, mode func, corner TT
      SIGNOFF PASS histogram_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   Lock is not applicable because the worktree has no locked limits beside
   it, and record because the runs wrote ``runs/signoff.csv``. The top's
   wire length is now 176,019 um against run 015's 166,467 um, from the
   third round's copies, lifts, long-wire buffers and hold cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Run 022
     - Run 024
     - Run 025
   * - setup at SS (sign-off)
     - 0
     - +8.9 ps
     - -8.9 ps
     - +32.4 ps
   * - hold at FF (sign-off)
     - 0
     - -7.5 ps
     - +3.5 ps
     - +3.5 ps
   * - clk_core port skew at SS (sign-off)
     - 44.4 ps
     - 51.7 ps
     - 30.6 ps
     - 30.6 ps
   * - flat setup at SS
     - 0
     - -45.5 ps
     - -63.0 ps
     - +2.4 ps
   * - flat hold at FF
     - 0
     - +4.8 ps
     - +5.4 ps
     - +5.4 ps
   * - worst crossing at SS (clk_core to clk_h)
     - 80 ps
     - 82.2 ps
     - 74.9 ps
     - 75.2 ps
   * - clk_core insertion at SS
     - 595 ps
     - 592.0 ps
     - 588.0 ps
     - 587.9 ps

Release
   ``signoff run --release`` on each level, on the same layouts and the
   renewed record::

      SIGNOFF PASS channel_histogram: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS histogram_unit: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   ``make handoff HANDOFF_RUN=025`` wrote every view of both levels at
   cf337dd and read each back. Its first try failed its own manifest
   check (``channel_histogram.gds no longer equals ... 6_final.gds``),
   because the ``make signoff`` beside it merged the partition's GDS again,
   which changes its bytes. The second try, after the merge, passed.

Not checked
   * Run 024's flat figures come from an export of its routed database
     with the sign-off's cut resistances, not from sign-off's netlist and
     parasitics. For run 025 the same export and the own checks of
     ``make signoff`` on sign-off's netlists and parasitics read the same
     figures (flat setup +2.4 ps, flat hold +5.4 ps, crossings 75.2 and
     78.4 ps, insertion 587.9 ps), and every own check passes
     (``signoff: every step passed``).
   * The flat setup margin at the event inputs is small (+2.4 ps, from
     ``ev3_pix[0]``), and the model still reads these inputs about 54 ps
     more optimistic than flat timing. The top's repair sees only the
     model, so the last trim pair leans on the 70 ps listing bar to cover
     that gap.
   * Run 024's layout served as ``5_13_eco`` by renaming ``6_1_fill``,
     rather than by a rerun of the third round under commit a9e4fa6, whose
     passes up to ``5_13_eco`` are the same.
