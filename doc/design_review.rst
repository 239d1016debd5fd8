=====================================
dpc_lane design review
=====================================

The lane plan (Portia-DPC lane, architecture and implementation plan) was
reviewed against the Portia-DPC requirements before design work began. Each
finding below was shown with a concrete failing case, and the plan was fixed
before the specification was written. Bench runs are named by their
``+test=`` argument. Placement, timing and IR runs are recorded in ``runs/``.

1 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With run at 1 and the configuration gate closed, a reset never
       clocks the gated registers, so run, taps and Dc survive it and the
       DAC registers keep random codes.
     - Serious
     - The domain's synchronized reset is ORed into every gate enable, and
       the gate latency counts in the minimum reset length.
     - ``+test=resets`` from random and all-ones states with run at 1, the
       four-state reset simulation, gate-level simulation from all ones
   * - DR-2
     - DAC registers gated by run held the last sample when run fell, BIST
       had no clock on a stopped lane, and BIST could start while the data
       path read the tables.
     - Serious
     - DAC registers and SRAM clocks are ungated, BIST has its own gate
       enable, and BIST start while running or run while BIST is busy is
       rejected.
     - ``+test=stop_start``, ``+test=bist``
   * - DR-3
     - A frame leaves the lane one ring cycle after it arrives, but a
       clk_dsp read needs two synchronizations, so every read returned the
       word unchanged.
     - Serious
     - Status is synchronized into clk_ring continuously and read at once.
       clk_dsp registers are read by a split read (fetch).
     - ``+test=ring``
   * - DR-4
     - A two-bit symbol had no code for zero, so the zeros inserted when
       frm_valid is low, and the reset history, entered as -3 and the
       outputs settled at -3 times the tap sum.
     - Serious
     - Each symbol is carried as zero flag, sign and magnitude, and the
       history resets to zero.
     - ``+test=gaps``, first outputs after reset in ``+test=resets``
   * - DR-5
     - A clk_dsp reset just after a write is acknowledged, with the request
       still high, applied the write a second time after the reset.
     - Serious
     - The clk_dsp half leaves reset waiting for the request to be low. The
       ring half drops the request on the synchronized reset and sets lost.
     - ``+test=resets`` (rst_dsp_n in each cycle of a write transfer)
   * - DR-6
     - With a quadrant table and 4 to 6 CORDIC iterations, sample
       (12400, 6000) ends 42 units off against a bound of 2, and cell (1,1)
       spans wider than the refinement range.
     - Serious
     - Octant folding with all 256 entries in the octant, the last
       table-decided iteration repeated, and a model sweep of every cell.
     - ``model/tests/test_polar.py`` (cell sweep), ``+test=cell_edges``
   * - DR-7
     - With A = 4090, L = 256 and steps of +10 and -10, folding each sample
       alone gives 2052, 4090, 2052, 4090, a whole turn every sample.
     - Serious
     - One fold offset per cycle, chosen from the minimum and maximum
       prefix sums and applied to all eight samples and to A.
     - ``+test=phase_edges``, ``model/tests/test_unwrap.py`` (span)
   * - DR-8
     - The ring loading before the sustained run keeps the data path
       stopped for 12 to 40 us, so a whole-run average reads the logic at
       20 to 36% of its running power.
     - Serious
     - The bench prints ``FIGURE sustained_start_ns`` once the pipeline has
       filled, and the power window starts there.
     - ``+test=workload``, IR run record
   * - DR-9
     - The FIR and tap bank (3,340 to 4,300 um2) in a 57 um west third
       reach 58 to 74% local density, and the tap broadcast takes a third
       of the vertical tracks.
     - Serious
     - The FIR region is about 75 um wide, sized from its own area at no
       more than the average density.
     - Trial placement density and congestion maps
   * - DR-10
     - Flow-added hold buffers and the clock tree add about 6,000 counted
       instances against 2,000 planned, moving the estimate at 23 taps to
       about 56,000.
     - Serious
     - A placed instance is one counted in ``placed_cells``, and the tap
       count is set from the measured trial count.
     - Trial synthesis and placement counts, tap-count record
   * - DR-11
     - At 20% of M8 and M9 per rail the upper mesh alone drops 3.1%, and
       the worst point is the north-west corner, not the east strip.
     - Moderate
     - At least 30% of M8 and M9 per rail, and the north-west corner is
       treated as critical.
     - IR run with bump feed points and its map
   * - DR-12
     - Two CORDIC stages give about 1,530 ps at SS, but the rotations and
       six decided steps need about 1,655 ps.
     - Moderate
     - The table rotations take their directions from the cell address
       during the SRAM read, and the decided rotations run one per edge.
       The latency becomes 23 of 25.
     - Placed timing of the polar stages at SS, ``+test=latency``
   * - DR-13
     - The clk_dsp root next to the keep-out is up to 255 um (Manhattan)
       from the far corner of the FIR, not 150 um.
     - Minor
     - The specification states 255 um (section 9).
     - Clock tree insertion delay and skew in the first full pass

The first review also worked through the FIR word growth, the accumulator
range, the port windows, the table read, the macro areas, the pin pitches,
the bump count on the first outline, the scaling of the IR limit and a
clk_ring reset alone in mid-transfer, and found them sound.

2 Second review
===============

A second review of the fixed plan worked the control ring and the restart
through cycle by cycle. Its cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A frame acted on by lane 0 either stopped there or, forwarded with
       its hop count at zero, was acted on again by every later lane.
     - Serious
     - Every frame is forwarded. The addressed lane sets the done bit, and
       later lanes pass a frame with done set unchanged.
     - Two-lane control unit testbench, ``+test=ring``
   * - SR-2
     - A ring reset in mid-frame left the reset lane reading the tail of a
       frame as a new header, out of step with its neighbours.
     - Serious
     - Valid is high for exactly three words and low for at least one
       cycle between frames. Partial frames are discarded, and a lane
       ignores every word after its reset until it has seen valid low.
     - ``+test=resets``, control unit testbench
   * - SR-3
     - Restarting a stopped lane used the old symbol history and the old
       phase accumulator, so the first outputs after the fill were wrong.
     - Serious
     - The start pulse clears the data path to its reset state.
     - ``+test=stop_start``
   * - SR-4
     - Two rules both claimed the data word of the read that follows a
       fetch, so its value depended on which rule the reader applied.
     - Moderate
     - FETCH_DATA has its own clk_ring address and STATUS carries
       fetch_valid. A read of a clk_ring register returns the register it
       addresses.
     - ``+test=ring``

3 Re-planned pipeline
=====================

