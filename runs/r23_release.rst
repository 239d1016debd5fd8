R23 Release 1.5: the full spin with the phase drive inversion in the RTL
========================================================================

R23 is the release run of release 1.5 (specification, section 15): one
``make signoff`` on 8 threads from a clean clone of 4a3a2b3 with ``build/``
empty. It builds ``dpc_lane`` from ``rtl/`` with the OUTPUT_CONTROL register
in the RTL, signs it off, runs the release bars, and rebuilds the hand-off
views with the pin comparison, the integration trial and the flat timing
of eight copies. The clone was not changed during the run (RV-10).

1 Flow of the run
=================

Against R22 (ef6d118), the run that stopped in the timing ECO:

- Hold margins over two routed runs: each class's 90th percentile plus
  2 ps, and the registers above it with their own worst gap plus 2 ps, the
  larger of trial R21's and R22's (``scripts/class_margins.py`` with both
  runs; ``flow/hold_register_margins.txt`` now names 229 data and 1,123
  scan-in registers, against 184 and 663).
- Hold touch-up after the global route stage's full route: endpoints that
  the full route reads under their margin are repaired once more, with the
  same margins and setup floor, and only the nets of the new buffers and
  of the cells that legalization moved are routed again. In R22 ten
  scan-in endpoints of the tap bank and DAC registers that the repair had
  taken to their margin read -0.5 to +6 ps after the full route and stayed
  under +6 ps extracted.
- Slew and load margin of 10% in the global route stage's repair (R22
  extracted eight data nets up to 5.6 ps over the 320 ps limit).
- The timing ECO routes without the tree's non-default rule and puts it
  back after its route (design review, RV-17). On R22's database the same
  ECO then routed clean in three iterations, where R22's own ended with
  303 markers.

Against release 1.4 (R20's base, release 1.3's flow), as in R22: the clock
tree of R21 (30 sinks per leaf within 60 um, BUFx4 and BUFx8 leaves, BUFx12
for root, trunk and balance chain, no dummy loads, the ``frm_*`` and
``dac_*`` leaves held at R20's mean insertion), setup repair, hold repair
and a setup touch-up at global route to one floor (+18 ps plus a 10 ps
guard band), no power recovery, and release 1.4's floorplan, fences,
density plan, grid, DAC port register tap and keep-out.

2 The run
=========

A clean clone of 4a3a2b3 at ``/work/release_r23``, ``build/`` a link to an
empty folder, ``make signoff THREADS=8``, started 13:57:08 UTC. A test of
the ECO's route without the rule on R22's database (8 threads) ran beside
it until about 14:07, during its synthesis and global placement; nothing
ran beside its routes.

The run stopped in the final stage, 2 h 38 min in (16:34:47 UTC, exit
status 2): the stage's own check that the timing ECO leaves no timing
figure worse than it took failed on setup, +28.8 ps before the ECO and
+24.8 ps after it, although both are above the +18 ps target. That check
was written for the first ECO (R08) and failed on any loss at all; it now
fails only on a loss that also ends under the lane's own bound (setup
target +18 ps, hold margin +6 ps), or on a worse total (61010e9,
``flow/eco_result.tcl``). ``make signoff THREADS=8`` was then run again in
the same clone at 16:41:36 UTC, with 4a3a2b3's tree and 61010e9's
``flow/final.tcl``, ``flow/eco_result.tcl`` and ``flow/flow.mk`` checked
out over it. The stages up to the ECO kept their databases, since their
inputs' content had not changed (their stamps), and the final stage and
everything after it ran again. **So the release run is not one commit
from start to end**, as release 1.5 requires (RV-10): the next release
run starts from the landed commit with ``build/`` empty.

