R27 Release run with the tree leaves at their loads and the hold repairs kept
============================================================================

R27 is a release run of the lane with the crossing mend of R26 unchanged
and three changes to the flow: every ``clk_dsp`` leaf buffer that stands
far from its registers is moved to them before the tree's hang (design
review, RV-24); no step after a hold repair may undo it, by threshold swap,
resize or move (RV-20, RV-23); and hold is repaired with the RVT delay
cells first and BUFx2 for what they leave, each repair counting the lane's
hold cells (RV-25). Global route also reads the constraints again on its
own parasitics (RV-22). It is one ``make signoff`` on 8 threads in a clean
clone of 14cce66 with ``build/`` empty, from start to end, with no
continuation.

The run passed the sign-off (SIGNOFF PASS, 28 checks), the release bars
(29 checks), every project check, the goals of power and area, the views'
pin comparison, the integration trial and the flat timing (sections 5 and
6). The hold cells number 1,814, which meets release 1.5's target of
2,000. Two figures miss what release 1.5 asks (section 7):

- The worst clock slew at TT is 57.8 ps, at the ``frm_*`` data register
  leaf: the leaf of ``u_config.tap_write`` that read 58.4 ps in R26 is
  mended, and this leaf reads 5.8 ps worse than in R26 (section 3).
- The timing ECO's input reads hold at -12.2 ps, at SS on the one path
  from ``scan_in[4]`` into its chain head (R26: -8.6 ps on the same path).
  At FF alone the lane reads +1.7 ps before the ECO, with 2 endpoints
  under +6 ps (R26: -2.2 ps, 26 endpoints) (section 4).

1 Flow of the run
=================

Against R26 (ad15c6c, its last start):

- Tree stage (7a1ec7c): each ``clk_dsp`` leaf buffer that drives registers
  only and stands more than 10 um from their centre is moved there before
  the hang, as the ``clk_ring`` leaves were.
- Global route stage:

  - the constraints are read again after the first route, so that the
    port budgets' reference register is picked on the route's parasitics
    (470f7a6);
  - each hold repair runs twice, with the RVT delay cells HB1xp67 to
    HB4xp67 free and then with them barred (7a1ec7c, 14cce66), and counts
    the lane's hold cells before and after;
  - both legalizations after a hold repair lock every cell that did not
    change since the snapshot before it;
  - both setup touch-ups keep every cell with a pin whose hold slack, with
    the repair's margins, lies under the 6 ps margin plus 10 ps, and every
    hold cell.

- Timing ECO: the same two-step hold repair; its setup repair keeps every
  cell with a pin under 8 + 10 ps plain, and every hold cell; its
  legalization locks every unchanged cell, with the former locking of the
  clock cells alone as a fallback (not needed in this run).

RTL, floorplan, grid, placement and the hold margins are R26's. Commits
after 14cce66 change documents and reports, and 2a20521 changes the tree
stage, the hold margins and one class margin (section 8); none of them was
run here.

2 The run
=========

A clean clone of 14cce66 at ``/work/release_r27``, ``build/`` a link to an
empty folder, ``make signoff THREADS=8``, started 18:46:22 UTC. Two earlier
starts were stopped by hand and their clone and build folder removed: at
7a1ec7c in its synthesis, for the constraint reading of 470f7a6, and at
470f7a6 in its tree stage, because a global-route trial showed the delay
cells alone leaving data pins at -11.7 ps with their margins, which
14cce66 mends. No figure of theirs is used.

Trials beside the run, outside ``make``: the tree stage of 7a1ec7c on
R26's placement (8 threads), identical to the run's tree stage (same
``cts.tree.rpt`` and ``cts.rpt``), and global route of 470f7a6 (6
threads) and of 14cce66 (4 threads) on that tree; the second gave the
run's global route figures exactly (1,805 hold cells, setup +28.1 ps, hold
+11.0 ps).

