Specification
=============

The histogram and adaptive-power unit (``histogram_unit``) turns the SPAD
timestamps of four lidar receive channels into pile-up corrected histograms,
finds the four strongest returns of each channel and chooses the laser energy
level of each channel's next shot. Each channel is served by one hardened
partition, ``channel_histogram`` (instances ``u_channel0`` to
``u_channel3``), which bins events into one histogram per energy level and
streams corrected and merged rates to the top. The top finds the returns,
selects the power, formats the result packets and holds the configuration
registers. The unit is built on ASAP7 for 1.125 GHz at the SS corner
(0.63 V, 100 C), and the chip carries 32 copies of it for 128 channels.

The number of energy levels is the package parameter ``NUM_LEVELS``. It was
planned as 4 with 3 to 5 allowed after the first synthesis, and is 3, the
count nearest 22,000 instances per partition (run 001 of the run records). Every per-level structure
(memory, bin update unit, correction unit) exists once per level, and the
partitions are instantiated without parameter overrides. What is seen at the
ports and in the registers is defined in Interface. This chapter describes
how the unit produces it, and gives its structure, clocks, resets, budgets
and floorplan.

Operation
---------

Shots and windows
   The top registers ``shot_start`` and ``shot_level`` on clk_core and passes
   them to all four partitions one cycle later, so every partition sees every
   shot in the same cycle. Each partition's ``event_input`` unit decides
   acceptance by the rules of Interface, Events and shots. Because the four
   partitions see the same shots, configuration and resets, they accept and
   refuse the same shots. An accepted shot starts the window timer, which
   counts ``WINDOW`` clk_core cycles. A shot whose level is invalid for one
   channel still opens that channel's window and counts toward its
   sub-frame, so the channels stay in step, but its events are dropped and
   counted and it adds nothing to N.

Binning
   An event passes two registers before it reaches a memory: the port
   register, and the decode register, which holds the bin (``ts[11:3]``), its
   word address (bin bits 8 to 2), its lane (bin bits 1 and 0), the pixel and
   the outcome of the window, mask and level checks. The decode register
   addresses the memory of the shot's level. A memory word holds the 16-bit
   counts of four adjacent bins. The level's ``bin_update`` unit reads the
   word, selects the lane, adds one with saturation at 65535 and writes the
   lane back under a one-lane write mask, all within one clk_core cycle.

   A read on the edge of a write to the same word returns the old word.
   When consecutive events hit the same bin, the unit therefore uses the
   count it wrote in the previous cycle in place of the read data. The two
   bins are compared one stage early, in the decode stage, to keep the
   comparison out of the loop. Forwarding needs a valid write in the previous
   cycle, and the readout clears the forwarding register, so a count written
   before a frame's clear never reaches the next frame.

Sub-frames and frames
   ``event_input`` counts the shots that open a window. The eighth closes the
   sub-frame, and the close of its window starts the readout. A frame is
   ``FRAME_LEN`` sub-frames. The histograms, and the fired-shot count N of
   each level, accumulate over the frame. N cannot saturate, since a frame
   holds at most 4096 x 8 = 32,768 shots. The readout of a frame's last
   sub-frame writes zero behind each word it reads, so the next frame starts
   from zero. After a core reset every word is cleared by the sweep.

Readout
   ``readout_control`` starts the readout at the first rising edge of clk_h
   after the last event of the eighth window has been written, which takes
   at most four clk_core cycles after the window closes. It latches N of
   every level and P, the number of enabled pixels, and holds them until the
   readout ends.
   The word address is issued on clk_h, every level's memory reads on the
   following clk_core edge, and the word is captured on clk_h one core period
   later. One word is read every four clk_h cycles, and the captured words
   are streamed one bin per clk_h cycle, bins 0 to 511, into the correction
   units. The event path and the readout share each memory's read port, so
   shots are refused while a readout runs.

   The stream takes 512 clk_h cycles (910.2 ns). Counted from the close of
   the window, bin 511 leaves the read stage after at most 515 cycles
   (915.6 ns) and leaves the correction units at most 8 cycles later
   (929.8 ns), so the readout ends about 925 ns after the window closes.
   Both figures lie inside the 976 ns before the next shot.

Correction and merge
   Each level has a ``pileup_correction`` unit. It keeps the counts of the
   ``DEAD_BINS`` bins below the current bin and their sum S, forms
   D = N x P - S, decides the level's state at the bin and computes its rate
   r = -ln(1 - h / D) from a reciprocal table for 1/D and a logarithm table
   for ln(1 - p), each with a normalised mantissa and linear interpolation.
   The weight is D - h for a normal level and 0 otherwise. ``level_merge``
   forms the weighted mean of the normal levels' rates with one more
   reciprocal lookup, sets the merged saturation flag and passes on the
   saturation of each level at the bin (``hs_level_sat``).

   The states, their order of decision and the merged results are defined in
   Interface, Correction and merge. The table sizes, fraction widths and
   rounding are defined in Correction arithmetic, and the reference model
   computes the same bits. The correction takes ``CORRECTION_LATENCY`` (at
   most 8) and the merge ``MERGE_LATENCY`` (at most 3) clk_h cycles, both
   fixed and set in the package. Both units run on a clk_h branch that is
   gated on only during the readout.

Returns
   The top registers each partition's stream on clk_h. A ``peak_tracker`` per
   channel registers the stream once more, keeps the two previous merged
   rates to test for a local maximum and inserts each maximum into a
   four-entry sorted list in one clk_h cycle, so the returns are complete
   three cycles after bin 511 arrives. Each entry
   holds a return in the 32-bit format of Interface, Outbound packets,
   including the level saturation bits of its bin. The tracker also sums the
   512 merged rates (25 bits) for the channel's mean rate.

