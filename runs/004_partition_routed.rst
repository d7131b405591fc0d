Run 004: partition through clock tree, routing and GDS
=======================================================

``make views-final-channel_histogram`` on 4 threads, from the flow of commit
561431f on a netlist synthesized from the RTL as it stood before commit
19093dc (the later change to ``channel_status`` is not in this layout), then
``signoff run signoff/channel_histogram.toml`` on the result.

.. image:: images/004_channel_histogram_routed.png

The core was grown to 48.06 x 183.60 um (die 49.14 x 185.76 um), because
placement read 57.0% before the tree and hold buffers against the
specification's 56% ceiling. The routed block reads 52.7%.

The first tree showed 301 setup endpoints, the worst -663 ps at the enable of
a level memory's write clock gate::

   u_readout.read_bin[1] (clk_h, arrives 991 ps) -> g_level[2].u_memory.u_write_gate.u_icg/ENA (clocked at 111 ps)

The gate sat on the tree builder's macro tree near the root, the divider
flop on a leaf behind nine delay buffers, and the divider drove the bypass
mux through a slow inverter on nets held fixed since placement. The divider
is now clocked from the clk_core pin with its own clock inverter to the mux,
five trunk buffers ahead of the rest of clk_core line the two trees up, and
the memory gates are taken off the tree before it is built, hung on the
nearest register leaf afterwards and sized up to ICGx5. The gate enable then
meets with +130 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup clk_core
     - Setup clk_h
     - Hold
     - Overflow or DRC
   * - placed, ideal clocks, SS
     - -44.6 ps, TNS -771 ps
     - -13.2 ps
     - FF -6.0 ps
     -
   * - tree and repair, SS
     - -0.6 ps
     - met
     - SS +28.5, FF +15.0 ps
     -
   * - global route
     - -9.2 ps, one endpoint
     -
     -
     - overflow 0
   * - routed and extracted, ECO passes at SS then FF
     - +17.4 ps
     - +80.8 ps
     - SS +11.2, FF +2.0 ps
     - 0 router violations

Instances after the tree and repair: logic 21,235, scan flops 2,406, lockup
latches 16, clock gates 27, tree buffers and inverters 311, hold buffers
1,353, repair and port buffers 1,098, taps 1,704, memories 3; about 30,860
without fill. Clock arrivals at SS: clk_core registers 350 to 382 ps, the
memories' clock pins 430 to 452 ps, clk_h registers 406 to 453 ps. The worst
partition-level crossing reads 88 ps at SS on the reset retiming pair
(``rst_core_retimed`` to ``rst_h``), the data crossings at most 77 ps.

Sign-off, as far as the run had come when this record was written::

   PASS  placement, grid, size, design, equiv, crossings, lvs, macros,
         parasitics, electrical, corners, routing, exceptions, constrained, sdc
   FAIL  structure    16 scan lockup latches not listed under [[allow]]
   FAIL  slack        hold/shift/FF: -0.00101 ns, ev_pix[1] to u_event_input.event_pixel[1]
   FAIL  clocks       port_skew/func/SS/clk_core: 0.33622 ns (at most 0.044444),
                      u_clock.div_phase at 0.006664, mean 0.3429

What followed
   The lockup latches are now listed with their reason. The shift-mode hold
   miss needs a hold pass in the shift mode on the routed database. The
   ``div_phase`` port is driven by the divider flop, which sits on the trunk
   ahead of the tree, so the port needs a register of its own on the leaf
   tree; that is an RTL change to ``channel_clock``. Drc, power, ir,
   gatesim and rtl had no verdict yet; rtl is expected to fail until the
   partition is rebuilt from the current RTL.
