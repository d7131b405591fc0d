Run 002: partition placed at 1.125 GHz
======================================

``make place-channel_histogram`` at commit 80126c0 (RTL db1d3db and the
repaired shot acceptance), on 8 threads, 14 minutes with synthesis.

.. image:: images/002_channel_histogram_placed.png

The first placement (RTL d00f355, four levels) missed clk_h by 170.5 ps on
every correction unit's N x P register::

   u_config.pixel_mask -> g_level[2].u_correction.a_trials_max   clk_core -> clk_h   -170.5 ps

The path held the population count of the active pixel mask, the 16 x 4
product and the capture on clk_h, all in one core period. The count is now
taken from the pending set and registered with the active set (db1d3db),
which left the product alone in that period. A second miss, -65.5 ps on the
per-pixel 16-bit counters in ``channel_status``, was cleared by the flow's
repair after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - clk_core WNS
     - -65.5 ps
     - -1.5 ps
   * - clk_h WNS
     - -170.5 ps
     - -0.8 ps
   * - TNS
     - -3,688 ps, 63 endpoints
     - -3.6 ps
   * - hold, SS and FF
     - +14.6 ps (ideal)
     - +9.3 ps, +0.6 ps
   * - utilization
     - 56.3%
     - 57.0%

Worst paths of this run (SS, functional mode, ideal clocks)::

   clk_core  -1.51 ps  g_level[2] memory rclk -> rdata_out[1] -> lane select
                       -> saturating increment -> wdata_in[55]   14 stages, bin_update
   clk_h     -0.83 ps  u_event_input.shots[1] -> g_level[0].u_correction.a_trials_max[17]
                       25 stages, event_input -> pileup_correction

Both lie inside the 5% allowed at placement (-44 ps clk_core, -89 ps clk_h).
The instances are 28,772: logic 21,223, inverters 2,536, buffers 1,054,
scan flops 2,406, lockup latches 16, clock gates 27, ties 12, taps 1,495 and
three memories, on a core of 48.06 x 160.92 um (die 49.14 x 163.08 um).
SLVT cells are 17.6% of instances. Eight chains of 299 to 301 flops begin
and end on clk_core flops. A trial global route without a tree had no
overflow (M2 30%, M3 42%, M4 3%, M5 6%). ``signoff run --early`` on the
placed database gave SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passing.

What is open
   Utilization is 57.0% against the specification's 56%, before the tree
   and hold buffers; the next run grows the core in height. Not run: clock
   tree, detailed routing, DRC.