Power selection
   After the last bin ``power_select`` chooses each channel's next level from
   its strongest return, that return's saturation bit at the current level,
   the mean rate and ``LOW_RATE``, by the rules of Interface, Returns and
   power selection. The four levels are registered on clk_q and leave on
   ``ecmd_level`` with a one-cycle pulse on ``ecmd_valid``. The current levels
   are kept at the top and read as ``LEVELS``.

Result packets
   Once power selection has finished for a sub-frame, ``result_formatter``
   writes one result packet (Interface, Outbound packets) into one of the two
   result buffers on clk_h, while ``stream_out`` drains the other through the
   outbound clock-crossing FIFO to the stream on clk_fab. A buffer holds one
   packet of at most 149 words, so one packet can wait for a stalled network
   for a whole sub-frame. A packet without a dump takes its buffer when power
   selection has finished, and a packet with a dump when the first bin of its
   readout reaches the top, because its dump words are written as the bins
   stream. A packet that finds both buffers full at that point is dropped and
   counted. The response arbiter in ``stream_out`` places a waiting response
   packet ahead of the next result packet, only at packet boundaries.

Configuration
   ``stream_in`` parses inbound packets on clk_fab, and their words cross to
   ``config_registers`` on clk_q through the inbound FIFO. A write packet is
   applied only when its last word arrives at the length in its header, and
   then to every register at once, after which ``cfg_commit`` pulses for one
   clk_q cycle. A cut or malformed packet is discarded up to its ``tlast``
   and counted. Registers on clk_core, enabled in the clk_h phase, carry
   ``cfg_commit`` and the values to the four partitions, which copy them
   into a pending set. A partition loads its
   active set from the pending set with the first accepted shot of a frame,
   so the acquisition and readout of a frame use one configuration, and all
   registers of a packet move together. ``LOW_RATE`` and ``DUMP`` stay at the
   top and are sampled when the first bin of a readout reaches the top. A read packet is answered from
   values taken in one cycle after its last word.

Structure
---------

The instance counts below are the estimates that sized the floorplan. The
first synthesis replaces them, and the run record gives the measured counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Count
     - Instances (estimate)
   * - partition
     - ``event_input`` (port registers, pixel mask, bin decode, window timer,
       shot and sub-frame counters, pending and active configuration)
     - 1
     - 800
   * - partition
     - ``bin_update`` with ``histogram_memory``
     - per level
     - 500 each
   * - partition
     - ``readout_control`` (read sequencing, clk_h capture, clearing)
     - 1
     - 900
   * - partition
     - ``pileup_correction``
     - per level
     - 3,300 each
   * - partition
     - ``level_merge`` and stream output
     - 1
     - 2,000
   * - partition
     - ``channel_status`` (pixel, shot and drop counters)
     - 1
     - 600
   * - partition
     - divider, clock gates, tree, hold and repair buffers
     -
     - 2,000
   * - partition
     - total at 4 levels
     -
     - 21,500, taken as 22,000
   * - top
     - ``stream_in`` and ``config_registers``
     - 1
     - 4,000
   * - top
     - ``peak_tracker``
     - 4
     - 800 each
   * - top
     - ``power_select``
     - 1
     - 800
   * - top
     - ``result_formatter`` with two ``result_memory``
     - 1
     - 2,000
   * - top
     - ``stream_out`` with response arbiter
     - 1
     - 1,500
   * - top
     - clock-crossing FIFOs and synchronizers
     -
     - 1,500
   * - top
     - ``clock_reset``, ``shot_interface``, partition boundary registers,
       status collection
     - 1
     - 2,100
   * - top
     - tree and repair buffers
     -
     - 1,000
   * - top
     - total
     -
     - 16,100, taken as 16,000

The partition's clock and repair share holds about 700 buffers for the
memories' 50 ps input hold and about 700 for hold in the shift mode. The
unit totals about 104,000 instances.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size
     - Count
     - Clocks
     - Use
   * - level histogram, behind ``histogram_memory``
     - ``fakeregfile_128x64``, 1R1W
     - 8.36 x 33.6 um
     - ``NUM_LEVELS`` per partition, 12 in all at three levels
     - ``rclk`` and ``wclk`` on gated clk_core
     - 512 counts of 16 bits per level
   * - result buffer, behind ``result_memory``
     - ``fakeram_256x64``, single port
     - 16.72 x 42.0 um
     - 2 at the top
     - clk_h
     - alternate result packets

Both wrappers have behavioural models written from the macros' Liberty
pins. The macros' Liberty is typical only, so their timing carries a 10%
derate, and every figure below that depends on it is an estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Made by
     - Period
     - Contents
   * - clk_core
     - port ``clk_core``, from the chip PLL
     - 888.889 ps (1.125 GHz)
     - event path, bin update, memories, dividers, partition boundary
       registers
   * - clk_h
     - divider by 2 in each partition and one at the top
     - 1777.778 ps
     - readout capture, correction, merge, peak trackers, result buffers
   * - clk_q
     - divider by 4 at the top
     - 3555.556 ps
     - configuration registers, power selection, energy command
   * - clk_fab
     - port ``clk_fab``, from the chip network
     - 1250 ps (800 MHz)
     - inbound parser, outbound stream, the clk_fab sides of the FIFOs

clk_core, clk_h and clk_q are synchronous and all in phase, and every path
among them is timed in full, with no multicycle path. clk_fab is
asynchronous to them and is crossed only through Gray-coded FIFOs and
two-flop synchronizers behind their wrappers. The SDC names the clocks
exactly as in the table, in both modes.

