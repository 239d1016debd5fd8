R09 Whole sign-off from a clean checkout
========================================

1 Setup
=======

R09 is ``make signoff THREADS=8`` in a fresh clone of commit 4143470 with an
empty ``build/`` and an empty HOME: synthesis from the frozen RTL, the 3:2
outline with the SRAM macro grids and the delay pair on the VDD bump at
(175, 75), placement without polar fences, the clock tree with the enable
registers on their own buffer, global routing with a 20 ps setup margin,
detailed routing, extraction, the timing ECO, the final stage and the GDS,
then ``scripts/signoff.sh``. While detailed routing ran, the clone was
fast-forwarded to 5c59c7e. The commits in between change no flow input
(only ``flow/place_ci.tcl``, the CI's placement); they bring the SRAM
models that Icarus can run, the feed points of the new M9 straps and the
emptied pending list, which the sign-off step reads.

2 Flow
======

The stages' figures are listed below, from their reports.

.. list-table:: Stage by stage
   :header-rows: 1

   * - Stage
     - Cells (no fill)
     - Utilization
     - Setup WNS
     - Hold WNS
     - Run time
   * - synthesis
     - 89,256
     - not judged
     - not timed
     - not timed
     - 227 s
   * - floorplan (scan flops, taps) and grid
     - 94,919
     - 52.8%
     - not timed
     - not timed
     - 106 s
   * - global placement
     - 91,437
     - 52.2%
     - +11.0 ps
     - not timed
     - 1,115 s
   * - placement repair and legalization
     - 91,626
     - 52.2%
     - +8.9 ps
     - not timed
     - 227 s
   * - clock tree and repair
     - 96,102
     - 54.2%
     - +10.2 ps
     - +5.3 ps
     - 447 s
   * - global route and repair
     - 96,171
     - 54.2%
     - +20.4 ps
     - +8.0 ps
     - 404 s
   * - detailed route, extracted
     - 96,171
     - 54.2%
     - -14.8 ps
     - -7.0 ps
     - 3,568 s and 69 s
   * - timing ECO
     - stopped
     - not written
     - not written
     - not written
     - about 35 min
   * - final, from the routed database
     - 96,171
     - 54.2%
     - -14.8 ps
     - -7.0 ps
     - about 2 min

Global routing had no overflow (M2 39.2%, M3 30.7% of capacity). Detailed
routing reached zero violations in its fourth iteration.

Extraction read 35 ps worse than global routing, against 38 ps in R07, and
the worst path starts again at the configuration register
``u_config.fir_shift[0]`` (to ``u_fir.g_lane[5].g_part[0].output_reg[7]``).
The 20 ps margin at global routing kept the extracted miss to -14.8 ps. The
ECO found 3 slew misses (5 buffers), 78 hold endpoints under its 4 ps margin
(77 delay cells) and 8 setup endpoints, touched 302 nets and removed 220
wires for routing, against 173 port buffers and 432 hold buffers in R07.

The ECO's detailed route stopped in its third iteration on a pin that it
found no access point for, beside cells that legalization had moved, and
``make signoff`` ended there::

  [ERROR DRT-1231] Pin u_delay_line.write_data\[66\]$_SDFF_PP0_/D does not have access point
  Error: eco.tcl, 88 DRT-1231

The routed database was then taken as the ECO's result (``5_route.odb``
copied to ``5_eco.odb``), and ``make gds`` and ``scripts/signoff.sh`` were
run by hand in the same clone, so the final lane carries the extracted
misses above. The ECO now reroutes the nets of such a pin's instance and
runs its route again (commit a75950c); that has not been run yet.

3 Sign-off
==========

``signoff run -j 8 --record`` on the final lane gave SIGNOFF OPEN with 25
checks passed and two open, both listed in ``signoff/pending`` before the
sign-off step ran::

  OPEN  electrical   8 of 13 items passed, 209 s
  OPEN  slack        33 of 36 items passed, 215 s
  PASS  clocks       16 of 16 items passed, 432 s
  PASS  ir           2 of 2 items passed, 843 s
  SIGNOFF OPEN dpc_lane (not signed off): 25 passed; open: slack, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The misses and the main figures are listed below.

