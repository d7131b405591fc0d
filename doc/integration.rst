Integration notes
=================

``histogram_unit`` is a hardened block that serves four receive channels,
and the chip places 32 copies of it for its 128 channels. Each copy contains
four hardened ``channel_histogram`` partitions (``u_channel0`` to
``u_channel3``) with three level memories (``fakeregfile_128x64``) each, and
two result buffers (``fakeram_256x64``) at the top. A partition is
49.14 x 166.05 um (run 009) and the unit 224.64 x 222.21 um (run 010). The
partitions stand in a row 4 um above the south edge, 7.98 um apart, under a
52.16 um strip that holds the top's logic. The ports, registers and
packets are defined in Interface, and the clocks, resets and floorplan in
Specification.

The unit is not signed off by the rule of Specification, Sign-off, since
neither level comes from one clean build. The RTL mends six defects at the
ports (Design review, Port defects after release 1.0). Run 032 laid out the
partition on it (``runs/032_partition_finishing_round.rst``) and run 034
the top (``runs/034_top_closing_round.rst``), and both give SIGNOFF PASS. No
hand-off views were written from runs 032 and 034. The views and most
figures below are those of run 025,
on layouts of the earlier RTL, and do not describe the present RTL's
layouts.

Hand-over
---------

``make handoff`` writes every view from the finished layout of each level
and reads each one back in a fresh session. The views of both levels were
written from run 025's layouts at commit cf337dd and read back
(``make handoff HANDOFF_RUN=025``, ``build/handoff/``).

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Views
   * - layout (GDS)
     - partition, and the top with the partitions placed
     - final routed database. The kit has no layout for the level memories
       and result buffers, and the GDS holds none for them.
   * - abstract (LEF)
     - partition and top
     - outline, signal pins and supply pins (M5 for the partition, M7 for
       the top), with every layer that the layout occupies blocked across
       the whole outline
   * - timing model (Liberty)
     - partition and top
     - slow, typical and fast corners, in the ``func`` and ``shift`` modes.
       The top's model is written flat from both netlists and their
       parasitics.
   * - netlist (Verilog)
     - partition and top
     - after scan insertion and the final ECO
   * - parasitics (SPEF)
     - partition and top
     - one extraction, which serves every corner, because the kit's
       extraction rules hold one process model
   * - constraints (SDC)
     - partition and top
     - ``func`` and ``shift`` modes
   * - manifest
     - partition and top
     - every file with its run, commit and checksum
   * - crossing-skew report
     - flat across both levels
     - skew at every crossing among clk_core, clk_h and clk_q, in the
       functional mode at SS and FF (run 025)
   * - power-selection loop report
     - top testbench
     - worst loop from the close of a sub-frame's last window to
       ``ecmd_valid``, 531 clk_h cycles against 540 (run 025)

The energy command is launched on clk_q, which the unit makes from
``clk_core``, so the top's functional model relates ``ecmd_valid`` and
``ecmd_level`` to the rising edge of ``clk_core``. Each arc counts from the
``clk_core`` pin through the divider and the clk_q tree to the port, and
holds the late path only. Only the ``clk_core`` edge that ends a cycle with
``ecmd_phase`` high launches the command, and the receiver captures it four
``clk_core`` cycles later. The chip therefore constrains both ports from
``clk_core`` of the unit with a multicycle path of 4 for setup and 3 for
hold, and keeps the output budget of Constraints. On the model written
from run 025's layout at SS (``make handoff HANDOFF_RUN=025`` at commit
f19a588), at a load of 11.52 fF, the arc is 929.4 ps
(rise) and 870.2 ps (fall) to ``ecmd_valid``, and 713.8 ps (rise) to
``ecmd_level[0]``. The read-back fails on any output of a model without an
arc, unless case analysis holds it constant.

Pins
----

The unit has 249 signal pins on its north, south and west edges, and none
on the east edge. The position and layer of every pin, as placed in the
routed layout of run 010, are listed in Pin map, which ``make doc-pin-map``
generates with ``scripts/pin_map.py`` from the finished top.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
   * - south
     - M5
     - ``ev0_*`` to ``ev3_*``, each channel's 16 pins beneath its partition
     - 64
   * - west
     - M4
     - ``shot_start``, ``shot_level``, ``ecmd_valid``, ``ecmd_level`` and
       ``ecmd_phase``, beside the top strip (y = 172.0 to 191.9 um)
     - 27
   * - north
     - M5
     - ``s_axis_*``, ``m_axis_*``, ``clk_core``, ``clk_fab``,
       ``rst_core_n``, ``rst_fab_n``, ``test_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out``
     - 158
   * - east
     -
     - none
     - 0

