R24 Release 1.5: the release run with the gate units hung to the mean
=====================================================================

R24 is the release run of release 1.5 (specification, section 15): one
``make signoff`` on 8 threads from a clean clone of 550eaa0 with ``build/``
empty. It builds ``dpc_lane`` from ``rtl/``, signs it off, runs the release
bars, and rebuilds the hand-off views with the pin comparison, the
integration trial and the flat timing of eight copies. The clone was not
changed during the run (RV-10).

1 Flow of the run
=================

Against R23 (4a3a2b3, with 61010e9's final stage), the run whose sign-off
failed on the new clock tree:

- Floorplan (7bf8546): every signal pin is placed at its location in
  release 1.4's abstract (``runs/r20_abstract_pins.txt``).
- Tree stage (550eaa0, specification, section 9; design review RV-18):

  - the data path clock gate gets a clock net of its own, driven from its
    leaf's input net (in R23 its net also drove the balance chain's first
    buffer and a register);
  - the configuration gates (11), the MBIST gate and the tap bank's 30
    gates get one BUFx12 a unit, hung by measurement on the free tree net
    that brings the unit's registers nearest the mean of the data path
    gate's registers;
  - the SRAM clock buffers and the ``frm_*`` and ``dac_*`` port register
    leaves are hung as before, and the choices are then settled, with each
    sink measured where it hangs and the others in place (at most four
    times);
  - each ``clk_ring`` buffer that drives registers only stands at the centre
    of its registers;
  - sinks are clustered 24 to a leaf (30 in R23).

- Timing ECO (0c37106): a net whose loads are over the slew limit at any
  corner is split, the far half of its loads on a BUFx10.
- Final stage (61010e9): the ECO check fails a worst slack only when it
  falls and ends under the lane's bound.

Everything else is R23's flow: setup repair, hold repair with the margins
by class and register over R21 and R22, the hold touch-up after the full
route and a setup touch-up at global route, to one floor (+18 ps plus a
10 ps guard band), no power recovery, and release 1.4's floorplan, fences,
density plan, grid, DAC port register tap and keep-out.

2 The tree trial
================