.. list-table:: Sign-off of R09 against R07
   :header-rows: 1

   * - Figure
     - R07
     - R09
   * - setup at SS
     - -88.2 ps, 36 endpoints
     - -14.8 ps, 8 endpoints (``fir_shift[0]`` to the FIR output registers)
   * - hold at FF
     - +2.9 ps
     - -7.0 ps, 15 endpoints (delay SRAM write data)
   * - slew
     - passed
     - 346.6 ps at SS (limit 320) at 6 pins, 322.6 ps at FF at 4
   * - ports without a buffer
     - 0
     - 6 scan ports, because ports are now buffered at placement, ahead of
       the scan stitch that connects them
   * - clock slew at TT
     - 112 ps (limit 60)
     - 47.1 ps, passed
   * - static IR, VDD and VSS
     - 5.72% and 3.99%
     - 1.97% at an output buffer on the east edge (222.0, 44.6) and
       2.06% beside the delay pair (190.1, 90.2), passed (limit 2.4%)
   * - power at TT, workload
     - 137.1 mW (SRAM power counted twice)
     - 105.6 mW
   * - die area
     - 33,649 um2 (1.482:1)
     - 33,561 um2 (3:2)
   * - wire length
     - 469,329 um
     - 466,650 um
   * - coverage, lines and branches
     - 99.5% and 98.8%
     - 100% and 99.6%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20

The lock check was not applicable in the clone, which has no lock beside
it; ``signoff run --only lock`` in the working checkout passed (2 of 2).
DRC (258 rules), LVS, equivalence, gate-level simulation from random and
all-ones starts, crossings, power and routing passed.

4 The project's checks
======================

``scripts/signoff.sh`` then ran the project's checks, and all passed
(``signoff: 5 passed, 0 failed``): the feed points matched the final grid,
the scan shift simulation shifted all eight chains of the final netlist
(1,505 or 1,506 flops on clk_dsp, 112 on clk_ring) with no bit wrong, the
four-state check saw no lane output unknown after reset, and
``scripts/check_layout.py`` passed its ten checks.

.. list-table:: The project's layout checks on R09
   :header-rows: 1

   * - Check
     - Figure
   * - utilization, core less keep-out
     - 54.20% (target 54% within 2 points)
   * - keep-out
     - empty of cells and routing
   * - pins and macros
     - 200 ports on their edges, macros as planned, delay pair over the
       VDD bump at (175, 75)
   * - SLVT share
     - 8.27%
   * - clk_dsp tree, SS
     - insertion 456.7 to 510.7 ps, skew 54.0 ps without the two early
       registers, which arrive 260.2 ps ahead of the mean; SRAM clock pins
       -0.6 to +11.7 ps from the register mean
   * - clk_dsp tree, FF
     - insertion 278.8 to 321.1 ps, skew 42.2 ps, early registers 154.4 ps
       ahead, SRAM clock pins -2.3 to +5.0 ps from the mean
   * - clk_ring tree, SS and FF
     - skew 6.9 ps, insertion at most 114.4 ps
   * - IR map at 1.25 times 105.6 mW (132.0 mW)
     - 2.11% on VDD at (222.0, 44.5) um and 2.40% on VSS at (190.1, 90.2) um,
       limit 3% (``runs/r09_ir_map.png``)

5 Table nets
============

The table address and read-data nets at placement are compared below with
R07 (HPWL in um). The address nets are shorter at the tail, and the read
registers lie further from their pins, up to 94 um, because the polar logic
is placed without fences and the tables stand in columns east of the FIR.

.. list-table:: Table nets at placement, HPWL in um
   :header-rows: 1

   * - Nets
     - R07 median
     - R07 90th percentile
     - R09 median
     - R09 90th percentile
   * - 64 address nets
     - 21.6
     - 71.3
     - 25.1
     - 54.5
   * - 256 read-data nets
     - 6.5
     - 28.1
     - 9.8
     - 80.5