.. list-table:: Stages of R23 against R20's base and R22
   :header-rows: 1

   * - Stage
     - R20 (s)
     - R22 (s)
     - R23 (s)
     - R23 result
   * - synthesis, floorplan, grid
     - 176, 23, 66
     - 187, 26, 66
     - 204, 24, 75
     -
   * - global placement, placement
     - 844, 174
     - 794, 124
     - 1,005, 134
     - the same databases as R22 (the ECO test ran beside global
       placement)
   * - clock tree
     - 832
     - 557
     - 618
     - the same tree as R22 (its report is identical): 587 cells,
       111.9 um2
   * - global route
     - 392
     - 2,008
     - 2,434
     - section 3
   * - detailed route
     - 3,094
     - 3,368
     - 3,287
     - 0 violations after 5 iterations
   * - extraction
     - 66
     - 70
     - 64
     - setup +28.8 ps, hold +4.24 ps at FF (section 4)
   * - timing ECO
     - 83
     - 4,191 (failed)
     - 1,462
     - 3 hold and 3 slew buffers; route clean after 4 iterations

3 Global route
==============

The stage's log (``logs/grt.log`` of the run):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - setup repair to the floor (+18 ps plus 10 ps)
     - as R22: 134 endpoints under it; 160 cells resized (142 threshold
       swaps), 5 buffers
   * - hold repair, data pins
     - 761 endpoints under their margins (R22: 485), 1,319 hold buffers
       by the repair's count (R22: 512)
   * - hold repair, scan-in pins
     - 956 endpoints (R22: 907), 1,667 hold buffers (R22: 1,558)
   * - full route after the legalization, setup touch-up
     - 19 endpoints under the floor; 64 cells resized (46 threshold
       swaps), 5 buffers; worst hold slack -3.1 ps before and after
   * - hold touch-up (new)
     - 137 data and 110 scan-in endpoints under their margins after the
       full route, 213 and 139 hold buffers; worst hold slack -3.1 ps to
       +7.5 ps, setup +17.8 ps; no overflow
   * - end of the stage
     - 95,745 cells, 13,312.6 um2 in the flow's count (R22: 13,275.0);
       setup +17.8 ps on ``u_unwrap.candidate[115]``; hold +7.5 ps

The routed database holds 3,365 cells named ``hold`` (245.3 um2), against
2,881 (210.0 um2) in R22 and 4,043 in release 1.4. The margins over both
runs added 484 hold cells and 35 um2 to R22's.

4 Extraction and the timing ECO
===============================

On the routed and extracted lane, before the timing ECO
(``reports/eco_before.*``):

- setup at SS +28.8 ps, on a ``clk_ring`` request into
  ``u_handshake.result_fetch_value[9]`` (R22: +20.5 ps);
- hold at FF +4.24 ps: two endpoints under the 6 ps margin, both scan-in
  pins (``u_polar.g_lane[5].u_lane.g_iteration[12].y_shifted[0]`` at
  +4.24 ps, ``u_tap_bank.g_tap[1].triple_i[4]`` at +4.37 ps), against 13
  in R22;
- 32 pins over the slew limit at SS, on 4 nets; the worst, 39.4 ps over,
  are the 50 XOR and XNOR loads of ``net4947``, driven by the placement
  buffer ``place4947`` (BUFx10). The global route stage's 10% slew margin
  did not catch them; why the global route read this net under
  288 ps was not traced.

The lane therefore again missed +6 ps of hold at FF without post-route
repair (specification, section 11.1), now by two scan-in endpoints, by
1.8 ps at most. The timing ECO inserted 3 hold buffers and 3 buffers for
slew, legalized them and removed the wires of 38 of the 44 nets touched,
took the tree's rule off its 113 nets and routed: 378, 8, 2 and 0
violations in four iterations, 18 minutes for the first. With the rule put
back, the 113 nets' wires are the same point for point and via for via as
in the routed database before the ECO (read after the run with the wire
signature of 61010e9's ``flow/eco.tcl``; 4a3a2b3's own count compared
``dbWire getLength``, which returns a pointer in Tcl, and printed 113
changed).

5 Sign-off
==========

