# ============================================================================
# Makefile    Top-level targets of the dpc_lane project
# ============================================================================

.PHONY: all
all: place

include flow/flow.mk

# ---- Checks -------------------------------------------------------------------

.PHONY: ci test
ci test:
	bash scripts/ci.sh