The pipeline was re-planned from 17 to 23 cycles with 15 taps, and the new
plan was worked through against the RTL and the model. The cases are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 24 22

   * - Case
     - Case worked
     - Severity
     - Fix
     - Covered by
   * - RP-1
     - Latency. Both paths were counted register by register (input 0,
       FIR 1 to 4, polar 5 to 16 with the amplitude out at 8, unwrap 17 to
       22, delay line 9 to 13, Farrow 14 to 22). Both reach the DAC
       registers at edge 23, two inside the limit of 25.
     - Sound
     - None needed
     - ``+test=latency``, ``run_unwrap.py`` (23 to the DAC),
       ``run_delay.py`` (13 from the write register to amp_code)
   * - RP-2
     - Polar schedule. The rotations run one per edge from 7 to 15 and
       the last decision at 16. The decoded directions of the two table
       rotations were compared with entry bits 1:0 on all 256 cells, with
       no mismatch.
     - Sound
     - None needed
     - ``run_polar.py``, cell sweep in ``model/tests/test_polar.py``
   * - RP-3
     - Table read. The address register (edge 6) reaches the macro
       through the load and BIST multiplexers only, whose selects are
       static while running. The macro output reaches the entry register
       (edge 8) through its synchronous clear alone.
     - Sound
     - None needed in the RTL. Placing these registers at the pins is
       already open in R03.
     - ``run_polar.py``, placed timing of the table reads (not yet run)
   * - RP-4
     - Alignment at Dc = 0, Ds = 0 to 7. The word of cycle c is written
       at edge c + 10 and read at edge c + 11, so lane k shows
       x[8c + k - Ds] at edge c + 23, with its phase code from the same
       cycle.
     - Sound
     - None needed
     - ``run_delay.py`` (Dc 0, 1 and 127, every Ds, mu 0, 1, 128 and
       255), ``+test=delays``
   * - RP-5
     - Alignment at Dc = 127, Ds = 0 to 7. Both ports address one word,
       and the read is right only if the macro returns the old word. This
       rests on ``tb/models/fakeregfile_128x64.sv`` alone. The platform
       Liberty has no collision rule, and its Verilog model is a
       single-port model with other pin names. A write-through macro would
       return the word of cycle c + 1 in place of cycle c - 127.
     - Minor
     - Section 4 of the specification names the behavioural model as the
       source of the old-word outcome and marks it as an assumption on
       the macro.
     - ``run_delay.py`` at Dc 127 with every Ds, on the behavioural model
   * - RP-6
     - Fill against the oldest window sample. The count Dc + 25 forces
       edges 0 to Dc + 24, so cycle Dc + 2 is the first shown. Its oldest
       sample (lane 0 at Ds = 7) is lane 7 of cycle 0. At Dc = 127 the
       count is 152 and fits its 8 bits.
     - Sound
     - None needed
     - ``run_delay.py`` (random SRAM contents, compared from cycle
       Dc + 2), ``run_unwrap.py`` (fill count), ``+test=stop_start``
   * - RP-7
     - Start and clear. The start pulse is registered at the accepting
       edge. The next edge clears the data path, raises run and loads the
       fill count, and the edge after it loads cycle 0 into the input
       register. The symbols of the start cycle are dropped.
     - Sound
     - None needed
     - ``run_unwrap.py`` (start rows), ``+test=stop_start``
   * - RP-8
     - Accumulator loop. The loop adds the delayed p[7] to A and
       compares A with the two thresholds, both loaded at edge 19 from the
       same cycle. The fold inverts bit 11 and the result returns to A, so
       the loop holds one register. With A = 4090, L = 256 and steps of +10
       and -10 one offset is chosen per cycle.
     - Sound
     - None needed
     - ``run_unwrap.py`` (folds both ways), ``+test=phase_edges``, R01
   * - RP-9
     - FIR word growth at 15 taps. The largest sum is 15 x 6,144 + 1 =
       92,161, inside the 19-bit sum. The 14 counters take 13 negate
       corrections and the rounding bit, and the offset row takes the
       first two corrections.
     - Sound
     - None needed
     - ``run_fir.py --taps 15 23 31``, ``+test=saturation``
   * - RP-10
     - FIR bench default. ``run_fir.py`` without ``--taps`` runs 23 taps
       only, so the frozen count of 15 is not in its default run,
       although section 13.2 of the specification lists 15, 23 and 31.
     - Minor
     - The default becomes ``--taps 15 23 31``.
     - ``run_fir.py``
   * - RP-11
     - Edge labels. The RTL comments still carry earlier numbers. For
       example, ``dpc_unwrap.sv`` puts the accumulator loop at edge 14
       (20 in the specification) and ``dpc_farrow.sv`` its balance
       registers at 19 to 21 (20 to 22). ``dpc_delay_line.sv`` and
       ``dpc_polar_lane.sv`` are also off, and so are the docstrings of
       ``model/delay.py`` and ``model/polar.py``.
     - Minor
     - The labels are renumbered to the edges of section 3.1.
     - Reading the sources, no test

For this review the four unit benches (``run_fir.py`` at 15, 23 and 31
taps) and the model tests were run, and all passed. The direction check of
RP-2 was run once and is not a standing test. The lane testbench runs named
in the table were not run.

4 First full pass
=================

The first pass to GDS (run R06) and the runs beside it now give figures
for the physical findings of the first review. They are listed below with
the run that made each figure.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Finding
     - Figure
     - Run and status
   * - DR-8
     - The power window of the sign-off run opened at 52,885 ns, when the
       bench printed ``sustained_start_ns``, and covered 2,906 ns of the
       sustained workload. The lane took 136.7 mW at TT, of which 67.7 mW
       is macro power, against the plan's 62 mW.
     - R06 sign-off power check, passed. The higher power feeds DR-11.
   * - DR-9
     - The west 44% of the core (100.2 um at full height) held 6,262 um2 of
       cells after global routing, a density of 41.1%, and 85.5% of the FIR
       and tap bank registers lay inside it. Global routing had no
       overflow, with M2 at 35.5% and M3 at 27.4% of their capacity over
       the whole core. No congestion figure for the region alone was made.
     - R06 global route, ``scripts/review_figures.tcl``. The polar logic
       still spreads round the FIR (picture in R06).
   * - DR-10
     - The lane grew from 91,277 placed cells to 95,379 with the clock
       tree and 1,541 hold buffers, and to 95,463 after global routing.
       Sign-off counts 90,010 placed cells, taps and tree cells aside.
     - R06 stage reports and sign-off.
   * - DR-11
     - The static drop was 3.70% on VDD and 3.47% on VSS at the workload
       power, against the limit of 2.4%. The worst point is the delay SRAM
       in the south-east, not the north-west corner, because each SRAM's
       power enters the grid at its own supply pins over the thin M5 straps.
       The project's map at 1.25 times the workload power (171 mW) read
       4.41% on VDD and 4.07% on VSS against the limit of 3%. On the
       frozen outline (R07) the drop rose to 5.72% on VDD, because the
       smaller die holds no VDD bump east of x = 175 um.
     - R06 and R07 sign-off ir checks and ``scripts/check_layout.py``
       (maps in ``runs/``), missed and listed in ``signoff/pending``.
       The grid needs wider straps over the SRAMs.
   * - DR-12
     - After global routing the worst setup slack of the polar registers
       by CORDIC iteration was +9.9 ps (iteration 9, angle), +45 to +103 ps
       at the other iterations, and +57 ps at the table rotation registers.
     - R06 global route, ``scripts/review_figures.tcl``.
   * - DR-13
     - The clk_dsp registers' insertion delay was 472 ps mean at SS and
       288 ps at FF, with 27.5 ps and 23.9 ps between the 1st and 99th
       percentile. The SRAM clock pins arrived 8 to 15 ps after the
       register mean. The clk_ring tree had 12 ps of skew.
     - R06 final database, ``scripts/check_layout.py``. The plan sets no
       limit.