The tree stage was tried on the placement of 7bf8546 (the same placement
that R24 builds, since no stage before the tree changed), slow corner,
placement estimate. The figures are the stage's reports
(``cts.gates.rpt``, ``cts.port_skew.rpt``, ``cts.tree.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - each gate hung by itself
     - a buffer a unit, unsettled
     - a buffer a unit, settled (550eaa0)
   * - tap bank registers from the data path mean
     - -10 to +14 ps by gate
     - -0.3 ps
     - -0.3 ps
   * - configuration registers from the mean
     - -
     - +14.6 ps
     - +10.6 ps
   * - ``dac_*`` registers before the port hang
     - 611.0 ps
     - 536.7 ps
     - 555.7 ps
   * - ``dac_*`` mean after the hang (target 494.5 ps)
     - 468.0 ps
     - 505.0 ps
     - 496.1 ps
   * - ``frm_*`` mean after the hang (target 508.5 ps)
     - 512.6 ps
     - 512.6 ps
     - 509.8 ps
   * - port register farthest from the mean, with the 14 ps offset
     - -69.0 ps
     - +60.9 ps
     - +36.8 ps
   * - ``clk_dsp`` registers min / mean / max
     - 222.3 / 494.6 / 593.1 ps
     - 222.3 / 493.1 / 540.8 ps
     - 222.3 / 493.1 / 537.1 ps

Hanging each of the 42 gates by itself put about 45 gate wires on the
balance chain and made the branches behind it up to 80 ps later, so the
gates of a unit share one buffer. Without the settling, each hung sink's
figure had been measured with the others on other nets, and the port
register groups ended up to 26 ps from their targets although each leaf
read within a few ps. The minimum of 222.3 ps is the data path gate's two
enable registers, which the layout check reads against its early window.
The scan chains' heads and tails read within +25 ps of the mean with the
offset (the sign-off counts them among the port registers).

The second trial's stage stopped at its last report when its script was
edited while it ran; its figures up to the tree report stand.

3 The run
=========

A clean clone of 550eaa0 at ``/work/release_r24``, ``build/`` a link to an
empty folder, ``make signoff THREADS=8``, started 20:03:35 UTC. A test of
the ECO's net split on R23's routed database (4 threads) ran beside it
from synthesis to global placement; nothing ran beside its routes. One
tree trial of 39c8ca0 (8 threads, section 9) ran beside its release bars
and views. The clone was not changed during the run.

.. list-table:: Stages of R24 against R20's base and R23
   :header-rows: 1

   * - Stage
     - R20 (s)
     - R23 (s)
     - R24 (s)
     - R24 result
   * - synthesis, floorplan, grid
     - 176, 23, 66
     - 204, 24, 75
     - 192, 27, 81
     -
   * - global placement, placement
     - 844, 174
     - 1,005, 134
     - 995, 92
     - the placement of the tree trial (section 2)
   * - clock tree
     - 832
     - 618
     - 716
     - the tree trial's tree (its reports are identical): 652 cells,
       123.0 um2
   * - global route
     - 392
     - 2,434
     - 1,866
     - setup +14.4 ps, hold +7.4 ps; 731 and 1,518 hold buffers in the
       two passes, 9 and 47 in the touch-ups
   * - detailed route
     - 3,094
     - 3,287
     - 3,264
     - 0 violations
   * - extraction
     - 66
     - 64
     - 63
     - setup +8.5 ps, hold -6.9 ps at FF (section 4)
   * - timing ECO
     - 83
     - 1,462
     - 1,416
     - 77 hold buffers and one slew buffer; route clean
   * - final, GDS
     - 
     - 
     - 122, 12
     - setup +13.1 ps, hold +8.0 ps

The sign-off, the release bars, the views, the pin comparison and the
integration trial followed (section 6).

4 Extraction and the timing ECO
===============================

On the routed and extracted lane, before the timing ECO
(``eco_before.*`` reports of the run):

- setup at SS +8.5 ps, on a ``clk_ring`` request into
  ``u_handshake.result_fetch_value`` (a bound of one ``clk_dsp`` period
  without clock latency), through a placement BUFx3 of 177 ps;
- hold at FF -6.9 ps, with 46 endpoints under +6 ps: 43 scan inputs of the
  class the flow calls ungated (the worst from FIR registers into
  configuration registers), one scan input of the port class and two data
  pins. The hold margins are R21's and R22's, measured on a tree in which
  the gated units arrived 30 to 68 ps late; on R24's tree they arrive at
  the mean, so the scan hops between them and the data path read other
  skews;
- 22 pins over the slew limit at SS.

The ECO inserted 77 hold buffers and, in its slew repair, one buffer on
two nets; no net was left slow at its loads, so none was split. Its route
ran without the tree's rule and routed clean; the rule went back on the
113 nets, none with a changed wire. The final stage's check passed.
The lane therefore missed +6 ps of hold at FF without post-route repair
again (listed in ``signoff/pending``).

5 Sign-off
==========

``build/signoff/dpc_lane/report.json`` of the run:

- **SIGNOFF FAIL**: 26 checks passed; ``clocks`` and ``electrical``
  failed, each only on ``signoff/pending`` rows with nothing under them:
  the rows for the ``clk_dsp`` port skew at SS, the clock slew at TT and
  the slew at FF that R23 had failed. Every item that those rows stood for
  passed:

  - port skew at SS 29.6 ps against 47.05 ps (``dac_phase[26]``, 29.6 ps
    before the mean), 0 of 166 port registers over; 21.0 ps at TT,
    22.4 ps at FF;
  - clock slew at TT 47.1 ps against 60 ps (``dac_amp[41]``), 0 of 10,653
    pins over;
  - slew at FF: 0 pins over, the worst 299.9 ps against 320 ps.

  The rows are removed. After the run, ``signoff run
  signoff/dpc_lane.toml -j 6 --out build/signoff_r24_rows`` ran in the
  clone on R24's database with the corrected ``signoff/pending`` copied in
  (the clone's file was restored afterwards): **SIGNOFF PASS**, 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults. That
  is a sign-off of R24's database, not the release run's own verdict,
  which stays SIGNOFF FAIL.
- Goals: power 97.14 mW (at most 102.5), cell area 13,082.6 um2 (at most
  13,250), die area, samples a cycle and latency passed.
- The project's checks: scan shift (8 chains) and the four-state check
  passed. The layout check failed its clock tree check (``clk_dsp`` skew
  114.3 ps at SS, 67.9 ps at FF) and its port insertion check (section 7);
  its other items (utilisation 53.5%, keep-out, pins, SLVT share 8.16%,
  IR map) passed.

``runs/signoff.csv`` keeps release 1.4's figures, since no release 1.5 run
has passed.

6 Release bars, views and integration
=====================================

- ``signoff run --release``: SIGNOFF FAIL, 27 passed, on the same rows.
- Views: both modes' SDC, the SS and FF timing models (one session a
  corner), the abstract and its check were written.
- ``make pins-match``: **PASS**, 202 pins and the size equal release
  1.4's abstract (7bf8546's floorplan).