.. list-table:: Stages of R27 against R26
   :header-rows: 1

   * - Stage
     - R26 (s)
     - R27 (s)
     - R27 result
   * - synthesis, floorplan, grid
     - 261, 30, 101
     - 168, 21, 62
     -
   * - global placement, placement
     - 1,197, 260
     - 703, 154
     - SLVT share 7.5%
   * - clock tree
     - 1,148
     - 589
     - 652 clock cells; 22 ``clk_dsp`` leaves moved to their registers
       (section 3)
   * - global route
     - 3,363
     - 1,992
     - setup +28.1 ps, hold +11.0 ps, 1,805 hold cells (section 4)
   * - detailed route
     - 3,790
     - 3,112
     - 0 violations (22,240, 2,535, 1,469, 30, 0 over its passes)
   * - extraction
     - 59
     - 49
     - setup +29.9 ps, hold -12.2 ps (section 4)
   * - timing ECO
     - 1,744, then 1,285
     - 1,302
     - 2 slew buffers, 9 hold cells; 11 cells legalized, 22 nets routed
       again, clean (74, 1, 0 violations over its passes)
   * - final, GDS
     - 114 and 12, then 98 and 10
     - 95, 10
     - setup +29.9 ps, hold +8.4 ps

The stage times of R27 are shorter on the whole, with fewer other jobs on
the machine than in R26.

3 The tree and the clock slew
=============================

In R26, the worst clock slew at TT (58.4 ps at ``u_config.tap_write``)
came from the free ``clk_dsp`` tree, which the tree builder draws as an
H-tree (net ``clk_dsp_regs``, 175 sinks with the clock gates): its leaf
``clkbuf_4_4__f_clk_dsp_regs``, a BUFx12, stood at a branch point 35 um
from the centre of its 16 control and handshake registers, the farthest
55 um away. A session on R26's final database read every leaf buffer that
drives registers only: the free tree's leaves stood up to 35 um from their
registers' centre, the data path gate's clustered leaves within 7 um, most
within 1 um. The ring tree's leaves had the same cause and were already
moved (R23).

7a1ec7c moves every ``clk_dsp`` leaf that stands more than 10 um from its
registers' centre before the hang, which then measures it where it stands.
In R27, whose placement is R26's, that moved 22 leaves by 11 to 39 um
(``cts.log``): 13 of the free tree (14 to 39 um) and 9 behind the
configuration, MBIST and tap gates (11 to 15 um). The tree report
reads 652 cells, ``frm_*`` 522.2 ps and ``dac_*`` 505.7 ps on the
placement estimate at SS, and setup before the stage's repair -43.2 ps
(R26 -56.6 ps). On the final database ``u_config.tap_write`` no longer
appears among the worst pins.

The sign-off's worst clock slew at TT is now 57.8 ps at
``u_input.data_reg[13]``, one of the 24 ``frm_*`` data registers on the
leaf ``clkbuf_leaf_2_clk_path``, a BUFx8 whose registers span 39 um along
the west edge. The hang puts each port register leaf on the tree net that
brings its registers nearest their insertion target, and this one hangs on
``clknet_3_6_0_clk_path``, whose driver stands 173 um away: the leaf's
input reads 146.6 ps at TT and its farthest register 57.8 ps (R26: the
same leaf on the same net, 150.6 ps and 52.0 ps). This leaf is the second
worst in R26 too. Its input edge is no slower than in R26, so the 5.8 ps
rise lies on its own net, whose routing was not read further. 2a20521 sizes every register-only leaf
up after the hang until its worst register clock slew on the estimate is
at most 58 ps at SS: on R27's placement that takes this leaf to BUFx12
(66.6 to 54.2 ps at SS on the estimate) and the ``frm_*`` mean to +0.1 ps
from its target, and no other leaf. It is tried to global route only
(section 8).

The layout check reads the ``clk_dsp`` skew at 70.8 ps at SS and 53.2 ps
at FF (R26 80.3 and 54.6 ps, budgets 90 and 60 ps), with the same 2 early
registers on the data path gate's net.

4 Global route, extraction and the timing ECO
=============================================

The hold cells, counted in the lane before and after each repair
(``grt.log``):

