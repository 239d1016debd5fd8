R13 Release run
===============

1 Run
=====

R13 is ``make signoff`` (8 threads, the default) from a clean clone of
commit 800577c, with ``build/`` empty, started at 15:48 UTC. Beside it, R14
took the same commit with the polar anchors through global route (R14
record). It ran in two parts:

* **Part 1**, from the clean clone of 800577c: every stage to the ECO. At
  19:56 the clone was fast-forwarded to 09688f6, which changes no flow
  input (it empties ``signoff/pending`` of R10's clocks row, which the tap
  of 800577c is meant to close, and adds records and documents). The final
  stage then stopped on its guard, because the ECO had left setup worse
  than its input (section 2).
* **Part 2**, at 20:01: the clone was fast-forwarded to 6cdcd66, which
  changes only ``flow/eco.tcl`` (section 2), and ``make signoff`` was run
  again in the same build. The stages are stamped by the content of their
  inputs, so synthesis to extraction were kept from part 1, and the ECO,
  the final stage, the GDS and ``scripts/signoff.sh`` ran again.

800577c makes two changes against R10's commit:

* **Port registers at the register mean.** After the SRAM clock buffers are
  hung on the tree, the tree stage finds the registers on port paths
  (``flow/port_registers.tcl``) and taps the subtree of each late one off
  the delay chain that the tree builder put above it, at the chain net that
  brings them nearest the register mean. The choice is measured on the
  placement estimate plus 14 ps, by which that estimate read the DAC
  registers early against R10's sign-off. The free register subtree was
  tapped two buffers higher (``delaynet_37_clk_dsp`` for ``clk_dsp_regs``)::

    clk_dsp port registers: 153, farthest from the mean +55.7 ps with the estimate's offset
      clkbuf_0_clk_dsp_regs from clk_dsp_regs: farthest port register +55.7 ps
      clkbuf_0_clk_dsp_regs from delaynet_38_clk_dsp: farthest port register +32.0 ps
      clkbuf_0_clk_dsp_regs from delaynet_37_clk_dsp: farthest port register +16.1 ps
      clkbuf_0_clk_dsp_regs from delaynet_36_clk_dsp: farthest port register -32.0 ps
    Port registers tapped: 1 subtrees, 2 chain buffers removed, farthest from the mean +16.2 ps (before +55.7 ps)

  The subtree also holds the DAC registers' fan-in from ``fill_count``
  (+257 ps of setup in R10) and the clock buffers of six SRAM clock pins,
  whose inputs had at least 187 ps of setup in R10. The tree stage then
  needed 1,353 hold buffers, against 1,912 in R10.
* **ECO with clock cells locked.** The ECO's legalization keeps every
  register, clock gate and clock buffer that the repair left unchanged
  (12,218 cells) locked, so that no clock net is routed again.

.. list-table:: Stages of part 1
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, grid
     - 214, 31, 90
     -
   * - global placement, placement
     - 1,110, 247
     - setup +8.1 ps, utilization 52.1%, SLVT 8.5%
   * - clock tree
     - 635
     - setup -3.9 ps, hold +6.3 ps, 1,353 hold buffers, port registers
       tapped (+55.7 to +16.2 ps with the offset)
   * - global route
     - 421
     - setup +20.4 ps, hold +8.0 ps, no overflow, M2 38.9%, M3 30.6%
   * - detailed route
     - 3,600
     - 0 violations
   * - extraction, ECO input
     - 70
     - setup +19.8 ps, hold -10.4 ps (delay SRAM ``u_ram_high`` write
       data and address, 10 endpoints), no slew or capacitance miss
   * - ECO
     - 8,498
     - 2 slew buffers, 92 hold buffers, 12,218 clock cells locked, 290
       nets routed again; DRT-1231 twice, then every signal net routed
       again from its guides: 548 violations left
   * - final
     -
     - stopped: setup +1.2 ps after the ECO against +19.8 ps before

The extracted setup before the ECO was +19.8 ps, so CR-2's condition that
routed and extracted WNS be at or above zero before any ECO held for setup,
as in R10. Hold missed it by 10.4 ps at the delay SRAM ``u_ram_high``, the
same class as R09 and R10: that SRAM's clock buffer hangs on a net outside
the tapped subtree (``delaynet_7_clk_dsp``), 33 ps after its target.

2 ECO route
===========

