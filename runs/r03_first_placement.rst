=====================================
R03 First placement of the whole lane
=====================================

1 Run
=====

The lane at 15 taps went through synthesis, floorplan, power grid and placement
(``make place`` in a build folder of its own, 8 threads) at the first
integrated commit with 15 taps. The functional SDC held ``scan_en`` at 0 by
case analysis in every stage.

.. list-table:: Figures
   :header-rows: 1

   * - Item
     - Value
   * - synthesized cells
     - 89,724 (15,439 um2)
   * - placed cells (no taps)
     - 91,713
   * - core and die
     - 228.0 x 152.3 um core, 232.3 x 156.6 um die
   * - utilization, core less keep-out, after placement
     - 48.0%
   * - SLVT share
     - 7.4%
   * - worst setup slack, slow corner, ideal clocks
     - -964.1 ps (total -3,746 ps)
   * - run time
     - synthesis 188 s, floorplan 17 s, grid 81 s, placement 1,564 s

2 Diagnosis
===========

Only six endpoints failed. The worst were the write and read enables of the two
delay SRAMs.

::

    1     4.0 15752.4   17.9  160.7 v _167902_/Y (AOI21x1_ASAP7_75t_SL)
    2    22.5   694.2 1628.0 1788.6 v place2955/Y (BUFx6f_ASAP7_75t_SL)
                526.7   38.5 1827.1 v u_delay_line.u_ram_low.u_macro/wen_in

The gate ahead of the buffer has a load of 4 fF but an output slew of 15.8 ns.
Its other input is ``scan_en``, which drives 10,697 pins (the SE pin of every
scan flop, the clock gates and the SRAM enables) and was never buffered.
Because the SDC held ``scan_en`` constant, ``repair_design`` left the net alone
(0 nets repaired), while the timer still carried its 78 ns slew through the
enable gates. The same net showed as 13,000 max-slew violations on SE pins.

The picture below colours the registers by unit (cells that synthesis renamed
are grey). The FIR (blue) sits west of the table SRAMs, the delay and Farrow
logic (magenta) in the south-east and the unwrap (orange) on the east edge.
The polar logic (green) spreads round the FIR into the north-west and south-west
corners, far from its SRAMs.

.. image:: r03_place.png

3 Fix
=====

The flow now reads ``scan_en`` as a free static input (``SCAN_EN_FREE``), so
``repair_design`` buffers its net, and shift paths can get hold repair. The
sign-off modes still hold it by case analysis. A first attempt timed
``scan_en`` at the functional period. Its buffered chain then reached 2.2 ns
and set -1,381 ps at global placement (R04), so its setup check at the
functional period was removed, because the signal is static and the shift
mode times it at 10 ns.

4 Open
======

The polar logic needs region guidance to stay between its SRAMs, which is not
built yet. The placed count is above the planned 48,000 (R02).