Divider phases
   Each divider is a flop ``div_q`` on clk_core, which ``rst_div`` resets to
   0 and which toggles on every clk_core edge after. A partition captures
   ``rst_div`` in a register on its leaf tree and resets its divider from
   that register, one clk_core cycle later, since the divider itself is
   clocked ahead of the leaf tree; the top's divider takes its reset through
   a register of the same length. clk_h is ``div_q``
   passed through ``clock_mux``. The enable ``h_phase`` is the inverse of
   ``div_q``, high in the clk_core cycle that ends on a rising edge of clk_h.
   A clk_core register that talks to clk_h logic, or that crosses the
   partition boundary at the clk_h rate, updates only when ``h_phase`` is
   high. Each partition drives a copy of ``div_q`` out on ``div_phase``, a
   flop on its leaf tree that toggles and resets with the divider. The top
   has an identical divider, compares the four ``div_phase`` inputs with it in
   every cycle and sets the sticky phase error in ``STATUS`` on a mismatch.

   At the top a second flop, ``q_state``, toggles on clk_core when
   ``h_phase`` is high and is reset with the divider. clk_q is ``q_state``
   through its own ``clock_mux``, so clk_q rises only on rising edges of
   clk_h. ``ecmd_phase`` is ``h_phase`` and not ``q_state``, high in the
   clk_core cycle that ends on a rising edge of clk_q.

Modes
   In the functional mode (``func``) ``test_mode`` is 0. In the scan shift
   mode (``shift``) the ports ``clk_core`` and ``clk_fab`` carry the 100 MHz
   test clock, ``test_mode`` is 1, and the bypass input of every
   ``clock_mux`` passes clk_core in place of ``div_q`` and ``q_state``, so
   clk_h and clk_q are the test clock. ``test_mode`` also holds the reset
   sequencer in reset, so all five dividers leave the shift mode together
   and in phase.

Tree structure at the top
   The top's trees are built from BUFx12 down against the resistance of
   M5, where their trunks are routed, and not against the platform's
   51 ohm/um for clock wires. The two dividers and their bypass muxes stand
   beside the ``clk_core`` port. The macro clock pins are taken off before
   the tree builder runs, because it would put the partitions and the
   result buffers on one macro tree far ahead of the registers that they
   talk to. Each result buffer then gets a BUFx12 of its own at its clock
   pin, fed from the net ahead of the nearest clk_h register leaf's driver,
   so that it arrives with the clk_h registers. Hung on the leaf itself, it
   stood about 45 um from the leaf's registers, and the slew repair after
   routing put it one buffer behind them, about 60 ps after the latest
   clk_h register (run 028). The pin alone is 25 fF, which a BUFx4 drives
   in 92 ps. The partitions get a trunk of their own: a BUFx12 root under the
   port drives one BUFx12 over each pair of partitions, which drives the
   pair's two clock pins, so the four pins see equal wire from the port.
   The root stays at the port because a root at the partitions' row adds
   about 50 ps to the trunk. A register leaf more than 40 um across is cut
   into groups, each behind a buffer of its own, since a leaf spread along
   a boundary path is over the 60 ps clock slew limit at TT behind one
   buffer. In the shift mode the bypass input of each mux takes the
   clk_core tree net that arrives about as late as its divider's output
   (60 to 70 ps after the port), so both modes see the divided trees at
   about the same delay.

   ``test_mode`` is held by case analysis in both modes, so the flow's
   repair leaves it unbuffered, although it reaches the clock mux selects
   and all four partitions. Unbuffered it read 1,097 ps at SS against the
   320 ps slew limit (run 006), and with a root buffer at the port driving
   a buffer at each partition pin it still read 407 ps, because the root's
   net crossed the die (run 008). It is therefore built as a small tree: a
   root buffer at the port drives one buffer over each pair of partitions
   and one beside the top's own loads, and each pair buffer drives a buffer
   above each of its partitions' pins.

Resets
------

``rst_core_n`` resets the clk_core, clk_h and clk_q logic and ``rst_fab_n``
the clk_fab logic. Both are asynchronous at the ports and pass through
``reset_synchronizer``. Every flop outside it resets synchronously, since no
ASAP7 scan flop has an asynchronous reset. The effect of each reset alone at
the ports is defined in Interface, Resets. Inside, they act as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Resets
   * - ``rst_core_n``
     - clk_core
     - through the sequencer: the five dividers (``rst_div``), the partitions
       (``rst_core``), the top's ``rst_core``, ``rst_h`` and ``rst_q``, which
       clear the configuration registers, current levels, peak trackers, formatter and
       result buffer state, and the core sides of both FIFOs
   * - ``rst_fab_n``
     - clk_fab
     - ``rst_fab``: the parser, ``stream_out`` and the clk_fab sides of both
       FIFOs
   * - ``rst_div``
     - clk_core
     - the divider of a partition or of the top, and ``q_state``
   * - ``rst_core`` (partition pin)
     - clk_core
     - every partition flop except the divider

A FIFO is cleared from the sequenced resets when either of its sides
resets, and each side leaves its clear only after it has seen the other
side's pointer at zero. ``s_axis_tready`` stays low until both sides are out
of reset. On a core reset ``stream_out`` completes an open outbound packet
itself, and on a fab reset the drain abandons its packet, frees the buffer
and counts the packet as dropped. Every ``clock_gate`` keeps its clock
running while its domain is in reset, so gated flops see their synchronous
reset.

Release sequence
   While the synchronized ``rst_core_n`` is asserted, the sequencer in
   ``clock_reset`` holds every core reset and leaves the dividers running, so
   that ``rst_h`` and ``rst_q`` reach their registers and no clk_h or clk_q
   register keeps a running value into the release. After the release it
   resets the dividers for 5 clk_core cycles and releases ``rst_div`` on one
   clk_core edge through register chains of equal length to the four
   partitions and to the top's divider, so all five dividers start in the
   same cycle. The dividers
   run while the other resets are still held, so every synchronous reset on
   clk_h and clk_q sees at least 8 clk_q edges. The sequencer releases
   ``rst_core`` at least 32 clk_core cycles after ``rst_div``, and only after
   ``rst_core_n`` has been released. The partitions then sweep their
   memories for 128 clk_core cycles before events count.