The ECO's first detailed route stopped in its second optimization
iteration on two pins at once, of flops that the ECO had neither moved nor
connected (their neighbours were the same cells at the same places before
and after the ECO's legalization)::

  [ERROR DRT-1231] Pin u_fir.g_lane\[1\].g_part\[0\].g_level\[2\].g_edge1.stage1_rows\[1\]\[15\]$_SDFF_PP0_/SE does not have access point
  [ERROR DRT-1231] Pin u_fir.g_lane\[3\].g_part\[0\].g_level\[2\].g_edge1.stage1_rows\[0\]\[0\]$_SDFF_PP0_/D does not have access point

R10 stopped on the second of these pins too. The ECO script of 800577c took
only the last pin that the log named and routed that flop's nets again, so
the second attempt stopped on the first pin. On a second stop, it routed
every signal net again from the guides (88,950 nets). That route ended with
548 violations, and the final stage's guard (CR-2(c)) stopped the run:
setup +1.2 ps after the ECO against +19.8 ps before.

6cdcd66 routes again the nets of every instance that the log names, each
time, and stops with an error on the third stop, and it no longer routes the
whole lane from its guides.

3 Part 2: ECO and sign-off
==========================

.. list-table:: Stages of part 2
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - ECO
     - 5,195
     - the same 2 slew and 92 hold buffers and 290 nets; DRT-1231 on the
       same two pins, then both flops' nets (10 wires) routed again; the
       route ran its 64 iterations and ended with 274 markers
   * - final, GDS
     - 138, 14
     - setup +20.0 ps, hold +2.2 ps, utilization 54.0%

The 274 markers are 261 metal spacing, 7 shorts on M2 between signal nets,
3 end-of-line keep-out, 2 cut spacing and 1 end-of-line spacing. Most of the
spacing markers lie between the rails and clock nets that carry the tree's
double-spacing rule (the tap bank's gated clocks, the ``clk_path`` trunk,
the free register subtree), as in R10. In R13 no clock cell moved, so R10's
reading that moved clock cells caused them was wrong: the ECO's route
routes those nets again on its own. The sign-off's ``routing`` and ``drc``
checks passed (its note: nets with a non-default rule are held to the
LEF's spacing). The markers were not compared with the deck one by one.

``scripts/signoff.sh`` then ran the sign-off command with ``--record`` and
the project's checks::

  SIGNOFF PASS dpc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, R10 against R13
   :header-rows: 1

   * - Figure
     - R10
     - R13
   * - setup at SS
     - +19.7 ps
     - +20.0 ps
   * - hold at FF
     - +0.07 ps
     - +2.2 ps
   * - port skew of clk_dsp, SS / TT / FF (limit 47.05 ps)
     - 54.7 / 41.1 / 35.8 ps
     - 12.0 / 9.7 / 6.6 ps
   * - clock slew at TT (limit 60 ps)
     - 42.6 ps
     - 58.5 ps, at ``u_handshake.result_fetch_value[14]``
   * - static IR, VDD and VSS (limit 2.4%)
     - 1.95%, 2.01%
     - 1.93%, 2.00%
   * - power at TT, workload
     - 105.6 mW
     - 105.4 mW
   * - wire length
     - 465,980 um
     - 465,223 um

The clock slew rose by 15.9 ps and is 1.5 ps inside its limit, at a
handshake register on the tapped subtree; the tap moved that subtree two
levels up its chain and its leaves were not resized. This is the thinnest
margin of the run and is listed in the README.

The project's scripts all passed: the scan shift of eight chains, the
four-state check and ``scripts/check_layout.py`` (utilization 54.04%, SLVT
8.31%, clk_dsp skew 79.6 ps at SS and 50.4 ps at FF within the budget of
specification section 5.1, SRAM clock pins -47.8 to +14.8 ps from the
register mean at SS, IR map at 1.25 times 105.36 mW, 132.0 mW: 2.09% VDD and 2.31% VSS, ``r13_ir_map.png``). The picture is ``r13_final.png``.

4 Release verdict, views and integration trial
==============================================

``signoff run signoff/dpc_lane.toml --release -j 6 --out build/signoff_release``
ran on R13's results at 6cdcd66, beside ``scripts/signoff.sh``::

  SIGNOFF PASS dpc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` built every view from R13's final database, with ``make -o``
on ``6_final.odb`` and ``6_final.gds``. A first ``make views THREADS=4`` in
the same build read the thread count as a change of the stamps and started
the flow again from the floorplan; it was stopped in global placement, so
the floorplan and grid databases of the build are not R13's, while
everything from placement on, the final files and the sign-off's inputs
are. ``make integration-trial THREADS=4`` on those views, as in R12, put
eight copies in R0 at a 300 um step:

* rails: 6 of 6 VDD and 6 of 6 VSS ports on their own bumps at every copy;
* pins: west 17, east 128, north 55, south 0 at every copy, none misplaced;
* ring hops over 307.0 um links: +6,928.1 ps setup at SS and +332.3 ps hold
  at FF, with 846.3 ps of slew at SS on each link, so the top still needs a
  repeater on each ring link.

5 Not run
=========

* R13 is not one uninterrupted ``make signoff``: its ECO was fixed and run
  again in the same build (section 1).
* The 274 router markers were not compared with the kit's deck one by one.
* CI was not run on a clean clone of the final commit in this session; it
  runs at the next stop.
* The hold miss before the ECO (delay SRAM ``u_ram_high``, -10.4 ps) was
  not moved to the tree stage, and the clock slew of the tapped subtree
  (58.5 ps against 60 ps) was not given margin.