``clk_core`` is placed at the middle of the north edge (x = 112.8 um), above
the unit's clock and reset logic. The supply pins are the unit's M7 straps
(see Supply).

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
them as generated clocks at the outputs of the top's clock multiplexers
(``u_clock_reset.u_clk_h_mux.u_mux/Y`` and ``u_clock_reset.u_clk_q_mux.u_mux/Y``),
so a chip-level run that reads it times them from ``clk_core``. In the shift
mode ``test_mode`` is 1 and the multiplexers pass the test clock in their
place.

The energy command is launched on clk_q. ``ecmd_valid`` and ``ecmd_level``
change only on the ``clk_core`` edge that ends a cycle with ``ecmd_phase``
high, and hold for four ``clk_core`` cycles. A receiver on ``clk_core``
captures them at the end of a cycle in which ``ecmd_phase`` is high, one
clk_q period after their launch. The unit drives them within 55% of that
period, which leaves the outside 45% (1600 ps) up to the capturing edge.

Divider phases
   Five dividers make clk_h, one in each partition and one at the top, and
   a second flop beside the top's divider makes clk_q. All five must stay in phase,
   because read data launched on clk_core inside a partition is captured
   on clk_h one core period later, and the boundary registers move at the
   clk_h rate. The reset sequencer in ``clock_reset`` releases ``rst_div``
   on one clk_core edge through register chains of equal length, and every
   divider starts on the same edge (edge 12 of the release sequence under
   Resets). Each partition drives a copy of its divider out on
   ``div_phase``. The top compares the four copies with the top's divider in
   every clk_core cycle and sets the phase error bit (``STATUS`` bit 0,
   address 0x0010) on any mismatch. The bit is sticky until the next core
   reset. No pin shows it, and the chip reads it with a read packet on the
   inbound stream.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and asynchronous at the
ports, and each may be asserted and released alone. The unit synchronizes
both on the clocks that they reset, and every flop past the synchronizers
resets synchronously. ``clk_core`` must therefore run while ``rst_core_n``
is low and through the sequence after its release, and ``clk_fab`` likewise
for ``rst_fab_n``. Either clock may stop outside its own reset and release
sequence. A packet whose last word was taken just before ``clk_fab`` stops
is applied once ``clk_fab`` runs again, and figures in ns count from when
both clocks run. The stream port refuses transfers while either reset is
active. The minimum lengths are those of Specification, Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Counted in
     - Set by
   * - ``rst_core_n`` low
     - across one rising edge
     - clk_core
     - the reset synchronizer. The divider reset, the 8 clk_q edges and the
       FIFO clear follow by themselves.
   * - ``rst_fab_n`` low
     - across one rising edge
     - clk_fab
     - the reset synchronizer. The FIFO clear waits for both sides by
       itself.
   * - ``rst_div`` high after the release, inside the unit
     - 5 cycles
     - clk_core
     - the reset sequencer
   * - ``rst_div`` release to ``rst_core`` release, inside the unit
     - 32 cycles (40 as built)
     - clk_core
     - 8 clk_q edges on every clk_q reset

The sequence around a core reset is that of Interface, Release sequence,
with edge 1 the first ``clk_core`` edge after ``rst_core_n`` rises.

.. list-table::
   :header-rows: 1

   * - Step
     - When
   * - internal core reset asserted after ``rst_core_n`` falls
     - within 4 clk_core cycles
   * - reset of the five dividers held
     - 5 cycles from edge 6
   * - all five dividers start, clk_h and clk_q first rise after the hold
     - edge 12
   * - clk_core logic of the partitions and the top leaves reset
     - after edge 51
   * - clk_h and clk_q logic leaves reset
     - after edge 52
   * - histogram sweep in every partition
     - 128 clk_core cycles
   * - events count and shots are accepted
     - from 200 clk_core cycles after ``rst_core_n`` rises
   * - ``s_axis_tready`` rises
     - at most 80 ns after ``rst_core_n`` rises, at most 40 ns after
       ``rst_fab_n`` rises