5 Floorplan and grid review
===========================

The 3:2 outline, the macro grids, the wider M8 and M9 straps, the delay pair
on a VDD bump and the polar fences were reviewed before their first run,
against the requirements and the plan, by a reviewer who had no part in
them. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - The fences were filled before the scan flop swap, which recreates
       every flop, so they held no register. The placer then kept the
       polar registers out of the whole polar block, and the table pin
       registers ended a median 39 to 75 um from their pins.
     - Serious
     - The fences are built from the swapped netlist, the floorplan stage
       fails on a fence without registers, and the spread report counts
       registers by name.
     - R08 floorplan and placement
   * - FR-2
     - The columns were sized before the swap and without the macros' side
       halos, so the fenced logic ran about 20% denser than the rest.
     - Moderate
     - Columns are sized after the swap on white space, at the core's
       average logic density (48.44 um a column).
     - R08 floorplan report
   * - FR-3
     - The macro grid's M6 at the pin pitch left no signal track over any
       SRAM, where R07 routed 602 nets over the tables and 218 over the
       delay pair, and the delay pair would stand as a wall in front of
       the ``dac_phase`` pins.
     - Moderate
     - M6 at four times the pin pitch (3.072 um), at a cost of at most 0.03
       points of drop in the reviewer's estimate.
     - R08 grid, R09 routing
   * - FR-4
     - On the five mirrored SRAMs an M5 strap sat over the pin column,
       because the offset counts from the macro's left edge.
     - Minor
     - Eight strap pairs from 1 um, which leaves both edges free.
     - R08 grid, R09 pin access
   * - FR-5
     - The M8 and M9 straps stood 0.8 um apart, where the kit's LEF asks
       for 1 um between long wide wires; sign-off's DRC does not read that
       rule, but the integrator's tools read the LEF.
     - Moderate
     - 2 um straps at a 6 um pitch (1 um spacing).
     - R09 grid and sign-off DRC
   * - FR-6
     - The specification named the north-west corner as the IR hot spot.
       The reviewer's estimate of the new grid at 1.25 times R07's power
       less the double-counted SRAM power read 2.14% on VDD and 2.16% on
       VSS, worst in the south-east and beside the delay pair, with the
       north-west corner at 0.1 to 0.8%.
     - Minor
     - The specification gives the measured hot spot.
     - R09 sign-off ir and the project's IR map
   * - FR-7
     - If the chip's bumps form one 50 um checkerboard, a copy placed
       150 um above or 250 um beside another sees VDD and VSS swapped.
     - Minor
     - The integration notes give the copy spacings that keep the rails.
     - Integration notes
   * - FR-8
     - The ring pins still sat over the north tables, while the control
       logic now goes to the FIR's east edge.
     - Minor
     - Ring pins over the east 40 um of the FIR region, test pins west of
       them.
     - R08 pins check
   * - FR-9
     - Global placement took 1,753 s on the first fenced attempt, which
       would take CI further over its 20-minute aim.
     - Minor
     - CI places with the same floorplan and fences but without the
       timing-driven and routability passes (71 s at 4 threads).
     - CI run time

6 Closure findings
==================

