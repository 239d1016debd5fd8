R16 Tree and hold margins from R15's placement
================================================

1 Run
=====

R16 took R15's placement and ran the tree, global route, detailed route,
extraction, the ECO and the final stage of commit 6e039ed (8 threads) in
the working build. Synthesis to placement were run again first and gave
R15's reports (setup +8.1 ps, utilization 52.1%, SLVT 8.5%). The sign-off
command then judged its final files with ``--only clocks,slack``. R16 is not
a release: it decided the margins of the release run R17.

6e039ed changes the flow in four places:

* **SRAM clock pins at their target.** The tree stage hangs the SRAM clock
  buffers again after the port-register tap, for the register mean that
  the tap leaves, and picks each buffer's source net by measurement: eight
  rounds, each measuring one more net for every pin, with the ranking model
  corrected by what the earlier rounds measured. In R13 and R15 the delay
  SRAM ``u_ram_high`` hung on ``delaynet_7_clk_dsp``, chosen ahead of the
  tap, 33 ps after its target (R13 record, section 1).
* **Hold margin for the ungated sinks.** Extraction reads the clock behind
  the data path gate earlier, against the rest of the ``clk_dsp`` tree,
  than global route's estimate does (table below). A path from the data
  path into an ungated register or an SRAM therefore loses that difference
  of hold once routed. The 1,033 ungated sinks (the SRAM clock pins
  included) carry 24 ps of hold uncertainty, 16 ps above the constraints',
  during hold repair at the tree and at global route.
* **Hold margin of 14 ps** beyond the uncertainty (was 8 ps), for the lane's
  own 6 ps at sign-off (dpc_lane specification, section 11.1) and the
  few ps that extraction takes from paths inside the gated data path.
* **ECO and route.** The ECO passes the routed lane through unchanged only
  at 6 ps of hold or more, and the route and the ECO stop with an error if
  the router leaves any marker.

2 Clock estimate against extraction
===================================

The clock arrivals at FF of R16's global route and of its extracted
database differ by subtree, as given below (mean over the registers of
each unit).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Tree
     - Extracted less global route, FF
   * - ``u_unwrap``, ``u_farrow``, ``u_delay_line``, ``u_polar``
     - behind the path gate
     - -35.5 to -36.7 ps
   * - ``u_fir``, ``u_input``
     - behind the path gate
     - -33.1 to -33.2 ps
   * - ``u_tap_bank``
     - ungated
     - -29.4 ps
   * - SRAM clock pins
     - ungated
     - -27.5 ps
   * - ``u_config``, ``u_mbist``, ``u_output``
     - ungated
     - -24.9 to -25.2 ps
   * - ``u_handshake``, ``u_ring_node``
     - ungated, ``clk_ring``
     - -16.6 and -9.4 ps

3 Results
=========

The stages of R16 are given below.

.. list-table:: Stages of R16
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - clock tree
     - 781
     - setup -15.1 ps, hold +10.8 ps, 3,858 hold buffers (R15: 1,353);
       every SRAM clock pin within 7.6 ps of its target after the tap,
       which took ``delaynet_36_clk_dsp`` (+52.2 to +15.7 ps with the
       offset)
   * - global route
     - 397
     - setup +20.2 ps, hold +14.0 ps, no overflow, M2 39.1%, M3 30.8%;
       SRAM inputs 35.5 ps of hold or more
   * - detailed route
     - 3,069
     - 0 violations
   * - extraction, ECO input
     - 65
     - setup +14.0 ps, hold +7.4 ps, no slew or capacitance miss
   * - ECO
     - 81
     - nothing to repair, the routed database passed through
   * - final
     - 110
     - setup +14.0 ps, hold +7.4 ps, utilization 54.6%

The extracted hold of the classes that R13 and R15 missed is given below,
against R15's input to its ECO.

.. list-table::
   :header-rows: 1

   * - Class
     - R15, extracted
     - R16, extracted
   * - delay SRAM inputs
     - -10.4 ps
     - +34.7 ps
   * - table SRAM inputs
     - not read
     - +19.4 ps
   * - DAC registers
     - not read
     - +28.1 ps
   * - tap bank
     - not read
     - +26.7 ps
   * - scan inputs inside the lane
     - not read
     - +10.8 ps
   * - worst, any endpoint
     - -10.4 ps
     - +7.4 ps (``scan_in[2]``, an input port)

The sign-off command on R16's final files::

  PASS  slack        36 of 36 items passed, 237 s
  PASS  clocks       16 of 16 items passed, 413 s
  figures: period_ns=0.941 setup_slack_ns=0.014013 hold_slack_ns=0.004447

.. list-table:: Sign-off figures, R15 against R16
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - setup at SS
     - +20.0 ps
     - +14.0 ps
   * - hold at FF, both modes
     - +2.2 ps
     - +4.4 ps (``scan_in[2]`` to the first flop of chain 2)
   * - clock slew at TT (limit 60 ps)
     - 58.5 ps, ``u_handshake.result_fetch_value[14]``
     - 42.7 ps, ``u_tap_bank.g_tap[1].triple_q[5]``
   * - port skew of clk_dsp at SS
     - 12.0 ps
     - 12.0 ps
   * - router markers in the handed-over database
     - 274
     - 0
   * - detailed route and ECO
     - 3,610 s and 4,440 s
     - 3,069 s and 81 s

4 Decision
==========

Every register-to-register hold path at FF had 10.8 ps or more at
sign-off. Only the input ports fell under the 6 ps margin: ``scan_in[2]``
at +4.4 ps and ``frm_data[14]`` at +9.4 ps, against 18.7 ps and 20.6 ps at
global route. The sign-off read those ports 3 ps worse than the flow's own
extracted timing (7.4 ps), because its reference register at the mean
arrival is another one. The release commit 8052079 therefore gives the 31
registers that the ``clk_dsp`` input ports reach 18 ps of hold uncertainty
during hold repair, and keeps the input delays on the constraints'
reference. A release run started at 6e039ed was stopped in global placement
for this.

The handshake register that R15's clock slew named reads 26.5 ps at SS in
R16's extracted timing (31.1 ps at global route). R15's database is no
longer at hand, so the stage that was slow there was not read. In R13 and
R15 six SRAM clock buffers hung on nets inside the tapped subtree (R13
record, section 1), and in R16 the SRAM buffers hang on chain nets and on
the subtree's root net only, which is the one change on that path. That
this removed the slow stage is likely but was not shown.

``make integration-flat`` timed eight copies of R16's final netlist, each
with R16's SPEF, in a top generated from an older build's abstract (the
pin names are the same, the outline 223.344 x 150.660 um), which gives the hops a
length of 303.1 um. Every copy read the same as the lane alone::

  integration_flat_ss: 503 s, peak 7280 MB
  Design worst setup slack 14.0 ps
  Design worst hold slack 5.7 ps

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at FF
   * - inside each copy
     - +14.0 ps
     - +10.8 ps
   * - ring hops
     - +6,856.5 ps
     - +315.8 ps
   * - top input ports
     - +264.1 ps
     - +5.7 ps (``scan_in[2]``)

5 Not run
=========

* R16 ran no GDS, DRC, LVS, IR or bench; the sign-off command judged slack
  and clocks only.
* The setup margin fell from +20.0 ps to +14.0 ps with the added hold
  buffers. The worst setup path at SS runs from the input register
  ``u_input.data_reg[0]`` to a FIR stage-1 register (design review RV-4).
