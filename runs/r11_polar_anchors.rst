R11 Polar lanes at their tables, placement trials
=================================================

1 Setup
=======

Three placements of the 3:2 outline were run from commit f69f6be with the
changes listed in section 6, each with ``make place THREADS=4`` in a build
folder of its own: synthesis, floorplan, grid, global placement, repair and
detailed placement. None went on to the clock tree. The machine was used
with two other 8-thread runs, so the run times below are long.

.. list-table:: Placements
   :header-rows: 1

   * - Placement
     - Settings
     - Global placement
     - Repair and legalization
   * - B0, baseline
     - ``POLAR_ANCHORS=0``, tables in lane order
     - 875 s
     - 189 s
   * - A2, anchors
     - ``POLAR_ANCHORS=1``
     - 1,074 s
     - 261 s
   * - A3, anchors and table order
     - ``POLAR_ANCHORS=1``, ``TABLE_LANE_ORDER="3 2 0 1 5 4 6 7"``
     - 1,159 s
     - 227 s

The synthesized netlist differs from R09's by the configuration assertion of
f69f6be, and the constraints carry its two-cycle configuration paths. B0 is
therefore the reference for the slacks, and R09 for the wire lengths.

The table nets are measured by ``scripts/table_nets.tcl`` on
``4_place.odb``: the half-perimeter of the net at each of the 64 address
pins and 256 read pins, with the median of the middle pair and the 90th
percentile by nearest rank. On R09's placement it gives the figures of the
R09 record (address 25.1 and 54.5 um, read data 9.8 and 80.5 um), so those
are its definitions. It stops with an error on a database whose tables or
nets it cannot count (tried with the delay SRAM named as the table). The
pictures come from ``scripts/polar_picture.py``: each lane's registers and
table in one colour, a line from every address and read pin to the other
pins of its net, other cells grey, and the FIR edge at x = 74.79 um as a
white line.

2 Baseline
==========

B0 repeats R09 closely (``r11_baseline_place.png``).
The lanes are placed in the north and south bands and the FIR logic in the
middle band across the whole core width, so the polar columns hold FIR
logic and lanes 3 and 5 lie over the FIR region. From west to east the
lanes lie in the order 3, 2, 0, 1 in the south and 5, 4, 6, 7 in the north,
whatever their tables, while the tables stand in the order 0 to 7. Lane 1
is placed above the delay pair, and its read nets are 75 to 93 um long.

The worst path at placement is the same in R09, B0 and both trials::

  Startpoint: u_polar.g_lane[2].u_lane.angle_offset[4]$_SDFF_PP0_
  Endpoint: u_polar.g_lane[3].u_lane.g_iteration[9].angle_before[15]$_SDFF_PP0_

