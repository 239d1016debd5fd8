R10 Release run
===============

1 Run
=====

R10 is ``make signoff THREADS=8`` from a clean clone of commit f69f6be, with
``build/`` empty, started at 08:00 UTC. Before its ECO stage began, the clone
was fast-forwarded to 1c76030, which changes ``flow/eco.tcl`` alone (a second
DRT-1231 reroutes every signal net from its guides), so every stage ran from
the committed files of 1c76030. After the run, the clone was fast-forwarded
to 83c1e9b for the pending list and ``make views`` and
``signoff run --release`` were run on its results.

f69f6be gives the paths from the configuration registers into the
``clk_path`` registers two cycles (specification, section 11.4), held by an
assertion in ``dpc_config`` that was seen to fail on a design accepting
locked writes while running (bench run ``ring``), and buffers the scan ports
after stitching. On R09's routed lane the exception alone moved setup from
-14.8 to +36.1 ps. Synthesis gave the same netlist as R09, source
attributes aside.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, grid
     - 204, 25, 79
     -
   * - global placement, placement
     - 975, 187
     - setup +8.1 ps, utilization 52.1%, SLVT 8.5%
   * - clock tree
     - 427
     - setup -3.9 ps, hold +6.3 ps, 1,912 hold buffers, 16 scan port
       buffers
   * - global route
     - 383
     - setup +20.1 ps, hold +8.0 ps, no overflow, M2 39.0%, M3 30.7%
   * - detailed route
     - 3,392
     - 0 violations
   * - extraction, ECO input
     - 86
     - setup +19.6 ps, hold -8.7 ps (delay SRAM write data), 1 slew miss
   * - ECO
     - 4,817
     - 3 slew buffers, 125 hold buffers, route stopped once on DRT-1231
       and ended with 277 markers
   * - final
     - 142
     -

The extracted setup before the ECO was +19.6 ps, so CR-2's condition that
routed and extracted WNS be at or above zero before any ECO held for setup.
Hold missed it by 8.7 ps at the delay SRAM ``u_ram_high`` write data, the
same class as R09.

2 ECO route
===========

The ECO's detailed route stopped in its second optimization iteration::

  [ERROR DRT-1231] Pin u_fir.g_lane\[3\].g_part\[0\].g_level\[2\].g_edge1.stage1_rows\[0\]\[0\]$_SDFF_PP0_/D does not have access point
  ECO: no access point at ..., routing the nets of ... again

The retry routed to the end, but left 277 markers after its last iteration::

  Viol/Layer          M1     M2     V5
  CutSpcTbl            0      0      2
  Metal Spacing       98    172      0
  Short                0      5      0

235 of them are between a clock net and a rail, mostly the tap bank's gated
clocks (``clknet_0_u_tap_bank.g_tap[*].clock_*``, 89 markers) and the
``clk_path`` trunk. The ECO legalizes with the neighbours of its new cells
free, which moved clock buffers and gates, so their nets, which carry the
tree's double-spacing rule, were routed again in the ECO. The main route had
routed the same nets clean. The sign-off's ``routing`` and ``drc`` checks
passed (the deck on 69 of the 345 windows, with the rule that holds nets to
the LEF's spacing and not to a non-default rule). The markers were not
checked against the deck one by one, and they are listed as open in the
README. The next ECO must keep clock cells in place.

3 Sign-off
==========

``scripts/signoff.sh`` ran the sign-off command with the pending list of the
commit, whose rows for slack and electrical came from R09. Both checks
passed in R10, so the command failed them as stale rows, and gave
SIGNOFF FAIL with 25 checks passed. The only miss of the design is the port
skew of the clocks check::

  fail port_skew/func/SS/clk_dsp: 0.054731 ns (at most 0.04705),
    u_output.dac_phase[33]$_SDFF_PP0_/CLK at 0.4961, mean 0.4414; 23 of 166 port registers over

TT (41.1 ps) and FF (35.8 ps) pass. The pending list now carries that row
alone (83c1e9b).

.. list-table:: Sign-off figures, R09 against R10
   :header-rows: 1

   * - Figure
     - R09 (no ECO)
     - R10
   * - setup at SS
     - -14.8 ps
     - +19.7 ps
   * - hold at FF
     - -7.0 ps
     - +0.07 ps
   * - slew at SS, pins over 320 ps
     - 6
     - 0 (worst 282.6 ps)
   * - scan ports without a buffer
     - 6
     - 0
   * - clock slew at TT
     - 47.1 ps
     - 42.6 ps
   * - port skew at SS, clk_dsp
     - passed
     - 54.7 ps (limit 47.05 ps)
   * - static IR, VDD and VSS
     - 1.97%, 2.06%
     - 1.95%, 2.01%
   * - power at TT, workload
     - 105.6 mW
     - 105.6 mW
   * - wire length
     - 466,650 um
     - 465,980 um

The project's scripts all passed: the scan shift of eight chains, the
four-state check, and ``scripts/check_layout.py`` (utilization 54.18%,
SLVT 8.25%, clk_dsp skew 73.7 ps at SS and 49.1 ps at FF within the
budget of section 5.1, early registers 258.8 ps ahead, IR map at 1.25 times
105.56 mW 2.11% VDD and 2.33% VSS, ``r10_ir_map.png``). The picture is
``r10_final.png`` and the power map ``r10_power_map.png``.

4 Release verdict
=================

``signoff run signoff/dpc_lane.toml --release -j 8`` ran on R10's results
at 83c1e9b::

  SIGNOFF FAIL dpc_lane (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars take no pending row, so the port skew fails it. Every
other check passed, including lock, slack, electrical, drc, lvs, gatesim
and the record of the 20 figures.

5 Not run
=========

* The ECO with clock cells held in place, and a tree that balances the DAC
  registers with the port budget's mean, were not run.
* CI ran on a clean clone of db856ba with an empty HOME and passed its three
  steps (placement 599 s).
* The router's 277 markers were not compared with the kit's deck.
