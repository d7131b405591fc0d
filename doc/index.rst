Histogram and adaptive-power unit
=================================

The documents of the unit, in reading order:

Specification
   What the unit does, its structure, clocks, resets, budgets, floorplan,
   power and test.

Interface
   The ports, registers and packets, and the partition boundary.

Correction arithmetic
   The fixed-point detail of the pile-up correction and the merge.

Integration notes
   What the chip's top-level owner receives, and the clocks, resets, supply
   and pins that the unit expects, with the generated pin map
   (``pin_map``).

Design review
   The faults found in the plan, their fixes and the tests that cover them.

Reports
   The crossing-skew report and the loop-latency report, generated from the
   last layouts and bench runs that they name (``reports/crossing_skew`` and
   ``reports/loop_latency``).
