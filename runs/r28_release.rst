R28 Release run with the tree leaves sized to a clock slew ceiling
==================================================================

R28 is the release run of the lane with the crossing mend, laid out with
the flow of 2a20521: after the tree's hang, each leaf buffer that drives
registers only is sized up until its registers' clock slew on the
estimate is at most 58 ps at SS; a register's own hold margin only raises
its class's; and the port class's scan-in margin is 41 ps. It is one
``make signoff`` on 8 threads in a clean clone of 3cb22ac with ``build/``
empty, from start to end, with no continuation. 3cb22ac holds the flow of
2a20521; the commits between them change documents and
``signoff/pending`` only.

The run passed the sign-off (SIGNOFF PASS, 28 checks), the release bars
(29 checks), every project check, the goals of power and area, the views'
pin comparison, the integration trial and the flat timing (sections 5 and
6). Against release 1.5's targets (section 7):

- the worst clock slew at TT is 51.1 ps, at most 55 ps: met;
- the hold cells number 1,826, at most 2,000: met;
- hold before the timing ECO is +5.3 ps at FF, both on the ECO's reading
  of both corners and at FF alone, with one endpoint under +6 ps: above
  R25's -1.4 ps and under the target of +6 ps (section 4).

1 Flow of the run
=================

Against R27 (14cce66):

- Tree stage (2a20521): after the hang and the settling of the port
  register leaves, each leaf buffer that drives registers only and whose
  worst register clock slew reads over 58 ps at SS on the placement
  estimate is sized up one tree buffer size at a time.
- Global route stage (2a20521): a register's own hold margin from
  ``flow/hold_register_margins.txt`` is the larger of its own and its
  class's, where it had replaced the class's; the port class's scan-in
  margin is 41 ps (was 18 ps), R27's gap on the ``scan_in[4]`` chain head
  plus 2 ps.

RTL, floorplan, grid, placement, the other margins and the ECO are
R27's.

2 The run
=========

A clean clone of 3cb22ac at ``/work/release_r28``, ``build/`` a link to an
empty folder, ``make signoff THREADS=8``, started 23:41:31 UTC.

Trials of 2a20521 beside R27 (``runs/r27_release.rst``, section 8) ran
its tree stage on R27's placement at 8 threads and its global route,
route and extraction at 6 and 8 threads. R28's tree stage gave the
trial's ``cts.tree.rpt`` and ``cts.rpt`` byte for byte, its global route
the trial's ``grt.endpoints.tsv``, and its detailed route the trial's
parasitics (the SPEF equal but for its date line).

.. list-table:: Stages of R28 against R27
   :header-rows: 1

   * - Stage
     - R27 (s)
     - R28 (s)
     - R28 result
   * - synthesis, floorplan, grid
     - 168, 21, 62
     - 172, 20, 59
     -
   * - global placement, placement
     - 703, 154
     - 688, 151
     - SLVT share 7.5%
   * - clock tree
     - 589
     - 567
     - 652 clock cells; 22 ``clk_dsp`` leaves moved to their registers,
       1 leaf sized up (section 3)
   * - global route
     - 1,992
     - 1,667
     - setup +28.4 ps, hold +11.0 ps, 1,816 hold cells (section 4)
   * - detailed route
     - 3,112
     - 4,137
     - 0 violations (22,020, 2,472, 1,516, 25, 1, 1, 0 over its passes)
   * - extraction
     - 49
     - 75
     - setup +25.7 ps, hold +5.3 ps (section 4)
   * - timing ECO
     - 1,302
     - 1,848
     - 4 slew buffers, 10 hold cells; 14 cells legalized, 28 nets touched,
       clean (119, 2, 1, 0 violations over its passes)
   * - final, GDS
     - 95, 10
     - 139, 15
     - setup +25.7 ps, hold +8.0 ps

The detailed route took seven passes against R27's five, and the ECO's
route four against three.

