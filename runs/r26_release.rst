R26 Release run with the crossing words held through a clk_dsp reset
=====================================================================

R26 is a release run of the lane with the mended crossing: the handshake's
result words and the BIST pass bits are loaded only on a served request and
at the end of a BIST and cleared by no reset, and the ring node shows BIST
results only while its synchronized done is high (interface, sections 6.1,
7, 8 and 9.8; specification, sections 5.2 and 5.3). It is one ``make
signoff`` on 8 threads in a clean clone with ``build/`` empty, started at
b622852 and continued twice in the same clone after a stage stopped or the
sign-off failed, each time from the stage whose inputs the fix changed
(section 2). The final database is what ``make signoff`` builds at ad15c6c.

The run passed the sign-off (SIGNOFF PASS, 28 checks), the release bars
(29 checks), every project check, the goals of power and area, the views'
pin comparison, the integration trial and the flat timing (sections 5 and
6). Setup at SS is +43.8 ps, which meets release 1.5's +18.0 ps. Hold at
FF before the timing ECO (-8.6 ps), the hold cell count (3,139) and the
clock slew at TT (58.4 ps) miss their targets (section 7).

1 Flow of the run
=================

Against R25 (3b4ab8f):

- RTL: the crossing mend (b622852). 27 ``clk_dsp`` flops lose their reset
  and synthesis names them by a new cell type
  (``result_fetch_value[10]$_SDFFCE_PP0P_``, ``pass[3]$_DFFE_PP_``).
- Global route stage, first in a release run: the FIR band of 32 ps, the
  crossing bounds' band of 26 ps and the last setup touch-up (408d004,
  de0af76), hold register margins over R22 to R25 with the touch-up's
  clock cells locked (9a445d3), and register names compared without the
  cell type (4676e2c).
- Timing ECO and final stages: the constraints are read after the SPEF
  (ad15c6c; design review, RV-22).

Floorplan, grid, placement and the tree stage are R25's. Commits after
ad15c6c change the global route stage (cd86f59, RV-23), tests, documents
and reports, and were not run here.

2 The run
=========

A clean clone of b622852 at ``/work/release_r26``, ``build/`` a link to an
empty folder, ``make signoff THREADS=8``, started 12:19:32 UTC.

- 13:23:55: the global route stage stopped on its own check. The hold
  register margins named ``u_handshake.result_fetch_value[10]$_SDFFE_PP0P_``,
  which the mend had renamed. 4676e2c compares register names without the
  cell type that synthesis appends. The clone was fast-forwarded to it and
  ``make signoff`` run again at 13:27:50. The stamps, which hash the
  content of each stage's inputs, reran global route and everything after
  it, and nothing before.
- In the sign-off of that start, the slack check failed hold at SS by 8.7 ps, in both modes, on
  ``scan_in[4]`` into the chain head
  ``u_polar.g_lane[6].u_lane.g_iteration[11].y_shifted[11]``. The ECO had
  read that path at +14.5 ps. The port budgets are set against the
  register nearest the mean clock arrival, which the constraints pick when
  they are read, and the ECO read them before the SPEF: on wire-less
  timing the choice fell on a polar register 69 ps later at SS than the
  FIR register that the sign-off picks (a session on the final database
  read the path at +14.5 ps with the constraints first and -8.7 ps with the
  SPEF first). ad15c6c reads the SPEF first in the ECO and final stages.
  The run was stopped in its project checks, the clone fast-forwarded, and
  ``make signoff`` run again at 16:15:03, which reran the ECO and
  everything after it.

A global-route trial of cd86f59 on R26's tree (6 threads) ran beside the
detailed route and the second ECO.

.. list-table:: Stages of R26 against R25
   :header-rows: 1

   * - Stage
     - R25 (s)
     - R26 (s)
     - R26 result
   * - synthesis, floorplan, grid
     - 211, 32, 78
     - 261, 30, 101
     -
   * - global placement, placement
     - 1,061, 111
     - 1,197, 260
     - SLVT share 7.5%
   * - clock tree
     - 870
     - 1,148
     - 651 clock cells (602 buffers, 37 in the balance chain, 12 SRAM
       buffers)
   * - global route
     - 2,184
     - 3,363 (second start)
     - setup +28.1 ps, hold -25.6 ps (section 4); 319 and 1,957 hold
       buffers in the two passes, 123 and 164 in the touch-up
   * - detailed route
     - 3,744
     - 3,790
     - 0 violations
   * - extraction
     - 64
     - 59
     - setup +43.9 ps, hold -8.6 ps (section 4)
   * - timing ECO
     - 1,561
     - 1,744, then 1,285
     - 37 hold buffers, 3 slew buffers; route clean (378, 20, 12, 0
       violations over its passes)
   * - final, GDS
     - 130, 15
     - 114 and 12, then 98 and 10
     - setup +43.8 ps, hold +7.9 ps

