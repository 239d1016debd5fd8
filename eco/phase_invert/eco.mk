# ============================================================================
# eco.mk    Phase drive inversion: the patched copy, its synthesis and the ECO
#           on release 1.3's final database
# ============================================================================

# The frozen design stays as it is. The patches apply to a copy under
# build/phase_invert/src, whose design.json names the copy's files, so that
# signoff/dpc_lane_phase_invert.toml reads the patched RTL, bench and model.

PI_DIR    := eco/phase_invert
PI_ROOT   := build/phase_invert
PI_SRC    := $(PI_ROOT)/src
PI_BUILD  := $(abspath $(PI_ROOT))
PI_BASE   := $(BUILD)
PI_COPIED := rtl tb model tests/cases tests/four_state scripts/make_cases.py design.json

.PHONY: phase-invert-src phase-invert-synth phase-invert phase-invert-gds

phase-invert-src: $(PI_SRC)/.patched

# The copy is made again whenever a copied file or a patch changes
$(PI_SRC)/.patched: $(PI_DIR)/rtl.patch $(PI_DIR)/tests.patch $(PI_DIR)/design.py \
		$(shell find $(PI_COPIED) -type f 2>/dev/null)
	rm -rf $(PI_SRC)
	mkdir -p $(PI_SRC)/tests $(PI_SRC)/scripts
	cp -r rtl tb model design.json $(PI_SRC)/
	cp -r tests/cases tests/four_state $(PI_SRC)/tests/
	cp scripts/make_cases.py $(PI_SRC)/scripts/
	patch -d $(PI_SRC) -p1 --quiet --no-backup-if-mismatch <$(PI_DIR)/rtl.patch
	patch -d $(PI_SRC) -p1 --quiet --no-backup-if-mismatch <$(PI_DIR)/tests.patch
	python3 $(PI_DIR)/design.py --copy $(PI_SRC) --design $(PI_SRC)/design.json
	touch $@

# ---- Patched synthesis ---------------------------------------------------------

# The base's synthesis settings on the patched RTL give the reference netlist
# for equivalence
PI_RTL := $(addprefix $(PI_SRC)/,$(RTL_FILES))

phase-invert-synth: $(PI_SRC)/.patched
	$(MAKE) --no-print-directory synth BUILD_DIR=$(PI_ROOT)/synth RTL_FILES="$(PI_RTL)" THREADS=$(THREADS)

# ---- ECO on the released database ------------------------------------------------

PI_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(PI_BUILD)/orfs \
	NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(abspath $(PI_RTL))" \
	DONT_USE_CELLS="$(DONT_USE)" \
	BUILD=$(PI_BUILD)

# One step of the ECO: its script reads the previous step's database and
# writes its own. The second argument sets the step's own variables.
define pi_step
	@mkdir -p $(PI_BUILD)/logs $(PI_BUILD)/reports
	@start=$$(date +%s); \
	ECO_BASE_DB=$(PI_BASE)/final/6_final.odb ECO_BUILD=$(PI_BUILD) PI_HOLD_MARGIN=$(PI_HOLD_MARGIN) $(2) \
	$(PI_ORFS) run RUN_SCRIPT=$(CURDIR)/$(PI_DIR)/$(1).tcl RUN_LOG_NAME_STEM=eco_$(3)$(1) >$(PI_BUILD)/logs/eco_$(3)$(1).log 2>&1 \
	  || { tail -40 $(PI_BUILD)/logs/eco_$(3)$(1).log; exit 1; }; \
	echo "eco $(3)$(1): $$(( $$(date +%s) - start )) s" | tee $(PI_BUILD)/logs/eco_$(3)$(1).time
endef