Reading the records, pictures and scripts of R07 gave the findings below.
Each is fixed at its cause, and the runs that cover them are recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - Static drop 5.72% on VDD and 3.99% on VSS (limit 2.4%) at the delay
       SRAM. Split by segment, the VDD drop was 2.97% in the M8 and M9
       mesh (the SRAM 63 um from the nearest VDD bump), 1.85% in the M5 to
       M7 straps (one M5 strap of each rail over the SRAM), 0.59% at the
       SRAM pins and 0.29% in the via stacks. R07 also counted the SRAM
       power twice.
     - Serious
     - A grid over each SRAM's pins (M5 to M7 at every crossing), the delay
       pair centred on a VDD bump, M8 and M9 at 2 um straps, and the SRAM
       power taken from the Liberty alone.
     - ``scripts/ir_segments.py`` on R07; R09 sign-off ir passed at 1.97%
       on VDD and 2.06% on VSS at 105.6 mW
   * - CR-2
     - Setup fell from -4.5 ps at global route to -42.1 ps extracted and
       -88.2 ps after the ECO, whose slew buffer on the ``fir_shift`` net
       was placed with every other cell locked.
     - Serious
     - Ports buffered and slews repaired with a 20% margin at placement;
       a 20 ps setup margin at global route for the loss that
       ``scripts/rc_correlation.tcl`` does not trace to the wire estimate
       (it measured about 30 ps at the 95th percentile, from clock-net
       capacitance and the detailed route's extra vias); the ECO legalizes
       with its neighbours free, passes a clean database through, and the
       final stage fails when the ECO leaves WNS or TNS worse.
     - R09: extracted setup -14.8 ps (R07 -42.1 ps), all of it on the
       ``fir_shift`` fan-out. The configuration registers then got two-cycle
       paths into the data path with an assertion in ``dpc_config``
       (f69f6be). R10: extracted setup +19.6 ps and hold -8.7 ps before the
       ECO, +19.7 ps and +0.07 ps at sign-off; the ECO's route left 277
       router markers on clock nets it moved. R13 locks clock cells in the
       ECO: extracted setup +19.8 ps before it; its route stopped twice on
       DRT-1231 at untouched flops, and the fallback (every net from the
       guides) ended at +1.2 ps, which the final stage's guard stopped.
       The ECO now routes again the nets of every flop named (6cdcd66):
       R13 at sign-off +20.0 ps and +2.2 ps, with 274 router markers on
       clock nets that the ECO's route routes again (not on moved cells,
       since none moved). R15 repeats R13 in one run, with the same
       figures and markers; seven draws of the deck passed on windows
       holding 257 of the 274 markers, and the other 17 are listed open
   * - CR-3
     - Clock slew 112 ps at TT (limit 60 ps) at the two enable registers
       that hang on the data path gate's clock net.
     - Moderate
     - A clock buffer of their own beside the gate. The gating check read
       +43.3 ps before and +8.6 ps after, both before repair (R08).
     - R08 tree stage; R09 sign-off clocks passed, clock slew 47.1 ps
   * - CR-4
     - The polar logic spread up to 100 um from its tables, round the FIR.
     - Moderate
     - Fences for each lane pair beside its table (R08) kept the lanes in
       place and halved the long address nets, but cost about 100 ps at
       every legalization beside the tables. They are off, and the tables
       stand in two columns east of the FIR. Anchoring the address and
       entry registers at the table pins during global placement (R11)
       brought every table net under 5 um and setup after legalization to
       +33.0 ps (baseline +8.1 ps); a table order matched to the lanes did
       not help. Taken through the tree and global route (R14), the
       anchors kept every table net under 5.2 um but ended at +20.1 ps
       against +20.4 ps without them, with 4.8% more wire and 716 more
       cells, so they stay off. After three attempts the slices still do
       not sit beside their tables as a whole; listed with R14's figures.
     - R08, R11, R14; listed miss
   * - CR-5
     - The die was 1.482:1.
     - Minor
     - 269 row pairs give a die of exactly 3:2 on the site grid.
     - Floorplan check; R09 sign-off, die area 33,561 um2
   * - CR-6
     - BIST could never be seen to fail a table SRAM, and mutants 24, 98
       and 99 survived.
     - Moderate
     - SRAM models take a stuck bit by plusarg; run ``bist_fault`` faults
       table SRAM 5 and delay SRAM 1 and expects exactly those two to
       fail (twelve runs is the bench's limit, so one run covers both
       compare paths); ``bist`` checks the 2,562-cycle length. Mutants 24
       and 99 are caught. Mutant 98 only turns lane 0's chip enable on in
       the two idle cycles at the end of BIST, reading word 0, which no
       compare and no output uses; it changes no port output.
     - R09 sign-off mutants, 30 of 30 and 19 of 20
   * - CR-7
     - CI took 27 minutes against the 20-minute aim.
     - Minor
     - The source checks, the sign-off bench groups (4 jobs) and the
       placement (8 threads) run side by side, and CI places with a quick
       global placement of the same floorplan.
     - CI on a clean clone at 62c358b, 10 minutes
   * - CR-8
     - ``make signoff`` had never run whole from a clean checkout.
     - Moderate
     - Run R09 ran to its ECO, which stopped in detailed routing. Run R10
       ran whole from a clean checkout, with its ECO script fast-forwarded
       before that stage.
     - R10: SIGNOFF FAIL on stale pending rows and the clocks port skew.
       R13, from a clean checkout of 800577c: every stage to the ECO,
       which the final stage's guard stopped; after the ECO fix (6cdcd66) the
       same build reran the ECO, final, GDS and sign-off: SIGNOFF PASS, 28
       passed, every project check passing, but not one uninterrupted run.
       R15: one uninterrupted ``make signoff`` from a clean checkout of
       e4dc72c with ``build/`` empty, 3 h 32 min: SIGNOFF PASS, 28 passed,
       every project check passing; ``--release``: SIGNOFF PASS, 29
       passed. Closed
   * - CR-9
     - The clk_dsp insertion was 459 ps on a 941 ps period, and the skew
       figure of 296 ps was the two early registers.
     - Minor
     - Insertion, skew, SRAM window and early-register budgets per tree
       and corner in the specification, held by the project's clock-tree
       check with the early registers reported apart (R07: 50.8 ps skew
       at SS without them). The registers on port paths are tapped to
       the register mean at the tree stage (800577c).
     - ``scripts/check_layout.py`` on R09; R13 and R15: skew 79.6 ps at SS
       and 50.4 ps at FF, port skew 12.0 ps at SS (limit 47.05 ps)

7 Release findings
==================

