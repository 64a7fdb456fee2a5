# ============================================================================
# ci.mk: the test command of the README, run by .ci/run
# ============================================================================

CI_STATE := build/ci

slice_gpl_db   = $(FLOW_STATE)/sf_slice/results/asap7/sf_slice/base/3_3_place_gp.odb

.PHONY: ci ci-signoff ci-flow ci-early

ci: ci-signoff ci-flow ci-early check-sensor-views
	@echo "CI PASS"

# Sources alone: lock, design files, benches and mutants at both levels
ci-signoff:
	signoff run signoff/sf_slice.toml -j 8 --only lock,design,bench,mutants,coverage --out $(CI_STATE)/sf_slice
	signoff run signoff/sf_cluster.toml -j 8 --only lock,design,bench,mutants,coverage --out $(CI_STATE)/sf_cluster

# The slice through global placement, its gate and the floorplan targets
ci-flow: ci-slice-gpl check-floorplan-slice check-floorplan-faults

# Constraints and taps of the slice before routing. The cluster's synthesis
# reads the slice's timing views, which only the slice's whole flow builds,
# so its early run is not part of CI yet.
ci-early: ci-flow
	signoff run signoff/sf_slice.toml -j 4 --early $(slice_gpl_db) --out $(CI_STATE)/sf_slice_early