``test_mode`` must stay static outside scan, because ``test_mode`` high
acts on the core side as a core reset. Leaving the shift mode therefore
runs the release sequence, and the five dividers restart together and in
phase.

In a four-state simulation of the netlist, the clear handshakes of the
inbound FIFO and of the outbound response FIFO can stay unknown when the
clk_fab side leaves its reset before the clk_q side has been reset
(Specification, Resets). A chip-level four-state netlist simulation must
therefore release ``rst_fab_n`` at least 40 ns after ``rst_core_n``. The
unit's own check (``make check-four-state-reset``) simulates the final
netlists of both levels in Icarus with exactly this order. Silicon and
two-state simulation accept the two releases in either order.

Constraints
-----------

Both levels are constrained in the ``func`` and ``shift`` modes, one SDC
file for each mode. A port budget is the share of the period left outside
the unit, counted from the mean clock arrival at the port registers
(Specification, Port budgets at the top), and every minimum delay is 0.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF. Cells
and nets are derated by 5% early and late for on-chip variation.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - ``clk_core``
     - 888.889 ps
     - 26.7 ps
     - 8 ps
   * - ``func``
     - clk_h, generated, divided by 2
     - 1777.778 ps
     - 53.4 ps
     - 8 ps
   * - ``func``
     - clk_q, generated, divided by 4
     - 3555.556 ps
     - 106.7 ps
     - 8 ps
   * - ``func``
     - ``clk_fab``
     - 1250 ps
     - 37.5 ps
     - 8 ps
   * - ``shift``
     - ``clk_core`` and ``clk_fab``, the test clock
     - 10 ns
     - 300 ps
     - 8 ps

The setup uncertainty is 3% of each period. In the shift mode clk_h and
clk_q are not defined, since the multiplexers pass ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock and budget outside the unit, ``func``
     - Clock and budget outside the unit, ``shift``
   * - ``ev0_*`` to ``ev3_*``
     - clk_core, input 50% (444.4 ps)
     - clk_core, 40% (4 ns)
   * - ``shot_start``, ``shot_level``
     - clk_core, input 40% (355.6 ps)
     - clk_core, 40% (4 ns)
   * - ``ecmd_valid``, ``ecmd_level``
     - clk_q, output 45% (1600.0 ps)
     - clk_core, 40% (4 ns)
   * - ``ecmd_phase``
     - clk_core, output 45% (400.0 ps)
     - clk_core, 40% (4 ns)
   * - ``s_axis_*``, ``m_axis_*``
     - clk_fab, input and output 40% (500 ps)
     - clk_fab, 40% (4 ns)
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - clk_core, 40% (355.6 ps)
     - clk_core, 40% (4 ns), with ``test_mode`` held at 1
   * - ``scan_in[8]``, ``scan_out[8]``
     - clk_fab, 40% (500 ps)
     - clk_fab, 40% (4 ns)
   * - ``rst_core_n``, ``rst_fab_n``
     - bounded by exceptions, as below
     - bounded by exceptions, as below

Inside the unit the partition's SDC leaves the top 40% of the core
period outside each partition port, and 55% outside the event ports, which
come straight from the top's pins. In the shift mode it leaves 40% of the
test period, as the top does.