.. list-table::
   :header-rows: 1

   * - Interval
     - Minimum length
     - Set by
   * - ``rst_core_n`` low
     - |rst_core_min|
     - the reset synchronizer; the divider reset, the 8 clk_q edges and the FIFO clear follow by themselves
   * - ``rst_fab_n`` low
     - |rst_fab_min|
     - the reset synchronizer; the FIFO clear waits for both sides by itself
   * - ``rst_div`` high after the release
     - |rst_div_pulse|
     - reset sequencer
   * - ``rst_div`` release to ``rst_core`` release
     - 32 clk_core cycles (40 as built)
     - 8 clk_q edges on every clk_q reset

Clear handshakes in a four-state netlist simulation
   clk_q starts only with the dividers, at edge 12 of the release sequence,
   and the clk_q sides of the two FIFOs between clk_q and clk_fab take their
   reset values on the clk_q edges after ``rst_q`` rises. After power-up the
   clk_fab side can leave its reset before that. Its synchronizers then
   sample clk_q flops that ``rst_q`` has not yet set.

   .. list-table::
      :header-rows: 1

      * - FIFO
        - clk_fab side
        - Synchronizers
        - clk_q flops sampled
      * - inbound (``u_stream_in.u_request_fifo``)
        - writer
        - ``u_read_clear_sync``, ``u_read_pointer_sync``
        - ``read_clear``, ``read_gray``
      * - outbound response (``u_stream_out.u_response_fifo``)
        - reader
        - ``u_write_state_sync``, ``u_write_pointer_sync``
        - ``write_clear``, ``write_release``, ``write_gray``

   In silicon each sampled flop holds 0 or 1, and both handshakes end in a
   normal clear once ``rst_q`` has reset the clk_q side, before
   ``s_axis_tready`` rises. A four-state simulation samples unknown values
   instead. A handshake flop that takes one keeps it, because its own side
   is out of reset by then, so the inbound FIFO's ``write_clear`` and ``write_release`` stay
   unknown, and with them ``s_axis_tready`` and every request and response.
   Whether the response FIFO's reader keeps its unknown samples depends on
   how the netlist's gates resolve them. The order of the two releases
   therefore matters only to a four-state simulation. A four-state
   simulation of the unit's netlist, or of a chip netlist that contains it,
   must release ``rst_fab_n`` at least 40 ns after ``rst_core_n``, so that
   the clk_fab side leaves its reset after the clk_q side has been reset.

   ``make check-four-state-reset`` runs this simulation in Icarus on the
   final netlists that ``make signoff`` builds (``6_final.v`` of each level),
   with the partition's netlist for each block in the top's, the kit's cell
   models and the macro models. The clock trees carry no delay there, so
   every register and macro output switches 20 ps after its clock edge, and
   the divider registers that drive clk_h and clk_q after 10 ps, as in the
   layout, where the divided clocks reach their registers before data
   launched on clk_core. ``rst_core_n`` is low for two clk_core
   periods after power-up and ``rst_fab_n`` is released 40 ns after it.
   Eight shots with events and one register read then run, and
   ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``ecmd_valid``,
   ``ecmd_level`` and ``ecmd_phase`` are sampled at every clk_core and
   clk_fab edge for 12,000 clk_core cycles from cycle 200 after
   ``rst_core_n`` rises. The check fails on any unknown sample, when no
   energy command, inbound word or outbound word is seen, and when it cannot
   run.

Pipeline and budgets
--------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Clock
     - Stages
   * - event port to memory read address
     - clk_core
     - 2 (port register, decode register)
   * - bin update loop: read, lane select, forward, increment, write
     - clk_core
     - 1
   * - readout read: address, memory read, capture
     - clk_h, clk_core, clk_h
     - 1 core period each way
   * - correction
     - clk_h
     - at most 8
   * - merge
     - clk_h
     - at most 3
   * - partition output to top input
     - clk_core in the clk_h phase, then clk_h
     - 2 (one register on each side)
   * - local maximum and sorted insert
     - clk_h
     - 3 (input register, compare, insert)
   * - power selection and energy command register
     - clk_h, clk_q
     - at most 4 clk_h cycles

Power-selection loop
   The loop runs from the close of a sub-frame's last window to
   ``ecmd_valid``, and Interface, Returns and power selection limits it to
   540 clk_h cycles (960 ns), because the laser fires again. The bin stream
   fills most of it.

   .. list-table::
      :header-rows: 1

      * - Stage
        - clk_h cycles
      * - window close to first read address (last event written after 4
          clk_core cycles, then the next clk_h edge)
        - 3
      * - first read, address to capture
        - 1
      * - bins 1 to 511
        - 511
      * - correction
        - 8
      * - merge
        - 3
      * - partition output register
        - 1
      * - top input register
        - 1
      * - local maximum and insert
        - 3
      * - power selection and clk_q output register
        - 4
      * - total
        - 535
      * - reserve
        - 5

   Beyond the 512 cycles of the stream with its first read, the latencies
   take 23 of the 28 cycles. The testbench's sustained workload prints the
   worst loop as ``FIGURE max_loop_clk_h``.

Bin-update loop
   The loop closes in one clk_core cycle beside the memory read.

   .. list-table::
      :header-rows: 1

      * - Item
        - ps
      * - clk_core period
        - 888.9
      * - memory read, 218 ps with the 10% derate (estimate)
        - -240.0
      * - memory write setup
        - -50.0
      * - setup uncertainty, 3%
        - -26.7
      * - left for lane select, forward, increment and wires
        - 572.2

   With the 5% late derate on cells and nets, the logic and wires must come
   to at most 545 ps at SS before derating. The skew between the
   memory's ``rclk`` and ``wclk`` comes out of the same margin.

