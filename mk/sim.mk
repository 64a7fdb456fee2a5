# ============================================================================
# sim.mk: Verilator runs of the slice and cluster testbenches
# ============================================================================

SIM_DIR       := build/sim
SIM_PERIOD_NS := 0.937
SIM_FLAGS     := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style

SIM_MODELS    := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
CLUSTER_MODELS := $(SIM_MODELS) $(wildcard tb/models/droop_sensor.sv)

# ---------------------------------------------------------------- file lists
SIM_RTL_UNITS := $(filter-out rtl/sf_pkg.sv rtl/droop_sensor.sv,$(wildcard rtl/*.sv))
SLICE_RTL     := rtl/sf_pkg.sv \
                 $(filter rtl/sf_slice%.sv,$(SIM_RTL_UNITS)) \
                 rtl/sf_sram_256x128.sv rtl/sf_clock_gate.sv rtl/sf_sync.sv
CLUSTER_RTL   := rtl/sf_pkg.sv $(SIM_RTL_UNITS)

SLICE_TB      := tb/sf_ref_pkg.sv tb/sf_slice_tb.sv
CLUSTER_TB    := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sf_cluster.json"))["bench"]["files"]))' 2>/dev/null)
CLUSTER_TB    := $(if $(CLUSTER_TB),$(CLUSTER_TB),tb/sf_ref_pkg.sv tb/sf_cluster_tb.sv)

# ---------------------------------------------------------------- runs
# One word per run, its plusargs joined by commas (the run's name in signoff).
SLICE_RUNS    := test=workload test=bypass test=park test=victim test=replace \
                 test=alarm test=backpressure_rate test=reset test=errors \
                 test=random,seed=1 test=random,seed=2 test=random,seed=3
CLUSTER_RUNS  := $(shell python3 -c 'import json; print(" ".join(a.replace(" +", ",").lstrip("+") for a in json.load(open("designs/sf_cluster.json"))["bench"]["plusargs"]))' 2>/dev/null)
CLUSTER_RUNS  := $(if $(CLUSTER_RUNS),$(CLUSTER_RUNS),test=workload)

# Each run passes only when its last line is BENCH PASS.
define sim_runs
	@status=0; \
	for run in $(2); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  $(1)/V$(3) $$args > $(1)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(1)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    printf '%-24s pass  %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-24s FAIL  %6.2f s  (%s)\n' $$run $$seconds $(1)/$$run.log; status=1; \
	  fi; \
	done; \
	exit $$status
endef

# ---------------------------------------------------------------- targets
.PHONY: sim-slice sim-cluster sim-slice-build sim-cluster-build

sim-slice-build:
	mkdir -p $(SIM_DIR)/slice
	verilator $(SIM_FLAGS) --top-module sf_slice_tb -Mdir $(SIM_DIR)/slice \
	  $(SLICE_RTL) $(SIM_MODELS) $(SLICE_TB) > $(SIM_DIR)/slice/build.log 2>&1 \
	  || (tail -n 30 $(SIM_DIR)/slice/build.log; exit 1)

sim-slice: sim-slice-build
	$(call sim_runs,$(SIM_DIR)/slice,$(SLICE_RUNS),sf_slice_tb)

sim-cluster-build:
	mkdir -p $(SIM_DIR)/cluster
	verilator $(SIM_FLAGS) --top-module sf_cluster_tb -Mdir $(SIM_DIR)/cluster \
	  $(CLUSTER_RTL) $(CLUSTER_MODELS) $(filter-out $(CLUSTER_MODELS),$(CLUSTER_TB)) \
	  > $(SIM_DIR)/cluster/build.log 2>&1 \
	  || (tail -n 30 $(SIM_DIR)/cluster/build.log; exit 1)

sim-cluster: sim-cluster-build
	$(call sim_runs,$(SIM_DIR)/cluster,$(CLUSTER_RUNS),sf_cluster_tb)