``scripts/signoff.sh dpc_lane`` (the sign-off command with ``--record``,
then the project's checks) on the final database:

- **SIGNOFF FAIL**: 26 checks passed; ``clocks`` and ``electrical``
  failed; frozen, antenna, rebuilt, levels, faults and record not
  applicable. ``goals`` passed (power and cell area within release 1.5's
  bounds), as did lock, design, bench, coverage, mutants, equiv, gatesim,
  slack, corners, lvs, drc, routing, power, ir, sdc, exceptions and
  constrained.
- ``clocks``: the ``clk_dsp`` port skew at SS is 60.3 ps against 47.05 ps
  (5% of the period): ``u_tap_bank.g_tap[4].triple_q[7]`` at 501.8 ps
  against the sign-off's mean ``clk_dsp`` arrival of 441.5 ps, 3 of 165 port registers
  over; and the clock slew at TT is 70.6 ps against 60 ps at
  ``u_ring_node.bist_pass_held[2]`` (``clk_ring``), 16 of 10,653 clock
  pins over, in both modes.
- ``electrical``: 8 pins over the 320 ps slew limit at FF, in both modes,
  the worst 329.1 ps: all are loads of ``net4975`` (section 4), whose
  driver reads 83 ps; at SS and TT no pin is over. The slow corner's
  library reads the net faster than the fast corner's.
- The project's checks: scan shift and the four-state check passed; the
  layout check passed 13 and failed 3, all of them its clock tree check:
  ``clk_dsp`` skew 100.6 ps at SS against 90 ps, and the early registers
  outside their window at SS and FF (0.4 to 255 ps ahead of the mean at
  SS against 150 to 350 ps), since the leaf net of the data path clock
  gate's enable registers (``clknet_leaf_10_clk_dsp``) carries 79
  registers, ``u_output.dac_amp[3]`` among them; ``clk_ring`` skew
  21.1 ps at FF against 20 ps. The port register insertion against R20's
  (``runs/r20_port_insertion.txt``) passed at every corner.

The sign-off's ``--record`` wrote the run's figures to ``runs/signoff.csv``
in the clone; the repository's copy keeps the figures of R20's base lane
until a release 1.5 run passes.

The tree that this run built is R21's trial K, which no run had signed
off before: R21's trial and R22 never reached the sign-off. Its three
misses are the tree's: a port register outside the ``frm_*`` and
``dac_*`` groups that the tree holds to R20's insertion (the worst, a tap
bank register, 60 ps late; which of the 13 others the other two are was
not read), the clock slew of the ``clk_ring`` leaves, and the early
registers' leaf. The next release run needs a changed tree (section 10).

6 Figures against release 1.4 and the targets
=============================================

From the sign-off's ``report.json`` and the project's checks on R23's
final database, against R20 (release 1.4) and release 1.5's targets.