Readout crossing
   The read address is launched on clk_h and sampled by the memory on the
   next clk_core edge. The read data is launched by the memory on clk_core
   and captured on clk_h one core period later. Let dL be the arrival of
   clk_h at the crossing flops minus the arrival of clk_core at the memory.

   .. list-table::
      :header-rows: 1

      * - Check
        - Slack, ps
        - dL moves it by
      * - data setup
        - 888.9 - 240.0 - 26.7 - setup - wire = 622.2 - setup - wire
        - +dL
      * - data hold, against the memory's next read
        - 196.2 - 8 - hold = 188.2 - hold (218 ps with a 10% early derate)
        - -dL
      * - address setup
        - 888.9 - 26.7 - 50 - clock to output - wire
        - -dL
      * - address hold
        - clock to output + wire - 50 - 8
        - +dL

   A late clk_h helps the data setup and the address hold and costs the data
   hold and the address setup, and an early clk_h does the reverse. The
   crossing skew limit keeps dL within 80 ps either way. At dL = -80 ps the
   address path needs at least 138 ps from clk_h to the memory pin, which
   the hold buffers of the partition's budget provide.

Clock skew and insertion delay
   Skew is at most 100 ps within a domain and at most 80 ps between any two
   of clk_core, clk_h and clk_q at their crossing registers and at the
   memories. Insertion delay is at most 595 ps on clk_core and 714 ps on
   clk_h and clk_q, and these are ceilings, not targets. A divided branch
   carries about 170 ps at SS (estimate) of divider, clock gate and bypass
   mux that clk_core does not. Built to both ceilings, the two clocks would
   differ by 119 ps at the crossings.

   Each divider is therefore fed from the clk_core trunk ahead of the leaf
   tree. If the divider's tap is T ps from the clk_core port and the divided
   leaf tree adds Ld, the divided sinks arrive at T + 170 + Ld, and the
   clk_core crossing sinks, at most 595 ps, must lie within 80 ps of it.
   Hence T + Ld must stay within 595 + 80 - 170 = 505 ps, which is tighter
   than the 544 ps that the divided ceiling allows. The clk_core branches to
   crossing registers and memories are padded after the tree is built
   where needed. The partition's boundary latency, from its ``clk_core`` pin
   to its sinks, is stated in Integration notes, Clock latency, and the
   top's tree to the four partition clock pins is balanced to it. The spread
   of the 170 ps between SS and FF must also stay within the 80 ps, so the
   crossings are checked at both corners.

   At the top the two dividers hang on a clock buffer of their own under the
   ``clk_core`` port, ahead of the leaf tree, so that no register sits on the
   port net. The buffer delays the divided clocks by one buffer, and the
   top's tree script balances the mean arrivals of the clk_core, clk_h and
   clk_q registers and the partitions' boundary registers after it is in
   place, so the crossings keep their margin.

