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
