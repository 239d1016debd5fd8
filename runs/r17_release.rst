R17 Release run
===============

1 Run
=====

R17 is one uninterrupted ``make signoff`` (8 threads, the default) from a
clean clone of commit 8052079, with ``build/`` empty. It started at 08:43:39
UTC and ended at 11:00:46 UTC, 2 h 17 min, with exit status 0. No file of the clone was
changed during the run, and no stage was started by hand. A first start at
6e039ed was stopped in global placement, because R16 showed that commit
leaving an input port at +4.4 ps of hold (R16 record, section 4).

8052079 carries the flow changes of R16 (SRAM clock pins hung again after
the port-register tap, 24 ps of hold uncertainty at the ungated
``clk_dsp`` sinks, a hold margin of 14 ps, the ECO passing the lane through
at 6 ps of hold, the route and the ECO failing on any router marker) and
18 ps of hold uncertainty at the 31 registers that the ``clk_dsp`` input
ports reach.

.. list-table:: Stages of R17 against R15
   :header-rows: 1

   * - Stage
     - R15 (s)
     - R17 (s)
     - R17 result
   * - synthesis, floorplan, grid
     - 239, 33, 98
     - 189, 24, 79
     - 89,246 cells
   * - global placement, placement
     - 1,238, 238
     - 892, 191
     - setup +8.1 ps, utilization 52.1%, SLVT 8.5%
   * - clock tree
     - 653
     - 873
     - 3,891 hold buffers (R15: 1,353); SRAM clock pins within 7.6 ps of
       their target; 1,033 ungated sinks and 31 port registers with
       more hold uncertainty
   * - global route
     - 406
     - 400
     - setup +20.2 ps, hold +14.0 ps, no overflow
   * - detailed route
     - 3,610
     - 3,720
     - 0 violations, 0 markers in the router's report
   * - extraction, ECO input
     - 76
     - 72
     - setup +18.4 ps, hold +10.7 ps, no slew or capacitance miss
   * - ECO
     - 4,440
     - 95
     - nothing to repair, the routed database passed through
   * - final, GDS
     - 139, 13
     - 124, 13
     - setup +18.4 ps, hold +10.7 ps, utilization 54.6%
   * - ``scripts/signoff.sh``
     - 1,532
     - 1,553
     - 5 of 5 steps passed
   * - whole run
     - 3 h 32 min
     - 2 h 17 min
     -

The ECO no longer routes, which saves 4,345 s of R15's ECO, including the
35 minutes of its first route that stopped on DRT-1231. The clock tree
stage took 220 s longer for its SRAM rounds and the added hold buffers.

2 Sign-off
==========

``scripts/signoff.sh`` ran the sign-off command with ``--record`` and the
project's checks::

  SIGNOFF PASS dpc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... setup_slack_ns=0.018361 hold_slack_ns=0.010688 ...

``signoff run signoff/dpc_lane.toml --release -j 6 --out build/signoff_release``
ran on R17's results after ``scripts/signoff.sh`` had recorded its figures,
and ended at 11:18 UTC::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dpc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures, R15 against R17
   :header-rows: 1

   * - Figure
     - R15
     - R17
   * - setup at SS
     - +20.0 ps
     - +18.4 ps
   * - hold at FF, functional and shift (margin 6 ps)
     - +2.2 ps
     - +10.7 ps, ``u_polar.g_lane[3].u_lane.magnitude_q[6]`` to the
       scan input of ``u_fir.history_triple[13]``
   * - clock slew at TT (limit 60 ps)
     - 58.5 ps
     - 43.0 ps, ``u_tap_bank.g_tap[3].triple_i[6]``
   * - port skew of clk_dsp, SS / TT / FF (limit 47.05 ps)
     - 12.0 / 9.7 / 6.6 ps
     - 11.3 / 9.2 / 6.4 ps
   * - static IR, VDD and VSS (limit 2.4%)
     - 1.93%, 2.00%
     - 1.96%, 2.03%
   * - power at TT, workload
     - 105.4 mW
     - 105.9 mW
   * - cell area (sign-off)
     - 13,251 um2
     - 13,431 um2
   * - wire length
     - 465,223 um
     - 467,679 um
   * - router markers in the final database
     - 274
     - 0