.. list-table::
   :header-rows: 1
   :widths: 30 20 18 32

   * - Figure
     - Release 1.4 (R20)
     - Target of release 1.5
     - R23
   * - power at TT over the workload (``power_mw``)
     - 105.9 mW
     - at most 102.5 mW
     - **97.0 mW** (goal passed)
   * - cell area (``cell_area_um2``)
     - 13,445 um2
     - at most 13,250 um2
     - **13,148.4 um2** (goal passed); utilization 53.7% with taps
   * - hold buffers added by the flow
     - 3,891 by the repair's count (4,043 cells)
     - at most 2,000
     - 3,338 by the repair's count at global route (1,319, 1,667, 213
       and 139 in its four passes) and 3 in the ECO; 3,368 cells in the
       final database (R22: 2,070 by the count, 2,881 cells). Missed,
       listed in ``signoff/pending``
   * - setup at SS, functional
     - +18.7 ps
     - at least +18.0 ps
     - **+24.8 ps** (+28.8 ps before the ECO)
   * - hold at FF, both modes (sign-off)
     - +10.7 ps
     - at least +6 ps
     - **+6.75 ps** in both modes after the ECO
   * - hold at FF without post-route repair
     - n/a
     - at least +6 ps
     - +4.24 ps: two scan-in endpoints under +6 ps (R22: 13); missed
   * - clock slew at TT (sign-off)
     - 43.0 ps
     - at most 55 ps
     - 70.6 ps, 16 clock pins over the sign-off's 60 ps, the worst in ``clk_ring``; missed
   * - mean arrival at the ``frm_*`` registers, SS / TT / FF
     - 471.6 / 355.7 / 289.6 ps
     - within 10 ps of R20
     - 470.4 / 354.9 / 289.0 ps (-1.2, -0.8, -0.6 ps)
   * - mean arrival at the ``dac_*`` registers, SS / TT / FF
     - 460.5 / 347.5 / 285.2 ps
     - within 10 ps of R20
     - 458.6 / 352.9 / 293.2 ps (-1.9, +5.4, +8.0 ps)
   * - ``clk_dsp`` port skew (sign-off), SS
     - 11.4 ps
     - within 5% of the period (47.05 ps)
     - 60.3 ps, 3 of 165 port registers over; missed
   * - clock tree
     - 2,602 cells, 14.91 mW at TT over the workload
     - n/a
     - 630 cells, 6.17 mW (578 buffers in 18 levels on ``clk_dsp``, 9 on
       ``clk_ring``)
   * - ``clk_dsp`` insertion at SS (layout check)
     - within 560 ps, skew 87.6 ps
     - within 560 ps, skew 90 ps
     - 434.8 / 472.1 / 535.5 ps, skew 100.6 ps; missed
   * - static IR at 1.25 times the workload power
     - 1.96% VDD, 2.03% VSS (R17)
     - at most 3%
     - 1.90% VDD, 2.33% VSS at 121.0 mW; sign-off's drop 1.99% at
       the workload power
   * - router markers in the routed database
     - 0
     - 0
     - 0 after the detailed route and after the ECO's route; the
       sign-off's routing check passed
   * - SLVT share
     - under 25%
     - at most 25%
     - 8.2% of the cells
   * - latency, samples a cycle, coverage, mutants
     - 23, 8, 100%, 100%
     - unchanged
     - 23, 8, lines 100% and branches 99.6%, mutants 100%
   * - pins and size of the abstract, integration trial, flat timing
     - release 1.4's
     - identical
     - section 7

Power by unit (mW, the sign-off's analysis at TT over the workload,
``scripts/power_map.py``):

.. list-table::
   :header-rows: 1

   * - Unit
     - R20
     - R23
   * - FIR
     - 19.19
     - 18.98
   * - polar
     - 22.15
     - 22.10
   * - unwrap
     - 2.42
     - 2.47
   * - delay and Farrow
     - 10.39
     - 10.52
   * - output
     - 0.71
     - 0.77
   * - control
     - 0.35
     - 0.22
   * - SRAMs
     - 35.74
     - 35.76
   * - clock tree
     - 14.91
     - 6.17
   * - total
     - 105.89
     - 97.00

Power and area by cell class (cells, area in um2, mW):

.. list-table::
   :header-rows: 1

   * - Class
     - R20
     - R23
   * - SRAMs
     - 10, 3,370.8, 35.74
     - 10, 3,370.8, 35.76
   * - clock buffers and inverters
     - 1,487, 334.2, 12.19
     - 541, 101.1, 5.75
   * - clock balance chain
     - 37, 16.2, 0.54
     - 46, 10.7, 0.40
   * - clock dummy loads
     - 1,035, 122.5, 2.16
     - none
   * - clock gates
     - 43, 11.3, 0.02
     - 43, 11.3, 0.02
   * - registers
     - 10,653, 3,883.2, 23.08
     - 10,653, 3,883.5, 23.31
   * - hold buffers
     - 4,043, 294.8, 0.95
     - 3,368, 245.5, 1.02
   * - logic buffers and inverters, x1 to x2
     - 6,737, 352.9, 3.24
     - 6,905, 365.0, 3.10
   * - logic buffers and inverters, x3 and up
     - 1,217, 143.3, 1.74
     - 1,468, 273.6, 1.75
   * - logic gates, x1
     - 20,413, 1,999.3, 4.32
     - 20,174, 1,970.8, 4.20
   * - logic gates, x2
     - 46,754, 6,287.0, 21.91
     - 46,879, 6,286.6, 21.70
   * - total without SRAMs and fill
     - 13,444.7 um2
     - 13,148.4 um2