Balance on the routed top
   The tree stage balances on placement estimates, and routing moves the
   gated branches by tens of picoseconds, not evenly. After the detailed
   route a repair round therefore first balances the trees on the routed
   parasitics at SS, in its slow pass, and then repairs slew, capacitance
   and setup at SS and hold in both modes at SS and FF. Its last pass
   routes the changes of all its passes once. A finishing round runs the
   same repair passes on the routed result, with the repair round's clock
   changes now routed, and routes again only where it changed something. A
   closing round on the finished layout then lifts the late clk_core
   leaves, as set out below, and routes that change alone before it repairs
   hold at FF in both modes, so that its hold passes read routed clock
   wires. The finishing round's own clock changes are still unrouted when
   its hold passes run. Every pass
   routes only the nets that differ from its round's routed input and
   keeps every other wire, because a route of every net from new guides
   moves the clock arrivals that the balance set (by 26 to 54 ps in run
   010). Each detailed route of the top takes 8 to 9 minutes on 11 threads
   however few nets changed (run 033), so the balance does not route on
   its own as it did up to run 028.

   The balance first works on the leaves. Its target is the median
   arrival of the top's clk_core leaves, where most crossing registers are.
   It adds buffers at the root of clk_h or clk_q where that clock's mean
   leaf arrival is a buffer's delay or more early, moves a load of a
   balancing buffer of the tree ahead of it where every leaf below that
   load is at least 10 ps late, upsizes a BUFx4 leaf driver whose leaves
   reach 20 ps late, and delays a clock gate whose leaves are all at least
   45 ps early. Each step moves whole branches. The clk_h domain also holds
   the partitions' clk_h registers, which arrive within a few picoseconds
   of their boundary registers (515.1 ps against 509.0 ps in run 028), so
   the clk_h root shift stops where the top's latest clk_h leaf would come
   more than 90 ps after the partitions' boundary arrival. The other 10 ps
   of the domain's 100 ps are left for routing. In run 028 the root shift
   was not so bounded, and the domain spanned 131.0 ps.

   It then shortens the late branches, since the balance leaves their
   tails. A tree buffer whose loads see more than 45 ps of wire gets a copy
   at each side's far loads, fed from its own input, so that the long wire
   carries a single pin. Then, from the latest leaf over 590 ps (clk_core)
   or 600 ps (clk_h and clk_q) at SS, the highest cell on its way to the
   root whose leaves all lie within 25 ps of that bar is fed from its
   driver's input, which takes one buffer stage off every leaf below it.
   The new driver must be a buffer, since a clock gate slows under the
   added load. The gain is estimated as the cell's routed input arrival
   less the new driver's output arrival and 0.5 ps for each micrometre of
   new wire, and no leaf may come below 500 ps. The root chains, the
   dividers' feed and the trunk to the partitions stay as they are. The
   estimate reads low (50 ps for a lift that gave 68 ps), so a clock gate
   whose leaves a lift takes under 560 ps gets BUFx4 delay cells ahead of
   it, one for each 26 ps.

   The lifts move some registers at the ports and not others, and sign-off
   holds each clock's port registers within 5% of the period of their mean
   (44.4 ps on clk_core). A port register whose estimated arrival then lies
   more than 15 ps over its clock's port mean moves to the leaf net of a
   register of the same clock under the same clock gate, within 50 um,
   whose arrival with 0.5 ps for each micrometre of new wire comes nearest
   that mean. The port registers are the registers that an input port
   reaches or that reach an output port, leaving out the clocks, resets,
   ``scan_en`` and ``test_mode``.

   Last, the balance mends leaf nets whose registers see more than 60 ps
   of slew at SS. Sign-off's clock-slew bar of 60 ps applies at TT, but on
   such nets a long leaf wire sets the edge, and TT reads nearly what SS
   reads. A driver whose loads all lie more than 15 um off moves to their
   middle. The loads more than 15 um off are gathered in groups, each
   within 15 um of the load that opened it. A driver with no near load
   moves to the middle of its largest group, and every other group gets a
   BUFx12 of its own at its middle, fed from the driver's input so that the
   group keeps the leaf's depth. The buffer that drives the net ahead of a
   split driver becomes a BUFx16f, since the groups' buffers and wires load
   that net, and a driver near all its loads becomes a BUFx12.
   In the repair round's slow pass, after the slew repair, a data net whose
   far loads still see more than 288 ps (90% of the library's 320 ps) gets
   a BUFx4 at its driver for the loads more than 15 um off.

   The closing round works on the finished layout. The partitions' memory
   read clocks, the earliest clk_core pins of the domain, come at about
   481 ps at SS, so a top clk_core leaf must come by 581 ps to keep the
   domain within 100 ps. A leaf buffer whose latest load comes after 570 ps
   is fed from the net ahead of its driver, where the gain, estimated as for
   the lifts above, is at least 15 ps and every register below keeps 20 ps
   of setup slack over the gain. A driver left without loads is removed
   together with the tree builder's dummy loads on its net, a lifted buffer
   that stands more than 15 um from all its loads moves to their middle, and
   the buffer that now drives it becomes a BUFx16f.

   The slow pass lists the nets within 120 ps of a setup miss at SS, and
   the fast passes, which cannot see SS, leave them alone. The partition's
   model carries the partition's own variation (Partition boundary in the
   top's timing), so the repairs read the boundary paths as flat timing
   does and need no trimming of hold cells after them.

Domain skew
   A domain's skew is taken over its leaf registers: the registers and macro
   clock pins that the domain clocks, after its clock gates. The divider
   registers (``div_q`` in each partition, ``div_q`` and ``q_state`` at the
   top) are the roots of the divided clocks and are clocked ahead of the
   clk_core leaf tree on purpose, so that the divided clocks meet their
   insertion ceiling. The crossing-skew report lists them apart with their
   clock arrival and leaves them out of the clk_core domain's skew, with the
   scan lockup latch that follows each divider on its chain, which is
   clocked with the divider so that the next flop on the leaf tree takes the
   shifted bit. Every data path into and out of them is still timed by STA,
   at both levels and flat.

Port budgets at the top
   A budget is the share of the period left outside the unit, counted from
   the mean clock arrival at the port registers. The inside keeps the rest
   less the setup uncertainty.

   .. list-table::
      :header-rows: 1

      * - Ports
        - Clock
        - Outside
        - Outside, ps
        - Inside after uncertainty, ps
      * - events
        - clk_core
        - input 50%
        - 444.4
        - 417.8
      * - shot
        - clk_core
        - input 40%
        - 355.6
        - 506.7
      * - ``ecmd_valid``, ``ecmd_level``
        - clk_q
        - output 45%
        - 1600.0
        - 1848.9
      * - ``ecmd_phase``
        - clk_core
        - output 45%
        - 400.0
        - 462.2
      * - inbound and outbound streams
        - clk_fab
        - input and output 40%
        - 500.0
        - 712.5
      * - every port in the shift mode
        - test clock, 10 ns
        - input and output 40%
        - 4000
        - 5700

Port budgets of the partition
   Every partition port is registered inside the partition on clk_core, and
   the top times each boundary path in one core period. The partition's SDC
   gives the top 40% of the period (355.6 ps) outside each control,
   configuration, stream, status and scan port: about 60 ps for the top's
   register, up to 100 ps for the clock difference between the levels and
   the rest for the top's wire and buffers across at most 60 um. The
   partition keeps 57% (506.7 ps) after the 3% uncertainty. The events reach
   the partition from the top's pins, whose budget already leaves 50% outside
   the die, so their input delay at the partition is 55% (488.9 ps), the
   extra 5% covering the top's buffer and 4 um of wire. In the shift mode the
   partition uses 40% of the 10 ns test clock, as the top does.

   The event inputs take most of their delay in the routed wire from the
   south edge to the port register, and their hold at FF and setup at SS
   are repaired in different sessions, since a divided clock's latency
   mixes the corners in one, so a delay cell that the fast session puts on
   that wire can leave the slow corner short, at the partition and more so
   at the top, whose own wire and buffers take more than the 5%. After the
   finishing round, a ports pass therefore times every input
   port's path to a register on clk_core at both corners in one session,
   where no divided clock is involved, and resizes the buffers and delay
   cells already on the path until setup keeps 25 ps and hold 5 ps.

Partition boundary in the top's timing
   The top is built and signed off on the partition's Liberty model. Its
   setup and hold arcs are single values, and as written they carry none
   of the 5% on-chip variation that flat timing applies inside the
   partition to the capture tree and to the path from the pin to its
   register. The views writer therefore times each input again with the
   partition's own derates, at the view's corner and over every capture
   clock, and raises the pin's setup and hold arcs to the worst check it
   finds. Each edge is timed and raised on its own, since the rise and fall
   arcs differ and the binding edge can be the one with the smaller arc
   (the rising edge of ``scan_en`` in the shift mode). The slow view also
   takes the check in the shift mode where that is worse, since the model
   serves both modes and the bypass mux clocks the clk_h registers there.
   That session counts the port budgets from the register nearest the
   mean arrival among those that the bypass mux does not clock: with a
   register behind the mux as the reference pin, the timer's search from
   an input did not end once the routed parasitics were read. On the
   partition of run 009 the setup arcs
   rise at SS by 16.8 ps (``cfg_commit``) to 31.9 ps (``ev_valid``), and
   by 630.4 ps on ``scan_en``, whose worst check ends at a clk_h register
   behind 2.5 ns of enable buffering, and the hold arcs rise at FF by
   9.7 ps to 17.4 ps. The model limits every data input to 60 ps of
   slew. The slow view is written with its data inputs at that limit and
   the fast view with ideal inputs, and each setup and hold arc is then
   written as a table over the pin's slew (1, 15, 30 and 60 ps). Each entry
   is the written value moved by the change of the pin's functional check
   at that slew, so the top reads each boundary path at the slew it
   delivers. A single value at the limit read the event inputs 15.3 ps
   pessimistic on run 028, where the top drives them at 13 ps, and failed
   the top's sign-off by 2.2 ps. The partitions' clock pins then take the
   clock's own uncertainty like any register (3% of 888.9 ps for setup,
   8 ps for hold). A setup uncertainty set on the pins would replace the
   clock's for every path that ends there, clk_q's among them, and would
   have to be at least clk_q's 106.7 ps.

   The model's clock-to-output arcs hold the late path alone, so the top's
   SDC derates its early arcs to 0.91, a figure taken from the flat and
   model timing of the partition outputs in run 008. Each arc is a table
   over the driver's whole load, and the port net's own capacitance stands
   as the pin's capacitance. The written table holds the port net's wire
   delay at no external load, while the resistance from the driver to the
   pin also carries the load outside the partition. The views writer
   therefore reads that resistance from the partition's parasitics and
   raises each entry above the pin's own capacitance by the resistance
   times the load beyond it. This matters where an output buffer stands
   far from its pin (``scan_out[2]``, ``scan_out[0]`` and ``scan_out[1]``,
   with 2.2, 1.7 and 0.7 kOhm behind them in run 036), and adds at most
   0.5 ps per fF on every other output. The clock pin's slew in every view
   is the one that the top's trunk delivers (41.2 ps at SS,
   27.2 ps at FF), and each corner is written from constraints of plain
   numbers in a session of its own. ``make check-flat-timing`` compares the
   model with flat timing for every boundary class and fails where the
   model reads more than 3 ps better.