The project's checks all passed: the scan shift of eight chains, the
four-state check and ``scripts/check_layout.py`` (utilization 54.62%, SLVT
8.10%, clk_dsp skew 62.6 ps at SS and 39.9 ps at FF, SRAM clock pins -64.4
to -28.1 ps from the register mean at SS, IR map at 1.25 times 105.86 mW,
132.0 mW: 2.11% VDD and 2.36% VSS, ``r17_ir_map.png``). The picture is
``r17_final.png``.

The worst setup paths at SS start at ``u_input.data_reg[0]`` (+18.4 ps),
an SDFHx1 whose output drives a BUFx10 with 43 loads and a BUFx3 with 35,
and at ``u_fir.history_single[12]`` (+19.8 ps), an SDFHx1 that drives
17.8 fF at 227 ps of slew, 157 ps from clock to output (design review
RV-4).

3 Views and integration
=======================

``make views -o`` on R17's final database and GDS built every view (21 s
and 3 s for the last two stages), and ``make integration-trial THREADS=4``
on them put eight copies in R0 at a 300 um step: rails 6 of 6 VDD and 6 of
6 VSS at every copy, pins west 17, east 128, north 55, south 0 at every
copy, none misplaced, and ring hops of +6,901.8 ps setup at SS and
+331.6 ps hold at FF over 307.0 um links.

``make integration-flat`` timed eight copies of R17's final netlist, each
with R17's SPEF, one corner a session, and one copy alone with the same
script:

.. list-table::
   :header-rows: 1

   * - Paths
     - Lane sign-off
     - Flat, eight copies
     - Flat, one copy
   * - setup at SS inside a copy
     - +18.4 ps
     - +18.4 ps at every copy
     - +18.4 ps
   * - hold at FF inside a copy
     - +10.7 ps
     - +10.7 ps at every copy
     - +10.7 ps
   * - setup at SS on the ring hops
     - n/a
     - +6,852.5 ps (303.1 um links)
     - n/a
   * - hold at FF on the ring hops
     - n/a
     - +314.1 ps
     - n/a
   * - hold at FF from the input ports
     - +11.5 ps (``scan_in[5]``)
     - +12.7 ps (``scan_in[5]``)
     - +12.7 ps

The eight copies took 554 s at SS and 608 s at FF (peak 7.3 and 7.5 GB),
one copy 60 s and 68 s. Inside each copy the flat figures equal the lane's
own sign-off to 0.1 ps, so the 4 to 6 ps that flat timing of a top can take
from a block did not show here: the trial's clocks reach every copy's pin as
an ideal edge, and the copies' SPEFs are the lane's own. The input ports
read 1.2 ps better flat, where the clock pin has no driving cell. The hold
margin of 6 ps therefore stays for what the top's own clock tree adds.

4 Checks seen to fail
=====================

Each new check of the flow was run once on a bad input:

* ``router_markers`` (route and ECO): a missing report and a report with
  text but no marker type each stop with an error; an empty report counts
  0 markers and one with two markers counts 2.
* ``hold_margins.tcl`` on a global-route database of 8052079 from R15's
  placement, made beside R17: with the path gate's output taken off its
  net, the ungated sinks stop with a Tcl error (``invalid command name
  "NULL"``), a failure without a message of its own; with the framer and
  scan inputs taken off their nets, the port registers stop with "the
  clk_dsp input ports reach 0 registers".
* ``make integration-flat`` on an older routed lane: a SPEF without 50 of
  its nets, a netlist whose module was renamed, a SPEF in the wrong
  resistance unit (negative slack) and a session without the hold
  uncertainty each fail it.

5 Not run
=========

* The deck's DRC ran on the release draw of its windows only; no seeded
  draws were run on R17's GDS. The router's own report holds no marker.
* The flat trial builds no top clock tree: every copy's clock pin sees an
  ideal edge, so the top's skew between copies is not in its figures.
