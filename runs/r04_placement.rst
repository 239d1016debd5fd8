=========================================
R04 Placement with the scan enable buffered
=========================================

1 Run
=====

``make place THREADS=6`` on the default build folder at commit 9f93fa1: synthesis, floorplan,
power grid, global placement and then repair and detailed placement, with ``scan_en`` free in the
flow (R03). Clocks are ideal, the corner is SS with 5% OCV and 28 ps of setup uncertainty, and
parasitics are the placement estimate. An earlier attempt at commit 904ed55 (R04a) timed
``scan_en`` at the functional period and was stopped after global placement.

2 Figures
=========

The figures below are from the stage reports of the two runs.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R03
     - R04a, global placement
     - R04, global placement
     - R04, detailed placement
   * - worst setup slack (ps)
     - -964.1
     - -1,381.1
     - -14.0
     - +12.5
   * - total negative slack (ps)
     - -3,746
     - -4,912,243
     - -24.5
     - 0.0
   * - placed cells (no taps)
     - 91,713
     - 92,062
     - 92,105
     - 92,105
   * - cell area (um2)
     - 12,875
     - 13,019
     - 13,021
     - 13,021
   * - utilization, core less keep-out
     - 48.0%
     - 48.5%
     - 48.5%
     - 48.5%
   * - SLVT share
     - 7.4%
     - not reported
     - 7.3%
     - 7.3%

R04a failed on the buffered ``scan_en`` chain itself, a string of 17 BUFx16f cells to the SE pins
that arrived at 2,239 ps::

    57.91 2231.29 v load_slew585/Y (BUFx16f_ASAP7_75t_R)
     7.47 2238.76 v u_delay_line.read_word[79]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)
                  -1381.13   slack (VIOLATED)

In R04 the worst path at global placement is the data path clear, from ``u_config.start`` through
its buffer tree to about 9,500 flops, at -14.0 ps. After detailed placement the worst path is the
angle accumulation of one CORDIC stage::

    0.00   0.00 ^ u_polar.g_lane[2].u_lane.angle_offset[4]$_SDFF_PP0_/CLK
    ...
    0.03 871.99 ^ u_polar.g_lane[2].u_lane.g_iteration[9].angle_before[14]$_SDFF_PP0_/D
                    12.45   slack (MET)

The placed WNS of +12.5 ps meets the bound of -47 ps (5% of the period). The outline is
228.0 x 152.3 um (core) in a 232.3 x 156.6 um die, sized for 54% after a growth of 1.15 on the
synthesized area. The run times were 202 s for synthesis, 19 s for the floorplan, 90 s for the grid,
1,069 s for global placement and 127 s for repair and detailed placement.

.. image:: r04_place.png

3 Not checked
=============

No clock tree was built, so hold, skew and the port budgets from the mean clock arrival are not
judged yet. The congestion estimate inside the placement stage wrote no report. A separate global
route of the placed database (outside the flow, at the same settings) had no overflow on any layer,
with a usage of 35.6% on M2, 26.8% on M3, 12.9% on M4 and 15.8% over M1 to M7, but it gave no
figure for the FIR region alone, so the region's routing demand (DR-9) is not recorded. Region guidance for the polar logic (green, which spreads round the
FIR) is not built. The placed count is about twice the plan's 48,000 (R02).