- Integration trial on the views: "No problem found" at both corners,
  worst setup slack of the hops +6,939.0 ps at SS and worst hold slack
  +331.1 ps at FF.
- Flat timing of eight copies on the views' netlist and parasitics: "No
  problem found" at both corners; setup inside every copy +13.1 ps and on
  the ring hops +6,928.5 ps at SS (631 s, 7.1 GB), hold inside every copy
  +8.0 ps and on the hops +309.9 ps at FF (616 s, 7.3 GB).
- ``make signoff`` ended at 23:45:34 UTC, 13,319 s after its start, with
  "dpc_lane FAILED, release bars FAILED, views and integration passed"
  (exit status 2).

7 Figures against release 1.4 and the targets
=============================================

From the sign-off's ``report.json`` and the project's checks on R24's
final database, against R20 (release 1.4), R23 and release 1.5's
targets.

.. list-table::
   :header-rows: 1
   :widths: 26 18 16 20 20

   * - Figure
     - Release 1.4 (R20)
     - Target of release 1.5
     - R23
     - R24
   * - power at TT over the workload
     - 105.9 mW
     - at most 102.5 mW
     - 97.0 mW
     - **97.1 mW** (goal passed)
   * - cell area
     - 13,445 um2
     - at most 13,250 um2
     - 13,148.4 um2
     - **13,082.6 um2** (goal passed)
   * - hold buffers added by the flow
     - 3,891 by the count (4,043 cells)
     - at most 2,000
     - 3,338 and 3 (3,368 cells)
     - 2,305 at global route and 77 in the ECO (2,382 cells, 173.6
       um2); missed, listed
   * - setup at SS, functional
     - +18.7 ps
     - at least +18.0 ps
     - +24.8 ps
     - +13.1 ps on a FIR path (global route read the class up to 32 ps
       better than extraction, against its 10 ps band); missed, listed
   * - hold at FF, both modes (sign-off)
     - +10.7 ps
     - at least +6 ps
     - +6.75 ps
     - **+8.0 ps**
   * - hold at FF without post-route repair
     - n/a
     - at least +6 ps
     - +4.24 ps
     - -6.9 ps (46 endpoints); missed, listed
   * - clock slew at TT (sign-off)
     - 43.0 ps
     - at most 55 ps
     - 70.6 ps
     - **47.1 ps**
   * - ``frm_*`` mean arrival, SS / TT / FF
     - 471.6 / 355.7 / 289.6 ps
     - within 10 ps of R20
     - 470.4 / 354.9 / 289.0 ps
     - 454.9 / 340.8 / 275.5 ps (-16.6, -15.0, -14.1); missed, listed
   * - ``dac_*`` mean arrival, SS / TT / FF
     - 460.5 / 347.5 / 285.2 ps
     - within 10 ps of R20
     - 458.6 / 352.9 / 293.2 ps
     - 448.1 / 338.7 / 277.2 ps (-12.5, -8.8, -8.0); SS missed, listed
   * - ``clk_dsp`` port skew (sign-off), SS
     - 11.4 ps
     - within 47.05 ps
     - 60.3 ps
     - **29.6 ps**
   * - clock tree (sign-off's power at TT)
     - 2,602 cells, 14.91 mW
     - n/a
     - 630 cells, 6.17 mW
     - 652 cells (614 buffers and inverters, 38 in the balance chain),
       6.48 mW
   * - ``clk_dsp`` registers at SS (layout check)
     - skew 87.6 ps
     - skew at most 90 ps
     - 434.8 / 472.1 / 535.5 ps, skew 100.6 ps
     - 397.2 / 451.5 / 511.5 ps, skew 114.3 ps (45.6 ps from the 1st to
       the 99th percentile); missed, listed
   * - early registers (layout check)
     - 2
     - 150 to 350 ps ahead at SS
     - 79, 0.4 to 255 ps ahead
     - **2**, 255.7 ps ahead (146.3 ps at FF)
   * - ``clk_ring`` skew at SS / FF (layout check)
     - 
     - 30 / 20 ps
     - 22.8 / 21.1 ps
     - **10.4 / 8.5 ps**
   * - static IR at 1.25 times the workload power
     - 1.96% VDD, 2.03% VSS (R17)
     - at most 3%
     - 1.90% VDD, 2.33% VSS
     - 1.96% VDD, 2.46% VSS at 121.0 mW; the sign-off's drop at the
       workload power 1.73% VDD, 2.10% VSS (limit 2.4%)
   * - router markers
     - 0
     - 0
     - 0
     - **0** after the route and after the ECO's route
   * - SLVT share
     - under 25%
     - at most 25%
     - 8.2%
     - 8.16% of the cells
   * - latency, samples a cycle, coverage, mutants
     - 23, 8, 100%, 100%
     - unchanged
     - 23, 8, 100% / 99.6%, 100%
     - 23, 8, lines 100% and branches 99.6%, mutants 100%
   * - pins and size of the abstract
     - release 1.4's
     - identical
     - 127 pins moved
     - **identical**

Where the layout check's registers lie at SS against their mean (451.5
ps), read from the sign-off's SS session of the final database:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean
     - Min
     - Max
   * - data path gate's
     - 9,529
     - -1.6
     - -54.3
     - +27.7
   * - tap bank
     - 720
     - +14.2
     - +6.1
     - +21.4
   * - configuration
     - 90
     - +32.0
     - -38.1
     - +52.0
   * - MBIST
     - 27
     - +0.9
     - -0.7
     - +2.1
   * - free tree, ``dac_*``
     - 128
     - -3.4
     - -35.2
     - +18.7
   * - free tree, others
     - 45
     - +46.1
     - -34.7
     - +60.0