3 The tree and the clock slew
=============================

The tree stage moved the same 22 ``clk_dsp`` leaves to their registers'
centre as in R27 (11 to 39 um), hung the port register leaves (``frm_*``
518.6 ps and ``dac_*`` 505.7 ps mean on the placement estimate at SS,
targets 518.5 and 502.5 ps) and then sized up one leaf:
``clkbuf_leaf_2_clk_path``, the leaf of 24 ``frm_*`` data registers that
the hang puts on a net driven from 173 um away, from BUFx8 to BUFx12,
which took its worst register clock slew from 66.6 to 54.2 ps at SS on
the estimate. No other register-only leaf read over 58 ps. The tree
report reads 652 cells (124.5 um2) and setup before the stage's repair
-43.2 ps, as in R27.

The sign-off's worst clock slew at TT is **51.1 ps**, still at
``u_input.data_reg[13]`` on that leaf (R27: 57.8 ps), and no clock pin of
the 10,653 is over 55 ps. The layout check reads the ``clk_dsp`` skew at
65.0 ps at SS and 52.8 ps at FF (R27 70.8 and 53.2 ps, budgets 90 and 60
ps).

4 Global route, extraction and the timing ECO
=============================================

The hold cells, counted in the lane before and after each repair
(``grt.log``, ``eco.log``):

.. list-table::
   :header-rows: 1

   * - Repair
     - Delay cells (HB4xp67_R)
     - Buffers (BUFx2_R)
   * - data pins
     - 434
     - 0
   * - scan-in pins
     - 1,353
     - 0
   * - touch-up, data and scan-in pins
     - 4 and 25
     - 0 and 0
   * - timing ECO
     - 10
     - 0

The final netlist holds 1,826 hold cells: 1,819 HB4xp67_ASAP7_75t_R and 7
BUFx2_ASAP7_75t_R, 186.2 um2 (R27 1,814, R25 2,383). With a register's
margin no lower than its class's, the delay cells alone met every data
pin, so the buffer passes added none at global route (R27: 30 and 4).

Both legalizations moved only new and changed cells (1,833 and 29, with
87,293 and 89,126 locked). After the full route, global route read hold
at +1.2 ps; the setup touch-up kept 10,503 cells and left it there, the
hold touch-up took it to +11.0 ps with 29 delay cells, and the last setup
touch-up kept 10,504 cells and changed neither slack. Global route ended
at setup +28.4 ps and hold +11.0 ps, cell area 13,316.5 um2.