.. list-table::
   :header-rows: 1

   * - Repair
     - Delay cells (HB4xp67_R)
     - Buffers (BUFx2_R)
   * - data pins
     - 403 (left the worst at -11.7 ps with the margins)
     - 30
   * - scan-in pins
     - 1,339 (left one endpoint at -15.0 ps)
     - 4
   * - touch-up, data and scan-in pins
     - 9 and 20
     - 0 and 0
   * - timing ECO
     - 9
     - 0

The final netlist holds 1,814 hold cells: 1,774 HB4xp67_ASAP7_75t_R and
40 BUFx2_ASAP7_75t_R, 184.0 um2 (R26: 3,139 BUFx2, 228.8 um2; R25 2,383).
In R26 the repairs' own messages gave 2,563 of the 3,102 hold cells of
global route's database: the repair sets its count to zero whenever it
takes a buffer out again for setup or slew, so the buffers before that
stay uncounted (RV-25). With the delay cells free, the repair takes
HB4xp67; up to R26 the list named the LVT cells, which the repair,
choosing among the least leaky threshold voltage only, never took.

Both legalizations moved only new and changed cells (1,829 and 29, with
87,291 and 89,120 locked). The first setup touch-up kept 10,463 cells and
the last 10,453, and neither changed the worst hold slack (+9.4 and +11.0
ps). The hold touch-up took global route's worst hold from +9.4 to +11.0
ps with setup at +28.1 ps; in R26 it went from +1.4 to +6.5 ps, and the last
touch-up then took it to -25.6 ps. Global route ended at setup +28.1 ps and
hold +11.0 ps, cell area 13,315.0 um2 (R26 13,357.8 um2).

