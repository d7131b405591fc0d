Run 007: partition with fixed pins and the divider reset on the leaf tree
=========================================================================

``make views-final-channel_histogram`` on 7 threads from the RTL of commit
2299a60, then ``signoff run signoff/channel_histogram.toml``. The ECO passes
ran twice on the routed layout: the first round's sign-off run found a
setup miss that its fast hold pass had made, and the second round ran with
the guard widened.

.. image:: images/007_channel_histogram_routed.png

Three changes came from the sign-off findings of runs 005 and 006.

Pins fixed by the floorplan
   The flow placed the partition's pins from its cell placement, so each
   build moved them, and the top of run 006, routed on the abstract of run
   004, had 331 opens at the frozen partition's pins. The floorplan now
   places every pin from ``flow/channel_histogram/pin_positions.tcl``, the
   positions of run 005 as the flow wrote them. The pin shapes of this
   run's LEF equal those of run 005 line for line.

``rst_div`` on the leaf tree
   The divider is clocked from the ``clk_core`` pin ahead of the leaf tree,
   and captured the ``rst_div`` port 379 ps ahead of the mean port register
   (port skew limit 44 ps). A leaf-tree register now captures ``rst_div``
   and resets the divider and its copy a cycle later. The top's divider
   takes its reset through a register of the same length, and the
   sequencer requests the divider reset a cycle earlier, so the five
   dividers still start at edge 12 of the release sequence. The top's bench
   passes 16 of 16 items.

Divider lockup latch
   The divider moves to the trunk after the chains are stitched, so its
   scan hop missed hold by 6.2 ps at FF. ``flow/lib/clock_tree_procs.tcl``
   now puts a lockup latch on the divider's own clock behind it::

      insert_divider_lockup: u_clock.rst_core_retimed$_DFFE_PP_/SI behind scan_lockup_divider

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold
     - Overflow or DRC
   * - tree and repair, SS alone
     - +1.2 ps
     - SS +15.3 ps
     -
   * - global route, SS alone
     - +1.3 ps after repair
     - SS +16.3 ps
     - overflow 0, 20.2% of M2 to M5
   * - routed and extracted, before the ECO
     - +15.6 ps
     - SS +21.0 ps, FF -5.6 ps on 3 memory write-mask pins
     - 0 router violations

First ECO round
   The slow pass found nothing to mend. The fast pass mended the memories'
   write-mask hold at FF (-5.6 ps) with a delay cell on the output of a bin
   update lane whose slack at SS lay just outside the 60 ps guard, and
   sign-off then read a setup miss through that cell::

      g_level[0].u_bin_update.update_lane[1]$_SDFF_PP1_/QN
         -> hold2707 (HB4xp67_ASAP7_75t_R, 131.3 ps at SS) -> _36858_ (INVx4, fanout 12)
         -> ... -> g_level[0].u_memory.u_macro/wdata_in[13]     slack -36.7 ps at SS
      setup/func/SS: 59 of 5288 endpoints miss, by 1.636 ns in all

   The memory's write clock gate leads the update lane's gated clock by
   76 ps here, by design, so its data inputs have less setup margin than
   the registers around them. The ECO's guard now keeps hold repair off nets
   within 120 ps of a setup miss, as on the global route, and both ECO
   rounds extract with the platform's via resistances, which the technology
   LEF lacks (the slow pass read +15.6 ps with and without them).

Second ECO round
   With the wider guard the fast passes left the three write-mask pins
   unmended (RSZ-0064), and the last pass routed the whole partition again
   with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 007
   * - setup at SS, sign-off
     - -58.0 ps (38 nets open)
     - +17.5 ps
   * - hold at FF, sign-off
     - -6.2 ps (the divider's scan hop)
     - -5.3 ps on 3 write-mask pins
   * - port skew at SS
     - 379 ps against 44 ps
     - passes
   * - opens (routing, lvs, parasitics)
     - 38
     - 0
   * - boundary latency at SS
     - 371.6 ps
     - 351.8 ps
   * - power, IR drop
     - 17.0 mW, 0.305%
     - 16.96 mW, 0.305%
   * - utilization, placed cells
     - 50.8% routed
     - 50.6%, 27,463 placed cells (3,572.6 um2)

Sign-off verdicts (``build/signoff/channel_histogram``), with the pending
rows of run 005 still in place::

   PASS  lock, placement, grid, size, structure, design, crossings,
         electrical, corners, macros, equiv, constrained, exceptions, sdc,
         bench, power, coverage, ir, rtl, gatesim, drc, mutants
   FAIL  slack        hold/func/FF and hold/shift/FF -5.3 ps,
                      g_level[0].u_bin_update.update_lane[1]$_SDFF_PP1_/QN
                      to g_level[0].u_memory.u_macro/wmask_in[28];
                      3 of 5288 endpoints miss, by 5.7 ps in all
   FAIL  record       figures not yet recorded for this layout
   FAIL  routing, lvs, parasitics, clocks and the setup item of slack only
         on the pending rows of run 005, which nothing fails now

The rows that nothing fails are removed from ``signoff/pending``, and the
figures recorded with ``--record``.

What is open
   The three write-mask pins need 6 ps of hold at FF, on paths that are
   within the setup guard at SS. A delay cell at each memory pin, where it
   lengthens only that pin's path, is the next ECO on this layout.
