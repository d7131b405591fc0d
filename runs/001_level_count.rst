Run 001: cell count at the first synthesis and the number of levels
=====================================================================

The specification sets ``NUM_LEVELS`` from 3 to 5 after the first synthesis,
to come nearest 22,000 placed instances per partition and 104,000 in all.
The partition was synthesized at four levels by the flow, and its RTL was
also mapped to ASAP7 RVT cells without timing repair at three, four and five
levels to see the step.

Flow synthesis at four levels (``make synth-channel_histogram``, commit
d00f355, ``CORNER = WC``, LVT, RVT and SLVT allowed)::

   35,630 cells, 5,390 um2 with macros (standard cells 4,290 um2)
   logic 27,278  inverters 3,228  buffers 2,114  flops 2,973  clock gates 31  macros 4

Plain mapping at each level count (Yosys ``synth -flatten``, ``dfflibmap``
and ``abc`` on the RVT SS Liberty, no timing-driven buffering, same RTL)::

   NUM_LEVELS = 3   21,779 cells
   NUM_LEVELS = 4   27,780 cells
   NUM_LEVELS = 5   33,830 cells

Per unit at four levels (mapped, hierarchy kept, from the unit owners'
synthesis runs of the same RTL):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan's estimate
   * - ``pileup_correction`` (each)
     - 4,007
     - 3,300
   * - ``level_merge``
     - 5,220
     - 2,000 with the stream output
   * - ``bin_update`` (each)
     - 244
     - 500 with its memory
   * - ``event_input``
     - 620
     - 800
   * - ``readout_control``
     - 492
     - 900
   * - ``channel_status``
     - 912
     - 600
   * - ``channel_config``, ``stream_output``, ``channel_clock``
     - 264
     -

The correction and the merge are larger than planned because their widths
follow from the accuracy that the model shows (Correction arithmetic), not
from the cell budget. Each level adds about 6,000 cells once the flow has
sized the paths, so four levels give about 38,000 placed instances with the
tree and repair buffers, and three about 30,000.

Decision
   ``NUM_LEVELS`` is 3 (commit c88bbf3). It is the nearest to 22,000 per
   partition that the allowed range gives. The flow's synthesis at three
   levels gave 27,337 cells (logic 20,769, inverters 2,604, buffers 1,531,
   flops 2,401, clock gates 27, macros 3), 4,140 um2 with macros.

What is open
   The partition stays about a third over the specification's estimate of
   22,000, and the total will be over 104,000 by the same share. Neither is
   a target, and no function was cut to meet them.
