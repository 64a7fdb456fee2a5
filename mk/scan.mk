# ============================================================================
# scan.mk: scan shift simulation and Vt mix of placed databases
# ============================================================================

DFT_STATE    := build/dft
DFT_OPENROAD  = openroad -exit -no_splash -threads 3
DFT_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j 3 \
                -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT

# Databases under test, the routed ones unless given on the command line
SCAN_SLICE_ODB   ?= $(slice_results)/6_final.odb
SCAN_CLUSTER_ODB ?= $(cluster_results)/6_final.odb
VT_SLICE_ODB     ?= $(slice_results)/6_final.odb
VT_CLUSTER_ODB   ?= $(cluster_results)/6_final.odb

# SLVT share of standard cells, in percent
VT_LIMIT := 25

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Typical Liberty of every Vt gives yosys the cell functions. Yosys skips the
# clock gate, whose model lies in tb/models with the SRAM's.
DFT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
DFT_LIBS    := $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach vt,R L SL, \
                 $(wildcard $(DFT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*)))
DFT_CELLS   := $(DFT_STATE)/cells/asap7_cells.v
DFT_MODELS  := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/ICGx5_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv
DFT_BENCH   := tb/scan/scan_shift_check.sv

$(DFT_CELLS):
	@mkdir -p $(@D)
	@[ $(words $(DFT_LIBS)) -eq 15 ] || { echo "FAIL setup: $(words $(DFT_LIBS)) of 15 Liberty files under $(DFT_LIB_DIR)"; exit 1; }
	@echo "Cell models from $(words $(DFT_LIBS)) Liberty files"
	@yosys -q -l $(@D)/yosys.log -p '$(foreach lib,$(DFT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new'
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The reset synchronizer's two stages and the alarm catcher have an
# asynchronous reset or set, which no scan flop of the library has. They stay
# off the chains, and test_mode bypasses the synchronizer.
SCAN_OFF_CHAIN_sf_cluster := u_reset_sync/stage1* u_reset_sync/stage2* u_sensor_if/alarm_caught*

