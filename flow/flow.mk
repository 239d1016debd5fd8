# ============================================================================
# flow.mk    Synthesis, floorplan, power grid and placement targets
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/dpc_lane
THREADS   ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

BUILD  := $(abspath $(BUILD_DIR))
STAMPS := $(BUILD)/stamps

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin and would stop the flop swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD)/orfs \
	NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE)" \
	BUILD=$(BUILD)

# Run one of the project's stage scripts in openroad with the ORFS settings
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) >$(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$(1).time
endef

# ---- Content stamps -----------------------------------------------------------

# A stamp holds the hash of a stage's inputs (files and the config sections it
# reads) and is rewritten only when that hash changes, so make reruns a stage
# on a change of content, never of date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); \
	   awk -v want='|$(2)|' '/^# ---- /{ title = $$0; sub(/^# ---- /, "", title); sub(/ -+$$/, "", title); next } \
	     index(want, "|" title "|")' flow/config.mk; \
	   echo '$(3)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

STAGE_COMMON := flow/common.tcl constraints/func.sdc

$(STAMPS)/synth.hash: $(RTL_FILES) constraints/func.sdc FORCE
	$(call stamp,synth,Design|Synthesis,$(DONT_USE) $(abspath $(RTL_FILES)))

$(STAMPS)/floorplan.hash: $(BUILD)/1_synth.v $(STAGE_COMMON) flow/floorplan.tcl runs/r20_abstract_pins.txt flow/scan_replace.tcl flow/polar_groups.tcl FORCE
	$(call stamp,floorplan,Design|Floorplan,$(THREADS)$(if $(TABLE_LANE_ORDER), tables $(TABLE_LANE_ORDER)))

$(STAMPS)/pdn.hash: $(BUILD)/2_floorplan.odb $(STAGE_COMMON) flow/pdn.tcl flow/pdn_grid.tcl FORCE
	$(call stamp,pdn,Design|Floorplan|Power grid,$(THREADS))

$(STAMPS)/place_global.hash: $(BUILD)/3_pdn.odb $(STAGE_COMMON) flow/place_global.tcl runs/r20_abstract_pins.txt flow/polar_groups.tcl flow/polar_anchors.tcl FORCE
	$(call stamp,place_global,Design|Floorplan|Placement,$(THREADS)$(if $(POLAR_ANCHORS), anchors $(POLAR_ANCHORS)))

$(STAMPS)/place.hash: $(BUILD)/4_1_place_global.odb $(STAGE_COMMON) flow/place.tcl FORCE
	$(call stamp,place,Design|Floorplan|Placement,$(THREADS))

$(STAMPS)/cts.hash: $(BUILD)/4_place.odb $(STAGE_COMMON) flow/cts.tcl flow/scan_stitch.tcl flow/port_registers.tcl flow/tree_report.tcl FORCE
	$(call stamp,cts,Design|Floorplan|Placement|Clock tree,$(THREADS))

$(STAMPS)/grt.hash: $(BUILD)/5_cts.odb $(STAGE_COMMON) flow/grt.tcl flow/hold_keep.tcl flow/hold_margins.tcl flow/class_margins.tcl flow/endpoint_slacks.tcl flow/hold_register_margins.txt FORCE
	$(call stamp,grt,Design|Floorplan|Placement|Clock tree|Routing,$(THREADS))

$(STAMPS)/route.hash: $(BUILD)/5_1_grt.odb $(STAGE_COMMON) flow/route.tcl flow/router_markers.tcl FORCE
	$(call stamp,route,Design|Floorplan|Placement|Clock tree|Routing,$(THREADS))

$(STAMPS)/extract.hash: $(BUILD)/5_route.odb $(STAGE_COMMON) flow/extract.tcl FORCE
	$(call stamp,extract,Design|Routing,$(THREADS))

$(STAMPS)/eco.hash: $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(STAGE_COMMON) flow/eco.tcl flow/hold_keep.tcl flow/router_markers.tcl flow/endpoint_slacks.tcl flow/hold_margins.tcl FORCE
	$(call stamp,eco,Design|Clock tree|Routing|Timing ECO,$(THREADS))

$(STAMPS)/final.hash: $(BUILD)/5_eco.odb $(STAGE_COMMON) flow/final.tcl flow/eco_result.tcl FORCE
	$(call stamp,final,Design|Routing|Timing ECO,$(THREADS))

.PHONY: FORCE
FORCE:

# ---- Stages -------------------------------------------------------------------

.PHONY: synth floorplan pdn place-global place cts grt route eco final gds place-ci clean-flow

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place-global: $(BUILD)/4_1_place_global.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/final/6_final.odb
gds: $(BUILD)/final/6_final.gds

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	$(ORFS) clean_synth synth >$(BUILD)/logs/1_synth.log 2>&1 || { tail -40 $(BUILD)/logs/1_synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/1_synth.time
	cp $(BUILD)/orfs/results/asap7/dpc_lane/base/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/dpc_lane/base/synth_stat.txt $(BUILD)/1_synth_stat.txt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call stage,floorplan)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(call stage,pdn)

$(BUILD)/4_1_place_global.odb: $(STAMPS)/place_global.hash
	$(call stage,place_global)

$(BUILD)/4_place.odb: $(STAMPS)/place.hash
	$(call stage,place)

$(BUILD)/5_cts.odb: $(STAMPS)/cts.hash
	$(call stage,cts)

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.hash
	$(call stage,grt)

$(BUILD)/5_route.odb: $(STAMPS)/route.hash
	$(call stage,route)

$(BUILD)/5_route.spef: $(STAMPS)/extract.hash
	$(call stage,extract)

$(BUILD)/5_eco.odb: $(STAMPS)/eco.hash
	$(call stage,eco)

$(BUILD)/final/6_final.odb: $(STAMPS)/final.hash
	$(call stage,final)
	@mkdir -p $(BUILD)/synth
	cp $(BUILD)/1_synth.v $(BUILD)/synth/1_synth.v

# The fake SRAMs have no layout, so their cells stream empty
$(BUILD)/final/6_final.gds: $(BUILD)/final/6_final.odb
	@start=$$(date +%s); \
	$(ORFS) do-gds GDS_ALLOW_EMPTY='fake.*' >$(BUILD)/logs/gds.log 2>&1 || { tail -40 $(BUILD)/logs/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/gds.time
	cp $(BUILD)/orfs/results/asap7/dpc_lane/base/6_final.gds $@

# The CI's placement: the flow's floorplan and grid, a quick global placement
# with the same fences and pins, then the floorplan check
$(BUILD)/4_1_place_ci.odb: $(BUILD)/3_pdn.odb flow/place_ci.tcl flow/polar_groups.tcl
	$(call stage,place_ci)

place-ci: $(BUILD)/4_1_place_ci.odb
	python3 scripts/check_floorplan.py --build $(BUILD) --database $(BUILD)/4_1_place_ci.odb --global-placement

clean-flow:
	rm -rf $(BUILD)

# ---- Hand-off views -------------------------------------------------------------

# As stage, for a script that runs once for each mode or corner: the log takes
# the name given, and the settings ahead of the command reach the session
define view_stage
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	$(3) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) >$(BUILD)/logs/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/logs/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$(2).time
endef

VIEW_SCRIPTS := flow/views.tcl flow/views_sdc.tcl flow/views_model.tcl flow/views_check.tcl

.PHONY: views
views: $(BUILD)/views/MANIFEST.txt

# A build made at another path or thread count reads as out of date to the
# stamps, so make would run its flow again. For such a build, make -o on its
# 6_final.odb and 6_final.gds takes the final files as they stand.
$(BUILD)/views/MANIFEST.txt: $(BUILD)/final/6_final.odb $(BUILD)/final/6_final.gds \
		$(STAGE_COMMON) constraints/shift.sdc $(VIEW_SCRIPTS)
	rm -rf $(BUILD)/views
	$(call view_stage,views_sdc,views_sdc_func,VIEW_MODE=func)
	$(call view_stage,views_sdc,views_sdc_shift,VIEW_MODE=shift)
	$(call view_stage,views_model,views_model_ss,VIEW_CORNER=slow)
	$(call view_stage,views_model,views_model_ff,VIEW_CORNER=fast)
	$(call stage,views)
	$(call stage,views_check)

# ---- Integration trial ------------------------------------------------------------

# Eight copies from the hand-off views in a generated top, with the pin edges,
# the rails at the bumps and the ring hops checked by OpenROAD, one corner a
# session. PIN_EDGES (pairs of pin pattern and edge) goes ahead of the planned
# edges, so a wrong pair shows the edge check failing.
VIEWS       ?= $(BUILD)/views
INTEGRATION := $(BUILD)/integration

define integration_corner
	@start=$$(date +%s); \
	INTEGRATION_CORNER=$(1) INTEGRATION_VIEWS=$(abspath $(VIEWS)) INTEGRATION_DIR=$(INTEGRATION) \
	INTEGRATION_PIN_EDGES="$(PIN_EDGES)" \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/integration_trial.tcl \
	  LOG_DIR=$(INTEGRATION) RUN_LOG_NAME_STEM=integration_$(2) >/dev/null 2>&1 \
	  || { tail -40 $(INTEGRATION)/integration_$(2).log; exit 1; }; \
	echo "integration_$(2): $$(( $$(date +%s) - start )) s"
endef

.PHONY: integration-trial
integration-trial:
	rm -rf $(INTEGRATION)
	mkdir -p $(INTEGRATION)
	python3 scripts/integration_top.py --lef $(VIEWS)/dpc_lane.lef \
	  --liberty $(VIEWS)/dpc_lane_ss.lib $(VIEWS)/dpc_lane_ff.lib --output $(INTEGRATION)
	$(call integration_corner,slow,ss)
	$(call integration_corner,fast,ff)
	@sed -n '/^Ring hops/,/^$$/p' $(INTEGRATION)/integration_ss.rpt $(INTEGRATION)/integration_ff.rpt

# ---- Flat integration trial -----------------------------------------------------

# The trial's copies timed flat in sta, each with the lane's final netlist and
# SPEF, one corner a session. No flow stage is a prerequisite, so the final
# files are taken as they stand. FLAT_REDUCE reduces each net as its SPEF is
# read, which gives the same slacks at about 0.9 GB a copy instead of 1.25 GB.
FLAT_NETLIST ?= $(BUILD)/final/6_final.v
FLAT_SPEF    ?= $(BUILD)/final/6_final.spef
FLAT_LANES   ?= 8
FLAT_REDUCE  ?= 1
FLAT_THREADS ?= 4
FLAT         := $(BUILD)/integration_flat

define integration_flat_corner
	@start=$$(date +%s); \
	FLAT_CORNER=$(1) FLAT_DIR=$(FLAT) FLAT_LANES=$(FLAT_LANES) FLAT_REDUCE=$(FLAT_REDUCE) \
	FLAT_NETLIST=$(abspath $(FLAT_NETLIST)) FLAT_SPEF=$(abspath $(FLAT_SPEF)) \
	/usr/bin/time -f %M -o $(FLAT)/integration_flat_$(2).peak \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/integration_flat.tcl OPENROAD_EXE=$$(command -v sta) \
	  NUM_CORES=$(FLAT_THREADS) LOG_DIR=$(FLAT) RUN_LOG_NAME_STEM=integration_flat_$(2) >/dev/null 2>&1 \
	  || { tail -40 $(FLAT)/integration_flat_$(2).log; exit 1; }; \
	echo "integration_flat_$(2): $$(( $$(date +%s) - start )) s, peak $$(( $$(tail -1 $(FLAT)/integration_flat_$(2).peak) / 1024 )) MB"
endef

.PHONY: integration-flat
integration-flat:
	rm -rf $(FLAT)
	mkdir -p $(FLAT)
	python3 scripts/integration_top.py --lef $(VIEWS)/dpc_lane.lef \
	  --liberty $(VIEWS)/dpc_lane_ss.lib $(VIEWS)/dpc_lane_ff.lib --output $(FLAT) \
	  --lanes $(FLAT_LANES) --wires $(FLAT)/dpc_integration_top.wires
	$(call integration_flat_corner,slow,ss)
	$(call integration_flat_corner,fast,ff)
	@sed -n '/^Copies/,/^Design/p' $(FLAT)/integration_flat_ss.rpt $(FLAT)/integration_flat_ff.rpt

# ---- Scan enable settle time --------------------------------------------------------

# Neither mode times a change of scan_en, so the test sequence waits for it.
# The wait is the latest scan_en arrival at SS on the final database, taken
# as it stands like the flat trial's files.
.PHONY: scan-en-settle
scan-en-settle:
	$(call stage,scan_en_settle)
	@tail -1 $(BUILD)/reports/scan_en_settle.txt