Reading the records and reports of R13 and R15 gave the findings below.
The runs that cover them are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The routed database carried the ECO's router markers (274 in R15:
       261 spacing on M1 and M2 against clock nets with the
       double-spacing rule, 7 shorts on M2, 3 end-of-line keep-out, 2 cut
       spacing on V5, 1 end-of-line), 17 of them where no draw of the
       deck looked. The ECO ran only because hold missed by 10.4 ps at
       the delay SRAM ``u_ram_high`` after extraction: its clock buffer
       hung on ``delaynet_7_clk_dsp``, chosen ahead of the port-register
       tap, 33 ps after its target.
     - Serious
     - The tree stage hangs the SRAM clock pins again after the tap and
       picks their nets by measurement. Ungated ``clk_dsp`` sinks (SRAM
       clock pins included) carry 24 ps of hold uncertainty and the
       registers after the input ports 18 ps during hold repair at the
       tree and at global route, for what extraction takes from them.
       The ECO passes the lane through unchanged at 6 ps of hold or
       more, and the route and the ECO fail on any router marker.
     - R16: SRAM clock pins within 7.6 ps of their target, extracted hold
       at the SRAM inputs +19.4 ps or more, the ECO passed the lane
       through, 0 markers. R17 (release 1.3): 0 router markers, extracted
       setup +18.4 ps and hold +10.7 ps, ECO passed the lane through
   * - RV-2
     - Hold at FF was +2.2 ps after the ECO, and flat timing of a top on
       this kit can read a block's hold 4 to 6 ps worse than its own
       sign-off, so eight copies dropping in unchanged was not shown.
     - Moderate
     - The lane keeps 6 ps of hold at FF in its own sign-off (dpc_lane
       specification, section 11.1), with a hold margin of 14 ps at the
       tree and global route. ``make integration-flat`` times eight
       copies flat, each with the lane's final netlist and its own SPEF,
       one corner a session.
     - R16: +4.4 ps at an input port, which led to the port margin of
       8052079. R17: +10.7 ps at sign-off; eight copies flat +10.7 ps
       hold and +18.4 ps setup inside every copy
   * - RV-3
     - Clock slew at TT was 58.5 ps against 60 ps, at
       ``u_handshake.result_fetch_value[14]`` on the tapped subtree.
     - Moderate
     - R15's database was no longer at hand, so its slow stage was not
       read. In R13 and R15 six SRAM clock buffers hung on nets inside
       the tapped subtree; the SRAM buffers now hang on chain nets and on
       the subtree's root net, and that path reads 26.5 ps at SS in R16's
       extracted timing.
     - R16: 42.7 ps at TT (``u_tap_bank.g_tap[1].triple_q[5]``), port
       skew 12.0 ps at SS. R17: 43.0 ps at TT
       (``u_tap_bank.g_tap[3].triple_i[6]``), port skew 11.3 ps at SS
   * - RV-4
     - The worst setup paths (R15: +20.0 ps) end at
       FIR stage-1 registers and start at SDFHx1 scan flops with heavy
       loads. ``SDF*`` is on the flow's don't-use list, and the stages
       lift it only until their first hold repair puts the whole list
       back, so the setup repairs after it cannot size a scan flop.
     - Minor
     - Recorded, to be fixed by the next change that needs setup margin:
       keep the scan twins (SDFHx2 to SDFHx4) usable after each hold
       repair, as ``read_constraints`` does.
     - R16: +14.0 ps at SS, from ``u_input.data_reg[0]`` to a FIR
       stage-1 register. R17: +18.4 ps from ``u_input.data_reg[0]`` and
       +19.8 ps from ``u_fir.history_single[12]`` (SDFHx1, 17.8 fF at
       227 ps, 157 ps from clock to output)
   * - RV-5
     - The ECO took 4,440 s of R15's 3 h 32 min, 35 minutes of it in a
       first route that stopped on DRT-1231 at two FIR flops.
     - Minor
     - With RV-1 the ECO passes the lane through without routing.
     - R16: ECO 81 s, detailed route 3,069 s. R17: ECO 95 s against R15's
       4,440 s, whole run 2 h 17 min against 3 h 32 min
   * - RV-6
     - The blanket hold margins of R17 (14 ps on every path, 24 ps at the
       1,033 ungated ``clk_dsp`` sinks, 18 ps at the 31 port registers)
       raised the hold buffers from 1,353 (R15) to 3,891, the cell area by
       180 um2 and the power by 0.5 mW, and cost 1.6 ps of setup.
     - Moderate
     - Recorded for the next power or area change, which can set the
       margins by path from extracted timing. Release 1.3 is frozen, so
       the flow is not changed for it.
     - R17 record, section 1
   * - RV-7
     - ``flow/hold_margins.tcl`` stops with ``invalid command name
       "NULL"`` when the path gate's output has no net, not with a
       message of its own.
     - Minor
     - Fixed for release 1.5: the script stops with its own message when
       the data path clock gate is missing or its output has no net.
     - R17 record, section 4 (the Tcl error); R21 record, section 4 (the
       message, on R17's tree database with the gate's output taken off)
   * - RV-8
     - The sign-off reads input-port hold about 3 ps worse than the flow's
       own extracted timing (R17: +11.5 ps at ``scan_in[5]`` against
       +12.7 ps in flat timing and the flow), probably because
       ``at_mean_arrival`` picks another reference register there. The
       cause is not shown.
     - Minor
     - Traced for release 1.5. The input delays count from the register
       nearest the mean arrival, chosen in each session over the corners
       loaded: the flow loads SS and FF together, the sign-off one corner
       a session, so the two pick different reference registers, and the
       input ports' hold moves by the difference of their arrivals. The
       port class's hold margin is measured against the sign-off.
     - R17 record, sections 2 and 3; R21 record, section 4 (R17's final
       database: u_farrow.g_lane[0].first[1] with both corners,
       u_polar.g_lane[0].u_lane.g_iteration[11].y_shifted[11] at FF
       alone, and scan_in[5] at +11.94 and +11.64 ps)

8 Phase drive inversion ECO
===========================

The plan of the phase drive inversion (specification, section 14) was
reviewed before the change was made. The findings and their fixes are given
below. The ECO's runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - Rebuilding the cone of ``u_output.dac_phase[5]`` as an XOR and a
       forcing gate sweeps the release's gate that combines phase_code[5]
       with the forcing, and the frozen placement fails on every removed or
       moved start cell. Repair that upsizes a release driver among locked
       neighbours moves it too.
     - Serious
     - Each XOR goes ahead of the existing forcing gate, so no release cell
       is removed. Repair is limited to new nets and cells (the release's
       cells and nets are don't-touch), and the goals hold cells removed,
       resized and moved at zero.
     - The ECO sign-off's frozen check (run, not N/A) and its
       cells_removed, cells_resized and cells_moved figures
   * - EC-2
     - In release 1.3 a write to 0x0006 is accepted with no effect. If
       ``u_handshake.result_rejected`` keeps its cone, a write of 1 while
       run = 1 is acknowledged as accepted and dropped, and equivalence
       fails at that register.
     - Moderate
     - The rejected flag's cone (0x0006 added to the addresses rejected
       unless the lane is stopped and idle) is part of the ECO. The
       register keeps its cone and gains an OR term.
     - Equivalence against the patched netlist, and the ring and bist runs
       of the bench, which write OUTPUT_CONTROL while running and during
       BIST and check the rejected flag and the bit
   * - EC-3
     - Next to the DAC registers there are only ``clk_path`` leaves,
       stopped while run = 0, which is exactly when the register may be
       written, so a flop there would acknowledge the write and never load
       it. The other leaves there feed the DAC port registers, whose clock
       must not change.
     - Moderate
     - The flop and its clock gate sit in the control strip, the gate on
       the clock net of the nearest configuration gate on the ungated
       branch, and only the static phase_invert net runs east. The chain
       for the flop is chosen by length.
     - The ring run (write and read back while stopped), gate-level
       simulation of the ECO netlist, the scan shift of the ECO netlist and
       the frozen clock-tree check with the two added sinks listed
   * - EC-4
     - The detailed router moves neighbouring wires and clock trunks
       whatever their wire type, so a bound on rerouted nets taken from
       synthesis alone can fail, and the frozen clock tree does not keep
       wires, so it does not protect the DAC port skew of 11.3 ps.
     - Moderate
     - The ECO route holds every net that meets no new cell as special
       wiring. Held signal nets that cross a new cell are routed again;
       clock nets stay held. The nets_rerouted bound is set from the trial
       route, and the port skew at SS, TT and FF is the gate.
     - The trial routes (the stock incremental route still had 841
       violations after an hour and was stopped) and the ECO sign-off's
       nets_rerouted figure and port skew items
   * - EC-5
     - Replacing up to 70 forcing gates adds 64 replacements besides the 64
       XORs, at least 134 cells, and an XNOR folded into the flop's D
       inverter drives 255 on a stopped lane with the bit set.
     - Minor
     - XOR ahead of the forcing gate: 85 cells added by the cones and the
       buffers east, none removed.
     - The cells_added goal, and the bist, stop_start and resets runs with
       the bit set while stopped, in the fill, in BIST and in reset
   * - EC-6
     - XOR2x1 has its B pin on M2, and the placement put XOR gates under
       M2 wires of held clock leaves. The pin and the held wire are both
       fixed shapes, so the router neither avoided nor reported the three
       shorts that sign-off found (run R18).
     - Serious
     - The XOR gates are XOR2x2 (pins on M1 only); new and delay cells are
       legalized with one site of padding and off held clock wires on M2;
       the route step fails on a held clock wire within 20 nm of a new
       cell's M2 shape.
     - The route step's check, which listed 38 such wires on R18's
       placement, and the R19 trial's sign-off (lvs and routing without a
       short)
   * - EC-7
     - The router reported none of the corner spacing errors between its
       wires and the held wires, and its checker found none in the routing
       session: R18 and the first R19 trial left 65 corner spacing errors
       at sign-off among the rerouted nets, and three route passes that
       rerouted the checker's marked nets still left 42 (R19).
     - Serious
     - Fixed at the cause. The held shapes were special wires of shape
       type NONE, which the router reads as paths with ends extended by
       half their width, so every held line end stood 9 nm further out in
       its view than in the layout. The held shapes are now of type
       STRIPE, which it reads as the rectangles themselves. The route
       passes with the checker in a session of its own stay as the check.
     - R20 record: the checker on R19's DEF with one net held as NONE and
       as STRIPE, the trial's route passes (no marker after the first
       pass of the first route step), and the ECO sign-off's routing and
       drc checks