# Trace and netlist: $(1) folder, $(2) database, $(3) hardened block tables,
# $(4) flops off the chains by design
scan_trace = { mkdir -p $(1); rm -f $(1)/chains.txt $(1)/netlist.v; \
  SCAN_DIR=$(1) SCAN_ODB=$(2) SCAN_BLOCKS='$(3)' SCAN_LIBS='$(DFT_LIBS)' SCAN_OFF_CHAIN='$(4)' \
    $(DFT_OPENROAD) scripts/scan_shift.tcl > $(1)/trace.log 2>&1; \
  status=$$?; grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^license' $(1)/trace.log; \
  [ $$status -eq 0 ] && grep -q '^SCAN TRACE PASS' $(1)/trace.log; }

# Bench build: $(1) folder, $(2) bench top, $(3) netlists, $(4) models
scan_build = { start=$$(date +%s); \
  $(DFT_VERILATOR) --top-module $(2) -Mdir $(1)/obj $(DFT_CELLS) $(DFT_MODELS) $(4) \
    $(3) $(DFT_BENCH) tb/scan/$(2).sv > $(1)/build.log 2>&1 \
  || { tail -n 30 $(1)/build.log; echo "FAIL build: $(1)/build.log"; exit 1; }; \
  echo "Bench built in $$(( $$(date +%s) - start )) s"; }

# Shift run: $(1) folder, $(2) bench top
scan_run = { start=$$(date +%s); \
  $(1)/obj/V$(2) +chains=$(1)/chains.txt > $(1)/shift.log 2>&1; \
  grep -v '^- ' $(1)/shift.log; echo "Shift run took $$(( $$(date +%s) - start )) s"; \
  [ "$$(grep -v '^- ' $(1)/shift.log | tail -n 1)" = "BENCH PASS" ]; }

# A level: $(1) folder, $(2) name, $(3) trace, $(4) build, $(5) run. The
# shift is simulated whenever every chain traced, even beside a flop that
# is on no chain.
scan_level = { $(3); trace=$$?; \
  if [ -s $(1)/chains.txt ]; then $(4) && $(5); shift=$$?; \
  else echo "No shift simulation: a chain did not trace"; shift=1; fi; \
  if [ $$trace -eq 0 ] && [ $$shift -eq 0 ]; then echo "SCAN PASS: $(2)"; \
  else echo "SCAN FAIL: $(2), trace $$([ $$trace -eq 0 ] && echo passed || echo failed), shift $$([ $$shift -eq 0 ] && echo passed || echo failed)"; exit 1; fi; }

# The slice alone: $(1) folder, $(2) database
scan_slice = $(call scan_level,$(1),sf_slice, \
  $(call scan_trace,$(1),$(2)), \
  $(call scan_build,$(1),sf_slice_scan_tb,$(1)/netlist.v), \
  $(call scan_run,$(1),sf_slice_scan_tb))

.PHONY: scan-sim-slice scan-sim-cluster check-scan-faults

scan-sim-slice: $(DFT_CELLS)
	@$(call scan_slice,$(DFT_STATE)/slice,$(SCAN_SLICE_ODB))

# The slice's chains enter the cluster's trace as tables, and its netlist
# the cluster's bench, where it is verilated once for all eight instances.
# The slice database should be the one that the cluster's views were
# written from.
scan-sim-cluster: $(DFT_CELLS)
	@$(call scan_level,$(DFT_STATE)/cluster,sf_cluster with sf_slice, \
	  $(call scan_trace,$(DFT_STATE)/cluster_slice,$(SCAN_SLICE_ODB)); slice=$$?; \
	  $(call scan_trace,$(DFT_STATE)/cluster,$(SCAN_CLUSTER_ODB),sf_slice=$(DFT_STATE)/cluster_slice/chains.txt,$(SCAN_OFF_CHAIN_sf_cluster)) \
	  && [ $$slice -eq 0 ], \
	  $(call scan_build,$(DFT_STATE)/cluster,sf_cluster_scan_tb, \
	    $(DFT_STATE)/cluster_slice/netlist.v $(DFT_STATE)/cluster/netlist.v, \
	    --hierarchical tb/scan/sf_cluster_scan.vlt tb/models/droop_sensor_stim.sv tb/models/droop_sensor.sv), \
	  $(call scan_run,$(DFT_STATE)/cluster,sf_cluster_scan_tb))

# ----------------------------------------------------------------------------
# Scan faults
# ----------------------------------------------------------------------------

# Each bad input must fail with the line named here. The two table cases
# reuse the bench that scan-sim-slice built, with a chain table one flop too
# long and one with an inversion too many. The last two name an off-chain
# flop that does not exist and one that is on a chain.
DFT_FAULTS := $(DFT_STATE)/faults

# Expects a failure: $(1) name, $(2) pattern in its log, $(3) command
scan_fault = @mkdir -p $(DFT_FAULTS); \
  ( $(3) ) > $(DFT_FAULTS)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q '$(2)' $(DFT_FAULTS)/$(1).log; then \
    printf '%-15s fails as it must: %s\n' $(1) "$$(grep -m 1 '$(2)' $(DFT_FAULTS)/$(1).log)"; \
  else \
    echo "FAIL $(1): the check passed a bad input ($(DFT_FAULTS)/$(1).log)"; exit 1; \
  fi

# Bad database: $(1) name, $(2) case script
scan_case = @mkdir -p $(DFT_FAULTS); \
  CASE_IN=$(SCAN_SLICE_ODB) CASE_OUT=$(DFT_FAULTS)/$(1).odb \
    $(DFT_OPENROAD) tests/cases/$(2) > $(DFT_FAULTS)/$(1)_case.log 2>&1 \
  || { cat $(DFT_FAULTS)/$(1)_case.log; exit 1; }

check-scan-faults: scan-sim-slice
	$(call scan_fault,no_database,no database,$(call scan_slice,$(DFT_FAULTS)/no_database,$(DFT_FAULTS)/absent.odb))
	$(call scan_case,swapped_si,scan_swap_si.tcl)
	$(call scan_fault,swapped_si,on no chain,$(call scan_slice,$(DFT_FAULTS)/swapped_si,$(DFT_FAULTS)/swapped_si.odb))
	$(call scan_case,enable_low,scan_enable_low.tcl)
	$(call scan_fault,enable_low,FAIL from cycle,$(call scan_slice,$(DFT_FAULTS)/enable_low,$(DFT_FAULTS)/enable_low.odb))
	@awk -f tests/cases/scan_table_longer.awk $(DFT_STATE)/slice/chains.txt > $(DFT_FAULTS)/longer.txt
	$(call scan_fault,longer_table,FAIL from cycle,$(DFT_STATE)/slice/obj/Vsf_slice_scan_tb +chains=$(DFT_FAULTS)/longer.txt)
	@awk -f tests/cases/scan_table_polarity.awk $(DFT_STATE)/slice/chains.txt > $(DFT_FAULTS)/polarity.txt
	$(call scan_fault,polarity_table,FAIL from cycle,$(DFT_STATE)/slice/obj/Vsf_slice_scan_tb +chains=$(DFT_FAULTS)/polarity.txt)
	$(call scan_fault,off_chain_none,matches 0 registers,$(call scan_trace,$(DFT_FAULTS)/off_chain_none,$(SCAN_SLICE_ODB),,u_no_such_flop*))
	$(call scan_fault,off_chain_held,is on chain,$(call scan_trace,$(DFT_FAULTS)/off_chain_held,$(SCAN_SLICE_ODB),,u_egress.u_rsp.out_data?1?$$_SDFF*))
	@echo "The scan check failed on every bad input, as it must"

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

.PHONY: check-vt-mix check-vt-mix-slice check-vt-mix-cluster check-vt-faults

check-vt-mix: check-vt-mix-slice check-vt-mix-cluster

check-vt-mix-slice:
	VT_LIMIT=$(VT_LIMIT) VT_ODB=$(VT_SLICE_ODB) $(DFT_OPENROAD) scripts/check_vt_mix.tcl

check-vt-mix-cluster:
	VT_LIMIT=$(VT_LIMIT) VT_ODB=$(VT_CLUSTER_ODB) VT_BLOCK_ODB=$(VT_SLICE_ODB) \
	  $(DFT_OPENROAD) scripts/check_vt_mix.tcl

# A slice turned to SLVT wherever a twin exists, and one with a cell of no
# flavour, must both fail.
vt_case = @mkdir -p $(DFT_FAULTS); \
  CASE_IN=$(VT_SLICE_ODB) CASE_OUT=$(DFT_FAULTS)/$(1).odb CASE_FAULT=$(2) \
    $(DFT_OPENROAD) tests/cases/vt_mix_faults.tcl > $(DFT_FAULTS)/$(1)_case.log 2>&1 \
  || { cat $(DFT_FAULTS)/$(1)_case.log; exit 1; }

vt_check = VT_LIMIT=$(VT_LIMIT) VT_ODB=$(1) $(DFT_OPENROAD) scripts/check_vt_mix.tcl

check-vt-faults:
	$(call vt_case,all_slvt,slvt)
	$(call scan_fault,all_slvt,is over the limit,$(call vt_check,$(DFT_FAULTS)/all_slvt.odb))
	$(call vt_case,no_flavour,flavour)
	$(call scan_fault,no_flavour,have no Vt flavour,$(call vt_check,$(DFT_FAULTS)/no_flavour.odb))
	$(call scan_fault,vt_no_database,no database,$(call vt_check,$(DFT_FAULTS)/absent.odb))
	@echo "check_vt_mix failed on every bad input, as it must"