# A route step: passes of route.tcl, each in a session of its own, until a
# pass leaves no checker marker on the nets routed in the step, for at most
# three passes, then finish.tcl on the last pass's DEF. In the trials each
# further pass left fewer markers but never none (run R19, 55, 38 and 35 sets
# of nets), so after the third the step goes on and names the markers left;
# the sign-off's routing and drc checks judge them. A later pass that leaves
# router markers is dropped, and the previous pass's DEF is kept. Arguments: the DEF to
# start from, the step's name, the nets and the new cells of the first pass,
# and the log prefix.
define pi_route
	@mkdir -p $(PI_BUILD)/logs $(PI_BUILD)/reports
	@start=$$(date +%s); \
	rm -f $(PI_BUILD)/$(2).odb $(PI_BUILD)/$(2).def $(PI_BUILD)/$(2).spef $(PI_BUILD)/$(2)_pass*; \
	from=$(1); nets=$(3); \
	for pass in 1 2 3; do \
	  ECO_BASE_DB=$(PI_BASE)/final/6_final.odb ECO_BUILD=$(PI_BUILD) ROUTE_PASS=$$pass ROUTE_FROM=$$from \
	  ROUTE_TO=$(2) ROUTE_NETS=$$nets ROUTE_CELLS=$(4) \
	  $(PI_ORFS) run RUN_SCRIPT=$(CURDIR)/$(PI_DIR)/route.tcl RUN_LOG_NAME_STEM=eco_$(5)route_$$pass \
	    >$(PI_BUILD)/logs/eco_$(5)route_$$pass.log 2>&1 \
	    || { tail -40 $(PI_BUILD)/logs/eco_$(5)route_$$pass.log; exit 1; }; \
	  grep -h "^route:" $(PI_BUILD)/logs/eco_$(5)route_$$pass.log; \
	  if [ -f $(PI_BUILD)/$(2)_pass$${pass}_failed.txt ]; then \
	    pass=$$((pass - 1)); \
	    echo "eco $(5)route: the last pass was dropped, checker markers left on" \
	      "$$(grep -c . $(PI_BUILD)/$(2)_pass$${pass}_marked.txt) nets after pass $$pass" | tee $(PI_BUILD)/logs/eco_$(5)route.markers; \
	    break; \
	  fi; \
	  if ! grep -q . $(PI_BUILD)/$(2)_pass$${pass}_marked.txt; then break; fi; \
	  if [ $$pass -eq 3 ]; then \
	    echo "eco $(5)route: checker markers left on $$(grep -c . $(PI_BUILD)/$(2)_pass3_marked.txt) nets after 3 passes," \
	      "see $(PI_BUILD)/reports/$(2).check3_*.rpt" | tee $(PI_BUILD)/logs/eco_$(5)route.markers; \
	    break; \
	  fi; \
	  from=$(2)_pass$$pass; nets=$(2)_pass$${pass}_marked.txt; \
	done; \
	ECO_BASE_DB=$(PI_BASE)/final/6_final.odb ECO_BUILD=$(PI_BUILD) ROUTE_FROM=$(2)_pass$$pass ROUTE_TO=$(2) \
	$(PI_ORFS) run RUN_SCRIPT=$(CURDIR)/$(PI_DIR)/finish.tcl RUN_LOG_NAME_STEM=eco_$(5)finish \
	  >$(PI_BUILD)/logs/eco_$(5)finish.log 2>&1 \
	  || { tail -40 $(PI_BUILD)/logs/eco_$(5)finish.log; exit 1; }; \
	echo "eco $(5)route: $$pass passes and fill, $$(( $$(date +%s) - start )) s" | tee $(PI_BUILD)/logs/eco_$(5)route.time
endef

# Hold margin of the new paths on extracted wires. In a trial a 10 ps margin
# ended at +2.7 ps once the delay cells were routed, so 20 ps is asked to
# keep the lane's sign-off margin of 6 ps.
PI_HOLD_MARGIN ?= 20

PI_COMMON := flow/common.tcl constraints/func.sdc $(PI_DIR)/eco_common.tcl