9 Release 1.5, the next full spin
=================================

The plan of release 1.5 (specification, section 15) was reviewed before the
work started (PR-1 to PR-4), reading release 1.4's record gave RV-9 to
RV-11, the first CI run of the folded lane gave RV-12, trial R21 gave
RV-13 to RV-16, release run R22 gave RV-17, release run R23 gave RV-18 and RV-19, and
release run R25 gave RV-20 and RV-21, release run R26 gave RV-22 and RV-23, and reading R26's
clock slew and hold cells gave RV-24 and RV-25. The runs that cover them are recorded in ``runs/``
(release run R28 the last); a finding whose covering run has not been made says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - Power recovery that downsizes every path with spare slack down to
       the +18.0 ps setup target, on global-route timing, leaves many
       paths on the floor, and the flow and the sign-off differ by several
       picoseconds, so a path that routes or extracts 1 ps worse misses
       with nothing left to repair.
     - Serious
     - The recovery floor is +18 ps plus a guard band per path class, the
       worst difference between global-route and sign-off setup slack in
       that class on a routed and extracted trial. The SLVT cells stay as
       they are.
     - The guard bands in the trial's record, and setup at SS in the
       release run's sign-off: R23 +24.8 ps (FIR gaps up to 26 ps against
       the 10 ps band; R22 up to 48 ps); R24 +13.1 ps on a FIR path (gap
       31.8 ps); R25 +6.0 ps on the crossing's bound, whose gap (25.5
       ps) the default band had covered, and +13.1 ps on a FIR path. The
       bands of 408d004 and de0af76 (FIR 32 ps, the bounds 26 ps) are
       tried to global route only, so the band is not yet covered. Power
       recovery stays off (R21 record, section 3.5), so no path is
       downsized to the floor
   * - PR-2
     - Hold margins applied at the tree and global route, with downsizing
       after them, let a flop whose load is downsized get a shorter
       clock-to-output at FF, so its scan path into the next flop ends
       below +6 ps with no post-route repair. The class margins were
       R17's, measured on a tree that the spin rebuilds.
     - Serious
     - Setup repair, then power recovery, then hold repair with the same
       setup floor, all before detailed routing; class margins measured
       on a routed and extracted trial of the new tree.
     - Hold at FF in both modes in the trial and the release run, with the
       hold buffer count: R23 +4.24 ps extracted before the ECO (2 scan-in
       endpoints under +6 ps; R22: 13), +6.75 ps signed off after it,
       3,368 hold buffer cells; R24 -6.9 ps before the ECO (46 endpoints,
       its margins measured on the previous tree), +8.0 ps after it, 2,382
       cells; R25 -1.4 ps before the ECO (8 endpoints), +8.1 ps after it,
       2,383 cells (RV-20). Not covered in full: the lane still needed
       post-route repair
   * - PR-3
     - Rebuilding the tree and its balance chain can add or remove a stage
       (about 20 ps at SS) at the framer or DAC port registers while every
       lane-level check still passes, and the top balances its clock
       against that insertion.
     - Moderate
     - The mean arrival at the ``frm_*`` and ``dac_*`` port registers is
       held within 10 ps of R20's at SS, TT and FF, and those branches are
       built first.
     - The layout check's insertion figures against R20's in the release
       record: R23 within 8.0 ps at SS, TT and FF (R23 record, section 6);
       R24 missed, ``frm_*`` 16.6 ps early at SS and ``dac_*`` 12.5 ps
       (R24 record, section 7; the targets moved in 39c8ca0); R25 within
       9.9 ps at SS, TT and FF (``frm_*`` +5.9, +8.9, +9.9 ps, ``dac_*``
       +4.0, +2.0, +0.3 ps; R25 record, section 7). The integration trial
       passed on R24's and R25's views
   * - PR-4
     - The bench lock left out the model and the case generator, so
       regenerating the cases could rewrite the workload that sets the
       power figure; a lock taken before the change would have held
       release 1.3's bench, which never writes 0x0006.
     - Moderate
     - The lock holds release 1.4's testbench as its patched copy had it
       (``tb/``, ``tests/cases/``, ``model/`` and
       ``scripts/make_cases.py``), and the fold that makes the tree equal
       to it lands first.
     - The sign-off's lock check and the bench, coverage and mutants of
       the folded RTL in CI
   * - RV-9
     - In release 1.4 the ECO's configuration flop hangs directly on its
       clock gate, 42 ps ahead of the mean at SS, and brings the layout
       check's ``clk_dsp`` skew to 87.6 ps of its 90 ps budget.
     - Minor
     - With the register in the RTL it is clocked like the other
       configuration registers by the flow's tree.
     - The release record's arrival of ``u_config.phase_invert``: R23
       494.9 ps at SS and 294.5 ps at FF on its own gated clock, 22.8 and
       12.7 ps after the register mean; the layout check's skew failed for
       other registers (RV-18). R24: 413.4 ps at SS, 38.1 ps before the
       mean, since its gate clocks it directly; such gates are their own
       unit from 39c8ca0. R25: 427.6 ps at SS, 26.0 ps before the mean,
       the earliest register, with the layout check's skew 60.0 ps
   * - RV-10
     - R20's release run started from bd1f385 and was fast-forwarded to
       f7ca807 during its base detailed route. No base stage read the
       changed files, but a release run is one commit from start to end.
     - Minor
     - Release 1.5's run is one commit from start to end.
     - R22 ran ef6d118 unchanged from start to end, but stopped at the
       timing ECO; R23 was continued from its final stage with a corrected
       check (RV-19). R24 ran 550eaa0 and R25 3b4ab8f unchanged from start
       to end
   * - RV-11
     - The ECO's ``nets_rerouted`` goal was set at 370 from R18's trial
       and raised to 500 after R19's trial read 471, when the route method
       changed; R20 read 386.
     - Minor
     - A later ECO bounds its goals once, from the trial of the method it
       releases with, and tightens rather than raises them (specification,
       section 14.4).
     - The next ECO's goals
   * - RV-12
     - The locked testbench reads its cases from
       ``build/phase_invert/src/tests/cases``, the folder of release 1.4's
       patched copy, not from ``tests/cases``. On a clean checkout, where
       that folder does not exist, every bench test stops on a case with a
       bad header.
     - Moderate
     - Found after the lock, so the bench is not changed in release 1.5.
       ``make bench-cases`` copies the project's cases there, and ``make
       ci`` and ``make signoff`` run it first. The bench's path is to be
       changed to ``tests/cases`` after the release.
     - CI on a clean clone of the fold (4071142) failed the bench; with the
       copy it passes
   * - RV-13
     - The power recovery judges slew on the estimate: in trial R21 it
       made ``place3699``, a BUFx10 driving 118 loads, a BUFx2, which was
       over the slew limit once routed, among 3,088 pins over the limit.
     - Moderate
     - Slew and load were repaired again with a 20% margin after the
       recovery (5c93a84). The recovery gave no power at the slow corner,
       and with that repair cost 219 hold buffers and 51 um2, so both are
       off from ef6d118.
     - R21 record, sections 3.2 and 3.5
   * - RV-14
     - The new tree's larger clusters and its leaves hung on chain nets
       make the estimate read clock arrivals unevenly (6.6 to 19.4 ps
       late by unit at FF, 3.6 ps spread between registers), so the hold
       margins by class grow and the hold repair adds 6,165 buffers.
     - Serious
     - Partly fixed: each class carries its 90th percentile gap and the
       registers above it their own gap, which halves the hold buffers
       (3,135 at global route), and from ef6d118 data and scan-in pins
       carry margins of their own (2,068 by the repair's count, 2,879
       cells); still above the target of 2,000.
     - R21 record, sections 3.3 to 3.5 and 5
   * - RV-15
     - The full route after the hold buffers' legalization reads single
       endpoints up to 33 ps slower in setup and up to 17 ps worse in hold
       than the repairs saw them, from nets and clock leaf wires routed
       afresh; two routes of one netlist differ by 13 ps at the worst
       endpoint.
     - Serious
     - The setup floor is taken off the max-delay bounds too, and after
       the full route setup is repaired to the floor again by threshold
       swaps, which move no cell and reroute no net. Hold after the route
       is left to the margins and, past them, to the timing ECO.
     - R21 record, section 3.5; setup and hold in the release run
   * - RV-16
     - ``unset_path_exceptions -hold -to`` on a list of data pins took off
       every hold exception whose end points met them, the configuration
       paths' multicycle hold among them (-908 ps of hold read at global
       route), and took 9 minutes on 22,000 pins.
     - Serious
     - Each hold pass leaves the other kind's endpoints out by disabling
       the arcs into them and enabling them again; worst and total hold
       slack after both passes equal those before.
     - R21 record, section 3.5
   * - RV-17
     - The timing ECO's route of 37 hold and 5 slew buffers on R22's
       routed lane ended after 64 iterations with 303 markers, nearly all
       metal spacing between clock nets (the tap bank's gated clocks, the
       balance chain, the MBIST and configuration gated clocks) and the
       rails, the pattern of R10's ECO, although no clock cell was moved
       or resized and no clock wire removed. The router's checker finds
       none of these markers in the routed database before the ECO, so the
       ECO's route ripped up double-spaced clock nets that it was not asked
       to route. Each of the router's first iterations takes about 13
       minutes on the whole die.
     - Serious
     - The markers' gaps are 18 nm on M1 and 27 nm on M2: they meet the
       default spacing and not the tree's rule, which doubles the spacing
       at the default width. They lie at the tree's vias by the cells'
       pins, which the first route leaves at the default spacing from the
       rails and the ECO's router reads as wires of the rule and cannot
       move. The ECO now takes the rule off every net for its route and
       puts it back after it (specification, section 11.1). The same ECO
       on R22's database then routed clean in three iterations (519, 7,
       0 violations); the wires of the 113 nets of the rule kept every
       point and via, and the 519 other clock nets kept their wires.
       The global route stage also repairs hold once more after its full
       route, so that the routed lane needs the ECO less often.
     - R23 record
   * - RV-18
     - R23 signed off R21's new tree for the first time: the ``clk_dsp``
       port skew at SS is 60.3 ps against 47.05 ps (a tap bank register
       outside the ``frm_*`` and ``dac_*`` groups that the tree holds to
       the port window, 60 ps after the mean: the tail of scan chain 0,
       since the sign-off counts the chains' heads and tails among the
       port registers), the clock slew at TT 70.6 ps
       against 60 ps on 16 clock pins (the worst in ``clk_ring``), and the layout check's
       ``clk_dsp`` skew 100.6 ps against 90 ps, with 79 early registers,
       since the data path clock gate's net also drives a register and
       the balance chain. R21's trial
       measured the tree on the placement estimate only.
     - Serious
     - The late registers were the tap bank's, configuration's and
       MBIST's, 30 to 68 ps after the data path registers' mean on the
       tree trial (the builder balances a gate's clock pin as a register).
       The tree stage (550eaa0) gives each of these units' gates one
       buffer, hung by measurement so the unit's registers meet the mean,
       gives the data path gate a net of its own, settles the hung sinks
       with each measured where it hangs, moves the ``clk_ring`` leaves to
       their registers' centre and clusters 24 sinks a leaf. On the tree
       trial the scan chains' ends read within +25 ps of the mean with the
       estimate's offset, the port registers within +36.8 ps.
     - R24: port skew 29.6 ps at SS, clock slew 47.1 ps at TT, 2 early
       registers, ``clk_ring`` skew 10.4 ps; the layout check's
       ``clk_dsp`` skew 114.3 ps at SS is still over (R24 record, section
       7; 39c8ca0). R25: port skew 29.0, 33.2 and 35.0 ps at SS, TT and FF,
       clock slew 45.5 ps at TT, the layout check's ``clk_dsp`` skew 60.0
       ps at SS and 50.3 ps at FF (R25 record, section 3)
   * - RV-19
     - The final stage failed R23's timing ECO for losing setup (+28.8 to
       +24.8 ps) although both figures are above the +18 ps target: its
       check, written for R08's ECO, allowed no loss at all. It now fails
       a worst slack only when it falls and ends under the lane's own
       bound, and any worse total; the release run was continued in its
       clone from the final stage with the corrected check.
     - Minor
     - ``flow/eco_result.tcl`` (61010e9), seen to fail on made-up figures;
       the next release run is to be one commit from start to end.
     - R23 record, section 2
   * - RV-20
     - In R25 the global route stage's hold touch-up added 61 buffers and
       legalized with every cell free to move (273 um of moves, at most
       3 um); its incremental route of 423 nets took the worst hold slack
       from +6.4 to -1.3 ps and setup under the floor (-2.9 ps), and no
       repair followed. Extraction then read 8 endpoints under +6 ps at
       FF. A register or clock buffer that the legalization moves has its
       clock net routed again, which moves every sink on that net; whether
       it moved one in R25 was not read.
     - Moderate
     - Setup is touched up by threshold swaps once more after it
       (408d004), which brought setup back to the floor in the trials. The
       touch-up also locks the clock cells (registers, clock gates, clock
       buffers) for its legalization, as the timing ECO does (9a445d3), but
       in a trial on R25's tree the worst hold still fell from +8.3 to
       +0.1 ps with them locked, so the cause of the hold loss is not
       found. The stage now writes the endpoints before and after the
       touch-up: in that trial 347 nets were routed again, yet the hold
       slack of 6,991 endpoints fell and of 5,870 rose by more than 2 ps
       in every unit, so the step changes the estimate far beyond the
       nets it touches (R25 record, section 8). Each legalization after a
       hold repair now locks every cell that did not change, so only the
       new and resized cells move (7a1ec7c).
     - R27 record, section 4: the hold touch-up added 29 cells and took
       global route's worst hold from +9.4 to +11.0 ps, setup staying at
       +28.1 ps; R28 record, section 4: likewise 29 cells, +1.2 to +11.0
       ps, setup at +28.4 ps
   * - RV-21
     - The setup floor is clock uncertainty on each class's sinks, and the
       crossing's max-delay bounds, which carry none, had only the default
       10 ps taken off them. Extraction read the ``clk_ring`` requests into
       ``u_handshake.result_fetch_value`` 15.5 and 25.5 ps worse than
       global route in R24 and R25, and they were the worst extracted
       setup of both runs (+8.5 and +1.3 ps), and R25's signed-off setup
       (+6.0 ps). The measured "ungated" band of R24 was on those
       endpoints, where it had no effect.
     - Moderate
     - The bounds get a band of their own (``max_delay``, 26 ps) in
       SETUP_GUARD_BANDS, taken off each bound (de0af76).
     - R26: the requests into ``u_handshake.result_fetch_value`` extract
       at +45.8 ps, and setup at SS is signed off at +43.8 ps (R26
       record, section 4)
   * - RV-22
     - The ECO and final stages read the constraints before the SPEF.
       The port budgets are set against the register nearest the mean
       clock arrival, which the constraints pick when they are read, so
       the stages picked it on wire-less timing (a polar register, 69 ps
       later at SS than the sign-off's FIR register). R26's ECO read the
       hold of ``scan_in[4]`` into a polar chain head at +14.5 ps, and the
       sign-off at -8.7 ps at SS in both modes.
     - Serious
     - Both stages read the SPEF first (ad15c6c). Global route reads the
       constraints again once its first route gives parasitics (470f7a6),
       ahead of every repair of the stage. Placement and the tree stage,
       which repair no hold, still pick the register on their estimates.
     - R26 record, section 4; R27 record, section 4: the port class's
       hold gap fell from 57.7 to 38.6 ps, on the same ``scan_in[4]``
       chain head, still over its 18 ps margin; R28 record, section 4:
       with the margin at 41 ps (2a20521) that head extracts at +43.5 ps
   * - RV-23
     - The setup touch-ups of the global route stage swap threshold
       voltages on every cell of a failing path, hold buffers among them.
       In R26 the last touch-up took five hold buffers on the synchronized
       ``clk_dsp`` reset to SLVT, and global route's worst hold fell from
       +6.5 to -25.6 ps.
     - Moderate
     - The touch-ups keep the hold buffers out of the swaps (cd86f59), and
       then every cell with a pin whose hold slack, with the repair's
       margins, lies under the margin plus 10 ps, the launching registers
       among them; the ECO's setup repair likewise (7a1ec7c).
     - R27 record, section 4: both touch-ups left global route's worst
       hold as they found it (+9.4 and +11.0 ps); R28 record, section 4:
       likewise (+1.2 and +11.0 ps)
   * - RV-24
     - The tree builder draws the free ``clk_dsp`` tree of the control
       registers (``clk_dsp_regs``, 175 sinks with the clock gates) as an
       H-tree, whose leaf buffers stand at the branch points, as the
       ``clk_ring`` tree's do. In R26 a BUFx12 leaf drove 16 control and
       handshake registers whose centre lay 35 um from it, the farthest
       55 um, and ``u_config.tap_write`` read 58.4 ps of clock slew at TT
       after routing, against release 1.5's 55 ps; 13 leaves of that tree
       stood 12 to 39 um from their loads' centre. Only the ring's leaves
       were moved to their registers.
     - Moderate
     - Every leaf of the free and gated ``clk_dsp`` trees that drives
       registers only and stands more than 10 um from its loads' centre
       is moved there before the hang (7a1ec7c): 22 leaves on R26's
       placement. R27 then read 57.8 ps at the ``frm_*`` data register
       leaf, which the hang puts on a net driven from 173 um away; every
       register-only leaf is now sized up after the hang until its
       registers read at most 58 ps at SS on the estimate (2a20521).
     - R27 record, section 3: ``u_config.tap_write`` mended; R28
       record, section 3: the ``frm_*`` leaf sized to BUFx12, and the
       sign-off's worst clock slew at TT 51.1 ps
   * - RV-25
     - The hold repairs freed the LVT delay cells HB1xp67 to HB4xp67,
       but the repair takes its buffer from the least leaky threshold
       voltage only, so every hold cell up to R26 was a BUFx2_R and the
       delay cells were never used. The repair's message (RSZ-0032) counts
       only the buffers since its last undo, so R26's messages gave 2,563
       of the 3,102 hold cells that global route's database held.
     - Moderate
     - The RVT delay cells are freed, the repair then takes HB4xp67_R,
       and a second repair with them barred takes BUFx2 where the delay
       cell overruns a path's setup slack (7a1ec7c, 14cce66). Each repair
       counts the lane's hold cells before and after it.
     - R27 record, section 4: 1,814 hold cells; R28 record, section 4:
       1,826, of which 7 BUFx2
