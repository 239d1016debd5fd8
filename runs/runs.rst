=========
Run table
=========

Each row is one run of the flow or of a trial that decided something. Timing is the worst setup
slack at the SS corner with 5% OCV and 28 ps uncertainty, with ideal clocks before the clock tree
and propagated clocks after it. Hold is the worst hold slack at FF with 8 ps uncertainty. Area is
standard-cell area without macros or fill. Hold, overflow and DRC are not measured before routing.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - 78d97d9
     - unit trial synthesis
     - see record
     - see record
     - not run
     - not run
     - not run
     - per unit
     - r01_unit_timing_trials.rst
   * - R02
     - c0398f6
     - unit trial synthesis
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - per unit
     - r02_tap_count.rst
   * - R03
     - d335c0d
     - detailed placement
     - -964.1
     - -3,746
     - not run
     - not run
     - not run
     - 12,875
     - r03_first_placement.rst
   * - R04a
     - 904ed55
     - global placement
     - -1,381.1
     - -4,912,243
     - not run
     - not run
     - not run
     - 13,019
     - r04_placement.rst
   * - R04
     - 9f93fa1
     - global placement
     - -14.0
     - -24.5
     - not run
     - not run
     - not run
     - 13,021
     - r04_placement.rst
   * - R04
     - 9f93fa1
     - detailed placement
     - +12.5
     - 0.0
     - not run
     - not run
     - not run
     - 13,021
     - r04_placement.rst
   * - R05
     - 0530875
     - sign-off of the sources, bench and mutants
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - not judged
     - r05_bench.rst
   * - R06
     - f4419e8, ab9c5b7
     - global route
     - -0.3
     - -0.3
     - +6.6
     - 0
     - not run
     - 13,415
     - r06_first_pass.rst
   * - R06
     - f4419e8, ab9c5b7
     - routed, sign-off
     - -11.8
     - -21.3
     - -10.1
     - 0
     - 0
     - 13,256
     - r06_first_pass.rst
   * - R07
     - f4419e8, cdb77e9
     - global route
     - -4.5
     - -6.8
     - +3.6
     - 0
     - not run
     - 13,499
     - r07_frozen_outline.rst
   * - R07
     - f4419e8, cdb77e9
     - ECO, routed, sign-off
     - -88.2
     - -1,586
     - +2.9
     - 0
     - 0
     - 13,393
     - r07_frozen_outline.rst
   * - R08
     - f4419e8, 5ea4ae1 (fences on)
     - clock tree
     - -107.3
     - -2,487
     - +6.4
     - not run
     - not run
     - 13,552
     - r08_polar_fences.rst
   * - R08
     - f4419e8, 5ea4ae1 (fences off)
     - global route
     - +0.1
     - 0.0
     - +8.0
     - 0
     - not run
     - 13,466
     - r08_polar_fences.rst
   * - R09
     - f4419e8, 4143470 (clean checkout)
     - routed without ECO, sign-off
     - -14.8
     - -66.6
     - -7.0
     - 0
     - 0
     - 13,467
     - r09_clean_signoff.rst
   * - R10
     - f69f6be, 1c76030 from the ECO (clean checkout)
     - release run, routed with ECO, sign-off
     - +19.7
     - 0
     - +0.07
     - 0
     - 277 router markers after the ECO
     - 13,294
     - r10_release.rst
   * - R11
     - f69f6be with the anchor and table-order switches
     - placement trials (three), not routed
     - +33.0 (anchors), +8.1 (baseline)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r11_polar_anchors.rst
   * - R12
     - db856ba, R10's views
     - integration trial of eight lanes
     - +6,901.9 (ring hop)
     - n/a
     - +332.6 (ring hop)
     - n/a
     - n/a
     - n/a
     - r12_integration_trial.rst
   * - R13
     - 800577c, ECO from 6cdcd66
     - release, sign-off (SIGNOFF PASS)
     - +20.0
     - 0.0
     - +2.2
     - 0
     - 274 router markers; sign-off drc passed
     - 13,251 (sign-off)
     - r13_release.rst
   * - R14
     - 800577c, ``POLAR_ANCHORS=1``
     - global route (anchors trial beside R13)
     - +20.1
     - 0.0
     - +8.1
     - 0
     - not run
     - 13,567
     - r14_anchors_grt.rst
   * - R15
     - e4dc72c
     - release, one ``make signoff`` from a clean checkout (SIGNOFF PASS)
     - +20.0
     - 0.0
     - +2.2
     - 0
     - 274 router markers; sign-off drc passed
     - 13,251 (sign-off)
     - r15_release.rst
   * - R16
     - 6e039ed, R15's placement
     - final, sign-off slack and clocks only
     - +14.0
     - 0.0
     - +4.4
     - 0
     - 0 router markers
     - 13,595 (final)
     - r16_tree_margins.rst
   * - R17
     - 8052079
     - release, one ``make signoff`` from a clean checkout (SIGNOFF PASS)
     - +18.4
     - 0.0
     - +10.7
     - 0
     - 0 router markers; sign-off drc passed
     - 13,431 (sign-off)
     - r17_release.rst
   * - R18
     - 525b68c (release 1.3 rebuilt); ECO at this record's commit, on
       R17's final database
     - release 1.3 to GDS, identical to R17; phase drive inversion ECO
       to GDS and its sign-off (SIGNOFF FAIL: routing, drc, lvs)
     - +16.8
     - 0.0
     - +10.7
     - 0
     - 3 shorts with held clock nets; corner spacing errors
     - 13,446 (sign-off)
     - r18_phase_invert.rst
   * - R19
     - f86bfca, on R17's final database (the last route step finished by
       hand, section 3 of the record)
     - phase drive inversion ECO: causes of R18's failures, route passes
       with the checker, sign-off (SIGNOFF FAIL: goals; open: routing,
       drc)
     - +18.7
     - 0.0
     - +10.7
     - 0
     - 42 corner spacing errors; no short
     - 13,445 (sign-off)
     - r19_eco_route.rst
   * - R20
     - bd1f385 and f7ca807 (ECO trial on R17's final database); release
       run: a clean clone of bd1f385, fast-forwarded to f7ca807 during
       its base route
     - release 1.4: release 1.3 rebuilt and signed off (identical to R17),
       then the phase drive inversion ECO with held wires of shape type
       STRIPE (SIGNOFF PASS), its views and integration trials
     - +18.7
     - 0.0
     - +10.7
     - 0
     - 0 router markers, 0 checker markers on the ECO's nets; sign-off
       routing and drc passed
     - 13,445 (sign-off)
     - r20_release.rst
   * - R21
     - f931e0a (first start, stopped), 5c0625b (second start); tree
       trials on the folded RTL's placement
     - release 1.5 preparation: power by cell class of R20, tree trials
       at the tree stage, routed and extracted trial of the new tree
     - -23.2 (extracted, before the timing ECO)
     - -25.2
     - -7.5
     - 0
     - 0 router violations
     - 13,360 (global route)
     - r21_power_trial.rst
   * - R22
     - ef6d118 (release run: a clean clone, unchanged from start to end)
     - release 1.5: the lane from its RTL through detailed route (0
       violations) and extraction; the timing ECO's route ended with 303
       markers and the run stopped before the sign-off
     - +20.5 (extracted, before the timing ECO)
     - 0.0
     - -0.04
     - 0
     - 0 router violations after the detailed route; 303 markers after
       the ECO's route
     - 13,275 (global route, the flow's count)
     - r22_release.rst
   * - R23
     - 4a3a2b3 (release run: a clean clone; continued in it from the final
       stage with 61010e9's final-stage check)
     - release 1.5: the lane from its RTL through the timing ECO (routed
       clean without the tree's rule) and sign-off: SIGNOFF FAIL on the
       new tree's port skew and clock slew and one net's slew at FF;
       power 97.0 mW and cell area met
     - +24.8
     - 0.0
     - +6.75
     - 0
     - 0 router violations after the route and the ECO's route; sign-off
       routing and drc passed
     - 13,148 (sign-off)
     - r23_release.rst
   * - R24
     - 550eaa0 (release run: a clean clone, one commit from start to end)
     - release 1.5: the lane from its RTL through the timing ECO, sign-off,
       release bars, views (pins equal to release 1.4's) and integration:
       SIGNOFF FAIL only on three stale pending rows, whose items passed;
       power 97.1 mW and cell area met; setup target, hold before the ECO,
       port register insertion and the layout check's clk_dsp skew missed
     - +13.1
     - 0.0
     - +8.0
     - 0
     - 0 router violations after the route and the ECO's route; sign-off
       routing and drc passed
     - 13,083 (sign-off)
     - r24_release.rst
   * - R25
     - 3b4ab8f (release run: a clean clone, one commit from start to end)
     - release 1.5: the lane from its RTL through the timing ECO, sign-off,
       release bars, views (pins equal to release 1.4's) and integration:
       SIGNOFF PASS and the release bars passed, every project check
       passed (layout check's skew 60.0 ps, port register insertion within
       10 ps of release 1.4's); power 97.2 mW and cell area met; setup
       target (+6.0 ps on the crossing's bound), hold before the ECO and
       the hold buffer count missed
     - +6.0
     - 0.0
     - +8.1
     - 0
     - 0 router violations after the route and the ECO's route; sign-off
       routing and drc passed
     - 13,084 (sign-off)
     - r25_release.rst
   * - R26
     - b622852 to cts, 4676e2c to the route, ad15c6c from the timing ECO
       (release run: a clean clone, continued twice in it)
     - the lane with the crossing mend from its RTL through the timing
       ECO, sign-off, release bars, views and integration: SIGNOFF PASS,
       every project check passed; setup target met (+43.8 ps); hold
       before the ECO, the hold cell count and the clock slew at TT
       missed
     - +43.8
     - 0.0
     - +7.9
     - 0
     - 0 router violations after the route and the ECO's route; sign-off
       routing and drc passed
     - 13,196 (sign-off)
     - r26_release.rst
   * - R27
     - 14cce66 (release run: a clean clone, one commit from start to end)
     - the lane with the tree leaves at their loads and the hold repairs
       kept by the steps after them, from its RTL through the timing ECO,
       sign-off, release bars, views and integration: SIGNOFF PASS, every
       project check passed; setup target met (+29.9 ps), hold cells met
       (1,814); hold before the ECO and the clock slew at TT missed
     - +29.9
     - 0.0
     - +8.4
     - 0
     - 0 router violations after the route and the ECO's route; sign-off
       routing and drc passed
     - 13,151 (sign-off)
     - r27_release.rst
   * - R28
     - 3cb22ac (release run: a clean clone, one commit from start to end)
     - the lane with the register-only tree leaves sized to a clock slew
       ceiling and the port scan-in hold margin from R27, from its RTL
       through the timing ECO, sign-off, release bars, views and
       integration: SIGNOFF PASS, every project check passed; setup
       target met (+25.7 ps), hold cells met (1,826), clock slew at TT
       met (51.1 ps); hold before the ECO +5.3 ps, under its +6 ps target
     - +25.7
     - 0.0
     - +8.0
     - 0
     - 0 router violations after the route and the ECO's route; sign-off
       routing and drc passed
     - 13,153 (sign-off)
     - r28_release.rst