The tree gives the saving: 8.7 of the 8.9 mW, by 946 fewer clock buffers
and no dummy loads (233 um2 and 122 um2 less). Hold buffers are 49 um2
fewer and draw about the same; the logic buffers at x3 and up grew by
130 um2 (the repairs at global route and the ECO's slew buffers).

7 Release bars, views and integration
=====================================

- ``signoff run --release``: SIGNOFF FAIL, 27 passed (``record`` among
  them), failed ``clocks`` and ``electrical`` as in section 5. It printed
  nothing about the project's own row ``hold_buffers`` in
  ``signoff/pending``.
- Views: the timing views (one session a corner), the SDC of both modes
  and the LEF abstract were written and their own check passed.
- ``make pins-match`` failed: 127 pins of the abstract stand at other
  tracks than release 1.4's (``dac_phase`` 63, ``dac_amp`` 30,
  ``frm_data`` 16, ``frm_valid`` 1, ``scan_in`` 8, ``scan_out`` 8,
  ``scan_en`` 1), for example ``dac_amp[0]`` at y = 55.680 um against
  53.760 um. The size is the same, and the layout check found every pin
  on its edge and in its window: the pin placer places the pins within
  their windows from the placement, and the netlist of release 1.5 is not
  release 1.4's. The pins must be placed at release 1.4's own locations
  (section 10).
- The integration trial and the flat timing of eight copies did not run,
  since they follow the pin comparison in ``make signoff``.
- ``make signoff`` ended at 17:33:42 UTC (3,126 s after the second start)
  with exit status 2: ``dpc_lane FAILED, release bars FAILED, views and
  integration FAILED``.

8 Guard bands and hold margins
==============================

``scripts/class_margins.py`` on this run's global route and extraction:
setup gaps (global route less extraction) at most 26.0 ps in the FIR and
14.2 ps in the ungated class, every other class reading better extracted;
hold, 90th percentile plus 2 ps, data pins: delay 7, FIR 4, polar 7,
unwrap 5, port registers 8, ring 5, ungated 18 ps; scan-in pins: 5, 4, 5,
5, 16, 4 and 6 ps. The margins used (over R21 and R22) are at or above
these in every class. The two scan-in endpoints under +6 ps extracted are
single registers of the port class: ``y_shifted[0]`` of polar lane 5,
iteration 12, and ``triple_i[4]`` of tap 1, which global route read at
+19.5 and +16.4 ps and extraction at +4.24 and +4.37 ps, gaps of 15.3 and
12.0 ps. Which margin the flow's hold repair gave these two pins (its
classes come from the clock tree, the script's from the endpoint lists)
was not read.

9 Review findings
=================

- PR-1: power recovery stays off; setup at SS +24.8 ps signed off, FIR
  gaps between global route and extraction up to 26 ps against the 10 ps
  band, which the FIR paths' slack at global route covered.
- PR-2: hold repair is last before detailed routing, with margins by
  class and register from the routed runs R21 and R22, and a touch-up
  after the full route; the routed lane still read two scan-in endpoints
  under +6 ps (+4.24 ps), so it needed the ECO. Signed off at +6.75 ps.
- PR-3: the ``frm_*`` and ``dac_*`` mean arrivals are within 8.0 ps of
  R20's at SS, TT and FF (section 6).
- RV-9: ``u_config.phase_invert`` hangs on its own configuration clock
  gate (``u_config.gated_clk_output_control``) and arrives at 494.9 ps at
  SS and 294.5 ps at FF, 22.8 and 12.7 ps after the register mean; the
  ``clk_dsp`` skew of the layout check failed for other registers
  (RV-18).