Every timing exception of both levels follows, with its reason.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode and level
     - From
     - To
     - Reason
   * - ``set_case_analysis 0``
     - ``func``, both levels
     - ``test_mode``
     - its loads, the select of every ``clock_mux`` among them
     - In functional operation the multiplexers pass the dividers.
   * - ``set_case_analysis 1``
     - ``shift``, both levels
     - ``test_mode``
     - its loads, the select of every ``clock_mux`` among them
     - The multiplexers pass the test clock in place of the dividers.
   * - ``set_case_analysis 0``
     - ``func``, both levels, at sign-off and in the hand-off models
     - ``scan_en``
     - scan enables of the flops and clock gates
     - Scan shift is off in the functional mode, and its timing belongs to
       the shift mode.
   * - ``set_false_path -setup``
     - ``func``, both levels, in the flow only
     - ``scan_en``
     - every endpoint
     - It takes the place of the case analysis while the layout is built,
       so that hold repair still covers the shift paths.
   * - ``set_max_delay 888.889 -ignore_clock_latency``
     - ``func``, top
     - ``clk_fab``
     - clk_core, clk_h, clk_q
     - The clocks are asynchronous, and every path ends in a two-flop
       synchronizer or a FIFO word selected by a synchronized Gray pointer.
       One core period keeps the pointer bits within one capture edge of
       each other.
   * - ``set_max_delay 888.889 -ignore_clock_latency``
     - ``func``, top
     - clk_core, clk_h, clk_q
     - ``clk_fab``
     - as above
   * - ``set_false_path -hold``
     - ``func``, top
     - ``clk_fab``
     - clk_core, clk_h, clk_q
     - A hold check has no meaning between asynchronous clocks.
   * - ``set_false_path -hold``
     - ``func``, top
     - clk_core, clk_h, clk_q
     - ``clk_fab``
     - as above
   * - ``set_max_delay 888.889 -ignore_clock_latency``
     - ``func``, top
     - ``rst_core_n``
     - every endpoint
     - An asynchronous reset enters through reset synchronizers, whose
       assertion is bounded to one period of their clock.
   * - ``set_max_delay 1250 -ignore_clock_latency``
     - ``func``, top
     - ``rst_fab_n``
     - every endpoint
     - as above, for one clk_fab period
   * - ``set_false_path -hold``
     - ``func``, top
     - ``rst_core_n``, ``rst_fab_n``
     - every endpoint
     - The resets are asynchronous and are released through synchronizers.
   * - ``set_max_delay 888.889 -ignore_clock_latency``
     - ``shift``, top
     - ``clk_fab``
     - ``clk_core``
     - Both ports carry the test clock, but the two trees are not balanced
       against each other. The functional paths between them still end in
       synchronizers or behind synchronized Gray pointers, and keep the
       functional bound.
   * - ``set_max_delay 888.889 -ignore_clock_latency``
     - ``shift``, top
     - ``clk_core``
     - ``clk_fab``
     - as above
   * - ``set_false_path -hold``
     - ``shift``, top
     - ``clk_fab``
     - ``clk_core``
     - as in the ``func`` mode
   * - ``set_false_path -hold``
     - ``shift``, top
     - ``clk_core``
     - ``clk_fab``
     - as in the ``func`` mode
   * - ``set_max_delay 10000``
     - ``shift``, top
     - ``scan_en``
     - every endpoint
     - ``scan_en`` is timed on clk_core but also switches the clk_fab chain.
       It settles a whole test period ahead of the capture, and the
       functional bound between the clocks, which it missed by 4.5 ns at
       the clk_fab flops, does not apply to it.
   * - ``set_max_delay 10000 -ignore_clock_latency``
     - ``shift``, top
     - ``rst_core_n``, ``rst_fab_n``
     - every endpoint
     - The resets enter through reset synchronizers.
   * - ``set_false_path -hold``
     - ``shift``, top
     - ``rst_core_n``, ``rst_fab_n``
     - every endpoint
     - as in the ``func`` mode

The SDC also derates the typical-only macros and the partition's timing
model, as described under Estimates. There is no multicycle path.

A chip-level run that reads the unit's netlist flat, in place of its timing
model, must add the four partitions' divider multiplexers
(``u_channelN/u_clock.u_clk_h_mux.u_mux/Y``) as further source pins of
clk_h, and must derate the level memories by 0.90 early and 1.10 late. The
top's SDC names neither, and the unit's flat checks and hand-off model
add both.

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
     - 587.9 ps (run 025)
     - 364.5 ps (run 025)
   * - unit, clk_h and clk_q (latest, flat)
     - 629.5 ps and 583.1 ps (run 025)
     - 356.6 ps and 332.5 ps (run 025)
   * - unit, ``clk_fab`` port to its sinks
     - not measured
     - not measured

The typical corner was not measured.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - partition
     - 16.98 mW
     - run 009, sign-off power of the second ECO
   * - unit, with each partition counted at 16.98 mW
     - 77.69 mW
     - run 025, sign-off power
   * - 32 copies
     - 2.49 W
     - 32 times the figure of run 025

Both figures come from the sign-off power check at TT in the functional
mode, with the activity of the testbench's sustained workload
(``workload``), clk_core at 1.125 GHz and clk_fab at 800 MHz. Glitch power
is left out, because that simulation has no cell delays. Power at SS and
FF was not measured.

