Integration notes
=================

The chip places ``histogram_unit`` 32 times, one copy for every four receive
channels. Each copy is a hardened block with four hardened
``channel_histogram`` partitions inside. The plan's outline of about
224 x 200 um rested on the size estimates. As built, each partition is
49.14 x 166.05 um, at 56% utilization of its finished cells and memories
(run 009), and the unit 224.64 x 222.21 um, with the partitions in a row
4 um above the south edge and a 52 um strip above them. The ports, registers and packets are defined in
Interface, and the clocks, resets and floorplan in Specification.

Hand-over
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Views
   * - layout (GDS)
     - partition, and the top with the partitions placed
     - final routed database
   * - abstract (LEF)
     - partition and top
     - outline, pins, blockages and the supply pins (M5 for the partition,
       M7 for the top)
   * - timing model (Liberty)
     - partition and top
     - slow, fast and typical corners, in the ``func`` and ``shift`` modes;
       the top's model is written flat from both netlists and their
       parasitics
   * - netlist (Verilog)
     - partition and top
     - after scan insertion and the final ECO
   * - parasitics (SPEF)
     - partition and top
     - each corner
   * - constraints (SDC)
     - partition and top
     - ``func`` and ``shift`` modes
   * - crossing-skew report
     - flat across both levels
     - skew at every crossing among clk_core, clk_h and clk_q, in both modes
       and at both corners
   * - power-selection loop report
     - top testbench
     - worst loop from the close of a sub-frame's last window to
       ``ecmd_valid``, in clk_h cycles

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Relation
   * - ``clk_core``
     - 1.125 GHz from the chip PLL
     - 100 MHz test clock
     - reference
   * - ``clk_fab``
     - 800 MHz from the chip network
     - 100 MHz test clock
     - asynchronous to ``clk_core``

clk_h (``clk_core`` divided by 2) and clk_q (divided by 4) are made inside
the unit and are synchronous and in phase with ``clk_core``. The SDC defines
them as generated clocks at the outputs of the unit's clock multiplexers, so
a chip-level run that reads it times them from ``clk_core``. In the shift
mode ``test_mode`` is 1 and the multiplexers pass the test clock in their
place.

The energy command is launched on clk_q. ``ecmd_valid`` and ``ecmd_level``
change only on the ``clk_core`` edge that ends a cycle with ``ecmd_phase``
high, and hold for four ``clk_core`` cycles. A receiver on ``clk_core``
captures them at the end of a cycle in which ``ecmd_phase`` is high, one
clk_q period after their launch. The unit drives them within 55% of that
period, which leaves the outside 45% (1600 ps) up to the capturing edge.

Clock latency
-------------

The insertion delay is at most 595 ps on ``clk_core`` and 714 ps on clk_h
and clk_q. The chip's tree is balanced to the unit's own insertion delays,
and the unit's tree is balanced to the partition's boundary latency.

.. list-table::
   :header-rows: 1

   * - Latency
     - Slow corner
     - Fast corner
   * - partition, ``clk_core`` pin to its boundary registers (mean), with
       the clock at 41.2 ps (SS) and 27.2 ps (FF) of slew at the pin
     - 362.5 ps, 349.7 to 370.3 ps over its 288 boundary registers (run
       009's second ECO, ``channel_histogram.latency`` in the views)
     - 217.5 ps, 209.3 to 224.3 ps (run 009's second ECO)
   * - unit, ``clk_core`` port to its leaf registers (latest, flat)
     - 610.1 ps (run 010, over the 595 ps ceiling)
     - 346.7 ps (run 010)
   * - unit, clk_h and clk_q (latest, flat)
     - 560.9 ps and 459.8 ps (run 010)
     - 331.5 ps and 258.7 ps (run 010)
   * - unit, ``clk_fab`` port to its sinks
     - not measured
     - not measured

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and asynchronous, and each
may be asserted and released alone. The unit synchronizes both. A core
reset restarts all five clock dividers in phase, holds every other core
reset until the dividers have run for at least 8 clk_q edges, and then
clears the histogram memories with a sweep before events count. The stream
port refuses transfers while either reset is active. The chip must hold each
reset low for at least the minimum length given in Specification, Resets,
and must hold ``test_mode`` static outside scan. Leaving the shift mode
releases the dividers together, so they restart in phase without a core
reset.

Supply
------

The unit routes on M1 to M7. Its M6 and M7 straps cover the whole outline,
and the chip feeds them from its M8 straps where these cross the unit's M7
straps. The unit's sign-off models these crossings as ideal source points,
and assumes the chip's M8 straps at a pitch of |m8_pitch|. The unit's M7
straps are 0.544 um wide at a pitch of 5.4 um for each rail, so the feed
points of each rail stand on every M7 strap of that rail, VDD in the rows
y = 6.48 + 21.6 k um and VSS in the rows y = 17.28 + 21.6 k um of the
unit's outline. ``make power-sources-histogram_unit`` writes them from the
finished grid into ``signoff/histogram_unit.sources.toml``. The static
drop of 3% per rail (18.9 mV at 0.63 V) lies below these points, shared as
1% in a partition and 2% at the top. The drop in the chip's grid down to M8
is the chip's own.

.. list-table::
   :header-rows: 1

   * - Load per copy
     - Power
   * - 16 level memories at 4 mW
     - 64 mW
   * - 2 result buffers at 2 mW
     - 4 mW
   * - cells and the memories' Liberty power, sustained workload
     - from the sign-off power run
   * - total per copy
     - 68 mW and the sign-off power figure

The 32 copies carry 2,176 mW in memory power alone. The memory clocks are
gated outside their work, so the memories' Liberty power stays well below
the 6 mW each that free-running clocks would draw.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - south
     - ``ev0_*`` to ``ev3_*``, each channel's 16 pins beneath its partition
   * - west
     - ``shot_start``, ``shot_level``, ``ecmd_valid``, ``ecmd_level``,
       ``ecmd_phase``
   * - north
     - ``s_axis_*``, ``m_axis_*``, ``clk_core``, ``clk_fab``, ``rst_core_n``,
       ``rst_fab_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The clock ports sit at the middle of the north edge, above the unit's clock
and reset logic.

.. |m8_pitch| replace:: 21.6 um for each rail, VDD and VSS alternating every 10.8 um