3 The tree
==========

The tree stage's inputs are R25's but for the netlist, and its report
(``cts.tree.rpt``) gives 651 cells (R25 652): ``frm_*`` 522.2 ps and
``dac_*`` 501.3 ps on the placement estimate, the ``clk_dsp`` registers
225.8 / 497.1 / 538.0 ps (min/mean/max). On the final database the layout
check reads the ``clk_dsp`` skew at 80.3 ps at SS and 54.6 ps at FF against
90 and 60 ps (R25 60.0 and 50.3 ps), with 2 early registers on the data
path gate's net. The sign-off's worst clock slew at TT is 58.4 ps at
``u_config.tap_write`` (R25 45.5 ps), under the 60 ps limit and over
release 1.5's 55 ps target. Why that pin's slew rose was not read.

4 Global route, extraction and the timing ECO
=============================================

Global route ended at setup +28.1 ps and hold -25.6 ps. The hold touch-up
took hold from +1.4 to +6.5 ps (setup +14.3 ps), and the last setup
touch-up then took setup to +28.1 ps and hold to -25.6 ps: 808 endpoints
fell by more than 2 ps and none rose. The worst path runs from the
synchronized reset ``u_reset_dsp.reset`` through five hold buffers, all
``BUFx2_ASAP7_75t_SL``, to ``u_delay_line.write_pointer[0]``. Every other
hold cell of the database is a ``BUFx2_ASAP7_75t_R``: the touch-up's
threshold swaps, which follow setup-critical paths, took these five to
SLVT (design review, RV-23). cd86f59 keeps the hold buffers out of both
touch-ups' swaps. Its trial on R26's ``5_cts.odb`` reproduced every figure
up to the last touch-up and ended it at setup +28.1 ps and hold +6.5 ps
(232 endpoints still fall by more than 2 ps, none under +6 ps). It has not
been in a release run.

Extraction read setup at +43.9 ps and hold at -8.6 ps, with 34 endpoints
under +6 ps and 12 under 0 (``eco_before.endpoints.tsv``): the
``scan_in[4]`` chain head, eleven FIR ``stage1_rows`` scan-enable pins
(-8.2 to -0.6 ps) and a tap bank scan-in. The crossing's requests into
``u_handshake.result_fetch_value`` read +45.8 ps, the FIR endpoints +43.9
ps and more (R25: +1.3 ps on the crossing and FIR gaps up to 31.8 ps). The
gaps by class (``scripts/class_margins.py`` on ``grt.endpoints.tsv`` and
``eco_before.endpoints.tsv``; global route less extraction, endpoints near
the floor):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup gap (worst)
     - Hold gap (worst)
   * - gated_fir
     - 18.3 ps
     - 32.2 ps
   * - gated_polar
     - -16.0 ps
     - 14.4 ps
   * - ungated
     - 14.6 ps
     - 21.3 ps
   * - port
     - -18.5 ps
     - 57.7 ps
   * - gated_delay, gated_unwrap
     - -8.8, -10.8 ps
     - 10.5, 5.9 ps

The port class's hold gap of 57.7 ps comes at least in part from the
reference register of RV-22, which the stages before the route still pick
ahead of any parasitics. The ECO repaired hold with 37 buffers to +8.0 ps
and met setup (+43.8 ps).

5 Sign-off
==========

``build/signoff/dpc_lane/report.json`` of the run's last start:

- **SIGNOFF PASS**: 28 checks passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record.
- Setup at SS +43.8 ps (func), +46.1 ps (shift). Hold +7.9 ps at FF in
  both modes, +17.5 ps at SS.
- Port skew of ``clk_dsp`` 37.2 ps (at most 47.05 ps). Clock slew at TT
  58.4 ps (at most 60 ps).
- IR drop at the workload power 1.74% VDD (12.1 mV) and 1.92% VSS
  (13.4 mV, at ``sram_clkbuf_2``), at most 2.4%.
- Goals: power 97.58 mW (at most 102.5), cell area 13,195.8 um2 (at most
  13,250), die area, samples a cycle (8) and latency (23) passed.
- Router violations 0, drc 0 violations. Coverage: lines 100%, branches
  99.6%; mutants 100%.
- Crossings: 8 of 8 items passed with the waivers' reasons as rewritten in
  b622852.

The first start's sign-off (at 4676e2c, the ECO with the constraints read
first) failed only slack, on the hold path of section 2, and passed the
other 27 checks.

6 Project checks, release bars, views and integration
=====================================================

- Control bench (``tests/unit/control/run.sh``, run by CI): 3 seeds, the
  short reset, the reset races (fetch served 97 and lost 24, rejected
  write reported rejected 97 and lost 24, no BIST result read wrong) and
  the four-state check of the control outputs passed on the RTL of the
  run.