The memory macros have typical-only Liberty views, and sign-off counts each
macro at its Liberty power plus a stated figure: 4 mW for each level memory
and 2 mW for each result buffer. At three levels a copy holds 12 level
memories and 2 result buffers, which adds 52 mW to each copy, already
included above. The drop budget of Specification, Power counts four
memories a partition, the planned level count, and thus 68 mW a copy.
Because the memory clocks are gated outside their work, a memory's Liberty
power stays well below the 6.05 mW that free-running clocks would draw.

Supply
------

The unit routes on M1 to M7. Its M6 and M7 straps cover the whole outline,
and the M7 straps are its supply pins, 0.544 um wide at a pitch of 5.4 um
for each rail. The widths of the M5 and M6 straps beneath are given in
Specification, Power. The chip feeds the unit from its M8 straps, which
must run east to west across every copy at a pitch of |m8_pitch|. In the
unit's outline the VDD straps lie at y = 6.48 + 21.6 k um and the VSS
straps at y = 17.28 + 21.6 k um (k = 0 to 9). Every crossing of such a
strap with an M7 strap of its rail is a feed point, 410 for VDD and 420 for
VSS (run 025). ``make power-sources-histogram_unit`` writes them from the
finished grid into ``signoff/histogram_unit.sources.toml``, and the unit's
sign-off models them as ideal source points. The drop in the chip's grid
down to M8 is the chip's own.

The static drop limit of 3% per rail lies below these points. It is divided
between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Limit at 0.63 V
     - Static drop, worst rail
     - Run
   * - partition
     - 1%
     - 6.3 mV
     - 0.251%
     - run 009
   * - top
     - 2%
     - 12.6 mV
     - 1.205% (VDD), 1.185% (VSS)
     - run 025
   * - unit
     - 3%
     - 18.9 mV
     - 1.456%, the sum of the two
     - runs 009 and 025

The drop figures assume the following:

- ideal sources at the feed points above, with the chip's M8 straps on
  those rows in every copy
- each partition, in the top's analysis, as a black box that draws its
  16.98 mW at the middle of its M5 supply pins
- the memories' power as counted under Power

Only the static drop was analysed.

Floorplan and layers
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Clock routing
     - Supply
   * - partition
     - M2 to M5
     - M4 and M5
     - M1 and M2 rails, M5 straps, which are its supply pins
   * - top
     - M2 to M7
     - M4 to M7
     - M1 and M2 rails, M5, M6 and M7 straps

Both levels routed within their layers (runs 009 and 010), and the unit's
abstract blocks M1 to M7 across its whole outline. Chip routes can cross a
copy only on M8 and above, where the feed straps also run.

.. list-table::
   :header-rows: 1

   * - Level
     - Keep-out or spacing
     - Size
   * - partition
     - placement halo around each level memory
     - 1.08 um on every side
   * - partition
     - gap between the memories stacked in one column
     - 4.32 um
   * - top
     - placement halo around each partition and result buffer
     - 4.0 um east and west, 1.08 um north and south
   * - top
     - channels between the partitions
     - 7.98 um (run 010), against 8 um in Specification, Floorplan
   * - top
     - result buffers at the north edge
     - 8 um either side of the middle

The level memories stand in two facing columns at mid-height, the lower
levels on the west edge, and the partitions in a row with channel 0 to the
west. The CI's floorplan check holds the placed layout of each level to
these keep-outs, its pin sides and its routing layers.

Scan
----

Every flop is a scan flop except the first stage of each synchronizer. The
scan ports are ``test_mode``, ``scan_en``, ``scan_in[8:0]`` and
``scan_out[8:0]``. Each of the chains 0 to 7 enters at ``scan_in[n]``,
passes chain n of ``u_channel0`` to ``u_channel3`` in that order, then the
top's clk_core, clk_h and clk_q flops, and leaves at ``scan_out[n]``.
Chain 8 holds the top's clk_fab flops alone. The chains begin and end on
flops that take their clock from a clock port through buffers and gates
only, not through a divider, so that the timing models have arcs on the
scan ports.

