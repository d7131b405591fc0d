Correction arithmetic
=====================

Each level of a channel has its own pile-up correction unit. For every bin
of a readout it decides the level's state, computes the rate
r = -ln(1 - h/D) in fixed point and passes on the weight D - h. The level
merge then forms the weighted mean of the normal levels' rates. This chapter
gives the arithmetic bit for bit. The reference model
(``model/correction.py``) computes exactly these bits, and the unit test
compares the RTL with it.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - count h
     - unsigned, 16 bits
     - 0 to 65535, 65535 is a saturated count
   * - shots N, pixels P
     - unsigned, 16 and 4 bits
     - N x P from 0 to 524280 (19 bits)
   * - open trials D
     - signed, 21 bits
     - -589815 to 524280
   * - weight D - h
     - unsigned, 19 bits (``WEIGHT_BITS``)
     - 1 to 524280 when normal, else 0
   * - rate
     - unsigned Q4.12, 16 bits
     - 0 to 0xD2B7 when normal, 0xFFFF when saturated
   * - reciprocal, logarithm
     - unsigned Q0.16
     - table outputs

State of a bin
--------------

D = N x P - S, where S is the sum of the counts of the ``DEAD_BINS`` bins
below bin i and bins below 0 count 0. The unit keeps D as a running value,
D(0) = N x P and D(i) = D(i-1) - h(i-1) + h(i-1-DEAD_BINS), with the count
history cleared behind bin 0. This is exact because N, P and ``DEAD_BINS``
are held through the readout and the 512 bins arrive in order without gaps.

The state is decided in this order, the first match winning:

.. list-table::
   :header-rows: 1

   * - Order
     - State
     - Condition
     - Rate
     - Weight
   * - 1
     - unused
     - N x P = 0
     - 0
     - 0
   * - 2
     - saturated
     - a count among bins i - DEAD_BINS to i is 65535
     - 0xFFFF
     - 0
   * - 3
     - blind
     - 8 x D < N x P (so also D < 0)
     - 0
     - 0
   * - 4
     - saturated
     - D <= h
     - 0xFFFF
     - 0
   * - 5
     - normal
     - otherwise
     - as below
     - D - h

Rate of a normal bin
--------------------

A normal bin has D > h >= 0 and D <= 524280. The rate is computed as
r = e ln 2 - ln m, where (D - h)/D = m x 2^-e with m in [1, 2).

1. Normalisation. D = 1.f x 2^eD. The reciprocal key is the 14 bits of f
   below the leading one, truncated and zero-padded. D - h = 1.g x 2^eW,
   with g truncated to 14 bits (``QUOTIENT_FRACTION``).
2. Reciprocal. The key's top 5 bits index the reciprocal table and its low
   9 bits are the step t. inv = (base x 2^9 - delta x t) >> 9, a Q0.16
   approximation of 1/1.f.
3. Quotient. p = (2^14 + g) x inv, 31 bits with 30 fraction bits, so p is
   in (0.5, 2). If p >= 1 the log key is p[29:16] and e = eD - eW. Otherwise
   the log key is p[28:15] and e = eD - eW + 1.
4. Logarithm. The log key's top 5 bits index the log table and its low 9
   bits are the step t. ln m = (base x 2^9 + delta x t) >> 9, in Q0.16.
5. Rate. If h = 0 or e = 0 the rate is 0. Otherwise
   r = (e x 45426 - ln m + 8) >> 4, where 45426 is ln 2 in Q0.16, which
   rounds to Q4.12 to nearest.

Because e is at most 19, the largest rate is 19 ln 2 = 13.17 (0xD2B7), so a
computed rate never reaches the ceiling code and no clamp is built. The
interpolated logarithm stays below ln 2 (its largest value is 45424), so
e x ln 2 - ln m is positive for e >= 1.

Tables
------

Both tables have 32 entries over x in [1, 2) with node spacing 1/32. Entry
k holds the node value at x = 1 + k/32 (16 bits) and the difference to node
k + 1 (11 bits). Linear interpolation between nodes lies on one side of a
convex or concave function, so every node value is moved by half of the
chord's sag at that node, f''(x)/16 x (1/32)^2, which centres the
interpolation error on zero and halves its peak. The reciprocal nodes are
rounded from 1/x - 1/(8 x^3 1024) and the log nodes from
ln x + 1/(16 x^2 1024), both scaled by 2^16.

The generator ``model/make_tables.py`` writes ``rtl/reciprocal_table.sv``
and ``rtl/log_table.sv`` from the model's table definition. Each is a
combinational lookup from the 5-bit index to the node value and the
difference. The merge uses a second instance of the reciprocal table.

Merge
-----

A level is normal, saturated or neither from its state. If no level is
normal, the merged rate is 0xFFFF with the saturation flag set when any level
is saturated, and 0 with the flag clear otherwise. ``out_level_sat`` has bit
l set when level l is saturated, whatever the other levels are.

