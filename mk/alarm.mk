# ============================================================================
# alarm.mk: alarm latency simulation and alarm wire timing
# ============================================================================

ALARM_DIR     := build/alarm
ALARM_TIMEOUT := 900

# Bounds in clock edges: the requirement's, which a run may tighten, and the
# specification's for a first stage that samples the alarm at once
ALARM_LIMIT       ?= 5
ALARM_SPEC_CYCLES := 4
ALARM_PERIOD_PS   := 937

# Window before an edge in which the synchronizer's first stage is also run
# resolving late, about a flop's setup time at the slow corner
ALARM_APERTURE_PS ?= 30

ALARM_PLUSARGS = +period_ps=$(ALARM_PERIOD_PS) +limit=$(ALARM_LIMIT) \
                 +spec_cycles=$(ALARM_SPEC_CYCLES) +aperture_ps=$(ALARM_APERTURE_PS)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The sensor's stimulus package comes first because the bench imports it,
# then the bench, so that its timescale holds for the models and the RTL,
# which have none. The file lists come from sim.mk.
ALARM_BENCH := tb/models/droop_sensor_stim.sv tb/alarm/sf_alarm_latency_tb.sv \
               tb/alarm/sf_alarm_mesh_stop.sv $(CLUSTER_MODELS)

# Build: $(1) folder, $(2) RTL files
alarm_build = { mkdir -p $(1); \
  test -n "$(CLUSTER_RTL)" || { echo "FAIL setup: the alarm bench needs the file lists of mk/sim.mk"; exit 1; }; \
  iverilog -g2012 -s sf_alarm_latency_tb -o $(1)/bench.vvp $(ALARM_BENCH) $(2) \
    > $(1)/build.log 2>&1 \
  || { grep 'error' $(1)/build.log | head -n 20; echo "FAIL build: $(1)/build.log"; exit 1; }; }

# Run: $(1) folder, $(2) run name, $(3) plusargs, which go first because
# the first of a name wins. It passes only when its last line is BENCH PASS
# inside the time limit.
alarm_run = { start=$$(date +%s); \
  timeout $(ALARM_TIMEOUT) vvp -n $(1)/bench.vvp $(3) $(ALARM_PLUSARGS) > $(1)/$(2).log 2>&1; \
  grep -v 'finish called' $(1)/$(2).log; \
  echo "Run $(2) took $$(( $$(date +%s) - start )) s"; \
  [ "$$(grep '^BENCH ' $(1)/$(2).log | tail -n 1)" = "BENCH PASS" ]; }

$(ALARM_DIR)/rtl/bench.vvp: $(ALARM_BENCH) $(CLUSTER_RTL)
	@$(call alarm_build,$(@D),$(CLUSTER_RTL))

.PHONY: alarm-latency alarm-latency-sim alarm-latency-wire check-alarm-faults

alarm-latency: alarm-latency-sim alarm-latency-wire

alarm-latency-sim: $(ALARM_DIR)/rtl/bench.vvp
	@$(call alarm_run,$(ALARM_DIR)/rtl,idle,+traffic=0)
	@$(call alarm_run,$(ALARM_DIR)/rtl,traffic,+traffic=1)

# ----------------------------------------------------------------------------
# Alarm wire
# ----------------------------------------------------------------------------

# Setup slack at the slow corner from the synchronizer's output register to
# every slice's alarm pin. The routed cluster is the default database. Its
# stage SDC, and its SPEF where one exists, are read from beside it.
ALARM_ODB       ?= $(FLOW_STATE)/sf_cluster/results/asap7/sf_cluster/eco/6_final.odb
ALARM_SDC       ?= $(basename $(ALARM_ODB)).sdc
ALARM_SPEF      ?= $(basename $(ALARM_ODB)).spef
ALARM_SLICE_LIB ?= $(slice_results)/sf_slice_slow.lib
ALARM_OPENROAD   = openroad -exit -no_splash -threads 2

# The slow Liberty list is the flow's own, with the slice view named here.
alarm_libs = $(call flow_orfs,sf_cluster,$(FLOW_DONT_USE)) \
  SLICE_LIB_SLOW=$(abspath $(ALARM_SLICE_LIB)) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p'

