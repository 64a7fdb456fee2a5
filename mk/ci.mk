# ============================================================================
# ci.mk: the test command of the README, run by .ci/run
# ============================================================================

CI_STATE := build/ci
CI_LOGS  := $(CI_STATE)/logs

slice_gpl_db          = $(FLOW_STATE)/sf_slice/results/asap7/sf_slice/base/3_3_place_gp.odb
cluster_synth_netlist = $(FLOW_STATE)/sf_cluster/results/asap7/sf_cluster/base/1_2_yosys.v

.PHONY: ci ci-flow ci-own

# Own checks that need no routed layout, each with its bad inputs
ci-own: check-sensor-views check-sensor-faults xcheck check-xcheck-faults alarm-latency-sim check-alarm-faults \
        check-listed-faults

# The slice through global placement, its gate and the floorplan targets,
# with the listed misses of the pending list
ci-flow: ci-slice-gpl ci-floorplan-slice check-floorplan-faults

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------

# Every part has a fixed thread count, so that a run repeats exactly (the ORFS
# stage hashes include NUM_CORES).

# Sources alone, split by check: each bench build of the slice is one long
# compile of a single file, which more threads do not shorten.
ci_command.slice-bench     = signoff run signoff/sf_slice.toml -j 1 --only lock,design,bench \
                               --out $(CI_STATE)/sf_slice_bench
ci_command.slice-coverage  = signoff run signoff/sf_slice.toml -j 1 --only coverage \
                               --out $(CI_STATE)/sf_slice_coverage
ci_command.slice-mutants   = signoff run signoff/sf_slice.toml -j 2 --only mutants \
                               --out $(CI_STATE)/sf_slice_mutants
ci_command.cluster-bench   = signoff run signoff/sf_cluster.toml -j 2 --only lock,design,bench,coverage \
                               --out $(CI_STATE)/sf_cluster_bench
ci_command.cluster-mutants = signoff run signoff/sf_cluster.toml -j 4 --only mutants \
                               --out $(CI_STATE)/sf_cluster_mutants

# The slice through global placement, then its constraints and taps there
ci_command.slice-flow = $(MAKE) --no-print-directory FLOW_CORES=4 ci-flow; \
  signoff run signoff/sf_slice.toml -j 4 --early $(slice_gpl_db) --out $(CI_STATE)/sf_slice_early

# The cluster's constraints on its synthesized netlist. The cluster is
# synthesized with the committed snapshot of the slice's views, since only
# the slice's whole flow writes them.
ci_command.cluster-early = $(MAKE) --no-print-directory FLOW_CORES=2 cluster-synth SLICE_VIEWS=$(CURDIR)/views/sf_slice; \
  signoff run signoff/sf_cluster.toml -j 2 --early $(cluster_synth_netlist) -D slice=views/sf_slice \
    --out $(CI_STATE)/sf_cluster_early

ci_command.own = $(MAKE) --no-print-directory ci-own

CI_PARTS := slice-bench slice-coverage slice-mutants cluster-bench cluster-mutants \
            slice-flow cluster-early own

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The parts of a lane run in turn and the lanes run at once, with 14 threads
# in all:
#   threads  parts
#   1        slice-bench
#   1        slice-coverage
#   2        slice-mutants
#   2        cluster-bench, cluster-early, own
#   4        cluster-mutants
#   4        slice-flow
CI_LANES := 6

ifeq ($(CI_IN_LANES),1)
ci-part-cluster-early: | ci-part-cluster-bench
ci-part-own:           | ci-part-cluster-early
endif

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A part writes its own log, which is printed whole when the part ends, and
# a status file for the summary. Output is synchronized by recipe line, so
# that the start of every part shows at once.

# The commands of a part start without MAKEFLAGS, so that no make inside
# joins the lanes' job server and takes more threads. In the lanes a failed
# part returns success, so that the parts queued behind it still run, and
# the summary fails the run.
.PHONY: $(addprefix ci-part-,$(CI_PARTS))

$(addprefix ci-part-,$(CI_PARTS)): ci-part-%:
	@mkdir -p $(CI_LOGS)
	@echo "==== $*: started at $$(date +%T)"
	@start=$$(date +%s); \
	( unset MAKEFLAGS MFLAGS MAKELEVEL; set -e; $(ci_command.$*) ) > $(CI_LOGS)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $(CI_LOGS)/$*.status; \
	echo "==== $*: exit $$status after $$seconds s ($(CI_LOGS)/$*.log)"; \
	cat $(CI_LOGS)/$*.log; \
	[ $$status -eq 0 ] || [ "$(CI_IN_LANES)" = 1 ]

ci:
	@rm -rf $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_LANES) --output-sync=line CI_IN_LANES=1 \
	  $(addprefix ci-part-,$(CI_PARTS)); \
	lanes=$$?; \
	failed=; \
	printf '%-16s %-6s %8s\n' part result seconds; \
	for part in $(CI_PARTS); do \
	  status=missing; seconds=-; \
	  [ -f $(CI_LOGS)/$$part.status ] && read -r status seconds < $(CI_LOGS)/$$part.status; \
	  if [ "$$status" = 0 ]; then result=pass; else result=FAIL; failed="$$failed $$part"; fi; \
	  printf '%-16s %-6s %8s\n' $$part $$result $$seconds; \
	done; \
	echo "total $$(( $$(date +%s) - start )) s"; \
	for part in $$failed; do \
	  echo "==== $$part failed, last lines of $(CI_LOGS)/$$part.log"; \
	  tail -n 40 $(CI_LOGS)/$$part.log; \
	done; \
	if [ -n "$$failed" ] || [ $$lanes -ne 0 ]; then echo "CI FAIL:$$failed"; exit 1; fi
	@echo "CI PASS"