When at least one level is normal, each product w x r is formed from the
leading 10 bits (``MERGE_MANTISSA_BITS``) of the weight and of the rate, and
the sum is divided by the exact weight sum.

1. For a non-zero weight, w = mw x 2^(eW - 9) with mw the leading 10 bits
   (truncated, zero-padded below a short weight). The rate gives mr and eR
   in the same way. A zero weight or rate gives a zero mantissa.
2. The weight sum W (21 bits) is normalised to 1.f x 2^eS, and the
   reciprocal table gives inv from its 14-bit key as for the rate. The top 12
   bits of inv are kept (``MERGE_RECIP_BITS``).
3. Each product mw x mr (20 bits) is shifted right by eS + 16 - eW - eR,
   which aligns it to 2^-2 LSB of the result (``MERGE_GUARD_BITS``). No shift
   is to the left, because no weight exceeds W. The aligned products are
   summed to the numerator n (19 bits).
4. The merged rate is (n x inv + 2^13) >> 14.

Each truncated mantissa lowers a product by at most 2^-9 of its value, and
the alignment loses less than 2^-2 LSB per level. The merged rate is
therefore never above the exact weighted mean by more than the
reciprocal's error and the final rounding, and never below it by more than
about 0.4% plus 1 LSB, whatever the spread of the weights. Because every
normal rate is at most 0xD2B7, so is the merged rate.

Pipeline
--------

A latency of L means that inputs sampled on clock edge t give outputs that
a register samples on edge t + L. Every output is registered. Both units
reset only their valid and last flags, since the data stages carry no
state that outlives a bin except the count history, which bin 0 clears.

.. list-table::
   :header-rows: 1

   * - Unit
     - Stage
     - Work
   * - pileup_correction
     - 1
     - input register, N x P
   * -
     - 2
     - running D, D - h, blind test, saturated counts in the window
   * -
     - 3
     - state, normalisation of D and D - h
   * -
     - 4
     - reciprocal of D
   * -
     - 5
     - quotient and its normalisation
   * -
     - 6
     - logarithm
   * -
     - 7
     - rate and weight by state, output register
   * - level_merge
     - 1
     - mantissa products, weight sum and its normalisation
   * -
     - 2
     - alignment and sum of the products, reciprocal of the weight sum
   * -
     - 3
     - quotient and rounding, output register

``CORRECTION_LATENCY`` is 7 and ``MERGE_LATENCY`` is 3.

Accuracy
--------

``python3 model/correction.py`` runs the accuracy sweep below with seed 1
and compares the fixed-point result with the float formula. An error is
counted as outside when it exceeds both 2 LSB and 1% of the exact rate. The
relative error is taken over cases whose exact rate exceeds 200 LSB, where
1% is more than 2 LSB.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Cases
     - Largest error
     - RMS error
     - Largest relative error
     - Outside
   * - rate, every D up to 2048 with every h < D
     - 2,098,176
     - +1.49 LSB
     - 0.38 LSB
     - 0.52%
     - 0
   * - rate, D log-uniform from 1 to 524280, h uniform below D
     - 1,000,000
     - +1.46 LSB
     - 0.42 LSB
     - 0.53%
     - 0
   * - merge against the float weighted mean of the fixed rates
     - 99,612
     - -75 LSB
     - 6.5 LSB
     - 0.72%
     - 0
   * - merge against the float weighted mean of the float rates
     - 99,612
     - -75 LSB
     - 6.4 LSB
     - 0.88%
     - 0

The merge sweep draws four levels per case, each blind with probability
1/4 or else with D log-uniform up to 524280 and a rate spread over a factor
of 20 around a common value between 1e-4 and 8.

The sizes were chosen by rerunning random sweeps of this kind with the
constants changed. With 32 entries in each table the worst rate error is
1.4 to 1.5 LSB, set by the tables' interpolation. A 16-entry reciprocal
table gives 2.7 LSB and misses the 2 LSB aim, and 64 entries in both give
0.7 LSB for twice the table logic, which the aim does not need. Steps of
9 bits with a 14-bit quotient fraction reach the table limit, while 8-bit
steps give 1.7 LSB with a 13-bit fraction and 2.1 LSB with a 12-bit one.

In the merge, 10-bit mantissas bound the truncation of weight and rate
together to 0.4%, and 9-bit ones to 0.8%, which leaves too little of the 1%
aim for the rest. Two guard bits and a 12-bit reciprocal add at most 1 LSB
and 0.05%. A merge that scales all weights by one shared exponent needs no
rate mantissas, but it drops the low bits of a weight far below the
largest, and weights of 500000 and 2000 with rates 0 and 40000 LSB then
give 153 against 159.4 with 12 kept bits. The mantissa products give 159
for this case, which the model test keeps.