- RV-10: not met; R23 was continued from its final stage with a
  corrected check (RV-19).

10 Open
=======

- Release 1.5 is not released: SIGNOFF FAIL on ``clocks`` (port skew at
  SS, clock slew at TT) and ``electrical`` (slew at FF on one net), the
  layout check's clock tree check, and the abstract's pins (127 moved).
  The run is not one commit from start to end (section 2).
- Pins: the floorplan now places every signal pin at release 1.4's
  location (``runs/r20_abstract_pins.txt``) after the pin placer
  (7bf8546); on R23's netlist the floorplan database then holds all 200
  signal pins at release 1.4's layer and shape. A trial of 7bf8546 from
  synthesis to the tree stage (8 threads, ``build/`` of its own) kept all
  200 pins there after global placement and the tree, and ended the tree
  stage at 92,307 cells, 13,060.7 um2 and +5.1 ps of setup on the
  estimate (R23: 92,363 cells, 13,063.8 um2, +2.2 ps), with the ``frm_*``
  leaves on 4 buffers and the ``dac_*`` leaves on 12. The abstract of a
  run with it has not been written yet.
- The tree. Read after the run on its final database:

  - The sign-off counts 165 ``clk_dsp`` port registers; the flow's own
    list (``flow/port_registers.tcl``, which leaves the scan ports out)
    has 153: the 24 ``frm_*`` and 128 ``dac_*`` registers and the reset
    synchronizer's first stage. The twelve others are the heads and
    tails of the scan chains: the worst register,
    ``u_tap_bank.g_tap[4].triple_q[7]``, is the tail of chain 0, which
    drives ``scan_out[0]``, and the two scan-in endpoints under +6 ps of
    hold in section 4 are the heads of chains 3 and 1 (the class script
    counts them as port registers too). The tree stage is to hold the
    chain heads and tails to the port window as well, or the scan stitch
    is to end chains on registers near the mean.
  - ``clk_ring``: 112 registers on a BUFx12 root and 8 BUFx8 leaves of 8
    to 24 sinks; the clock slew at TT reads 70.6 ps in the sign-off at
    ``bist_pass_held[2]``. Which leaf and wire give it was not read; the
    leaves need more drive, fewer sinks or a smaller diameter to stay
    under 55 ps at TT.
  - The data path clock gate's clock net (``clknet_leaf_10_clk_dsp``)
    also drives a register and the first buffer of the balance chain
    (``delaybuf_0_clk_dsp``), so the layout check counts the registers
    behind them among the early registers, 79 in all; the two enable
    registers on their own buffer read 255 ps ahead of the mean at SS and
    144 ps at FF, inside their windows. The tree trial of 7bf8546 has the
    same shape (``clknet_leaf_7_clk_dsp``). The gate is to have a net of
    its own, and the chain another tap.
  - ``clk_dsp`` skew in the layout check: 100.6 ps at SS over 10,462
    registers, the latest the tap bank's gated registers (535.5 ps,
    ``g_tap[4].value_q[4]``), the earliest polar (434.8 ps).

  Each needs a new tree stage and everything after it.
- The ECO now splits a net that is slow at its loads (0c37106), tried on
  R23's final database up to the insertion; it has not been routed in a
  run.
- Hold at FF without post-route repair: two scan-in endpoints at +4.24
  and +4.37 ps (R22: 13). Hold buffers: 3,368 cells against 2,000 (listed
  under the three-attempt rule in ``signoff/pending``).
- ECO's route: the 113 nets of the tree's rule kept their wires (section
  4); the count that 4a3a2b3's ECO printed is wrong and was replaced
  (93d6658).

11 Picture
==========

``runs/r23_final.png`` is the final lane coloured by unit, written by
``python3 scripts/layout_picture.py build/dpc_lane/final/6_final.odb
runs/r23_final.png`` in the run's clone.
