=====================
R02 Tap count decision
=====================

1 Run
=====

The FIR, tap bank and input register were synthesized alone at 15 and 23 taps with the flow's
synthesis settings (no full-adder map, ABC speed script at 913 ps) on the ASAP7 SS Liberty. The
other units were synthesized alone in the same way. Figures are mapped cells before placement, so
they leave out the clock tree, hold buffers, taps and repair.

2 Figures
=========

.. list-table:: Mapped cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - FIR, tap bank and input, 23 taps
     - 43,375
     - 4,261
   * - FIR, tap bank and input, 15 taps
     - 30,847
     - 3,117
   * - Polar, eight lanes
     - about 29,300
     - 4,312
   * - Farrow
     - 14,236
     - 1,753
   * - Unwrap
     - about 3,800
     - about 500
   * - Delay line (macros excluded)
     - 2,595
     - 583
   * - Control ring, crossing, registers and BIST
     - 1,502
     - 253

3 Decision
==========

The FIR and tap bank cost about 1,570 cells a tap, against the plan's 1,000, and the other units
come to about 51,000 cells against the plan's 24,000. Even at 15 taps the lane maps to about
82,000 cells before the flow adds its own, well above the planned 48,000 placed instances. The
tap count is therefore set to 15, the value nearest 48,000, and the planned size is corrected to
the measured one. No function is cut. The placed count that follows is recorded with the first
placement.
