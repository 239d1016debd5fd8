R14 Polar anchors through the clock tree and global route
=========================================================

1 Setup
=======

R11 anchored each polar lane's address and entry registers at its table
pins during global placement and gained 25 ps of setup after legalization
(+33.0 against +8.1 ps), but stopped there. R14 takes the same anchors
through the clock tree and global route, beside the release run R13, which
runs the same commit with the anchors off (the default). Both ran from clean
clones of commit 800577c, side by side on the same machine::

  R13: make signoff                          (8 threads)
  R14: make grt POLAR_ANCHORS=1 THREADS=6

The commit carries the clock tree's port-register tap (R13 record), so both
trees were built the same way. R14 stopped after global route, as planned,
because two detailed routes do not fit in the machine's memory together.

The table nets were measured by ``scripts/table_nets.tcl`` on each
``5_1_grt.odb``: the half-perimeter of the net at each of the 64 address and
256 read-data pins, median and 90th percentile by nearest rank (definitions
in the R11 record).

2 Results
=========

Slacks are the flow's own, at SS with estimated (placement) or global-route
parasitics. Cells and area are standard cells without macros.

.. list-table:: R13 (anchors off) against R14 (anchors on), same commit
   :header-rows: 1

   * - Quantity
     - R13, anchors off
     - R14, anchors on
   * - setup after detailed placement
     - +8.1 ps
     - +33.0 ps
   * - cells and area after placement
     - 91,379, 12,826.1 um2
     - 91,897, 12,973.8 um2
   * - setup with the tree, before repair
     - -30.5 ps, total -84.5 ps
     - -32.8 ps, total -84.9 ps
   * - hold buffers at the tree
     - 1,353
     - 1,596
   * - setup after the tree's repair
     - -3.9 ps
     - +2.3 ps
   * - setup at global route, before repair
     - -29.8 ps, total -187.8 ps
     - -36.0 ps, total -287.7 ps
   * - setup and hold after global-route repair
     - +20.4 ps, +8.0 ps
     - +20.1 ps, +8.1 ps
   * - cells, area and utilization at global route
     - 95,428, 13,409.2 um2, 54.0%
     - 96,144, 13,567.4 um2, 54.5%
   * - global-route overflow
     - 0
     - 0
   * - total wire length at global route
     - 615,732 um
     - 645,522 um (+4.8%)
   * - M2 / M3 / M4 usage
     - 38.9% / 30.6% / 14.7%
     - 40.9% / 31.7% / 16.5%
   * - table address nets, median / p90 / max
     - 27.3 / 59.1 / 61.9 um
     - 2.0 / 3.9 / 5.1 um
   * - table read-data nets, median / p90 / max
     - 9.6 / 79.0 / 93.0 um
     - 2.2 / 3.3 / 5.2 um

3 Diagnosis
===========

The anchors keep every table net under 5.2 um through the tree and global
route, as at placement. The slack that they gained at placement is gone
once the clock is propagated: the tree's repair ends 6.2 ps better, and
global route ends 0.3 ps worse, with 716 more cells, 158 um2 more cell area
and 4.8% more wire. As R11 found, the rest of each lane does not follow its
anchors, so the long wires move from the table pins to the anchors' own
inputs, and with a propagated clock the worst paths are elsewhere in the
polar lanes, where the anchors do nothing.

4 Decision
==========

The anchors stay off (``POLAR_ANCHORS ?= 0``), and the release run R13 is
built without them. This is the third attempt at CR-4 (R08 fences, R11
anchors and table order, R14 anchors through global route). The table nets
are short with anchors, but no attempt has brought the polar slices beside
their tables as a whole or gained slack at global route, so CR-4 stays
listed with R14's figures: table nets under 5.2 um at the cost of 4.8% more
wire and no gain in slack.
