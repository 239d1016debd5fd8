R25 Release 1.5: the release run with the tree's units at the mean
==================================================================

R25 is a release run of release 1.5 (specification, section 15): one
``make signoff`` on 8 threads from a clean clone of 3b4ab8f with
``build/`` empty. It builds ``dpc_lane`` from ``rtl/``, signs it off,
runs the release bars, and rebuilds the hand-off views with the pin
comparison, the integration trial and the flat timing of eight copies.
The clone was not changed during the run (RV-10).

The run passed the sign-off and the release bars, every project check
(the layout check's tree and port insertion items among them), the goals
of power and area, and the views' pin comparison, integration trial and
flat timing. It missed two figures of release 1.5: setup at SS (+6.0 ps
against +18.0 ps) and hold at FF before the timing ECO (-1.4 ps against
+6 ps), and the hold buffer count stays over its target (section 7).

1 Flow of the run
=================

Against R24 (550eaa0):

- Tree stage (39c8ca0; specification, section 9):

  - a clock gate that clocks its registers directly (run and output
    control) is a unit of its own;
  - each unit's target takes off the placement estimate's early reading
    that R24 measured against extraction (tap bank 14.5, configuration
    21.4, MBIST 3.2 ps);
  - the free tree's other register leaves are hung to the register mean
    with the port leaves;
  - a register that the builder hangs on a trunk net moves to the nearest
    buffer's output (one polar register, as in the tree trial);
  - the ``frm_*`` and ``dac_*`` targets are 518.5 and 502.5 ps, 10 and 8
    ps later than R24's.

- Global route stage (f2bb526): the hold register margins hold the worst
  gaps of R22, R23 and R24 (1,835 registers), and the ungated class's
  scan-in margin is 10 ps.

Everything else is R24's flow: setup repair to one floor (+18 ps plus a
10 ps band in every class), no power recovery, hold repair in two passes,
the full route, the setup touch-up by threshold swaps, the hold touch-up,
release 1.4's floorplan, fences, density plan, grid, DAC port register tap
and keep-out.

2 The run
=========

A clean clone of 3b4ab8f at ``/work/release_r25``, ``build/`` a link to an
empty folder, ``make signoff THREADS=8``, started 00:30:27 UTC. Three
global-route trials (section 8) ran beside it on 4 and 8 threads: during
its global placement and tree, during its global route and the first
minutes of its detailed route, and during its timing ECO and release
bars; their processes carried the highest out-of-memory score. The slower
stage times against R24 (global route +318 s, detailed route +480 s) come
at least in part from that sharing of the machine.

.. list-table:: Stages of R25 against R20's base and R24
   :header-rows: 1

   * - Stage
     - R20 (s)
     - R24 (s)
     - R25 (s)
     - R25 result
   * - synthesis, floorplan, grid
     - 176, 23, 66
     - 192, 27, 81
     - 211, 32, 78
     -
   * - global placement, placement
     - 844, 174
     - 995, 92
     - 1,061, 111
     - the placement of R24 (no stage before the tree changed)
   * - clock tree
     - 832
     - 716
     - 870
     - the tree trial's tree (section 3)
   * - global route
     - 392
     - 1,866
     - 2,184
     - setup -2.9 ps, hold -1.3 ps (section 4); 453 and 1,825 hold
       buffers in the two passes, 12 and 49 in the touch-up
   * - detailed route
     - 3,094
     - 3,264
     - 3,744
     - 0 violations
   * - extraction
     - 66
     - 63
     - 64
     - setup +1.3 ps, hold -1.4 ps at FF (section 4)
   * - timing ECO
     - 83
     - 1,416
     - 1,561
     - 25 hold buffers, 2 slew buffers on 4 nets, 1 threshold swap;
       route clean
   * - final, GDS
     - 
     - 122, 12
     - 130, 15
     - setup +6.0 ps, hold +8.1 ps

