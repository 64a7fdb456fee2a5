# ============================================================================
# ci.mk: the test command of the README, run by .ci/run
# ============================================================================

CI_STATE := build/ci

slice_gpl_db   = $(FLOW_STATE)/sf_slice/results/asap7/sf_slice/base/3_3_place_gp.odb
cluster_netlist = $(FLOW_STATE)/sf_cluster/results/asap7/sf_cluster/base/1_2_yosys.v

.PHONY: ci ci-signoff ci-flow ci-early

ci: ci-signoff ci-flow ci-early check-sensor-views
	@echo "CI PASS"

# Sources alone: lock, design files, benches and mutants at both levels
ci-signoff:
	signoff run signoff/sf_slice.toml --only lock,design,bench,mutants --out $(CI_STATE)/sf_slice
	signoff run signoff/sf_cluster.toml --only lock,design,bench,mutants --out $(CI_STATE)/sf_cluster

# The slice through global placement, its gate and the floorplan targets
ci-flow: ci-slice-gpl check-floorplan-slice check-floorplan-faults

# Constraints and taps of each level before routing
ci-early: ci-flow cluster-synth
	signoff run signoff/sf_slice.toml --early $(slice_gpl_db) --out $(CI_STATE)/sf_slice_early
	signoff run signoff/sf_cluster.toml --early $(cluster_netlist) --out $(CI_STATE)/sf_cluster_early