Extraction read setup at +25.7 ps and hold at **+5.3 ps** on the ECO's
own reading of both corners (``eco_input.txt``, ``eco_before.hold.rpt``),
with one endpoint under +6 ps: the scan-in hop from
``u_polar.g_lane[7].u_lane.magnitude_q[8]`` to
``u_mbist.delay_bist_check``, at FF, whose capture clock arrives 27.8 ps
after its launch clock over 0.2 ps of wire. Global route read that
endpoint at +18.4 ps: a gap of 13.0 ps against the ungated class's
scan-in margin of 10 ps, so it was left above its repair floor of 16 ps.
Read one corner at a time (a session on ``5_route.odb`` and its SPEF with
the flow's constraints, ``scan_en`` free):

.. list-table::
   :header-rows: 1

   * - Before the ECO
     - R27
     - R28
   * - worst hold at FF
     - +1.71 ps (2 endpoints under +6, none under 0)
     - **+5.31 ps** (1 under +6, none under 0)
   * - worst hold at SS
     - -12.26 ps (1 under +6, the ``scan_in[4]`` head)
     - +24.85 ps (none under +6)

The ``scan_in[4]`` chain head
``u_polar.g_lane[6].u_lane.g_iteration[11].y_shifted[11]`` reads +82.5 ps
at global route and +43.5 ps extracted (R27: +26.5 and -12.2 ps).

The gaps by class (``scripts/class_margins.py`` on ``grt.endpoints.tsv``
and ``eco_before.endpoints.tsv``; global route less extraction over
endpoints near their limit): setup ungated 27.5 ps, the others below 0;
hold, worst gap, port 39.0, ungated 24.0, ring 13.6, gated_delay 11.6,
gated_polar 10.9, gated_fir 9.0, gated_unwrap 7.3 ps; by the 90th
percentile plus 2 ps, scan-in pins ungated 10 and port 41 ps, data pins
ungated 17 ps, each at or under the margins of the run. Setup at
extraction is +25.7 ps on the crossing's request from
``u_handshake.request_address[1]`` into
``u_handshake.result_fetch_value[2]`` (R27 +29.9 ps).

The ECO added 4 buffers for slew and 10 delay cells for hold, kept 6,982
cells out of its setup repair (which found no setup miss), legalized the
14 new cells with 89,155 locked (at most 1.4 um of moves) and routed the
28 nets that they touched again; the rule was put back on 111 tree nets,
none with a changed wire.

5 Sign-off
==========

``build/signoff/dpc_lane/report.json``:

- **SIGNOFF PASS**: 28 checks passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record.
- Setup at SS +25.7 ps (func and shift). Hold +8.0 ps at FF in both modes,
  +25.1 ps at SS.
- Port skew of ``clk_dsp`` 29.3 ps at SS, 33.9 ps at TT and 36.2 ps at FF
  (at most 47.05 ps), each at ``u_input.data_reg[13]``. Clock slew at TT
  51.1 ps (at most 60 ps).
- IR drop at the workload power 1.80% VDD (12.6 mV) and 1.90% VSS
  (13.3 mV, at ``sram_clkbuf_2``), at most 2.4%.
- Goals: power 97.03 mW (at most 102.5), cell area 13,153.4 um2 (at most
  13,250), die area, samples a cycle (8) and latency (23) passed.
- Routing 0 violations, drc 0 violations. Coverage: lines 100%, branches
  99.6%; mutants 100%.
- Crossings: 8 of 8 items passed.

6 Project checks, release bars, views and integration
=====================================================

- Control bench (``tests/unit/control/run.sh``, run by CI, run again at
  03:16 UTC in the run's clone): 3 seeds, the short reset, the reset races
  (fetch served 97 and lost 24, rejected write reported rejected 97 and
  lost 24, no BIST result read wrong) and the four-state check of the
  control outputs passed.
- Scan shift (8 chains of 10,653 scan flops, 103 s), the four-state check and
  the layout check (16 of 16 items) passed. The layout check's IR map at
  1.25 times the workload power (121.0 mW) reads 1.94% VDD and 2.21% VSS.
- ``signoff run --release``: **SIGNOFF PASS**, 29 passed (record among
  them). ``runs/signoff.csv`` was rewritten from the run and is the
  repository's copy.
- Views: both modes' SDC, the SS and FF timing models (one session a
  corner), the abstract and its check were written.
- ``make pins-match``: **PASS**, 202 pins and the size equal release
  1.4's abstract.
- Integration trial on the views: "No problem found" at both corners,
  worst setup slack of the hops +6,987.2 ps at SS and worst hold slack
  +341.2 ps at FF.
- Flat timing of eight copies on the views' netlist and parasitics: setup
  inside every copy +25.7 ps and on the ring hops +6,993.1 ps at SS (443
  s, 7.2 GB), hold inside every copy +8.0 ps and on the hops +323.7 ps at
  FF (600 s, 7.4 GB).
- ``make signoff`` ended at 03:34:02 UTC with "dpc_lane passed, release
  bars passed, views and integration passed" (exit status 0), 13,951 s
  after its start.
- ``make scan-en-settle`` (in the run's clone, on its final database):
  the latest ``scan_en`` arrival at SS is 2,462.2 ps at
  ``u_output.dac_phase[16]`` over 10,653 scan flop and 43 clock gate SE
  pins (R27 2,466.0 ps); the integration notes, section 5, give it, and
  their wait of at least 2.5 ns stands.

7 Figures against release 1.4, R27 and the targets
==================================================

From the sign-off's ``report.json``, the layout check and the flow's
reports of R28.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R20)
     - Target
     - R27
     - R28
   * - power at TT over the workload
     - 105.9 mW
     - at most 102.5 mW
     - 97.04 mW
     - 97.03 mW
   * - cell area (sign-off)
     - 13,445 um2
     - at most 13,250 um2
     - 13,151.1 um2
     - 13,153.4 um2
   * - setup at SS
     - +18.7 ps
     - at least +18.0 ps
     - +29.9 ps
     - +25.7 ps
   * - hold at FF, signed off
     - +10.7 ps
     - at least +6 ps
     - +8.4 ps
     - +8.0 ps
   * - hold before the timing ECO (the ECO's input, both corners)
     -
     - at least +6 ps (R25 -1.4 ps)
     - -12.2 ps (2 under +6)
     - +5.3 ps (1 under +6): above R25's, under the target
   * - hold before the timing ECO, FF alone
     -
     - at least +6 ps
     - +1.7 ps (2 under +6)
     - +5.3 ps (1 under +6)
   * - hold cells in the final netlist
     - 4,043
     - at most 2,000 (R25 2,383)
     - 1,814
     - **1,826**
   * - clock slew at TT
     - 43.0 ps
     - at most 55 ps
     - 57.8 ps
     - **51.1 ps** at ``u_input.data_reg[13]``
   * - ``clk_dsp`` skew at SS / FF (layout check)
     - 87.6 / 57.3 ps
     - at most 90 / 60 ps
     - 70.8 / 53.2 ps
     - 65.0 / 52.8 ps
   * - ``frm_*`` mean insertion SS / TT / FF
     - 471.6 / 355.7 / 289.6 ps
     - within 10 ps of R20
     - 477.9 / 362.6 / 296.6 ps
     - 473.9 / 360.4 / 295.5 ps
   * - ``dac_*`` mean insertion SS / TT / FF
     - 460.5 / 347.5 / 285.2 ps
     - within 10 ps of R20
     - 454.4 / 341.6 / 278.7 ps
     - 452.6 / 339.8 / 277.0 ps
   * - ``clk_dsp`` port skew (sign-off, worst corner)
     - 11.4 ps
     - at most 47.05 ps
     - 40.7 ps
     - 36.2 ps
   * - IR at the workload power (sign-off)
     - 2.04%
     - at most 2.4%
     - 1.90%
     - 1.90%
   * - IR at 1.25 times the power (layout check)
     - 2.13% / 2.36%
     - at most 3%
     - 1.94% / 2.21%
     - 1.94% / 2.21%
   * - router markers
     - 0
     - 0
     - 0
     - 0
   * - latest ``scan_en`` arrival at SS (``make scan-en-settle``)
     -
     - given in the integration notes
     - 2,466.0 ps
     - 2,462.2 ps

8 What failed or went unchecked
===============================

- Hold before the ECO misses +6 ps at FF (+5.3 ps), on one scan-in hop
  into ``u_mbist.delay_bist_check`` whose gap between global route and
  extraction (13.0 ps) exceeds the ungated class's scan-in margin (10 ps).
  That register is not in the register margins file, which holds the
  worst gaps of R22 to R25; the file was not extended with R27's or
  R28's gaps.
- Setup at SS fell from +29.9 to +25.7 ps, on the same crossing request;
  the target of +18 ps holds. Why it extracts 4.2 ps worse was not read.
- The hold margins and guard bands other than the port class's scan-in
  margin are those measured on R22 to R25, not measured again with the
  delay cells.
- The detailed route took seven passes and 4,137 s (R27: five, 3,112 s);
  why it took two more was not read.