The sign-off, the release bars, the views, the pin comparison, the
integration trial and the flat timing followed (sections 5 and 6).

3 The tree
==========

The tree stage's reports (``cts.port_skew.rpt``, ``cts.gates.rpt``,
``cts.tree.rpt``) are identical to the tree trial of 39c8ca0 on the same
placement (R24 record, section 9): ``frm_*`` 519.7 ps and ``dac_*``
501.2 ps on the estimate against targets of 518.5 and 502.5 ps, the
registers 222.3 / 495.0 / 530.7 ps, one register moved off a trunk net,
652 cells (600 buffers, 12 SRAM buffers, 40 in the balance chain).

After extraction, the layout check reads the tree at SS as below (the
sign-off's SS session of the final database, register arrival against
the register mean of 453.6 ps).

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean (R24)
     - Min
     - Max
   * - data path gate's
     - 9,529
     - +0.3 (-1.6)
     - -17.9
     - +34.0
   * - tap bank
     - 720
     - -3.1 (+14.2)
     - -8.3
     - +4.4
   * - configuration
     - 90
     - -14.5 (+32.0)
     - -26.0
     - +0.9
   * - MBIST
     - 27
     - -13.9 (+0.9)
     - -15.6
     - -12.7
   * - free tree, ``dac_*``
     - 128
     - +10.9 (-3.4)
     - -7.9
     - +22.5
   * - free tree, others
     - 45
     - +2.3 (+46.1)
     - -3.8
     - +12.7

The ``clk_dsp`` skew is 60.0 ps at SS (46.8 ps from the 1st to the 99th
percentile) and 50.3 ps at FF, against 90 and 60 ps (R24: 114.3 and 67.9
ps). The configuration unit reads 14.5 ps early and the MBIST 13.9 ps:
the offsets that 39c8ca0 took off their targets were R24's, and on this
tree the estimate read them nearer to extraction. The earliest register
is ``u_config.phase_invert`` (RV-9), 427.6 ps at SS, 26.0 ps before the
mean, on the direct-gate unit.

4 Global route, extraction and the timing ECO
=============================================

- Global route: the first setup repair met the floor (68 resizes), the
  two hold passes added 453 and 1,825 buffers, the full route and the
  setup touch-up (35 threshold swaps) left hold at +6.4 ps. The hold
  touch-up then added 61 buffers; its legalization (273 um of moves, at
  most 3 um) and incremental route of 423 nets took the worst hold slack
  from +6.4 to -1.3 ps (``u_polar.g_lane[3].u_lane.x_6[17]``) and the
  worst setup slack to -2.9 ps (polar CORDIC registers, whose class reads
  better once extracted) and -1.2 ps on a FIR register. No repair
  followed it.
- Extracted, before the ECO (``eco_before.*`` reports): setup +1.3 ps on
  a ``clk_ring`` request into ``u_handshake.result_fetch_value[1]``,
  bounded by one ``clk_dsp`` period; the worst FIR path +13.7 ps. Hold at
  FF -1.4 ps, with 8 endpoints under +6 ps, all ungated DAC registers:
  five ``dac_phase`` data pins at +4.1 to +5.3 ps that global route had
  read at +18 to +20 ps, and three scan-in pins (``dac_phase[53]``
  -1.4 ps). R24 had 46.
- The ECO inserted 25 hold buffers and 2 slew buffers on 4 nets, swapped
  one cell's threshold for the crossing request (+5.9 ps there), split no
  net, and routed clean; the tree's rule went back on 111 nets, none with
  a changed wire. Final: setup +6.0 ps, hold +8.1 ps.

The lane therefore missed +6 ps of hold at FF without post-route repair
again, and the setup target (listed in ``signoff/pending``).

5 Sign-off
==========

``build/signoff/dpc_lane/report.json`` of the run:

