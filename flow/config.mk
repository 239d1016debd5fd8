# ============================================================================
# config.mk    ORFS settings of the dpc_lane block
# ============================================================================

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ---- Design -----------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = dpc_lane
export DESIGN_NICKNAME = dpc_lane

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export TAPS               ?= 15
export VERILOG_TOP_PARAMS  = TAPS $(TAPS)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/func.sdc

export ASAP7_USE_VT = LVT RVT SLVT

export TABLE_MACRO = fakeram7_256x32
export DELAY_MACRO = fakeregfile_128x64
export MACRO_LEFS  = $(PLATFORM_DIR)/lef/$(TABLE_MACRO).lef $(PLATFORM_DIR)/lef/$(DELAY_MACRO).lef
export MACRO_LIBS  = $(PLATFORM_DIR)/lib/NLDM/$(TABLE_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/$(DELAY_MACRO).lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# The macros have a typical view only, so the same file serves both corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ---- Synthesis --------------------------------------------------------------

# Map at the slow corner; the platform's default is the fast one
export CORNER = WC

# The stock full and half adder map and ABC inside synth gave slow adder trees
# at this size, so adders go through ABC's delay mapping instead
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# ABC targets the clk_dsp period less the setup uncertainty
export ABC_CLOCK_PERIOD_IN_PS = 913

# The flow times scan_en as a static input rather than holding it at 0, so its
# net is buffered and shift paths get hold repair (see constraints/func.sdc)
export SCAN_EN_FREE = 1

# ---- Floorplan --------------------------------------------------------------

# Utilization is judged on the core less the keep-out, taps and macros in
export TARGET_UTILIZATION = 54
export CORE_ASPECT        = 1.5
export CORE_MARGIN        = 2.16
export KEEPOUT_SIZE       = 30

# Signal pins at the released abstract's own locations (release 1.4, run
# R20): the pin placer chose other tracks within the same windows for the
# netlist of release 1.5 (R23: 127 of 200 pins moved), and eight copies
# drop into the top only with the abstract's pins unchanged
export PIN_LOCATIONS = $(PROJECT_ROOT)/runs/r20_abstract_pins.txt

# Cell area from the scan netlist to the routed layout (clock tree, hold
# buffers at the SRAM pins and on shift paths, repair)
export CELL_GROWTH = 1.15

# Core height in pairs of rows, fixed from the routed lane at 54%; the width
# follows from the 3:2 die
export CORE_ROW_PAIRS ?= 269

# Halo of a macro edge that carries pins: floor area that the logic of one pin
# needs (register and about five hold buffers at half density), over the edge
export PIN_FLOOR_AREA = 1.2
export HALO_MINIMUM   = 4.0
export HALO_SIDE      = 1.0

# West region that holds the FIR, tap bank and control, as a share of the core
# width; the polar columns follow it
export FIR_SHARE = 0.33

# Fences that hold each polar lane pair in its column during global placement
# (run R08 left no room to legalize the hold buffers beside the tables)
export POLAR_FENCES ?= 0

# Lane whose table takes each slot, south pairs west to east, then north
# (empty for lanes 0 to 7). The unfenced placements leave the lanes in the
# order 3 2 0 1 south and 5 4 6 7 north, whatever their tables.
export TABLE_LANE_ORDER ?=

# ---- Power grid -------------------------------------------------------------

export PDN_TCL = $(PROJECT_ROOT)/flow/pdn_grid.tcl

# ---- Placement --------------------------------------------------------------

export PLACE_DENSITY      = 0.62
export SETUP_SLACK_MARGIN = 0

# Address and entry registers held at their table pins during global
# placement (run R09 left the read registers up to 94 um from their pins)
export POLAR_ANCHORS ?= 0

# Slew and capacitance margin (%) of the repair at placement
export PLACE_SLEW_MARGIN = 20

# SLVT cells with this much slack (ps) go back to LVT, down to the share (%)
export SLVT_SHARE      = 20
export SLVT_SWAP_SLACK = 80

# Trial global route after placement, for the congestion report only
export PLACE_CONGESTION = 1

# ---- Clock tree ---------------------------------------------------------------

# The tree's power is mostly its buffers' own (R20: 12.2 of 14.9 mW, with
# 2.2 mW in 1,035 dummy loads that balance the branches' loads). The trunk
# and the balance chain use BUFx12 and no dummy load is placed, which at the
# tree stage halves the tree's power and cuts its area by three quarters for
# the same worst clock slew (run R21, tree trials). Sinks are clustered 24
# to a leaf buffer within 60 um: with 30, R23's worst data path leaf (30
# registers, 33 ps at its driver) read 58.6 ps of clock slew at TT after
# routing, over the lane's 55 ps.
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_ROOT_BUFFER      = BUFx12_ASAP7_75t_L
export CTS_SRAM_BUFFER      = BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 60
export CTS_DUMMY_LOADS      = 0
# A clk_dsp leaf buffer that drives registers only is moved to the centre of
# its loads when it stands more than this (um) from it (flow/cts.tcl, leaves
# at their loads): the free tree's leaves stood 14 to 35 um off in R26, the
# gated trees' clustered leaves mostly within 1 um, at most 7
export CTS_LEAF_OFFSET      = 10
# A leaf that drives registers only is sized up until its worst register
# clock slew (slow corner, placement estimate) is at most this (ps)
# (flow/cts.tcl, after the hang)
export CTS_LEAF_SLEW        = 58

# Sizes that may trim the port register leaves' insertion, tried at most
# this many times a group (each trial is a parasitic estimate of the lane)
# The placement estimate reads each unit's gated registers this much (ps)
# early against the extracted lane at SS, after the data path registers'
# mean (R24: tap bank -0.3 ps on the estimate and +14.2 extracted,
# configuration +10.6 and +32.0, MBIST -2.3 and +0.9)
export CTS_GATE_OFFSETS = u_tap_bank 14.5 u_config 21.4 u_mbist 3.2

export CTS_TRIM_BUFFERS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_TRIM_TRIALS  = 8

# Delay cells that the hold repairs may use, which the platform's list of
# cells to keep off (*xp*) bars elsewhere. The repair takes its buffer from
# the least leaky threshold voltage only (RVT here), so up to R26 this list
# named LVT cells that it never chose, and every hold cell was a BUFx2:
# with these cells free the repair chooses HB4xp67_ASAP7_75t_R. Each hold
# repair runs with them, then again without them for what they leave
# (flow/hold_keep.tcl).
export HOLD_CELLS = */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R
# Threshold swaps and resizes after a hold repair keep every cell with a
# pin whose hold slack lies under the repair's margin plus this (ps)
# (flow/hold_keep.tcl)
export HOLD_KEEP_GUARD = 10

# SRAM clock pins are hung on the register tree this much (ps) ahead of the
# registers' mean arrival, choosing among the nets measured in this many
# rounds
export SRAM_CLOCK_ADVANCE = 40
export SRAM_CLOCK_ROUNDS  = 8
# Each sink is measured in its round with the others on other nets; the
# choices are then settled, each measured where it hangs with the others in
# place, until none changes, at most this many times
export SRAM_CLOCK_SETTLE  = 4

# Mean clock arrival (ps) at the dac_* and at the frm_* port registers to
# which their subtrees are tapped: release 1.4's tree at this stage (R17's
# 5_cts database, slow corner, placement estimate: 494.5 and 508.5), plus
# 8 and 10 ps, since R24's tree, hung to those figures, read the groups 12.5
# and 16.6 ps before release 1.4's at SS after extraction (8.8 and 15.0 at
# TT, 8.0 and 14.1 at FF), with the frm_* registers up to 25 ps after the
# register mean. The placement estimate
# reads the port registers about this much (ps) early against the sign-off,
# which the report of the farthest port register adds.
export CTS_DAC_INSERTION    = 502.5
export CTS_FRM_INSERTION    = 518.5
export CTS_PORT_SKEW_OFFSET = 14

# ---- Routing ------------------------------------------------------------------

# Setup repair, power recovery and hold repair at global route keep every
# endpoint at the setup target (ps) plus its class's guard band (ps), the
# worst gap between global-route and sign-off setup slack in the class on a
# routed trial. Power recovery downsizes cells on this share (%) of the
# endpoints with slack.
#
# Power recovery is off: on the final tree at 100% it resized about 490
# cells for 0.1% of cell area and read 221.35 mW before and 221.48 mW after
# at the slow corner, and with the slew repair that it needs after it
# (GRT_SLEW_MARGIN) the lane ended with 219 more hold buffers and 51 um2
# more cell area than without either (R21 record, section 3.5).
export POWER_RECOVERY_PERCENT = 0
export SETUP_TARGET           = 18
export SETUP_GUARD_BANDS      = default 10 gated_fir 32 max_delay 26

# The guard bands are the worst gaps of release runs R24 and R25
# (scripts/class_margins.py on their global-route and extracted endpoints,
# those under 60 ps): FIR 31.8 and 23.1 ps. The ungated class's near
# endpoints were all u_handshake.result_fetch_value registers, whose
# clk_ring requests are bounded by the crossing's max delay, which carries
# no clock uncertainty: their gaps (15.5 and 25.5 ps) are the band of the
# bounds (max_delay), and they were the worst extracted setup of both runs
# (+8.5 and +1.3 ps before the ECO) under the default band of 10 ps. The
# other classes read extraction better than global route and keep the
# default 10 ps. With the FIR at 10 ps, R24 extracted a FIR path at +8.5 ps.
# On R24's tree the FIR band took 54 resizes at the first setup repair
# (+0.0% area), left 8 FIR endpoints under +50 ps at global route against
# 37, and with the last setup touch-up the worst setup slack there was
# +28.0 ps (grt.tcl); the max_delay band is untried.
#
# Hold uncertainty (ps) added to the constraints' 8 ps during the hold repair,
# which repairs to the sign-off margin (HOLD_SIGNOFF_MARGIN) on top: each
# class's 90th percentile of the gap between global-route and extracted hold
# slack, plus 2 ps, and for the registers above it their own worst gap plus
# 2 ps (scripts/class_margins.py), over two routed runs: trial R21 and release
# run R22, whichever is larger. Data pins and scan-in pins are measured and
# repaired apart: the class's worst gap on every sink gave 6,165 hold
# buffers, one margin for both kinds of pin 3,135, of which 1,872 were on
# scan-in pins, whose gaps are smaller (ungated: 90th percentile 7.9 ps on
# scan-in pins against 18.3 ps on the others). With R21's margins alone, R22
# extracted 13 scan-in endpoints under the sign-off margin at FF (10 in the
# ungated tap bank and DAC registers, 3 in the polar unit), the worst at
# -0.04 ps, each on a register whose gap in R22 was above its class's 90th
# percentile, so the register file held both runs' worst gaps. Release run
# R24, on the tree that hangs the gate units to the mean, extracted 46
# endpoints under +6 ps with those margins (43 scan-in pins of the ungated
# class), and release run R25, with the worst gaps of R22 to R24 (1,835
# registers), 8 (all ungated DAC registers, the worst at -1.4 ps), so the
# register file now holds the worst gaps of R22 to R25 (2,117 registers),
# and each class margin is the larger of the earlier one and the runs'
# (ungated scan-in pins 9 to 10 ps after R24; the four runs read every class
# at or under the margins below). The port class's scan-in margin is R27's
# worst gap plus 2 ps: its one near endpoint, the scan_in[4] chain head,
# read +26.5 ps at global route and -12.2 ps at SS extracted (R26: 57.7 ps
# with the reference register picked before any parasitics).
export HOLD_CLASS_MARGINS    = default 6 gated_delay 7 gated_fir 5 gated_polar 8 gated_unwrap 6 \
                              ring 9 ungated 21 port 10
export HOLD_SCAN_MARGINS     = default 5 gated_delay 5 gated_fir 5 gated_polar 5 gated_unwrap 5 \
                              ring 7 ungated 10 port 41
export HOLD_REGISTER_MARGINS = $(PROJECT_ROOT)/flow/hold_register_margins.txt

# Slew and load margin (%) of the repair after the power recovery. With the
# recovery off, release run R22 (margin 0) extracted 8 data nets over the
# 320 ps slew limit at SS, the worst by 5.6 ps, and its ECO had to buffer
# them; a 10% margin repairs nets that global route reads over 288 ps.
export GRT_SLEW_MARGIN = 10

# ---- Timing ECO -------------------------------------------------------------------

# Hold slack (ps) that the lane keeps at FF in its own sign-off, for flat
# timing at the top. The ECO passes the routed lane through unchanged only
# with extracted hold at or above it.
export HOLD_SIGNOFF_MARGIN = 6

# Margins (ps) for the repair on extracted parasitics of the routed lane
export ECO_HOLD_MARGIN  = 8
export ECO_SETUP_MARGIN = 2
export ECO_SLEW_MARGIN  = 10

# Buffer that takes the far half of the loads of a net still slow at its
# loads after the repair (the placement buffer of R23's net4975)
export ECO_SPLIT_BUFFER = BUFx10_ASAP7_75t_L