The data path's -54.3 ps is one polar register that the tree builder
hung on a trunk net; the configuration's -38.1 ps are the two registers
whose gates clock them directly (run and output control). On the
placement estimate the tap bank had read -0.3 ps, the configuration
+10.6 ps and the MBIST -2.3 ps.

Power by unit (mW, the sign-off's analysis at TT over the workload,
``scripts/power_map.py``):

.. list-table::
   :header-rows: 1

   * - Unit
     - R20
     - R23
     - R24
   * - FIR
     - 19.19
     - 18.98
     - 19.32
   * - polar
     - 22.15
     - 22.10
     - 22.12
   * - unwrap
     - 2.42
     - 2.47
     - 2.35
   * - delay and Farrow
     - 10.39
     - 10.52
     - 10.28
   * - output
     - 0.71
     - 0.77
     - 0.66
   * - control
     - 0.35
     - 0.22
     - 0.19
   * - SRAMs
     - 35.74
     - 35.76
     - 35.74
   * - clock tree
     - 14.91
     - 6.17
     - 6.48
   * - total
     - 105.89
     - 97.00
     - 97.14

Power and area by cell class (cells, area in um2, mW):

.. list-table::
   :header-rows: 1

   * - Class
     - R20
     - R24
   * - SRAMs
     - 10, 3,370.8, 35.74
     - 10, 3,370.8, 35.74
   * - clock buffers and inverters
     - 1,487, 334.2, 12.19
     - 614, 114.1, 6.12
   * - clock balance chain
     - 37, 16.2, 0.54
     - 38, 8.9, 0.35
   * - clock dummy loads
     - 1,035, 122.5, 2.16
     - none
   * - clock gates
     - 43, 11.3, 0.02
     - 43, 11.3, 0.02
   * - registers
     - 10,653, 3,883.2, 23.08
     - 10,653, 3,883.3, 23.21
   * - hold buffers
     - 4,043, 294.8, 0.95
     - 2,382, 173.6, 0.58
   * - logic buffers and inverters, x1 to x2
     - 6,737, 352.9, 3.24
     - 6,811, 358.1, 3.11
   * - logic buffers and inverters, x3 and up
     - 1,217, 143.3, 1.74
     - 1,497, 275.8, 1.84
   * - logic gates, x1
     - 20,413, 1,999.3, 4.32
     - 20,179, 1,971.5, 4.24
   * - logic gates, x2
     - 46,754, 6,287.0, 21.91
     - 46,874, 6,285.9, 21.94