Extraction read setup at +29.9 ps and hold at -12.2 ps, with 2 endpoints
under +6 ps (``eco_before.endpoints.tsv``; R26: 34): the ``scan_in[4]``
chain head ``u_polar.g_lane[6].u_lane.g_iteration[11].y_shifted[11]`` at
-12.2 ps, at SS, and one FIR scan hop at +4.7 ps at FF. The ECO stage reads
both corners at once, as the flow does. Read one corner at a time (a
session on ``5_route.odb`` and its SPEF with the flow's constraints):

.. list-table::
   :header-rows: 1

   * - Before the ECO
     - R26
     - R27
   * - worst hold at FF
     - -2.15 ps (26 endpoints under +6, 2 under 0)
     - **+1.71 ps** (2 under +6, none under 0)
   * - worst hold at SS
     - -12.21 ps (25 under +6, 15 under 0)
     - -12.26 ps (1 under +6, the ``scan_in[4]`` head)

That path reads +26.5 ps at global route and -12.2 ps extracted, a gap of
38.6 ps (R26: 57.7 ps on the same path, with the reference register picked
before any parasitics). It is the port class's only near endpoint, and its
margin at global route was the register's own 8 ps from the margins file,
which replaced the port class's 18 ps; with either, global route read it
above its margin and added nothing. 2a20521 lets a register's own margin
only raise its class's and sets the port class's scan-in margin to 41 ps
(R27's gap plus 2 ps); tried to global route only (section 8).

The gaps by class (``scripts/class_margins.py`` on ``grt.endpoints.tsv``
and ``eco_before.endpoints.tsv``): setup ungated 28.1 ps, gated_fir 5.7
ps, the others below 0; hold port 38.6, ungated 24.1, gated_polar 12.5,
gated_delay 11.7, gated_fir 10.3, gated_unwrap 7.3 ps. Setup at extraction
is +29.9 ps on the crossing's request into
``u_handshake.result_fetch_value[2]`` (R26 +43.9 ps).

The ECO added 2 buffers for slew and 9 delay cells for hold, kept 6,892
cells out of its setup repair (which found no setup miss), legalized the 11
new cells with 89,149 locked (at most 1.7 um of moves) and
routed 22 nets again; the rule was put back on 111 tree nets, none with a
changed wire.

5 Sign-off
==========

``build/signoff/dpc_lane/report.json``:

- **SIGNOFF PASS**: 28 checks passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record.
- Setup at SS +29.9 ps (func and shift). Hold +8.4 ps at FF in both modes,
  +22.4 ps at SS.
- Port skew of ``clk_dsp`` 40.7 ps at SS (at most 47.05 ps), 36.7 ps at TT
  and 37.3 ps at FF. Clock slew at TT 57.8 ps (at most 60 ps).
- IR drop at the workload power 1.80% VDD (12.6 mV) and 1.90% VSS
  (13.3 mV, at ``sram_clkbuf_2``), at most 2.4%.
- Goals: power 97.04 mW (at most 102.5), cell area 13,151.1 um2 (at most
  13,250), die area, samples a cycle (8) and latency (23) passed.
- Routing 0 violations, drc 0 violations. Coverage: lines 100%, branches
  99.6%; mutants 100%.
- Crossings: 8 of 8 items passed.

6 Project checks, release bars, views and integration
=====================================================

- Control bench (``tests/unit/control/run.sh``, run by CI, run again at
  22:04 UTC on the RTL of the run, which is R26's): 3 seeds, the short
  reset, the reset races (fetch served 97 and lost 24, rejected write
  reported rejected 97 and lost 24, no BIST result read wrong) and the
  four-state check of the control outputs passed.
- Scan shift (8 chains of 10,653 scan flops, 83 s), the four-state check
  and the layout check (16 of 16 items) passed. The layout check's IR map
  at 1.25 times the workload power (121.0 mW) reads 1.94% VDD and 2.21%
  VSS.
- ``signoff run --release``: **SIGNOFF PASS**, 29 passed (record among
  them). ``runs/signoff.csv`` was rewritten from the run and is the
  repository's copy.
- Views: both modes' SDC, the SS and FF timing models (one session a
  corner), the abstract and its check were written.
- ``make pins-match``: **PASS**, 202 pins and the size equal release
  1.4's abstract.
- Integration trial on the views: "No problem found" at both corners,
  worst setup slack of the hops +7,000.4 ps at SS and worst hold slack
  +340.9 ps at FF.
- Flat timing of eight copies on the views' netlist and parasitics: setup
  inside every copy +29.9 ps and on the ring hops +7,003.9 ps at SS (438
  s, 7.2 GB), hold inside every copy +8.4 ps and on the hops +325.6 ps at
  FF (372 s, 7.3 GB).
- ``make signoff`` ended at 21:59:38 UTC with "dpc_lane passed, release
  bars passed, views and integration passed" (exit status 0), 11,596 s
  after its start.
- ``make scan-en-settle`` (in the run's clone, on its final database): the
  latest ``scan_en`` arrival at SS is 2,466.0 ps at
  ``u_output.dac_phase[16]`` over 10,653 scan flop and 43 clock gate SE
  pins (R26 2,347.4 ps); the integration notes, section 5, now ask the
  tester to wait at least 2.5 ns.

7 Figures against release 1.4, R26 and the targets
==================================================

From the sign-off's ``report.json``, the layout check and the flow's
reports of R27.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R20)
     - Target
     - R26
     - R27
   * - power at TT over the workload
     - 105.9 mW
     - at most 102.5 mW
     - 97.58 mW
     - 97.04 mW
   * - cell area (sign-off)
     - 13,445 um2
     - at most 13,250 um2
     - 13,195.8 um2
     - 13,151.1 um2
   * - setup at SS
     - +18.7 ps
     - at least +18.0 ps
     - +43.8 ps
     - +29.9 ps
   * - hold at FF, signed off
     - +10.7 ps
     - at least +6 ps
     - +7.9 ps
     - +8.4 ps
   * - hold before the timing ECO (the ECO's input, both corners)
     -
     - at least +6 ps
     - -8.6 ps (34 under +6)
     - -12.2 ps (2 under +6): missed
   * - hold before the timing ECO, FF alone
     -
     - at least +6 ps
     - -2.2 ps (26 under +6)
     - +1.7 ps (2 under +6): missed
   * - hold cells in the final netlist
     - 4,043
     - at most 2,000
     - 3,139
     - **1,814**
   * - clock slew at TT
     - 43.0 ps
     - at most 55 ps
     - 58.4 ps
     - 57.8 ps at ``u_input.data_reg[13]``: missed
   * - ``clk_dsp`` skew at SS / FF (layout check)
     - 87.6 / 57.3 ps
     - at most 90 / 60 ps
     - 80.3 / 54.6 ps
     - 70.8 / 53.2 ps
   * - ``frm_*`` mean insertion SS / TT / FF
     - 471.6 / 355.7 / 289.6 ps
     - within 10 ps of R20
     - 477.3 / 363.1 / 297.4 ps
     - 477.9 / 362.6 / 296.6 ps
   * - ``dac_*`` mean insertion SS / TT / FF
     - 460.5 / 347.5 / 285.2 ps
     - within 10 ps of R20
     - 454.1 / 344.0 / 282.4 ps
     - 454.4 / 341.6 / 278.7 ps
   * - ``clk_dsp`` port skew (sign-off)
     - 11.4 ps
     - at most 47.05 ps
     - 37.2 ps
     - 40.7 ps
   * - IR at the workload power (sign-off)
     - 2.04%
     - at most 2.4%
     - 1.92%
     - 1.90%
   * - IR at 1.25 times the power (layout check)
     - 2.13% / 2.36%
     - at most 3%
     - 1.86% / 2.23%
     - 1.94% / 2.21%
   * - router markers
     - 0
     - 0
     - 0
     - 0
   * - latest ``scan_en`` arrival at SS (``make scan-en-settle``)
     -
     - given in the integration notes
     - 2,347.4 ps
     - 2,466.0 ps

8 What failed or went unchecked
===============================

- The clock slew at TT (57.8 ps) misses release 1.5's 55 ps, at a leaf
  whose slew rose 5.8 ps from R26 with the routing of its net; why its
  net routed slower was not read.
- Hold before the ECO misses +6 ps at FF (+1.7 ps) and, on the ECO's own
  reading of both corners, R25's -1.4 ps (-12.2 ps, one port path at SS).
- 2a20521 was tried after the run, outside ``make`` on 6 threads: its
  tree stage on R27's placement (one leaf sized up, as in section 3) and
  its global route on that tree, which ended at setup +28.4 ps, hold
  +11.0 ps and 1,816 hold cells, with the ``scan_in[4]`` chain head at
  +82.5 ps (R27: +26.5 ps). That database was then routed (0 violations,
  8 threads) and extracted as the flow does, and read one corner at a
  time in a session of its own, as section 4 reads R27: hold +5.3 ps at FF
  (1 endpoint under +6 ps, an MBIST scan-in) and +24.9 ps at SS, setup
  +25.7 ps at SS (R27 read the same way: +29.9 ps), and a clock slew at TT
  of 51.1 ps at ``u_input.data_reg[13]``. It has had no timing ECO and no
  sign-off, and is not a release run.
- Setup at SS fell from +43.8 to +29.9 ps, on the crossing's requests,
  which extract 16 ps worse than in R26 (+45.8 ps there); the target of
  +18 ps holds. Why was not read.
- The hold margins and guard bands are those measured on R22 to R25 and
  were not measured again with the delay cells, which change the paths the
  margins cover.
- The latest ``scan_en`` arrival rose by 118.6 ps, to 2,466.0 ps at the
  DAC phase registers, and the settle time in the integration notes from
  2.4 to 2.5 ns; why that net is slower was not read.
- The trials beside the run ran at 4 to 8 threads against the run's 8;
  the run is the record.

9 Picture
=========

``runs/r27_final.png``: the routed lane of R27 coloured by unit (FIR blue,
polar green, unwrap orange, delay line and Farrow magenta, control red,
SRAMs dark grey, buffers and other cells grey), the keep-out outlined at the
north-east (``scripts/layout_picture.py`` on the final database).