The lengths below are those of the scan shift check of run 010, on the
partition of run 009. The unit's count includes the four partitions'.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Partition flops
     - Partition lockup latches
     - Unit flops
     - Unit lockup latches
     - Inverting at ``scan_out``
   * - 0
     - clk_core
     - 300
     - 2
     - 1,612
     - 11
     - no
   * - 1
     - clk_core
     - 301
     - 3
     - 1,618
     - 15
     - no
   * - 2
     - clk_core
     - 301
     - 2
     - 1,617
     - 13
     - yes
   * - 3
     - clk_core
     - 302
     - 2
     - 1,622
     - 11
     - no
   * - 4
     - clk_core
     - 300
     - 2
     - 1,613
     - 11
     - yes
   * - 5
     - clk_core
     - 301
     - 2
     - 1,617
     - 11
     - yes
   * - 6
     - clk_core
     - 301
     - 2
     - 1,618
     - 11
     - no
   * - 7
     - clk_core
     - 302
     - 2
     - 1,623
     - 11
     - yes
   * - 8
     - clk_fab
     -
     -
     - 290
     - 0
     - no

The longest chain takes 1,623 test clock cycles, or 16.2 us at 100 MHz, to
load. A chain inverts where its flops and inverters invert an odd number
of times, because each scan flop passes its inverted output (QN) on.

A lockup latch (``DLLx1_ASAP7_75t_R``) stands wherever a chain passes from
one clock branch to another. It is clocked by the branch that the chain
leaves and is open while that clock is low, and holds the bit for half a
cycle against the skew between the branches. Each divider also has a lockup
latch on its own clock behind it (``scan_lockup_divider`` in each
partition, ``scan_lockup_divider_h`` and ``scan_lockup_divider_q`` at the
top), because the dividers are clocked ahead of the leaf tree. The counts
above include them.

.. list-table::
   :header-rows: 1

   * - Signal
     - During shift
   * - ``test_mode``
     - 1, static for the whole test
   * - ``clk_core``, ``clk_fab``
     - the same 100 MHz test clock
   * - ``scan_en``
     - 1
   * - ``rst_core_n``, ``rst_fab_n``
     - high
   * - ``scan_in[8:0]``
     - changed after the falling edge, taken at the rising edge
   * - ``scan_out[8:0]``
     - the bit shifted in at ``scan_in`` one chain length of rising edges
       earlier, inverted where the chain inverts

The scan shift check (``make check-scan-shift``) simulates the netlists of
both levels in this way, shifts random data through every chain and
compares ``scan_out`` with ``scan_in``. It passed on all 17 chains in run
010. Because ``test_mode`` high acts on the core side as a core reset, a
capture with ``test_mode`` at 1 sees the core resets asserted. Capture was
not simulated, and no test patterns have been generated for the unit.

Estimates
---------

The following figures rest on an estimate:

- The level memories and result buffers have a typical Liberty view only,
  which is read at every corner. Their timing carries a 10% derate (0.90
  early, 1.10 late) in the SDC of their level, in the flat checks and in
  the hand-off model. Every timing figure on a path through a memory (the
  bin update loop, the readout crossing and the result buffers) is
  therefore an estimate, and so are the power and drop figures of both
  levels, which count the memories as under Power.
