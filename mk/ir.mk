# ============================================================================
# ir.mk: static IR drop of both levels and their sum
# ============================================================================

IR_STATE := build/ir

# Databases under analysis, the routed ones unless given on the command line
IR_SLICE_ODB   ?= $(FLOW_STATE)/sf_slice/results/asap7/sf_slice/eco/6_final.odb
IR_CLUSTER_ODB ?= $(FLOW_STATE)/sf_cluster/results/asap7/sf_cluster/eco/6_final.odb

# ORFS session on a level, with its slow Liberty: $(1) level, $(2) script,
# $(3) folder for the log, $(4) log name
ir_orfs = $(call flow_orfs,$(1),$(FLOW_DONT_USE)) NUM_CORES=2 LOG_DIR=$(CURDIR)/$(3) \
  run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(4)

# The cluster's run also reports the drop by layer and via at the worst
# slice and sensor pins (path.txt).
ir_script_sf_slice   := scripts/ir_drop.tcl
ir_script_sf_cluster := scripts/ir_path.py

# Analysis of a level: $(1) level, $(2) database, $(3) folder, $(4) further
# variables
ir_level = mkdir -p $(3) && rm -f $(3)/results.txt $(3)/path.txt && \
  ( $(call ir_orfs,$(1),$(ir_script_$(1)),$(3),ir_drop) \
      IR_ODB=$(abspath $(2)) IR_RESULTS=$(CURDIR)/$(3)/results.txt $(4) > $(3)/run.log 2>&1; \
    status=$$?; grep '^FAIL\|^\[ERROR' $(3)/run.log; \
    cat $(3)/results.txt 2>/dev/null; exit $$status )

ir_sum = tclsh scripts/ir_sum.tcl

.PHONY: ir-drop ir-slice ir-cluster check-ir-faults

ir-drop: ir-cluster
	@cat $(IR_STATE)/sf_cluster/path.txt
	$(ir_sum) $(IR_STATE)/sf_slice/results.txt $(IR_STATE)/sf_cluster/results.txt

ir-slice:
	@$(call ir_level,sf_slice,$(IR_SLICE_ODB),$(IR_STATE)/sf_slice)

# The cluster takes the slice's power from the slice's own run, and its feed
# points from the bump model that sign-off is given.
ir-cluster: ir-slice
	@mkdir -p $(IR_STATE)/sf_cluster
	@$(call ir_orfs,sf_cluster,flow/sf_cluster/bumps.tcl,$(IR_STATE)/sf_cluster,bumps) \
	  BUMPS_FILE=$(CURDIR)/$(IR_STATE)/sf_cluster/bumps.toml > $(IR_STATE)/sf_cluster/bumps.log 2>&1 \
	  || { tail -3 $(IR_STATE)/sf_cluster/bumps.log; exit 1; }
	@$(call ir_level,sf_cluster,$(IR_CLUSTER_ODB),$(IR_STATE)/sf_cluster, \
	  IR_SLICE_RESULTS=$(CURDIR)/$(IR_STATE)/sf_slice/results.txt \
	  IR_BUMPS=$(CURDIR)/$(IR_STATE)/sf_cluster/bumps.toml)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The sum must pass the two good results and fail each bad one with the
# message named here, and a level must fail without its database.
IR_FAULTS := $(IR_STATE)/faults

ir_fault = $(ir_sum) $(1) $(2) > $(IR_FAULTS)/$(3).log 2>&1; \
  status=$$?; grep -q '$(4)' $(IR_FAULTS)/$(3).log && [ $$status -ne 0 ] \
  || { cat $(IR_FAULTS)/$(3).log; echo "ir_sum passed $(3)"; exit 1; }

check-ir-faults:
	@mkdir -p $(IR_FAULTS)
	@$(ir_sum) tests/cases/ir_slice.txt tests/cases/ir_cluster.txt > $(IR_FAULTS)/good.log 2>&1 \
	  || { cat $(IR_FAULTS)/good.log; echo "ir_sum failed the good results"; exit 1; }
	@sed -f tests/cases/ir_no_vss.sed tests/cases/ir_slice.txt > $(IR_FAULTS)/slice_no_vss.txt
	@$(call ir_fault,$(IR_FAULTS)/slice_no_vss.txt,tests/cases/ir_cluster.txt,no_vss,^FAIL sf_slice: VSS_drop_mv missing)
	@sed -f tests/cases/ir_over_share.sed tests/cases/ir_cluster.txt > $(IR_FAULTS)/cluster_over_share.txt
	@$(call ir_fault,tests/cases/ir_slice.txt,$(IR_FAULTS)/cluster_over_share.txt,over_share,^VDD   sf_cluster .* FAIL$$)
	@sed -f tests/cases/ir_tool_error.sed tests/cases/ir_cluster.txt > $(IR_FAULTS)/cluster_tool_error.txt
	@$(call ir_fault,tests/cases/ir_slice.txt,$(IR_FAULTS)/cluster_tool_error.txt,tool_error,^FAIL sf_cluster: the analysis failed)
	@$(call ir_level,sf_slice,$(IR_FAULTS)/missing.odb,$(IR_FAULTS)/missing) > $(IR_FAULTS)/missing.log 2>&1; \
	  status=$$?; grep -q '^FAIL sf_slice: no database' $(IR_FAULTS)/missing.log && [ $$status -ne 0 ] \
	  || { cat $(IR_FAULTS)/missing.log; echo "ir_drop.tcl ran without a database"; exit 1; }
	@$(call ir_level,sf_cluster,$(IR_FAULTS)/missing.odb,$(IR_FAULTS)/missing_path) > $(IR_FAULTS)/missing_path.log 2>&1; \
	  status=$$?; grep -q '^FAIL sf_cluster: no database' $(IR_FAULTS)/missing_path.log && [ $$status -ne 0 ] \
	  && [ ! -e $(IR_FAULTS)/missing_path/path.txt ] \
	  || { cat $(IR_FAULTS)/missing_path.log; echo "ir_path.py ran without a database"; exit 1; }
	@echo "ir_sum, ir_drop.tcl and ir_path.py failed on every bad input, as they must"