Floorplan
---------

The outline follows the data flow from the event ports at the south edge to
the streams at the north. The partition's outline is set by 56% utilization
of its finished cells and level memories, in whole rows of the 0.27 um row
height over a core of 890 sites (48.06 um), with die margins of 0.54 um east
and west and 1.08 um north and south.

.. list-table::
   :header-rows: 1

   * - Partition (finished cells of run 007)
     - Figure
   * - placed cells, taps and hold buffers
     - 3,572.6 um2
   * - level memories, 3 of 8.36 x 33.6 um
     - 842.7 um2
   * - cells and memories
     - 4,415 um2
   * - core area at 56%
     - 7,884 um2
   * - rows on a 48.06 um core
     - 607.6, rounded down to 607
   * - core, 607 rows
     - 48.06 x 163.89 um, 7,876.6 um2, 56.06%
   * - die
     - 49.14 x 166.05 um, 8,159.7 um2

Rounding up to 608 rows would give 55.96% and a die of 8,173 um2, over the
8,170 um2 goal. The placed partition reads about 1.5 points below its
finished figure, because the tree, the hold buffers and the ECO come later
(49.3% placed against 50.6% finished in run 007), so the finished layout is
judged against 56% and the placed one against the outline and a floor.

.. list-table::
   :header-rows: 1

   * - Die
     - Figure
   * - width: margins of about 2.1 um, four partitions of 49.14 um, three
       channels of 7.98 um
     - 224.64 um
   * - height: 4 um under the partitions, 166.05 um partitions, 52.16 um top
       strip
     - 222.21 um
   * - top strip: 42 um result buffers and 10 um for halo and routing
     - 52.16 um
   * - die area (goal 50,000 um2)
     - 49,917 um2

The partitions stand in a row 4 um above the south edge, 8 um apart, with
each partition's event ports on the die edge beneath it. The strip is set
by the height of the result buffers, not by its cell area.

Inside a partition the event input and shot decode sit at the south edge.
The level memories stand at mid-height with their pins toward the logic
between them: the lower half of the levels on the west edge, mirrored
(levels 0 and 1 at three levels), and the rest on the east edge (level 2),
as two facing pairs at four levels. Each bin update unit sits
at its memory's pins, the correction units fill the column between and above
the pairs, and the merge and output registers sit at the north edge under
the top's peak tracker for that channel. The clock pin is at the middle of
the north edge, next to the divider.

In the top strip the shot interface and power selection sit at the west end
beside their ports, a peak tracker sits above each partition, the clock and
reset unit and the configuration registers sit at the middle below the clock
ports, and the result buffers, formatter and stream logic sit at the north
edge. The clk_core trunk runs from the port at the middle of the north edge
to the four partition clock pins as a balanced tree.

.. list-table::
   :header-rows: 1

   * - Edge
     - Partition pins
     - Top pins
   * - south
     - events (16)
     - events, 16 under each partition
   * - west
     -
     - shot (13), energy command (14)
   * - north
     - every other pin (261 at 4 levels)
     - streams (134), clocks and resets (4), test (20)

The partition's 261 north pins take one pin per 0.18 um of its 48 um edge,
about every fourth track of M5.

Layers and supply
   The partitions route on M1 to M5. Their supply pins are their M5 straps,
   which cross the memories' M4 rails. The top routes on M1 to M7, and its
   M6 and M7 straps cover the die and join the partitions' M5 pins. The chip
   feeds the top at the crossings of its own M8 straps, which the top's
   sign-off models as source points. Their pitch is given in Integration
   notes, Supply, and the strap widths are sized from the sign-off power
   figure.