# As the flow's stamps: a step runs again when the content of its inputs or
# the thread count changes, never on a date alone
define pi_stamp
	@mkdir -p $(PI_BUILD)/stamps
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(THREADS)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(PI_BUILD)/stamps/eco.hash: $(PI_BASE)/final/6_final.odb $(PI_COMMON) \
		$(addprefix $(PI_DIR)/,eco.tcl cones.tcl place.tcl scan.tcl) FORCE
	$(call pi_stamp)

$(PI_BUILD)/stamps/route.hash: $(PI_BUILD)/eco_4_grt.odb $(PI_COMMON) $(PI_DIR)/route.tcl $(PI_DIR)/check.tcl $(PI_DIR)/finish.tcl flow/router_markers.tcl FORCE
	$(call pi_stamp)

$(PI_BUILD)/stamps/hold.hash: $(PI_BUILD)/eco_5_route.odb $(PI_COMMON) $(PI_DIR)/hold.tcl FORCE
	$(call pi_stamp)

$(PI_BUILD)/stamps/hold_route.hash: $(PI_BUILD)/eco_6_hold.odb $(PI_COMMON) $(PI_DIR)/route.tcl $(PI_DIR)/check.tcl $(PI_DIR)/finish.tcl flow/router_markers.tcl FORCE
	$(call pi_stamp)

$(PI_BUILD)/stamps/final.hash: $(PI_BUILD)/eco_7_route.odb $(PI_COMMON) $(PI_DIR)/final.tcl FORCE
	$(call pi_stamp)

$(PI_BUILD)/eco_4_grt.odb: $(PI_BUILD)/stamps/eco.hash
	$(call pi_step,eco)

$(PI_BUILD)/eco_5_route.odb: $(PI_BUILD)/stamps/route.hash
	$(call pi_route,eco_4_grt,eco_5_route,eco_nets.txt,eco_cells.txt,)

$(PI_BUILD)/eco_6_hold.odb: $(PI_BUILD)/stamps/hold.hash
	$(call pi_step,hold)

$(PI_BUILD)/eco_7_route.odb: $(PI_BUILD)/stamps/hold_route.hash
	$(call pi_route,eco_6_hold,eco_7_route,hold_nets.txt,hold_cells.txt,hold_)

$(PI_BUILD)/final/6_final.odb: $(PI_BUILD)/stamps/final.hash
	$(call pi_step,final)

# The fake SRAMs have no layout, so their cells stream empty
$(PI_BUILD)/final/6_final.gds: $(PI_BUILD)/final/6_final.odb
	@start=$$(date +%s); \
	$(PI_ORFS) do-gds GDS_ALLOW_EMPTY='fake.*' >$(PI_BUILD)/logs/gds.log 2>&1 || { tail -40 $(PI_BUILD)/logs/gds.log; exit 1; }; \
	echo "eco gds: $$(( $$(date +%s) - start )) s" | tee $(PI_BUILD)/logs/gds.time
	cp $(PI_BUILD)/orfs/results/asap7/dpc_lane/base/6_final.gds $@

phase-invert: $(PI_BUILD)/final/6_final.gds

# ---- Hand-off views of the ECO -----------------------------------------------------

# The flow's view targets run on the ECO's build folder, taking its final
# files as they stand. The abstract must keep release 1.3's pins, so that the
# eight copies drop into the top unchanged.
PI_FINAL := -o $(PI_BUILD)/final/6_final.odb -o $(PI_BUILD)/final/6_final.gds

.PHONY: phase-invert-views phase-invert-integration

phase-invert-views: $(PI_BUILD)/final/6_final.gds views
	$(MAKE) --no-print-directory views BUILD_DIR=$(PI_ROOT) $(PI_FINAL)
	python3 $(PI_DIR)/pins_match.py --base $(BUILD)/views/dpc_lane.lef --eco $(PI_BUILD)/views/dpc_lane.lef

phase-invert-integration:
	$(MAKE) --no-print-directory integration-trial BUILD_DIR=$(PI_ROOT)
	$(MAKE) --no-print-directory integration-flat BUILD_DIR=$(PI_ROOT)
