# ============================================================================
# Makefile: build, check and sign-off targets of the cluster
# ============================================================================

# The default goal builds both levels and their hand-off views (hours).
.DEFAULT_GOAL := handoff

# flow.mk first: the others name its build folders in their prerequisites
include mk/flow.mk
-include mk/model.mk
-include mk/sim.mk
-include mk/xcheck.mk
-include mk/alarm.mk
-include mk/checks.mk
-include mk/cluster.mk
-include mk/ci.mk
-include mk/ir.mk
-include mk/scan.mk
-include mk/flat.mk
-include mk/signoff.mk

.PHONY: help
help:
	@echo "Flow: slice-synth slice-floorplan slice-gpl slice-place slice-cts"
	@echo "      slice-route slice-final slice-eco slice-abstract slice-image ci-slice-gpl"
	@echo "      cluster-synth ... cluster-final cluster-eco cluster-abstract"
