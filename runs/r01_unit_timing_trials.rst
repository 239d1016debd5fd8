==========================================
R01 Unit timing trials and the re-planning
==========================================

1 Run
=====

Each unit was synthesized alone with Yosys and ABC at a 913 ps target, mapped to the ASAP7 SS
Liberty of one threshold flavour, and timed in OpenSTA at 941 ps with 28 ps setup uncertainty and a
5% late derate. Clocks were ideal, nothing was placed, and no buffering or sizing was done, so the
figures are estimates. The trial scripts were kept outside the repository and are not part of the
flow. Figures are worst setup slack per register stage.

2 Findings
==========

The plan's pipeline held 17 cycles. Four units missed the period by far more than placement could
recover.

.. list-table:: Worst arrival or slack before the change (RVT unless stated)
   :header-rows: 1

   * - Unit and stage
     - Before
     - Cause
   * - FIR edge 3 (add, shift, saturate)
     - 1,225 to 1,711 ps arrival
     - 19-bit add, 8-way shift and overflow test in series
   * - Polar fold and address (edge 4)
     - 1,586 ps arrival
     - absolute value, compare, swap and address add in series
   * - Polar CORDIC stage (three iterations)
     - 2,121 to 2,193 ps arrival
     - one decided iteration takes 550 to 700 ps at SS, not the 150 to 200 ps planned
   * - Unwrap edge 12 (prefix sums, extremes, thresholds)
     - about 1,800 ps arrival
     - three adder levels followed by three compare levels
   * - Farrow Horner steps (edges 12 to 14)
     - 1,080 to 1,260 ps arrival
     - multiplier tree and carry-propagate add in one stage

3 Fix
=====

Six of the eight spare latency cycles were used, so the DAC registers load at edge 23 of the 25
allowed. The FIR gained a fourth edge (add at edge 3, shift and saturate at edge 4). The polar lane
takes one edge for the magnitudes and one for the compare, swap and address, and performs one
CORDIC iteration per edge, with the table directions decoded from the cell. The unwrap unit keeps
its six edges but moves the extremes and thresholds to their own edge ahead of the accumulator loop,
with one balance register fewer. The Farrow registers each carry-save tree ahead of its own
carry-propagate add over nine edges.

.. list-table:: Worst slack after the change
   :header-rows: 1

   * - Unit
     - LVT
     - RVT
   * - FIR and tap bank, 15 taps
     - +405 ps (edge 1)
     - +227 ps (edge 1)
   * - Polar lane
     - +207 ps (edge 8)
     - -53 ps (edge 8)
   * - Unwrap
     - +86 ps (prefix sums)
     - -209 ps (prefix sums)
   * - Accumulator loop
     - +309 ps
     - +91 ps
   * - Farrow
     - +307 ps
     - +113 ps

The flow maps LVT first, so the RVT misses are not expected to bind. The accumulator loop stays one
cycle. The polar RVT misses start at subtract flops with a fanout of 16 to 33 that the flow buffers.

4 Not checked
=============

Hold, wires, clock skew and the SLVT share were not part of these trials.
