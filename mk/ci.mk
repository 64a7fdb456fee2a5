# ============================================================================
# ci.mk: the test command of the README, run by .ci/run
# ============================================================================

CI_STATE := build/ci

slice_gpl_db          = $(FLOW_STATE)/sf_slice/results/asap7/sf_slice/base/3_3_place_gp.odb
cluster_synth_netlist = $(FLOW_STATE)/sf_cluster/results/asap7/sf_cluster/base/1_2_yosys.v

.PHONY: ci ci-signoff ci-flow ci-early ci-own

ci: ci-signoff ci-flow ci-early ci-own
	@echo "CI PASS"

# Own checks that need no routed layout, each with its bad inputs
ci-own: check-sensor-views check-sensor-faults xcheck check-xcheck-faults alarm-latency-sim check-alarm-faults

# Sources alone: lock, design files, benches and mutants at both levels
ci-signoff:
	signoff run signoff/sf_slice.toml -j 8 --only lock,design,bench,mutants,coverage --out $(CI_STATE)/sf_slice
	signoff run signoff/sf_cluster.toml -j 8 --only lock,design,bench,mutants,coverage --out $(CI_STATE)/sf_cluster

# The slice through global placement, its gate and the floorplan targets
ci-flow: ci-slice-gpl check-floorplan-slice check-floorplan-faults

# Constraints and taps of the slice before routing, and the cluster's
# constraints on its synthesized netlist. The cluster is synthesized with the
# committed snapshot of the slice's views, since only the slice's whole flow
# writes them.
ci-early: ci-flow
	signoff run signoff/sf_slice.toml -j 4 --early $(slice_gpl_db) --out $(CI_STATE)/sf_slice_early
	$(MAKE) cluster-synth SLICE_VIEWS=$(CURDIR)/views/sf_slice
	signoff run signoff/sf_cluster.toml -j 4 --early $(cluster_synth_netlist) -D slice=views/sf_slice \
	  --out $(CI_STATE)/sf_cluster_early
