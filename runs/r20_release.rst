R20 Release 1.4: the phase drive inversion ECO
==============================================

R20 found why the ECO route of runs R18 and R19 left corner spacing errors
that the router never reported, changed the held wires' shape type, ran the
changed ECO as a trial on release 1.3's final database (R17's build, 8
threads), and then made the release run of release 1.4: one ``make
signoff`` from a clean clone with ``build/`` empty, which builds release
1.3, signs it off, makes the ECO on it and signs that off, and rebuilds the
ECO's hand-off views with the integration trial and flat timing on them.

1 Cause of the corner spacing errors
====================================

The ECO route holds every net that it does not route as special wiring:
each held wire's segments, vias and patches become special-wire rectangles
of the net (specification, section 14.3, step 5). They were created with
wire shape type NONE. The router reads a special-wire rectangle of shape
type NONE as a path along its long side whose ends are extended by half
its width, and one of any other shape type as the rectangle itself. Each
held M2 or M3 line end therefore stood 9 nm further out in the router's
view than in the layout. Where the router put its own line end diagonally
beside a held one, it saw a parallel run at 18 nm, which the rules allow,
while the layout has two convex corners less than 20 nm apart, which the
corner spacing rule of M2 and M3 forbids. The three errors of R19's
sign-off that were read in the DEF all have this form: a gap of 3 nm in x
and 18 nm in y between a held line end and a line end of a rerouted net
(``_040745_`` and ``net3500`` on M2 at 131.53, 93.59 um; ``_006257_`` and
``_045377_`` at 89.33, 99.46 um; ``_016299_`` and ``_010358_`` at 100.50,
116.27 um).

The router's checker was run on a 5 by 5 um box (129 to 134 um by 91 to
96 um) of R19's DEF of the first route step's third pass, in sessions of
its own (11 s, 1.1 GB each):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``_040745_`` read as
     - Corner spacing markers in the box
   * - its ordinary routed wire
     - ``_040745_`` with ``net3500`` (M2), ``_006596_`` with ``net3486``
       (M3)
   * - held, rectangles of shape type NONE (as in R18 and R19)
     - ``_006596_`` with ``net3486``, and ``_040697_`` with ``_040745_``
       (M3), a marker that the layout does not have; the marker with
       ``net3500`` is gone
   * - held, rectangles of shape type STRIPE
     - the same two markers as the ordinary wire

The held shapes are now of type STRIPE (``route.tcl``, ``held_shape``,
commit bd1f385). The route passes with the checker in a session of its own
stay, as the check of each pass.

2 Trial on release 1.3's database
=================================

``make phase-invert THREADS=8`` in the working tree, on R17's final
database, with the script of bd1f385. The cones, placement and scan step of
R19 was reused unchanged (its inputs' content had not changed).

* First route step: 599 s (R19: 1,376 s). Pass 1 held 91,431 nets
  (1,809,154 shapes) and routed 377 (172 nets of new cells and 205 held
  nets that cross a new cell). The router went from 685 violations after
  its first iteration to 48, 34 and 0, and the checker in a session of its
  own found markers on no set of the step's nets (174 markers on unchanged
  nets only were left out, as in R19), so the step ended after one pass.
* Hold step: 111 s, 8 delay cells on 11 nets.
* Delay cells' route: 568 s. Pass 1 routed 42 nets (31 held nets that
  cross a new cell); the checker found one corner spacing marker on M3
  between ``_006147_``, held, and ``net3739``, released, at 108.99,
  102.80 um, so pass 2 routed those 2 nets and left no marker.
* Final and GDS: 122 s and 12 s; setup +18.7 ps in the flow's extracted
  timing.