Power
-----

A level memory's Liberty charges 1.345 pJ on every clock edge, rising and
falling, of each of its two clock pins. Running freely at 1.125 GHz that is
3.03 mW per pin and 6.05 mW per memory, or 24.2 mW per partition. Each
memory's ``rclk`` and ``wclk`` are therefore gated off outside its own
level's windows, the readout and the sweep. At the default window and a shot
period of 2 us (the 1024 ns window and the 976 ns after it), one memory runs
through each of the 8 windows of a 16 us sub-frame and all four run through
its 910 ns readout. That comes to about 4.5 mW per partition (estimate).
The sign-off adds 4 mW per level memory and 2 mW per result buffer on top of
the Liberty power.

The static drop limit of 3% per rail is shared between the levels, because
their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop per rail at 0.63 V
     - Stated macro power
     - Current from it
   * - partition
     - 1%
     - 6.3 mV
     - 4 x 4 mW = 16 mW
     - 25.4 mA
   * - top
     - 2%
     - 12.6 mV
     - 2 x 2 mW and four partitions, 68 mW
     - 107.9 mA
   * - unit
     - 3%
     - 18.9 mV
     - 68 mW
     -

The logic's own power comes from the sign-off power run on the testbench's
sustained workload and adds to these currents.

Top grid
   The top's drop analysis takes each partition as a black box that draws its
   whole power at the middle of its M5 supply pins. At the 16.96 mW of run 007
   and 0.7 V that is 24.2 mA, or 2.7 mA in each of the partition's nine pins
   of a rail. Run 008's pins of 0.12 um (3.9 ohm/um of M5) met the top's M6
   straps 2.3 um from the middle, and the pin, its via array and the path to
   the feed points dropped 25.1 mV (3.58%), against 14 mV (2%) for the top.
   So the grid is sized from that current:

   .. list-table::
      :header-rows: 1

      * - Layer
        - Use
        - Width
        - Pitch per rail
      * - M5, partition
        - supply pins, nine a rail
        - 0.312 um
        - 5.4 um
      * - M6, top
        - straps across the die, a VDD and VSS pair at each partition's
          middle
        - 0.288 um
        - 5.4 um
      * - M7, top
        - straps across the die, fed by the chip
        - 0.544 um
        - 5.4 um

   Every crossing of a partition's M5 pins with the top's M6 straps has a via
   array, and the chip feeds every crossing of the top's M7 straps with its
   own M8 straps at the pitch of Integration notes, Supply. The flow's
   estimate (``make ir-estimate-histogram_unit``, which loads the black boxes
   as the sign-off analysis does) read 3.58% on run 008's layout, and 1.21%
   on the same floorplan with 0.288 um pins and these top straps. The partition keeps its own 1%,
   which the wider pins only lower.

SLVT cells are at most 32% of the instances at each level, which is about
7,040 per partition and 5,120 at the top at the estimated counts.

Test and clock gating
---------------------

Every flop is on a scan chain except the first stage of each synchronizer.
A partition has 8 chains. The top has 9. Chains 0 to 7 run through the top's
clk_core, clk_h and clk_q flops and through the same-numbered chain of each
partition in series, and chain 8 holds the clk_fab flops. Scan flops and
chains are inserted after synthesis, and the RTL ties ``scan_out`` low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops (estimate)
   * - partition, each of 8
     - 510 (about 4,100 flops, most in the correction pipelines)
   * - top, chains 0 to 7
     - 350 of the top's own and 4 x 510 in the partitions, 2,390
   * - top, chain 8
     - 1,000
   * - longest chain at 100 MHz
     - 23.9 us per load

The flop counts are estimates from the pipeline widths. The scan insertion
replaces them, and its run record gives the chain lengths.

Clock gates are ASAP7 ICG cells behind ``clock_gate``, with the test enable
on ``scan_en``. A gate's enable includes its domain's reset. The correction
units, the merge and the bin update units of idle levels are gated off
outside their work, so most of a partition's clock power is spent during the
readout.

Sign-off
--------

Both levels are signed off by the ``signoff`` command in the modes ``func``
and ``shift``, with the partition tested where it stands in the top's
testbench. The sustained workload prints ``FIGURE max_loop_clk_h`` and
``FIGURE event_rate_pct`` (events counted as a share of events offered at one
per channel per clk_core cycle). The project's own scripts cover flat timing
across the levels in both modes, skew per domain and at the crossing
registers, insertion delay, utilization, the Vt mix, a scan shift simulation
through every chain and a four-state reset simulation.

The RTL is frozen at commit c41a36a, whose last change drives ``div_phase``
from a copy of the divider on the leaf tree. From then on an RTL change needs
a reason from a report, a review or a failing test, and the run records name
it. Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 2299a60
     - ``rst_div`` captured by a register on the partition's leaf tree, which
       resets the divider and its copy; the top's divider reset through a
       register of the same length, and the divider request taken one cycle
       earlier, so that the dividers still start at edge 12
     - partition sign-off port skew of run 005: 379 ps at SS against 44 ps,
       the divider, clocked ahead of the leaf tree, capturing ``rst_div``
   * - d53b2ed
     - the peak tracker registers its input on clk_h ahead of the neighbour
       compare, which adds one clk_h cycle to the power-selection loop
     - top setup of run 008 at SS: -41.7 ps before the ECO and -4.9 ps after
       it, from the boundary register ``stream_rate`` to the sorted list
       ``kept``. The boundary registers load where clk_h falls, so the path
       has exactly one core period, and a multicycle would be false there.

.. |rst_core_min| replace:: low across one rising edge of clk_core
.. |rst_fab_min| replace:: low across one rising edge of clk_fab
.. |rst_div_pulse| replace:: 5 clk_core cycles