- The top of run 025 was built and signed off on a partition model whose
  arcs carried no on-chip variation inside the partition, with a hold
  uncertainty of 36 ps at the partitions' ``clk_core`` pins that replaced
  the clock's setup uncertainty there. Flat timing read its event inputs
  54 ps worse than the model (run 022), and passed run 025 at +2.4 ps of
  setup at SS and +5.4 ps of hold at FF over both levels. From commit
  f19a588 the model carries the partition's variation in its input arcs
  and a 60 ps slew limit on its data inputs, and from bd68a55 its arcs are
  tables over the input slew (Specification, Partition boundary in the
  top's timing). The tops of runs 034 and 036 were signed off on such
  models.
- The top's drop analysis takes each partition as a black box, as under
  Supply.
- One extraction serves every corner, as under Hand-over.

The top's hand-off timing model is written flat from both netlists and
their parasitics, and does not rest on the partition's model.

Partition model against flat timing
-----------------------------------

The top is signed off on the partition's Liberty model, and ``make
check-flat-timing`` times every boundary class both on the model, as
sign-off does, and flat across both levels. It fails where the model reads
more than 3 ps better than flat. The table below is its comparison on the
sign-off netlists and parasitics of run 036 (``make signoff`` with the
partition's layout stages of eeecf61 kept at 2f9c0ed, and the views and the
top of 2f9c0ed), with the model that the top was signed off on. A positive
difference means that the model is optimistic.

   ========  =====  ======  =====  ================  ===============  ===============  ======
   Class     Mode   Corner  Check  Model slack (ps)  Flat slack (ps)  Difference (ps)  Result
   ========  =====  ======  =====  ================  ===============  ===============  ======
   event     func   SS      setup  26.7              29.8             -3.1             PASS
   shot      func   SS      setup  323.6             323.1            0.5              PASS
   config    func   SS      setup  201.7             199.6            2.1              PASS
   control   func   SS      setup  72.7              72.1             0.6              PASS
   stream    func   SS      setup  435.0             437.0            -2.0             PASS
   result    func   SS      setup  459.4             460.4            -1.0             PASS
   event     func   FF      hold   7.3               6.0              1.3              PASS
   shot      func   FF      hold   55.1              53.3             1.8              PASS
   config    func   FF      hold   47.2              45.4             1.8              PASS
   control   func   FF      hold   78.9              78.9             0.0              PASS
   stream    func   FF      hold   36.6              39.1             -2.5             PASS
   result    func   FF      hold   53.3              55.9             -2.6             PASS
   event     shift  SS      setup  5288.2            5290.2           -2.0             PASS
   shot      shift  SS      setup  9161.4            9160.9           0.5              PASS
   config    shift  SS      setup  9039.5            9037.4           2.1              PASS
   control   shift  SS      setup  1269.6            1286.2           -16.6            PASS
   scan_in   shift  SS      setup  5301.7            5300.6           1.1              PASS
   stream    shift  SS      setup  9272.8            9274.9           -2.1             PASS
   result    shift  SS      setup  9297.2            9298.2           -1.0             PASS
   scan_out  shift  SS      setup  9154.7            9164.5           -9.8             PASS
   event     shift  FF      hold   16.6              14.0             2.6              PASS
   shot      shift  FF      hold   55.1              53.3             1.8              PASS
   config    shift  FF      hold   47.2              45.4             1.8              PASS
   control   shift  FF      hold   78.9              78.9             0.0              PASS
   scan_in   shift  FF      hold   18.8              17.6             1.2              PASS
   stream    shift  FF      hold   36.6              39.1             -2.5             PASS
   result    shift  FF      hold   53.3              55.9             -2.6             PASS
   scan_out  shift  FF      hold   41.9              42.5             -0.6             PASS
   ========  =====  ======  =====  ================  ===============  ===============  ======

On the same layouts, the model of the views writer before 9c8747c, which
raised a pin's rise and fall arcs by one amount, read the shift mode's
control class 21.1 ps optimistic at SS (the rising edge of ``scan_en``),
and the model of eeecf61, without the output wire, read the scan outputs
3.0 ps optimistic (``runs/036_model_output_wire.rst``). The scan outputs
now read 9.8 ps pessimistic, because the model lumps the pin's own
capacitance at the driver without the shielding of the wire's resistance.

Open items
----------

The unit is not signed off. Both levels give SIGNOFF PASS in run 025, and
every own check passes on its sign-off netlists and parasitics, but the
build of run 025 was resumed stage by stage with results of earlier
commits kept, so it does not meet the rule of Specification, Sign-off.
``signoff run --release`` passes at both levels on run 025's layouts and
record (release 1.0, tag ``v1.0``).

Run 036 (``runs/036_model_output_wire.rst``) gives SIGNOFF PASS at both
levels on the mended RTL, and every own check passes on its sign-off
netlists and parasitics, with nothing left in ``signoff/pending``. It
started from an empty build folder at eeecf61 and was resumed once at
2f9c0ed, where the stage keys kept the partition's layout stages, so it is
not one uninterrupted ``make signoff`` at one commit. No hand-off views have
been written from it, and release 1.1 is not made. Run 028 took a top of
the earlier RTL through layout, its sign-off run and the own checks, on run
027's partition (``runs/028_routed_top_closure.rst``), with two misses:
setup at SS on the event inputs (-2.2 ps on the model, +13.7 ps flat),
which the slew tables of bd68a55 turn into +14.2 ps on the same layout, and
the clk_h domain's skew (131.0 ps against 100 ps), which the clock pass's
balance does not yet bound.

The read-back of ``make handoff`` reports, as expected, no arc on the
unread inputs (``ev0_ts[2:0]`` to ``ev3_ts[2:0]`` and
``s_axis_tdata[51:48]``), on ``test_mode``, and in the functional mode on
``scan_en``, which case analysis holds. Every output of both modes has an
arc.

.. |m8_pitch| replace:: 21.6 um for each rail, VDD and VSS alternating every 10.8 um