- **SIGNOFF PASS**: 28 checks passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record.
- Setup at SS +6.0 ps (``u_handshake.request_address[2]`` to
  ``result_fetch_value[2]``, the crossing's bound); the worst ``clk_dsp``
  path +13.1 ps (a FIR ``stage1_rows`` register). Hold at FF +8.1 ps in
  both modes (``u_unwrap.phase_code[3]`` to the scan-in of
  ``u_output.dac_phase[63]``).
- Port skew of ``clk_dsp``: 29.0, 33.2 and 35.0 ps at SS, TT and FF
  against 47.05 ps, 0 of 166 port registers over.
- Clock slew at TT: 45.5 ps (``dac_amp[62]``), 0 of 10,653 pins over
  60 ps.
- Slew: 0 pins over at any corner, the worst 298.3 ps at FF against
  320 ps.
- IR drop at the workload power: 1.74% VDD, 2.07% VSS (at most 2.4%).
- Goals: power 97.17 mW (at most 102.5), cell area 13,083.6 um2 (at most
  13,250), die area, samples a cycle (8) and latency (23) passed.
- Routing 0 router violations, drc 0 violations.
- The project's checks: scan shift (8 chains, 0 bits wrong), the
  four-state check and the layout check (16 of 16 items) passed.

6 Release bars, views and integration
=====================================

- ``signoff run --release``: **SIGNOFF PASS**, 29 passed (record among
  them). ``runs/signoff.csv`` was rewritten from the run and is the
  repository's copy.
- Views: both modes' SDC, the SS and FF timing models (one session a
  corner), the abstract and its check were written.
- ``make pins-match``: **PASS**, 202 pins and the size equal release
  1.4's abstract.
- Integration trial on the views: "No problem found" at both corners,
  worst setup slack of the hops +6,939.4 ps at SS and worst hold slack
  +330.7 ps at FF.
- Flat timing of eight copies on the views' netlist and parasitics: "No
  problem found" at both corners; setup inside every copy +6.0 ps and on
  the ring hops +6,929.1 ps at SS (596 s, 7.2 GB), hold inside every copy
  +8.3 ps and on the hops +308.6 ps at FF (619 s, 7.2 GB).
- ``make signoff`` ended at 04:34:12 UTC, 14,625 s after its start, with
  "dpc_lane passed, release bars passed, views and integration passed"
  (exit status 0).

7 Figures against release 1.4 and the targets
=============================================

From the sign-off's ``report.json`` and the project's checks on R25's
final database, against R20 (release 1.4), R24 and release 1.5's
targets.

