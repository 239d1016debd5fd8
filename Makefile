# ============================================================================
# Makefile    Top-level targets of the dpc_lane project
# ============================================================================

.PHONY: all
all: place

include flow/flow.mk

# ---- Checks -------------------------------------------------------------------

# The locked testbench reads its cases from the folder that release 1.4's
# patched copy had under build/, so every bench run gets a copy of the
# project's cases there
BENCH_CASES := build/phase_invert/src/tests/cases

.PHONY: bench-cases
bench-cases:
	rm -rf $(BENCH_CASES)
	mkdir -p $(dir $(BENCH_CASES))
	cp -r tests/cases $(BENCH_CASES)

.PHONY: ci test
ci test: bench-cases
	bash scripts/ci.sh

# ---- Sign-off -------------------------------------------------------------------

# The released abstract: the hand-off views must keep its pins and size, so
# that the eight copies drop into the top unchanged
RELEASED_PINS := runs/r20_abstract_pins.txt

# The lane from a clean checkout to GDS, with the sign-off command and the
# project's own checks, the release bars, then the hand-off views (pins
# compared with the released abstract) and the integration trials on them.
# It runs outside CI, and every step runs even when an earlier one fails, so
# the summary lists each miss.
.PHONY: signoff pins-match
signoff: bench-cases
	$(MAKE) gds THREADS=$(THREADS)
	lane=0; release=0; views=0; \
	bash scripts/signoff.sh dpc_lane || lane=1; \
	{ signoff run signoff/dpc_lane.toml --release -j 6 --out build/signoff_release/dpc_lane \
	    | tee build/checks/dpc_lane/signoff_release.log; \
	  grep -q '^SIGNOFF PASS' build/checks/dpc_lane/signoff_release.log; } || release=1; \
	{ $(MAKE) views pins-match && $(MAKE) integration-trial THREADS=4 && $(MAKE) integration-flat; } || views=1; \
	echo "make signoff: dpc_lane $$([ $$lane -eq 0 ] && echo passed || echo FAILED)," \
	  "release bars $$([ $$release -eq 0 ] && echo passed || echo FAILED)," \
	  "views and integration $$([ $$views -eq 0 ] && echo passed || echo FAILED)"; \
	[ $$lane -eq 0 ] && [ $$release -eq 0 ] && [ $$views -eq 0 ]

pins-match:
	python3 scripts/pins_match.py --reference $(RELEASED_PINS) --lef $(BUILD)/views/dpc_lane.lef