- Scan shift (8 chains of 10,653 scan flops), the four-state check and the
  layout check (16 of 16 items) passed. The layout check's IR map at 1.25
  times the workload power (122.0 mW) reads 1.86% VDD and 2.23% VSS.
- ``signoff run --release``: **SIGNOFF PASS**, 29 passed (record among
  them). ``runs/signoff.csv`` was rewritten from the run and is the
  repository's copy.
- Views: both modes' SDC, the SS and FF timing models (one session a
  corner), the abstract and its check were written.
- ``make pins-match``: **PASS**, 202 pins and the size equal release
  1.4's abstract.
- Integration trial on the views: "No problem found" at both corners,
  worst setup slack of the hops +6,991.9 ps at SS and worst hold slack
  +339.8 ps at FF.
- Flat timing of eight copies on the views' netlist and parasitics: setup
  inside every copy +43.8 ps and on the ring hops +6,996.0 ps at SS (367
  s, 7.3 GB), hold inside every copy +8.1 ps and on the hops +322.9 ps at
  FF (366 s, 7.5 GB).
- ``make signoff`` ended at 17:30:51 UTC with "dpc_lane passed, release
  bars passed, views and integration passed" (exit status 0); its last
  start took 4,548 s, and the run 18,679 s from 12:19:32 with the two
  restarts.
- ``make scan-en-settle`` (at cd86f59 on the final database): the latest
  ``scan_en`` arrival at SS is 2,347.4 ps at ``u_farrow.amp_code[14]``
  over 10,653 scan flop and 43 clock gate SE pins (integration notes,
  section 5).

7 Figures against release 1.4, R25 and the targets
==================================================

From the sign-off's ``report.json`` and the layout check on R26's final
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R20)
     - Target
     - R25
     - R26
   * - power at TT over the workload
     - 105.9 mW
     - at most 102.5 mW
     - 97.17 mW
     - 97.58 mW
   * - cell area (sign-off)
     - 13,445 um2
     - at most 13,250 um2
     - 13,083.6 um2
     - 13,195.8 um2
   * - setup at SS
     - +18.7 ps
     - at least +18.0 ps
     - +6.0 ps
     - **+43.8 ps**
   * - hold at FF, signed off
     - +10.7 ps
     - at least +6 ps
     - +8.1 ps
     - +7.9 ps
   * - hold at FF before the timing ECO
     -
     - at least +6 ps
     - -1.4 ps (8 under +6)
     - -8.6 ps (34 under +6): missed
   * - hold cells in the final netlist
     - 4,043
     - at most 2,000
     - 2,383
     - 3,139: missed
   * - clock slew at TT
     - 43.0 ps
     - at most 55 ps
     - 45.5 ps
     - 58.4 ps: missed
   * - ``clk_dsp`` skew at SS / FF (layout check)
     - 87.6 / 57.3 ps
     - at most 90 / 60 ps
     - 60.0 / 50.3 ps
     - 80.3 / 54.6 ps
   * - ``frm_*`` mean insertion SS / TT / FF
     - 471.6 / 355.7 / 289.6 ps
     - within 10 ps of R20
     - 477.5 / 364.6 / 299.5 ps
     - 477.3 / 363.1 / 297.4 ps
   * - ``dac_*`` mean insertion SS / TT / FF
     - 460.5 / 347.5 / 285.2 ps
     - within 10 ps of R20
     - 464.5 / 349.5 / 285.5 ps
     - 454.1 / 344.0 / 282.4 ps
   * - ``clk_dsp`` port skew (sign-off)
     - 11.4 ps
     - at most 47.05 ps
     - 35.0 ps
     - 37.2 ps
   * - IR at the workload power (sign-off)
     - 2.04%
     - at most 2.4%
     - 2.07%
     - 1.92%

The 3,139 hold cells are 2,563 from the global route stage's four repairs,
37 from the ECO and 539 that the stage's repair messages do not count; the
539 were not traced. The tree stage's database holds no hold cell.

8 What failed or went unchecked
===============================

- The run is not one commit from start to end: it started at b622852 and
  was continued at 4676e2c and ad15c6c (section 2). The stages before
  global route ran once, from b622852, whose inputs to them equal
  ad15c6c's.
- Hold before the ECO (-8.6 ps), the hold cell count (3,139) and the clock
  slew at TT (58.4 ps) miss their targets and are listed in
  ``signoff/pending``. The loss in the last setup touch-up is mended in
  cd86f59 and tried to global route only.
- The rise of the clock slew at ``u_config.tap_write`` and the 539
  untraced hold cells were not read.
- RV-20's hold loss in the hold touch-up was not read again; in R26 the
  touch-up took global route's hold from +1.4 to +6.5 ps.

``runs/r26_final.png``: the routed lane of R26 coloured by unit (FIR blue,
polar green, unwrap orange, delay line and Farrow magenta, control red,
SRAMs dark grey), the keep-out outlined at the north-east
(``scripts/layout_picture.py`` on the final database).