# Wire check: $(1) folder, $(2) database, $(3) its SDC, $(4) its SPEF if
# any, $(5) source register pattern
alarm_wire = { mkdir -p $(1); \
  libs=$$($(alarm_libs)); \
  ALARM_ODB=$(2) ALARM_SDC=$(3) ALARM_SPEF=$(4) ALARM_LIBS="$$libs" \
  ALARM_SOURCE='$(5)' ALARM_REPORT=$(1)/worst_path.rpt \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_WIRE_LAYER=M5 \
    timeout $(ALARM_TIMEOUT) $(ALARM_OPENROAD) scripts/alarm_latency.tcl > $(1)/wire.log 2>&1; \
  status=$$?; grep -v '^\[WARNING\|^\[INFO\|^OpenROAD\|^Features\|^This program\|^license' $(1)/wire.log; \
  [ $$status -eq 0 ] && grep -q '^ALARM WIRE PASS' $(1)/wire.log; }

ALARM_SOURCE := u_sensor_if/u_alarm_sync/*

alarm-latency-wire:
	@$(call alarm_wire,$(ALARM_DIR)/wire,$(ALARM_ODB),$(ALARM_SDC),$(ALARM_SPEF),$(ALARM_SOURCE))

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each bad input must fail with the line named here: a tighter limit, an
# extra register before the synchronizer, a catcher without its asynchronous
# set, a slice whose alarm input is tied low and a missing database.
ALARM_FAULTS := $(ALARM_DIR)/faults

# Expects a failure: $(1) name, $(2) pattern in its log, $(3) command
alarm_fault = @mkdir -p $(ALARM_FAULTS); \
  ( $(3) ) > $(ALARM_FAULTS)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q '$(2)' $(ALARM_FAULTS)/$(1).log; then \
    printf '%-15s fails as it must: %s\n' $(1) "$$(grep -m 1 '$(2)' $(ALARM_FAULTS)/$(1).log)"; \
  else \
    echo "FAIL $(1): the check passed a bad input ($(ALARM_FAULTS)/$(1).log)"; exit 1; \
  fi

# Patched RTL copy: $(1) name, $(2) RTL file, $(3) sed script. The copy must
# differ from the original, or the case tests nothing.
alarm_patch = @mkdir -p $(ALARM_FAULTS)/$(1); \
  sed -f tests/cases/$(3) $(2) > $(ALARM_FAULTS)/$(1)/$(notdir $(2)); \
  if cmp -s $(2) $(ALARM_FAULTS)/$(1)/$(notdir $(2)); then \
    echo "FAIL setup: tests/cases/$(3) changes nothing in $(2)"; exit 1; \
  fi; \
  $(call alarm_build,$(ALARM_FAULTS)/$(1),$(filter-out $(2),$(CLUSTER_RTL)) $(ALARM_FAULTS)/$(1)/$(notdir $(2)))

check-alarm-faults: $(ALARM_DIR)/rtl/bench.vvp
	$(call alarm_fault,limit_2,over the limit of 2,$(call alarm_run,$(ALARM_DIR)/rtl,limit_2,+traffic=0 +limit=2))
	$(call alarm_patch,extra_stage,rtl/sf_sensor_if.sv,alarm_extra_stage.sed)
	$(call alarm_fault,extra_stage,over the specification,$(call alarm_run,$(ALARM_FAULTS)/extra_stage,idle,+traffic=0))
	$(call alarm_patch,no_catcher,rtl/sf_sensor_if.sv,alarm_no_catcher.sed)
	$(call alarm_fault,no_catcher,missed by slice,$(call alarm_run,$(ALARM_FAULTS)/no_catcher,idle,+traffic=0))
	$(call alarm_patch,slice_tied,rtl/sf_cluster.sv,alarm_slice_tied.sed)
	$(call alarm_fault,slice_tied,slice 5 never closed,$(call alarm_run,$(ALARM_FAULTS)/slice_tied,idle,+traffic=0))
	$(call alarm_fault,no_database,no database,$(call alarm_wire,$(ALARM_FAULTS)/no_database,$(ALARM_FAULTS)/absent.odb,$(ALARM_SDC),,$(ALARM_SOURCE)))
	@echo "The alarm latency check failed on every bad input, as it must"

# On an existing database, a source pattern that names the first stage
# instead of the synchronizer's output register
.PHONY: check-alarm-wire-faults

check-alarm-wire-faults:
	@test -f $(ALARM_ODB) || { echo "FAIL setup: no database $(ALARM_ODB)"; exit 1; }
	$(call alarm_fault,wrong_source,not at a register matching,$(call alarm_wire,$(ALARM_FAULTS)/wrong_source,$(ALARM_ODB),$(ALARM_SDC),$(ALARM_SPEF),u_sensor_if/u_alarm_sync/stage1*))
	@echo "The alarm wire check failed on a wrong source register, as it must"
