R08 Polar fences on the 3:2 outline
===================================

1 Setup
=======

R08 was the first placement of the 3:2 outline (core 220.050 x 145.260 um, die
224.370 x 149.580 um), with the delay SRAM pair centred on the VDD bump at
(175, 75), the SRAM macro grids and the wider M8 and M9 straps. Each pair of
polar lanes was fenced into a half column of 48.44 um beside its table pair
during global placement, and the fences were removed afterwards. It ran from
the frozen RTL with ``THREADS=8`` in a build folder of its own, through the
clock tree stage. It was not routed.

A first attempt built the fences before the scan flop swap, which recreates
every flop, so the fences held no register and the polar registers were kept
out of the whole polar block. That placement was discarded, and the
floorplan stage now fails on a fence without registers.

2 Placement
===========

The fences held 8,966 to 9,080 cells each, 1,076 or 1,077 of them registers.
Global placement took 968 s and left every fenced cell inside its fence.

.. list-table:: Polar lanes after global placement (``polar_spread.rpt``)
   :header-rows: 1

   * - Fence
     - Cells
     - Centre (um)
     - Spread, 5th to 95th percentile (um)
   * - polar_pair_0 (lanes 0, 1)
     - 8,373
     - (100.2, 42.0)
     - 42.9 x 61.2
   * - polar_pair_2 (lanes 2, 3)
     - 8,414
     - (145.3, 41.4)
     - 41.2 x 63.0
   * - polar_pair_4 (lanes 4, 5)
     - 8,466
     - (99.6, 108.7)
     - 43.4 x 63.5
   * - polar_pair_6 (lanes 6, 7)
     - 8,428
     - (145.1, 107.7)
     - 42.4 x 62.9

The placer's routability estimate had 5.02% of its tiles overflowed (weighted
congestion 1.10), against 2.86% (1.02) for R07.

3 Legalization in the columns
=============================

Every detailed placement cost the polar CORDIC paths about 100 ps::

  repair: worst setup slack 3.7 ps, total 0.0 ps
  original HPWL          388942.3 u
  legalized HPWL         440565.3 u
  delta HPWL                   13 %
  place: worst setup slack -108.8 ps, total -2799.9 ps

Legalization moved cells 0.2 um on average outside the polar block, as in
R07, and 2 to 3 um on average (up to 16.6 um) in the bands beside the table
SRAMs, where the lanes' registers crowd towards the pins. After the clock
tree, the 1,314 hold buffers, most of them at the SRAM inputs, had to be
legalized in the same bands. A second setup repair after the hold repair
reached -5.3 ps and lost it again in the legalization that followed.

.. list-table:: Worst setup slack by step
   :header-rows: 1

   * - Step
     - R07 (no fences)
     - R08 (fences)
   * - placement repair
     - +27.0 ps
     - +3.7 ps
   * - detailed placement
     - +26.5 ps
     - -108.8 ps
   * - tree, setup and hold repair, legalization
     - -1.9 ps
     - -303.7 ps
   * - second setup repair and legalization
     - not run
     - -107.3 ps

The worst path runs between two CORDIC iterations of one lane (for example
``g_iteration[11].y_shifted[1]`` to ``g_iteration[12].x_shifted[11]`` of
lane 3), 21 cells deep, entirely inside its fence.

.. list-table:: Table nets at placement, HPWL in um
   :header-rows: 1

   * - Nets
     - R07 median
     - R07 90th percentile
     - R08 median
     - R08 90th percentile
   * - 64 address nets
     - 21.6
     - 71.3
     - 21.7
     - 37.9
   * - 256 read-data nets
     - 6.5
     - 28.1
     - 15.5
     - 27.2

The fences kept each lane beside its table and cut the long address nets by
half, but the read registers moved further from their pins, and the columns
left no room to legalize the tree's hold buffers. The gating check of the
data path clock gate read +43.3 ps with the two enable registers on the
gate's net and +8.6 ps once they hung on their own buffer beside the gate,
both before repair.

4 Without fences
================

The same floorplan and grid were then placed without fences, in a build of
its own, through global routing (commit 5ea4ae1 with ``POLAR_FENCES`` at 0
and the global route repair at a margin of 0). It was not routed; run R09
repeats it from a clean checkout.

.. list-table:: Without fences, stage by stage
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Note
   * - detailed placement
     - +8.9 ps
     - not timed
     - legalization 0.2 um on average, HPWL +5%
   * - clock tree and repair
     - +10.2 ps
     - not read
     - 1,895 hold buffers, gating check +194.2 ps on the gate's net and
       +63.0 ps on the new buffer, before repair
   * - global route and repair
     - +0.1 ps
     - +8.0 ps
     - no overflow, M2 39.2% and M3 30.7% of capacity, utilization 54.2%

5 Decision
==========

The fences were not routed. The next run keeps the outline, the macro and
grid arrangement and the clock changes, and places the polar logic without
fences. Guidance that leaves room beside the tables (wider columns, fences
for the address and CORDIC registers only, or a lower density in the table
bands) is left for a later attempt.
