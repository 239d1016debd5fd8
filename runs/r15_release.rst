R15 Release run
===============

1 Run
=====

R15 is one uninterrupted ``make signoff`` (8 threads, the default) from a
clean clone of commit e4dc72c, with ``build/`` empty. It started at 22:12:19
UTC and ended at 01:44:15 UTC, 3 h 32 min, with exit status 0. No file of
the clone was changed during the run, and no stage was started by hand.

e4dc72c differs from R13's flow inputs only in that R13's part 1 ran at
800577c and its ECO at 6cdcd66. Every flow file of e4dc72c is that of
6cdcd66, and the commits after it change records and documents only.

.. list-table:: Stages of R15
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, grid
     - 239, 33, 98
     - 89,246 cells
   * - global placement, placement
     - 1,238, 238
     - setup +8.1 ps, utilization 52.1%, SLVT 8.5%
   * - clock tree
     - 653
     - setup -3.9 ps, hold +6.3 ps, 1,353 hold buffers; port registers
       tapped at ``delaynet_37_clk_dsp`` (+55.7 to +16.2 ps with the
       offset)
   * - global route
     - 406
     - setup +20.4 ps, hold +8.0 ps, no overflow
   * - detailed route
     - 3,610
     - 0 violations
   * - extraction, ECO input
     - 76
     - setup +19.8 ps, hold -10.4 ps (delay SRAM ``u_ram_high``)
   * - ECO
     - 4,440
     - 2 slew buffers, 92 hold buffers; DRT-1231 at the same two FIR
       flops as R13, their 10 wires removed and routed again; the route
       ended with 274 markers
   * - final, GDS
     - 139, 13
     - setup +20.0 ps, hold +2.2 ps, utilization 54.0%
   * - ``scripts/signoff.sh``
     - 1,532
     - 5 of 5 steps passed; the sign-off command took 1,031 s of it

Each of the flow's 29 stage reports (floorplan to final, the ECO's input
and its marker list among them) equals R13's byte for byte. The final netlist equals R13's, the
final SPEF equals it but for its date line, and the GDS has the same
13,425,711 records as R13's with the same contents; only the library and
structure dates differ. R15's layout is therefore R13's, and the pictures
``r13_final.png`` and ``r13_ir_map.png`` show it.

The ECO took 4,440 s against R13's 5,195 s: each of R13's route iterations
took about 15% longer, for a cause that was not looked into.
Its first route stopped on DRT-1231 after 35 minutes. Its second route took
33 minutes and ran 64 iterations; from the fifth on each took under a
second and left the 274 markers unchanged.

2 Sign-off
==========

``scripts/signoff.sh``, the last step of ``make signoff``::

  SIGNOFF PASS dpc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  scan_shift: PASS, 8 chains of 1,505 to 1,506 flops (clk_dsp) and 112 (clk_ring), 0 bits wrong
  four_state: PASS, no lane output unknown after reset
  layout: 10 passed, 0 failed
  signoff: 5 passed, 0 failed

``--record`` wrote ``runs/signoff.csv``; it equals the committed file of
R13, so the commit after the run leaves it unchanged.

Then ``signoff run signoff/dpc_lane.toml --release -j 6 --out
build/signoff_release`` on R15's results, from 01:30:45 to 01:53:21 UTC::

  SIGNOFF PASS dpc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures of R15
   :header-rows: 1

   * - Figure
     - R15
   * - setup at SS
     - +20.0 ps (``setup_slack_ns`` 0.019952)
   * - hold at FF
     - +2.2 ps (``hold_slack_ns`` 0.002214)
   * - port skew of clk_dsp, SS / TT / FF (limit 47.05 ps)
     - 12.0 / 9.7 / 6.6 ps
   * - clock slew at TT (limit 60 ps)
     - 58.5 ps
   * - static IR, VDD and VSS (limit 2.4%)
     - 1.93%, 2.00%
   * - power at TT, workload
     - 105.36 mW
   * - IR map at 1.25 times the workload power, 132.0 mW (limit 3%)
     - 2.09% VDD, 2.31% VSS
   * - utilization, SLVT share
     - 54.04%, 8.31%
   * - clk_dsp skew, SS / FF (budget 90 / 60 ps)
     - 79.6 / 50.4 ps
   * - SRAM clock pins from the register mean at SS
     - -47.8 to +14.8 ps
   * - wire length, cell area
     - 465,222 um (router), 13,251 um2

The port skew, clock slew and IR drop are items of the sign-off's
``clocks`` and ``ir`` checks in the release verdict's ``report.json``
(port skew at SS at ``u_output.dac_phase[5]``, 0 of 166 port registers
over; clock slew at ``u_handshake.result_fetch_value[14]``; drop at
``clkbuf_7_95__f_clk_path`` on VDD and ``clkbuf_7_112__f_clk_path`` on
VSS). The IR map, utilization, SLVT share and clock budget come from
``scripts/check_layout.py``.

3 Views and integration trial
=============================

``make views -o build/dpc_lane/final/6_final.odb -o
build/dpc_lane/final/6_final.gds`` (absolute paths, default threads) built
the views from R15's final database in 4 minutes, without starting the flow
again. Every view equals R13's: the LEF, both Liberty models, both SDCs and
the netlists byte for byte, the SPEF but for its date, and the manifest but
for the SPEF's and the GDS's checksums.

``make integration-trial THREADS=4`` on those views gave the figures of
R13: rails on their bumps at every copy, all 200 pins on their planned
edges, ring hops +6,928.1 ps at SS and +332.3 ps at FF over 307.0 um
links, with 846.3 ps of slew at SS on each link.

4 Router markers against the deck
=================================

The ECO's route ended with 274 markers: 261 metal spacing (88 on M1, 173 on
M2), mostly rails against clock nets that carry the tree's double-spacing
rule, 7 shorts on M2 between signal nets, 3 end-of-line keep-out on M2, 2
cut spacing on V5 and 1 end-of-line spacing on M2. The sign-off's ``lvs``
traces the whole GDS and found no short, and its ``drc`` runs the deck on
69 of the die's 345 windows of 10 um.

Six more draws of the deck, ``signoff run signoff/dpc_lane.toml --only drc
--seed N -j 4`` for N = 1 to 6, each with its own ``--out``, ran on R15's
GDS from 02:00 to 02:31 UTC; each passed (3 of 3 items, 659 to 688 s). With
the release verdict's draw they checked 249 distinct windows. The windows'
places were read from the clipped GDS of each window, as the box common to
its layers 21/0, 25/0 and 35/0, and each marker was placed by the centre of
its box. 257 of the 274 markers lie in a checked window, all 7 shorts among
them; no draw found a marker in a rule that it judges (each left aside
66,419 to 80,535 markers in the 15 to 17 rules that stock blocks break too,
as the sign-off's note says). The 17 markers that
no draw reached are 15 metal spacing and the 2 cut spacing markers on V5
(at (153.42, 112.43) and (172.81, 71.66) um). The counting was done once
by hand for this record; it is not a project check.

5 Not run, and thin
===================

* 17 of the ECO's 274 router markers lie in windows that no draw of the
  deck checked (section 4).
* The clock slew at TT is 58.5 ps against 60 ps, and hold before the ECO
  misses by 10.4 ps at ``u_ram_high``; neither was changed, so that R15
  runs the commit of R13's release.
* The ECO still stops once on DRT-1231 at two FIR flops that it does not
  touch, which costs its first route, 35 minutes.
* Mutant 98 survives in the sign-off's ``mutants`` check, which passes
  (design review CR-6).