.. list-table::
   :header-rows: 1
   :widths: 26 18 16 20 20

   * - Figure
     - Release 1.4 (R20)
     - Target of release 1.5
     - R24
     - R25
   * - power at TT over the workload
     - 105.9 mW
     - at most 102.5 mW
     - 97.1 mW
     - **97.2 mW** (goal passed)
   * - cell area
     - 13,445 um2
     - at most 13,250 um2
     - 13,082.6 um2
     - **13,083.6 um2** (goal passed)
   * - hold buffers added by the flow
     - 3,891 by the count (4,043 cells)
     - at most 2,000
     - 2,305 and 77 (2,382 cells)
     - 2,339 at global route and 25 in the ECO by the repair's count;
       2,383 ``hold`` cells in the final netlist (the 19 between the two
       are not traced); missed, listed
   * - setup at SS, functional
     - +18.7 ps
     - at least +18.0 ps
     - +13.1 ps
     - +6.0 ps on the ``clk_ring`` to ``clk_dsp`` crossing's bound,
       +13.1 ps on a FIR path; missed, listed
   * - hold at FF, both modes (sign-off)
     - +10.7 ps
     - at least +6 ps
     - +8.0 ps
     - **+8.1 ps**
   * - hold at FF without post-route repair
     - n/a
     - at least +6 ps
     - -6.9 ps (46 endpoints)
     - -1.4 ps (8 endpoints); missed, listed
   * - clock slew at TT (sign-off)
     - 43.0 ps
     - at most 55 ps
     - 47.1 ps
     - **45.5 ps**
   * - ``frm_*`` mean arrival, SS / TT / FF
     - 471.6 / 355.7 / 289.6 ps
     - within 10 ps of R20
     - 454.9 / 340.8 / 275.5 ps
     - **477.5 / 364.6 / 299.5 ps** (+5.9, +8.9, +9.9)
   * - ``dac_*`` mean arrival, SS / TT / FF
     - 460.5 / 347.5 / 285.2 ps
     - within 10 ps of R20
     - 448.1 / 338.7 / 277.2 ps
     - **464.5 / 349.5 / 285.5 ps** (+4.0, +2.0, +0.3)
   * - ``clk_dsp`` port skew (sign-off), SS / TT / FF
     - 11.4 / 9.3 / 6.2 ps
     - within 47.05 ps
     - 29.6 / 21.0 / 22.4 ps
     - **29.0 / 33.2 / 35.0 ps**
   * - clock tree (sign-off's power at TT)
     - 2,602 cells, 14.91 mW
     - n/a
     - 652 cells, 6.48 mW
     - 652 cells (612 buffers and inverters, 40 in the balance chain),
       6.53 mW
   * - ``clk_dsp`` registers at SS (layout check)
     - skew 87.6 ps
     - skew at most 90 ps
     - skew 114.3 ps
     - **427.6 / 453.6 / 487.6 ps, skew 60.0 ps** (46.8 ps from the 1st
       to the 99th percentile; 50.3 ps at FF against 60)
   * - early registers (layout check)
     - 2
     - 150 to 350 ps ahead at SS
     - 2, 255.7 ps ahead
     - **2**, 257.0 ps ahead (147.0 ps at FF)
   * - ``clk_ring`` skew at SS / FF (layout check)
     - 
     - 30 / 20 ps
     - 10.4 / 8.5 ps
     - **11.9 / 10.8 ps**
   * - static IR at 1.25 times the workload power
     - 1.96% VDD, 2.03% VSS (R17)
     - at most 3%
     - 1.96% VDD, 2.46% VSS
     - **1.94% VDD, 2.43% VSS** at 121.0 mW; the sign-off's drop at the
       workload power 1.74% VDD, 2.07% VSS (limit 2.4%)
   * - router markers
     - 0
     - 0
     - 0
     - **0** after the route and after the ECO's route
   * - SLVT share
     - under 25%
     - at most 25%
     - 8.16%
     - **8.21%** of the cells
   * - latency, samples a cycle, coverage, mutants
     - 23, 8, 100%, 100%
     - unchanged
     - 23, 8, 100% / 99.6%, 100%
     - 23, 8, lines 100% and branches 99.6%, mutants 100%
   * - pins and size of the abstract
     - release 1.4's
     - identical
     - identical
     - **identical**

Power by unit (mW, the sign-off's analysis at TT over the workload,
``scripts/power_map.py``):

.. list-table::
   :header-rows: 1

   * - Unit
     - R20
     - R24
     - R25
   * - FIR
     - 19.19
     - 19.32
     - 19.36
   * - polar
     - 22.15
     - 22.12
     - 22.12
   * - unwrap
     - 2.42
     - 2.35
     - 2.35
   * - delay and Farrow
     - 10.39
     - 10.28
     - 10.22
   * - output
     - 0.71
     - 0.66
     - 0.67
   * - control
     - 0.35
     - 0.19
     - 0.16
   * - SRAMs
     - 35.74
     - 35.74
     - 35.74
   * - clock tree
     - 14.91
     - 6.48
     - 6.53
   * - total
     - 105.89
     - 97.14
     - 97.17

Power and area by cell class (cells, area in um2, mW):

.. list-table::
   :header-rows: 1

   * - Class
     - R20
     - R25
   * - SRAMs
     - 10, 3,370.8, 35.74
     - 10, 3,370.8, 35.74
   * - clock buffers and inverters
     - 1,487, 334.2, 12.19
     - 612, 113.7, 6.12
   * - clock balance chain
     - 37, 16.2, 0.54
     - 40, 9.3, 0.39
   * - clock dummy loads
     - 1,035, 122.5, 2.16
     - none
   * - clock gates
     - 43, 11.3, 0.02
     - 43, 11.3, 0.02
   * - registers
     - 10,653, 3,883.2, 23.08
     - 10,653, 3,883.3, 23.22
   * - hold buffers
     - 4,043, 294.8, 0.95
     - 2,383, 173.7, 0.51
   * - logic buffers and inverters, x1 to x2
     - 6,737, 352.9, 3.24
     - 6,809, 358.0, 3.13
   * - logic buffers and inverters, x3 and up
     - 1,217, 143.3, 1.74
     - 1,503, 276.7, 1.85
   * - logic gates, x1
     - 20,413, 1,999.3, 4.32
     - 20,179, 1,971.5, 4.25
   * - logic gates, x2
     - 46,754, 6,287.0, 21.91
     - 46,874, 6,285.9, 21.94

The tree gives the saving against release 1.4 (8.4 of the 8.7 mW), and
the hold buffers 121 um2 of the 361 um2 of cell area. The R20 column is
its record's.

8 Guard bands, hold margins and the changes after R25
=====================================================

``scripts/class_margins.py`` on R25's global-route and extracted
endpoints (before the ECO):

- setup gaps (global route less extraction, over endpoints under 60 ps):
  FIR 23.1 ps (R24 31.8), ungated 25.5 ps (R24 15.5), configuration 1.9
  ps, the other classes negative. Every ungated endpoint near the floor in
  R24 and R25 is a ``u_handshake.result_fetch_value`` register, whose
  ``clk_ring`` requests are bounded by the crossing's max delay; that
  bound carries no clock uncertainty, so the flow took only the default
  10 ps off it, and those requests were the worst extracted setup of both
  runs (+8.5 and +1.3 ps).
- hold gaps, worst per class: delay 9.4, FIR 12.8, polar 11.0, unwrap
  5.4, port 16.5, port outputs 4.9, ring 14.0, ungated 23.7 ps; 90th
  percentile plus 2 ps, data pins: delay 6, FIR 4, polar 6, unwrap 5,
  port 2, ring 6, ungated 20; scan pins: delay 5, FIR 4, polar 5, unwrap
  5, port 9, ring 4, ungated 8.

The changes that follow from R25 and R24 (tried to global route only):

- 408d004: the FIR band is 32 ps (R24's gap), and after the hold touch-up
  setup is touched up once more by threshold swaps, which move no cell
  and route no net.
- de0af76: the crossing bounds get a band of their own (``max_delay``,
  26 ps, R25's gap), taken off each bound; the ungated class goes back to
  the default, since its measured gaps were all on those endpoints.
- 9a445d3: the hold register margins hold the worst gaps of R22 to R25
  (2,117 registers; the class margins over the four runs are at or under
  the flow's), and the hold touch-up legalizes with the clock cells
  locked, as the ECO does, so that no clock net is routed again. The
  trial on R25's tree below shows that this does not stop the hold loss
  of the touch-up step (design review, RV-20); the stage now writes the
  endpoints before and after the touch-up.

Global-route trials (the project's ``grt.tcl`` run alone on a copy of a
tree-stage database; figures from the stage's log and reports):

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Setup repair
     - Hold buffers (passes, touch-up)
     - Setup after the hold touch-up
     - Last setup touch-up
     - Hold at the end
   * - R24 itself (band 10)
     - R24
     - 45 resizes
     - 731, 1,518; 9, 47
     - +14.4 ps (FIR +23.6 ps)
     - none
     - +7.4 ps
   * - FIR 32, ungated 16
     - R24
     - 54 resizes
     - 706, 1,623; 8, 42
     - +13.1 ps (one FIR endpoint, +37.4 ps in R24)
     - 24 resizes, +28.0 ps
     - +7.4 ps
   * - FIR 32, ``max_delay`` 26
     - R24
     - 57 resizes
     - 707, 1,623; 7, 43
     - +7.3 ps
     - 45 resizes, +28.0 ps
     - +7.4 ps
   * - FIR 32, ``max_delay`` 26, margins of R22 to R25, clock cells
       locked in the touch-up
     - R25
     - 137 resizes
     - 458, 1,844; 10, 41
     - -2.9 ps (hold +8.3 ps before the touch-up, +0.1 ps after)
     - 61 resizes, +28.1 ps
     - +0.1 ps
   * - R25 itself (band 10, margins of R22 to R24)
     - R25
     - 68 resizes
     - 453, 1,825; 12, 49
     - -2.9 ps (hold +6.4 ps before the touch-up, -1.3 ps after)
     - none
     - -1.3 ps

In the trial on R25's tree (the flow of the landed commit, 9a445d3's
margins and lock included) the FIR endpoints end global route at +50.6 ps
or more (R25: -1.2 ps), the crossing's requests at +47.0 ps or more
against their floor of +44 ps (R25: +17.6 ps against +28 ps), the polar
at +28.1 ps, and the worst ungated endpoint is ``u_config.start`` at
+31.3 ps, which extraction read 12.4 ps better than global route in R25.
With R25's gaps (FIR 23.1, crossing 25.5 ps) those figures would extract
at about +27 and +21.5 ps (with R24's FIR gap of 31.8 ps, +18.8 ps). One more trial on R25's tree with a crossing
band of 39 ps put the requests at +59.6 ps or more, with the same hold
buffers and hold figures (458, 1,844; 10, 42; +0.1 ps); the flow keeps the
measured 26 ps. Hold at global route ends at +0.1 ps with 21 endpoints
under +6 ps (R25: 16), so the hold figure before the ECO is not expected
to be met by these changes.

A last run of the same trial wrote the endpoints before and after the
hold touch-up (``grt_before_touch`` and ``grt_before_last``). The
touch-up added 51 buffers and routed 347 nets again, yet between the two
files the hold slack of 6,991 endpoints fell and of 5,870 rose by more
than 2 ps, in every unit (by -32.7 to +22.2 ps within a unit, means
between -6.6 and +5.8 ps), and setup moved likewise. So the step changes
the estimate of far more than the nets that it touches; why has not been
found (design review, RV-20).
The bands add no cell area at global route (+0.0% in every repair); the
hold register margins of R25 add hold buffers, which keeps that target
out of reach (section 10).

9 Picture
=========

``runs/r25_final.png``: the routed lane of R25 coloured by unit (FIR
blue, polar green, unwrap orange, delay line and Farrow magenta, control
red, SRAMs dark grey, buffers and other cells grey), the keep-out
outlined at the north-east (``scripts/layout_picture.py`` on the final
database).

10 What failed or went unchecked
================================

- Setup at SS +6.0 ps against +18.0 ps. The three changes of section 8
  address both paths that limit it (the crossing's bound and the FIR),
  and have been tried to global route only.
- Hold at FF before the ECO -1.4 ps (8 endpoints) against +6 ps without
  post-route repair, after four release runs with margins measured anew
  each time (R22 -0.04 ps, R23 +4.24 ps, R24 -6.9 ps, R25 -1.4 ps).
- Hold buffers 2,383 cells against 2,000, after the attempts listed in
  ``signoff/pending``.
- The hold buffer count of the repair's log (2,364) and the netlist's
  ``hold`` cells (2,383) differ by 19; the difference has not been traced.
- The configuration and MBIST registers read 14.5 and 13.9 ps before the
  mean: their targets took off R24's estimate-to-extraction offsets, which
  this tree does not show. The skew passes with that error.
- The ECO's net split did not run (no net was slow at its loads after the
  slew repair).