``scripts/signoff.sh dpc_lane_phase_invert`` on the trial (23:17 UTC)::

  FAIL  routing      6 of 7 items passed
        fail pending/*: nothing fails under the pending row dpc_lane_phase_invert:routing: remove the row
  FAIL  drc          3 of 4 items passed
        fail pending/*: nothing fails under the pending row dpc_lane_phase_invert:drc: remove the row
  PASS  goals        8 of 8 items passed
  SIGNOFF FAIL dpc_lane_phase_invert (not signed off): 27 passed; failed: routing, drc

Routing had 0 violations, 0 shorts and 0 opens, and the deck's 258 DRC
rules found nothing; both failed only on their pending rows, which were
then removed (f7ca807). Goals: cells_added 93, removed, resized and moved
0, nets_rerouted 386 (at most 500). Setup +18.7 ps at SS, hold +10.7 ps at
FF, clk_dsp port skew 11.4, 9.3 and 6.2 ps at SS, TT and FF, IR drop 1.96%
VDD and 2.04% VSS, 105.9 mW. The project's checks passed (scan shift,
four-state, sources, layout: utilization 54.66%, SLVT 8.09%, clk_dsp skew
87.6 ps at SS of 90 ps).

3 Release run
=============

The release run is one ``make signoff`` (8 threads, the default) from a
clean clone of bd1f385 with ``build/`` empty, started at 22:49:56 UTC by
a script that clones, links ``build/`` to an empty cache folder and runs
``make signoff THREADS=8``. At 23:40:27 UTC, during its base detailed
route, the clone was fast-forwarded to f7ca807, because the trial of
section 2 showed that the ECO's sign-off would fail only on the two
pending rows that f7ca807 removes. That commit changes ``signoff/pending``,
the specification, the design review, ``runs/signoff.csv`` and
``scripts/layout_picture.py``, none of which the base stages read; the
ECO and both sign-offs ran on it. No stage was started by hand.

.. list-table:: Stages of R20 against R17
   :header-rows: 1

   * - Stage
     - R17 (s)
     - R20 (s)
     - R20 result
   * - synthesis, floorplan, grid
     - 189, 24, 79
     - 176, 23, 66
     - as R17
   * - global placement, placement
     - 892, 191
     - 844, 174
     - as R17
   * - clock tree
     - 873
     - 832
     - as R17
   * - global route
     - 400
     - 392
     - as R17
   * - detailed route
     - 3,720
     - 3,094
     - as R17
   * - extraction, ECO input, final, GDS
     - 72, 95, 124, 13
     - 66, 83, 122, 16
     - the final netlist and SPEF equal R17's byte for byte (the SPEF
       apart from its date line)
   * - ``scripts/signoff.sh dpc_lane``
     - 1,553
     - 1,380
     - SIGNOFF PASS, 28 passed; 5 of 5 steps passed; every figure
       recorded in ``runs/signoff.csv`` equal to R17's
   * - patched synthesis
     - n/a
     - 197
     - 89,278 cells
   * - ECO: cones, placement and scan; route; hold; route; final; GDS
     - n/a
     - 86, 634, 124, 629, 125, 14
     - the same final netlist and SPEF as the trial of section 2; the
       route steps as there (one pass, and two passes)
   * - ``scripts/signoff.sh dpc_lane_phase_invert``
     - n/a
     - 1,331
     - SIGNOFF PASS, 29 passed; 5 of 5 steps passed
   * - ECO views, integration trial, flat timing
     - n/a
     - 1,418
     - pins_match PASS (202 pins and the size equal release 1.3's
       abstract, whose views were built first); integration trial: rails 6 of 6
       at every copy, no pin misplaced, hops +6,903.6 and +331.8 ps;
       flat: setup +18.7 ps and hold +10.7 ps inside every copy, hops
       +6,853.7 ps (SS, 451 s) and +314.1 ps (FF, 493 s), hold from the
       input ports +12.6 ps, peak 7.4 GB
   * - whole run
     - 2 h 17 min
     - 3 h 17 min (11,829 s), exit status 0
     -

Sign-off of the ECO in the release run (``scripts/signoff.sh
dpc_lane_phase_invert``, 01:21 to 01:43 UTC)::

  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        8 of 8 items passed
  SIGNOFF PASS dpc_lane_phase_invert: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/dpc_lane.toml --release -j 6 --out
build/signoff_release_dpc_lane`` and ``signoff run
signoff/dpc_lane_phase_invert.toml --release -j 6 --out
build/signoff_release_phase_invert`` ran in the clone after the two
sign-offs had recorded their figures, side by side with the views and
integration trials::

  SIGNOFF PASS dpc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc_lane_phase_invert: 30 passed; not applicable: antenna, rebuilt, levels, faults

4 Figures against R17
=====================

From the release run's sign-offs and project checks (the ECO's figures
equal the trial's of section 2).

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 (release 1.3)
     - R20 (release 1.4, the ECO)
   * - cells added, removed, resized, moved
     - n/a
     - 93, 0, 0, 0 (goals: at most 95, 0, 0, 0)
   * - nets rerouted
     - n/a
     - 386 (goal: at most 500)
   * - setup at SS, functional
     - +18.4 ps
     - +18.7 ps
   * - hold at FF, functional and shift
     - +10.7 ps
     - +10.7 ps
   * - clk_dsp port skew at SS, TT, FF
     - 11.3, 9.2, 6.4 ps
     - 11.4, 9.3, 6.2 ps (limit 47.05 ps)
   * - clock slew at TT
     - 43.0 ps
     - 43.0 ps
   * - static IR drop at the workload power
     - 1.96% VDD, 2.03% VSS
     - 1.96% VDD, 2.04% VSS
   * - IR map at 1.25 times the workload power
     - 2.11% VDD, 2.36% VSS
     - 2.13% VDD, 2.36% VSS
   * - power at TT, workload
     - 105.9 mW
     - 105.9 mW
   * - cell area (sign-off)
     - 13,431 um2
     - 13,445 um2
   * - utilization, SLVT share
     - 54.62%, 8.10%
     - 54.66%, 8.09%
   * - clk_dsp skew at SS and FF (layout check)
     - 62.6 and 39.9 ps without the two early registers
     - 87.6 and 57.3 ps, the new flop the earliest register (budget 90
       and 60 ps)
   * - router markers; checker markers on the ECO's nets
     - 0; n/a
     - 0; 0
   * - integration trial on the views: rails, pins, ring hops
     - 6 of 6, none misplaced, +6,901.8 and +331.6 ps
     - 6 of 6, none misplaced (west 17, east 128, north 55), +6,903.6
       and +331.8 ps over 307.0 um links
   * - flat timing of eight copies, inside every copy and on the hops
     - setup +18.4 ps, hold +10.7 ps; hops +6,852.5 and +314.1 ps
     - setup +18.7 ps, hold +10.7 ps; hops +6,853.7 and +314.1 ps
   * - ECO stage times (cones to GDS)
     - n/a
     - 1,612 s (R19: 1,376 s for the first route step alone)

5 Checks seen to fail
=====================

* The sign-off's routing and drc checks on the trial, with the pending
  rows of R19 still listed: each failed on its stale row (section 2).
* The router's checker on a 5 by 5 um box of R19's DEF, with one net held
  as NONE, lost a corner spacing marker that the layout has and gained
  one that it has not (section 1).

6 Open and noticed
==================

* The ECO's clk_dsp skew in the layout check is 87.6 ps at SS against its
  budget of 90 ps: the new flop hangs directly on its clock gate and is the
  earliest register (430.5 ps of insertion against a mean of 472.6 ps).
* The route's fallback for a later pass with router markers (the pass is
  dropped for the one before) has not run under make; no pass of R19's or
  R20's make runs needed it.
* The checker marks 174 and 214 places on unchanged nets only in the
  ECO's two route steps (as in release 1.3's own DEF); the route leaves
  them out, and the sign-off's routing and drc checks found none.
* After the first pass of the delay cells' route the checker found one
  corner spacing marker between a held net and a routed one, so the
  router can still miss that rule towards held wires in some places; the
  second pass cleared it.
* The release run's clone was fast-forwarded once during its base route
  (section 3).
* A layout picture of the ECO: ``runs/r20_final.png``, written by
  ``python3 scripts/layout_picture.py build/phase_invert/final/6_final.odb
  runs/r20_final.png --highlight build/phase_invert/eco_cells.txt
  --highlight build/phase_invert/hold_cells.txt`` on the release run's
  database (new cells in cyan, widened by 0.5 um).