Bit 4 of ``angle_offset`` is the rounding constant and reads 1 after the
clear in every lane, so synthesis keeps one register for the eight lanes
(only lane 2's is in the netlist) and it feeds every lane's angle start.
Every placement that moves the lanes apart lengthens this path.

3 Anchors at the table pins (A2)
================================

**Cause.** Section 11.3 of the specification places the address and read
registers at the macro pins, but in B0 they follow their lane, so the
address nets run up to 62 um and the read nets up to 93 um. R08's fences
held the whole lane in its half column and cost about 100 ps at
legalization.

**Method.** Only the cells next to each pin are held
(``flow/polar_anchors.tcl``): for each address pin its driving gate and the
lane's address register of that bit, and for each read pin the entry
register of that bit and the gate in front of it. Both rd_out[1:0] have no
entry register, so each lane has 8 address and 30 entry anchors, 608 cells
in all. They are placed FIRM in the 4 um halo in front of their pin, the
gate 0.4 um and the register 1.6 um from the edge, for both global
placement passes, and set to PLACED afterwards, so repair and detailed
placement treat them as any other cell. The stage fails when a lane has not
8 address and at least one entry anchor::

  Anchors lane 0: 8 address and 30 entry registers
  ...
  Anchors released: 608 cells

**Result.** The table nets are 1 to 5 um long, legalization moved cells as
little as in B0, and the worst slack after detailed placement is +33.0 ps
against +8.1 ps::

  repair: worst setup slack 36.5 ps, total 0.0 ps
  original HPWL          364955.6 u
  legalized HPWL         381110.2 u
  delta HPWL                    4 %
  place: worst setup slack 33.0 ps, total 0.0 ps

The rest of the lanes did not follow their anchors (``r11_anchors_place.png``).
Lanes 3 and 5 stay over the FIR region and lane 1 above the delay pair, and
the median distance of the lane registers from their table's pin edge only
falls from 60.2 to 43.1 um (90th percentile 107.6 and 103.8 um). The long
wires moved behind the anchors: the address registers' own inputs lost
slack (worst +93.4 to +56.7 ps), and the total HPWL after legalization
grew by 6.4%.

4 Tables in the lanes' order (A3)
=================================

**Cause.** In A2 the anchors fixed the table nets but the lanes stayed where
their FIR outputs and the downstream logic put them, in the order 3, 2, 0,
1 south and 5, 4, 6, 7 north, which is not the order of the tables.

**Method.** The floorplan takes the lane of each table slot from
``TABLE_LANE_ORDER`` (south pairs west to east, then north), set to the
order seen in R09 and B0, with the anchors of A2. The eight tables hold the
same contents, so any lane can use any slot. The floorplan stage fails on a
list that is not an order of lanes 0 to 7 (tried with ``0 1 2 3 4 5 6 6``)
and on the option together with ``POLAR_FENCES``. With the option empty the
macros are placed exactly as in B0 (compared instance by instance), and
``scripts/check_floorplan.py`` passed all 25 checks on A3.

**Result.** The table nets are as short as in A2, and lanes 3, 2 and 0 lie
beside their tables (``r11_table_order_place.png``). The lanes now lie 42.3 um
(median) and 77.1 um (90th percentile) from their tables. In the north,
lane 4 moved to the far west in place of lane 5, so its distance grew from
29 um in B0 to 80 um, and lane 1 is still above the delay pair. Spreading lane 2's
table away from lanes 5 and 7 made the shared ``angle_offset[4]`` register
the worst path at global placement, which repair recovered::

  global: worst setup slack -123.7 ps, total -1327.4 ps
  repair: worst setup slack 11.7 ps, total 0.0 ps
  place: worst setup slack 7.8 ps, total 0.0 ps

The slot order is not a property of the lanes alone, because the placer
reordered the north lanes once their tables moved.

5 Figures
=========

The table nets and timing of every placement are compared below. R08's
figures are from its own record, which gives no maximum. Wire lengths are
HPWL in um after detailed placement, slacks at SS in ps.

.. list-table:: Table nets and placement, against R09 and R08
   :header-rows: 1

   * - Figure
     - R08 (fences)
     - R09
     - B0
     - A2
     - A3
   * - address nets, median / p90 / max
     - 21.7 / 37.9 / not given
     - 25.1 / 54.5 / 60.7
     - 27.2 / 58.9 / 61.8
     - 1.3 / 1.8 / 2.1
     - 1.3 / 1.6 / 2.2
   * - read-data nets, median / p90 / max
     - 15.5 / 27.2 / not given
     - 9.8 / 80.5 / 94.2
     - 9.6 / 79.0 / 93.0
     - 2.2 / 2.9 / 4.5
     - 2.2 / 2.9 / 4.6
   * - worst setup, global placement
     - not given
     - +11.0
     - +9.8
     - +36.5
     - -123.7
   * - worst setup, repair
     - +3.7
     - +25.8
     - +9.8
     - +36.5
     - +11.7
   * - worst setup, detailed placement
     - -108.8
     - +8.9
     - +8.1
     - +33.0
     - +7.8
   * - legalization, average / max displacement (um)
     - 2 to 3 / 16.6 in the table bands
     - 0.2 / 5.9
     - 0.2 / 5.6
     - 0.2 / 5.6
     - 0.2 / 5.5
   * - legalized HPWL, growth at legalization
     - 440,565 um, 13%
     - 360,837 um, 5%
     - 358,061 um, 5%
     - 381,110 um, 4%
     - 372,723 um, 5%
   * - cell area after placement
     - not given
     - 12,847.1 um2
     - 12,826.1 um2
     - 12,973.8 um2
     - 12,956.9 um2
   * - weighted congestion of the placer
     - 1.10
     - 1.035
     - 1.035
     - 1.058
     - 1.041
   * - lane registers to their table, median / p90 (um)
     - not measured
     - 59.8 / 108.0
     - 60.2 / 107.6
     - 43.1 / 103.8
     - 42.3 / 77.1

The worst slacks of the table paths themselves are given below, from
``estimate_parasitics -placement`` on ``4_place.odb``.

.. list-table:: Table paths after detailed placement, worst setup slack in ps
   :header-rows: 1

   * - Endpoints
     - R09
     - B0
     - A2
     - A3
   * - 64 address pins of the tables
     - +312.1
     - +278.3
     - +301.8
     - +320.0
   * - 240 entry register D pins
     - +212.9
     - +186.0
     - +269.9
     - +127.3
   * - 64 address register D pins
     - +102.7
     - +93.4
     - +56.7
     - +62.5

6 Changes
=========

Every new behaviour is off by default. With both switches off, B0 ran the
changed ``flow/place_global.tcl`` and the floorplan places the macros as
before.

.. list-table:: Changed files
   :header-rows: 1

   * - File
     - Change
   * - ``flow/polar_anchors.tcl`` (new)
     - anchors found by connectivity from the table pins, fixed and released
   * - ``flow/place_global.tcl``
     - anchors before the first and released after the second global
       placement, under ``POLAR_ANCHORS``
   * - ``flow/floorplan.tcl``
     - table slots by ``TABLE_LANE_ORDER``, written to ``floorplan.rpt``
   * - ``flow/config.mk``
     - ``POLAR_ANCHORS ?= 0`` (placement), ``TABLE_LANE_ORDER ?=``
       (floorplan)
   * - ``flow/flow.mk``
     - the anchors file in the global placement stamp, and both settings in
       their stage stamps when given on the command line
   * - ``scripts/table_nets.tcl`` (new)
     - table net lengths
   * - ``scripts/polar_picture.py`` (new)
     - lane picture

7 Not checked
=============

* No trial went through the clock tree, so the hold buffers that R08 could
  not legalize beside the tables were not seen. The anchors put 76 cells of
  each lane into its 4 um halo, whose floor of 1.2 um2 a pin was sized for
  a register and about five hold buffers.
* Each setting was run once, and the +25 ps of A2 over B0 includes the
  effect of a placement that differs everywhere, not only at the tables.
* The placer's trial global route after placement printed no overflow
  figures and wrote no congestion report, so routability was judged only by
  the placer's weighted congestion.
* The distance of the lane registers is measured to the middle of the
  table's pin edge, which counts the depth of the column for every lane.
* Pin-facing orientation was not run. The read pins of the south tables lie
  at the core edge, at the foot of a channel 8 um wide, and the anchors put
  30 entry registers of each lane there.

8 Recommendation
================

The anchors (A2) meet the intent of section 11.3 at no cost at placement,
with the table nets under 5 um and the worst slack 25 ps better than B0, so
``POLAR_ANCHORS`` can be turned on for a run through the clock tree and
global routing, where the hold buffers at the SRAM inputs are the risk R08
found. The table order (A3) is not recommended. It brings three lanes to
their tables but loses the slack of A2 on the shared rounding register, and
the placer reorders the lanes once their tables move. The lanes' spread
comes from the FIR taking the middle band across the polar columns, which
neither trial changes, and from the rounding register shared by all lanes,
which is kept per lane only by a change to synthesis or the RTL.