The tree gives the saving against release 1.4 (8.4 of the 8.75 mW), and
the hold buffers 121 um2 of the 362 um2 of cell area. The R20 and R23
columns are their records'.

8 Guard bands and hold margins
==============================

``scripts/class_margins.py`` on R24's global route and extracted
endpoints (before the ECO):

- setup gaps (global route less extraction, over endpoints under 60 ps):
  FIR 31.8 ps (R23 26.0), ungated 15.5 ps, the other classes negative.
  The flow's band is 10 ps in every class, so the FIR reached sign-off at
  +13.1 ps.
- hold gaps, worst per class: delay 13.8, FIR 10.9, polar 13.0, unwrap
  6.8, port 22.9, port outputs 3.7, ring 11.9, ungated 25.7 ps; 90th
  percentile plus 2 ps, data pins: delay 6, FIR 4, polar 7, unwrap 5,
  port 4, ring 7, ungated 19; scan pins: delay 5, FIR 4, polar 5, unwrap
  5, port 13, ring 4, ungated 10, with 144 data and 656 scan registers
  above them.

The margins that R24 used are R21's and R22's (R23 record, section 8).
After R24 the register file holds the worst gaps of R22, R23 and R24
(1,835 registers, 334 on data pins and 1,501 on scan-in pins above their
class's 90th percentile, against 1,352), and the ungated class's scan-in
margin is 10 ps (9); no run has used them yet. The FIR setup band stays
10 ps: over R22 to R24 its worst gap is 49 ps, and a floor of +67 ps on
the FIR has not been tried.

9 The tree stage after R24
==========================

39c8ca0 changes the tree stage from R24's findings; it has been tried up
to the tree stage only, on the same placement:

- a gate that clocks its registers directly is a unit of its own;
- each unit's target takes off the estimate's early reading that R24
  measured (tap bank 14.5, configuration 21.4, MBIST 3.2 ps);
- the free tree's other register leaves (4) are hung to the register
  mean with the port leaves;
- a register on a trunk net moves to the nearest buffer's output (one
  polar register);
- the ``frm_*`` and ``dac_*`` targets are 10 and 8 ps later.

On the estimate the trial read ``frm_*`` 519.7 ps and ``dac_*`` 501.2 ps
against 518.5 and 502.5, the registers 222.3 / 495.0 / 530.7 ps (537.1
ps max in R24), the configuration -20.3 ps and its direct unit -21.7 ps
from the mean against the -21.4 ps target, the tap bank -8.0 ps against
-14.5, and the farthest port register +46.8 ps with the 14 ps offset.
Whether these figures hold after routing is for the next release run.

10 What failed or went unchecked
================================

- The release run's sign-off failed only on three stale pending rows; run
  again on R24's database without them it passed (section 5), outside the
  release run.
- Setup at SS +13.1 ps, hold at FF before the ECO -6.9 ps, the hold
  buffer count, the ``clk_dsp`` skew of the layout check and the port
  register insertion against release 1.4 are missed and listed in
  ``signoff/pending``.
- The ECO's net split did not run in R24 (no net was slow at its loads
  after the slew repair); on R23's routed database it split ``net4975``
  and the ECO routed clean (0 violations).
- The setup guard bands were not renewed from R24; the hold margins were,
  after the run, and are untried.
