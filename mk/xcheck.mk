# ============================================================================
# xcheck.mk: four-state simulation of the outputs after reset
# ============================================================================

XCHECK_DIR     ?= build/xcheck
XCHECK_LIMIT   := 300
XCHECK_FLAGS   := -g2012
XCHECK_FAULTS  := tests/cases/xcheck_faults.txt

# The file lists come from sim.mk. The bench goes first, so that its
# timescale also holds for the RTL, which has none.
XCHECK_SLICE   := tb/sf_slice_reset_xcheck_tb.sv $(SIM_MODELS) $(SLICE_RTL)
XCHECK_CLUSTER := tb/sf_reset_xcheck_tb.sv tb/models/droop_sensor_stim.sv \
                  $(CLUSTER_MODELS) $(CLUSTER_RTL)

# ---------------------------------------------------------------- builds
# Icarus reports each always_comb with a constant part-select as sensitive to
# the whole vector. That costs only speed, so the log keeps those lines.
$(XCHECK_DIR)/slice.vvp: $(XCHECK_SLICE)
	@test -n "$(SLICE_RTL)" || { echo "xcheck needs the file lists of mk/sim.mk"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	iverilog $(XCHECK_FLAGS) -s sf_slice_reset_xcheck_tb -o $@ $(XCHECK_SLICE) \
	  > $(XCHECK_DIR)/slice_build.log 2>&1 || { tail -n 30 $(XCHECK_DIR)/slice_build.log; exit 1; }

$(XCHECK_DIR)/cluster.vvp: $(XCHECK_CLUSTER)
	@test -n "$(CLUSTER_RTL)" || { echo "xcheck needs the file lists of mk/sim.mk"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	iverilog $(XCHECK_FLAGS) -s sf_reset_xcheck_tb -o $@ $(XCHECK_CLUSTER) \
	  > $(XCHECK_DIR)/cluster_build.log 2>&1 || { tail -n 30 $(XCHECK_DIR)/cluster_build.log; exit 1; }

# ---------------------------------------------------------------- runs
# A run passes only when it ends with BENCH PASS inside the time limit.
define xcheck_run
	@timeout $(XCHECK_LIMIT) vvp -n $(XCHECK_DIR)/$(1).vvp +period_ns=$(SIM_PERIOD_NS) \
	  > $(XCHECK_DIR)/$(1).log 2>&1; \
	  grep -v '^ERROR' $(XCHECK_DIR)/$(1).log | grep -v 'finish called' | tail -n 3; \
	  if [ "$$(grep '^BENCH ' $(XCHECK_DIR)/$(1).log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "xcheck $(1): pass"; \
	  else \
	    grep '^ERROR' $(XCHECK_DIR)/$(1).log | head -n 5; \
	    echo "xcheck $(1): FAIL ($(XCHECK_DIR)/$(1).log)"; exit 1; \
	  fi
endef

.PHONY: xcheck xcheck-slice xcheck-cluster check-xcheck-faults

xcheck: xcheck-slice xcheck-cluster

xcheck-slice: $(XCHECK_DIR)/slice.vvp
	$(call xcheck_run,slice)

xcheck-cluster: $(XCHECK_DIR)/cluster.vvp
	$(call xcheck_run,cluster)

# Each bad input must end in BENCH FAIL with its own message.
check-xcheck-faults: $(XCHECK_DIR)/slice.vvp $(XCHECK_DIR)/cluster.vvp
	@status=0; count=0; \
	while read -r bench args message; do \
	  case "$$bench" in ''|'#'*) continue ;; esac; \
	  if [ ! -f $(XCHECK_DIR)/$$bench.vvp ] || [ -z "$$args" ] || [ -z "$$message" ]; then \
	    echo "xcheck fault: cannot read '$$bench $$args $$message'"; status=1; continue; \
	  fi; \
	  count=$$((count + 1)); \
	  log=$(XCHECK_DIR)/fault_$${bench}_$$(echo $$args | tr -c 'a-z0-9\n' '_').log; \
	  timeout $(XCHECK_LIMIT) vvp -n $(XCHECK_DIR)/$$bench.vvp $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH FAIL" ] && grep -q -- "$$message" $$log; then \
	    echo "xcheck $$bench $$args: fails, as it must"; \
	  else \
	    echo "xcheck $$bench $$args: NOT caught ($$log)"; status=1; \
	  fi; \
	done < $(XCHECK_FAULTS); \
	[ $$count -gt 0 ] || { echo "xcheck fault: no cases in $(XCHECK_FAULTS)"; status=1; }; \
	exit $$status
