# ============================================================================
# checks.mk: the project's own checks of views and floorplans
# ============================================================================

CHECK_OPENROAD = openroad -exit -no_splash -threads 2
CHECK_STATE   := build/checks

slice_gpl_odb   = build/flow/sf_slice/results/asap7/sf_slice/base/3_3_place_gp.odb

# The cluster is judged routed: global placement ignores the keep-out's
# placement blockage, which only legalization enforces.
CHECK_CLUSTER_ODB ?= build/flow/sf_cluster/results/asap7/sf_cluster/eco/6_final.odb
slice_synth_odb   = build/flow/sf_slice/results/asap7/sf_slice/base/1_synth.odb
cluster_synth_odb = build/flow/sf_cluster/results/asap7/sf_cluster/base/1_synth.odb

# The keep-out's faults are cut into the cluster's floorplan, which holds its
# routing blockage and no wires yet.
CHECK_CLUSTER_FLOORPLAN_ODB ?= $(cluster_base_results)/2_floorplan.odb

.PHONY: check-sensor-views check-sensor-faults check-floorplan-slice check-floorplan-cluster \
        check-floorplan-faults check-floorplan-cluster-faults check-grid-widths check-grid-faults \
        ci-floorplan-slice check-listed-faults

check-sensor-views:
	$(CHECK_OPENROAD) scripts/check_sensor_views.tcl

# Each bad SS view must fail the check with the message named here: a wrong
# hold figure, an alarm without an arc and an alarm launched by the clock.
sensor_fault = SENSOR_LIB_SS=$(2) $(CHECK_OPENROAD) scripts/check_sensor_views.tcl \
    > $(CHECK_STATE)/fault_sensor_$(1).log 2>&1; \
  status=$$?; grep -q '$(3)' $(CHECK_STATE)/fault_sensor_$(1).log && [ $$status -ne 0 ] \
  && echo "check_sensor_views fails on $(4), as it must" \
  || { echo "check_sensor_views passed $(4)"; failed=1; }

check-sensor-faults:
	@mkdir -p $(CHECK_STATE)
	@sed -f tests/cases/sensor_alarm_no_arc.sed views/droop_sensor_ss.lib > $(CHECK_STATE)/sensor_alarm_no_arc.lib
	@sed -f tests/cases/sensor_alarm_clocked.sed views/droop_sensor_ss.lib > $(CHECK_STATE)/sensor_alarm_clocked.lib
	@for case in sensor_alarm_no_arc sensor_alarm_clocked; do \
	  ! cmp -s views/droop_sensor_ss.lib $(CHECK_STATE)/$$case.lib || { echo "$$case.lib equals the good view"; exit 1; }; \
	done
	@failed=0; \
	$(call sensor_fault,hold,tests/cases/droop_sensor_ss_hold.lib,has hold 4.0 ps in the view,a wrong hold figure); \
	$(call sensor_fault,no_arc,$(CHECK_STATE)/sensor_alarm_no_arc.lib,missing arc thr_droop,an alarm without an arc); \
	$(call sensor_fault,clocked,$(CHECK_STATE)/sensor_alarm_clocked.lib,unexpected arc clk alarm,an alarm launched by the clock); \
	exit $$failed

check-floorplan-slice: $(FLOW_STATE)/sf_slice/stamp/gpl
	CHECK_LEVEL=sf_slice CHECK_ODB=$(slice_gpl_odb) CHECK_SYNTH_ODB=$(slice_synth_odb) CHECK_CONFIG=flow/sf_slice/config.mk \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# CI's floorplan check of the slice: a failed item passes only under a
# pending row check-floorplan-slice:ITEM, which must still fail.
ci-floorplan-slice: $(FLOW_STATE)/sf_slice/stamp/gpl
	@mkdir -p $(CHECK_STATE)
	@$(MAKE) --no-print-directory check-floorplan-slice > $(CHECK_STATE)/floorplan_slice.log 2>&1; \
	  status=$$?; cat $(CHECK_STATE)/floorplan_slice.log; \
	  python3 scripts/listed_misses.py --check check-floorplan-slice --status $$status \
	    --pending signoff/pending $(CHECK_STATE)/floorplan_slice.log

# Each bad case must fail the pending comparison: an unlisted failed item, a
# row whose item passes and a log cut short. The listed miss must pass.
listed_case = python3 scripts/listed_misses.py --check check-floorplan-slice --status $(2) \
    --pending tests/cases/$(3) tests/cases/listed_$(1).log > $(CHECK_STATE)/listed_$(1)_$(3).log 2>&1

check-listed-faults:
	@mkdir -p $(CHECK_STATE)
	@failed=0; \
	$(call listed_case,fail,1,listed_pending_none) && { echo "listed_misses passed an unlisted failed item"; failed=1; }; \
	$(call listed_case,pass,0,listed_pending) && { echo "listed_misses passed a row whose item passes"; failed=1; }; \
	$(call listed_case,cut,1,listed_pending) && { echo "listed_misses passed a log cut short"; failed=1; }; \
	$(call listed_case,fail,1,listed_pending) || { echo "listed_misses failed a listed miss"; failed=1; }; \
	[ $$failed -eq 0 ] && echo "listed_misses fails on the three bad cases and passes the listed miss, as it must"; \
	exit $$failed

check-floorplan-cluster:
	CHECK_LEVEL=sf_cluster CHECK_ODB=$(CHECK_CLUSTER_ODB) CHECK_SYNTH_ODB=$(cluster_synth_odb) CHECK_CONFIG=flow/sf_cluster/config.mk \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# Each bad input must make the check fail with the item named here.
check-floorplan-faults: $(FLOW_STATE)/sf_slice/stamp/gpl
	@mkdir -p $(CHECK_STATE)
	@CHECK_LEVEL=sf_slice CHECK_ODB=$(slice_gpl_odb) CHECK_SYNTH_ODB=$(slice_synth_odb) CHECK_CONFIG=tests/cases/floorplan_bad_config.mk \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECK_STATE)/fault_config.log 2>&1; \
	  status=$$?; grep -q '^FAIL routing_layer' $(CHECK_STATE)/fault_config.log && [ $$status -ne 0 ] \
	  || { echo "check_floorplan passed a slice routed to M7"; exit 1; }
	@CASE_IN=$(slice_gpl_odb) CASE_OUT=$(CHECK_STATE)/turned_sram.odb \
	  $(CHECK_OPENROAD) tests/cases/floorplan_turn_sram.tcl > $(CHECK_STATE)/turn_sram.log 2>&1
	@CHECK_LEVEL=sf_slice CHECK_ODB=$(CHECK_STATE)/turned_sram.odb CHECK_SYNTH_ODB=$(slice_synth_odb) CHECK_CONFIG=flow/sf_slice/config.mk \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECK_STATE)/fault_sram.log 2>&1; \
	  status=$$?; grep -q '^FAIL sram_orient' $(CHECK_STATE)/fault_sram.log && [ $$status -ne 0 ] \
	  || { echo "check_floorplan passed a turned SRAM"; exit 1; }
	@echo "check_floorplan failed on both bad inputs, as it must"

# A cluster case $(1) written by tests/cases/keepout_$(1).tcl must fail the
# check with the line $(2); $(3) names the fault.
keepout_fault = rm -f $(CHECK_STATE)/keepout_$(1).odb $(CHECK_STATE)/fault_keepout_$(1).log; \
  CASE_IN=$(CHECK_CLUSTER_FLOORPLAN_ODB) CASE_OUT=$(CHECK_STATE)/keepout_$(1).odb \
    $(CHECK_OPENROAD) tests/cases/keepout_$(1).tcl > $(CHECK_STATE)/keepout_$(1).log 2>&1 \
  && { CHECK_LEVEL=sf_cluster CHECK_ODB=$(CHECK_STATE)/keepout_$(1).odb CHECK_SYNTH_ODB=$(cluster_synth_odb) \
         CHECK_CONFIG=flow/sf_cluster/config.mk $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
         > $(CHECK_STATE)/fault_keepout_$(1).log 2>&1; \
       status=$$?; grep '$(2)' $(CHECK_STATE)/fault_keepout_$(1).log && [ $$status -ne 0 ]; } \
  && echo "check_floorplan fails on $(3), as it must" \
  || { grep -hsE '^(CASE ERROR|Error|(PASS|FAIL) (sensor_blockage|keepout_wires))' \
         $(CHECK_STATE)/keepout_$(1).log $(CHECK_STATE)/fault_keepout_$(1).log; \
       echo "check_floorplan passed $(3), or its case was not written"; failed=1; }

# The keep-out without its routing blockage must fail sensor_blockage with
# all of it open on M1 to M7 (the pin strip aside on M4), and a signal wire
# added in the halo must fail keepout_wires.
check-floorplan-cluster-faults:
	@mkdir -p $(CHECK_STATE)
	@failed=0; \
	$(call keepout_fault,no_blockage,^FAIL sensor_blockage: .*M1 2000.00 um2 open.*M2 2000.00 um2 open.*M3 2000.00 um2 open.*M4 .*M5 2000.00 um2 open.*M6 2000.00 um2 open.*M7 2000.00 um2 open,a keep-out without routing blockage); \
	$(call keepout_fault,signal_wire,^FAIL keepout_wires: 1 routed shapes of 1 nets in the keep-out: .* M5 .[0-9],a signal wire in the halo); \
	exit $$failed

# ----------------------------------------------------------------------------
# Timing views against the routed databases
# ----------------------------------------------------------------------------

# Each block's results folder, which a run on another build may name instead
VIEWS_RESULTS_sf_slice   ?= $(slice_results)
VIEWS_RESULTS_sf_cluster ?= $(cluster_results)
VIEWS_CORNERS            := slow typical fast

# One corner's view against the routed database, in the flow's session for
# that corner: $(1) block, $(2) corner, $(3) view file, $(4) log
check_views = $(call flow_orfs,$(1),$(FLOW_DONT_USE)) run \
    RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl RUN_LOG_NAME_STEM=8_views_$(2) \
    RESULTS_DIR=$(abspath $(VIEWS_RESULTS_$(1))) VIEW_CORNER=$(2) VIEW_LIB=$(abspath $(3)) \
    > $(4) 2>&1

.PHONY: check-views check-views-faults

# Every corner of both levels runs, and the target fails if any failed.
check-views:
	@mkdir -p $(CHECK_STATE)
	@status=0; \
	for block in sf_slice sf_cluster; do \
	  for corner in $(VIEWS_CORNERS); do \
	    $(MAKE) --no-print-directory check-views-one VIEWS_BLOCK=$$block VIEWS_CORNER=$$corner || status=1; \
	  done; \
	done; \
	exit $$status

# One block and corner, named by VIEWS_BLOCK and VIEWS_CORNER
.PHONY: check-views-one
check-views-one:
	@mkdir -p $(CHECK_STATE)
	@$(call check_views,$(VIEWS_BLOCK),$(VIEWS_CORNER),$(VIEWS_RESULTS_$(VIEWS_BLOCK))/$(VIEWS_BLOCK)_$(VIEWS_CORNER).lib,$(CHECK_STATE)/views_$(VIEWS_BLOCK)_$(VIEWS_CORNER).log); \
	status=$$?; \
	grep -E '^(figure|capacitance|clock|setup|hold|output|Outputs:) ' $(CHECK_STATE)/views_$(VIEWS_BLOCK)_$(VIEWS_CORNER).log; \
	grep -E '^VIEWS (PASS|FAIL)' $(CHECK_STATE)/views_$(VIEWS_BLOCK)_$(VIEWS_CORNER).log \
	  || echo "VIEWS FAIL: $(VIEWS_BLOCK) $(VIEWS_CORNER), no verdict ($(CHECK_STATE)/views_$(VIEWS_BLOCK)_$(VIEWS_CORNER).log)"; \
	exit $$status

# Each bad view must fail with the figure named here: the slice's SS view with
# one input's capacitance typed ten times too large, and its SS view checked
# at FF, as when several corners share the session that writes the views.
check-views-faults:
	@mkdir -p $(CHECK_STATE)
	@sed '/pin("in0_valid")/,/capacitance/ s/capacitance : [0-9.]*;/capacitance : 66.7765;/' \
	  $(VIEWS_RESULTS_sf_slice)/sf_slice_slow.lib > $(CHECK_STATE)/views_bad_cap.lib
	@! cmp -s $(VIEWS_RESULTS_sf_slice)/sf_slice_slow.lib $(CHECK_STATE)/views_bad_cap.lib \
	  || { echo "views_bad_cap.lib equals the good view"; exit 1; }
	@failed=0; \
	$(call check_views,sf_slice,slow,$(CHECK_STATE)/views_bad_cap.lib,$(CHECK_STATE)/fault_views_cap.log); \
	status=$$?; grep -q '^FAIL capacitance in0_valid:' $(CHECK_STATE)/fault_views_cap.log && [ $$status -ne 0 ] \
	  && echo "check_views fails on a wrong capacitance, as it must" \
	  || { echo "check_views passed a wrong capacitance"; failed=1; }; \
	$(call check_views,sf_slice,fast,$(VIEWS_RESULTS_sf_slice)/sf_slice_slow.lib,$(CHECK_STATE)/fault_views_corner.log); \
	status=$$?; \
	for kind in clock setup hold; do \
	  grep -q "^FAIL $$kind " $(CHECK_STATE)/fault_views_corner.log || missed="$$missed $$kind"; \
	done; \
	[ -z "$$missed" ] && [ $$status -ne 0 ] \
	  && echo "check_views fails on the SS view at FF in clock, setup and hold, as it must" \
	  || { echo "check_views passed the SS view at FF in:$$missed"; failed=1; }; \
	exit $$failed

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

check-grid-widths:
	CHECK_ODB=$(CHECK_CLUSTER_ODB) $(CHECK_OPENROAD) scripts/check_grid_widths.tcl

# A 0.704 um M7 strap added to the cluster must fail the check.
check-grid-faults:
	@mkdir -p $(CHECK_STATE)
	@CASE_IN=$(CHECK_CLUSTER_ODB) CASE_OUT=$(CHECK_STATE)/wide_m7.odb \
	  $(CHECK_OPENROAD) tests/cases/grid_wide_m7.tcl > $(CHECK_STATE)/wide_m7.log 2>&1
	@CHECK_ODB=$(CHECK_STATE)/wide_m7.odb $(CHECK_OPENROAD) scripts/check_grid_widths.tcl \
	  > $(CHECK_STATE)/fault_grid.log 2>&1; \
	  status=$$?; grep -q '^FAIL width: VDD M7 0.704 um wide at (10.000, 10.000)' $(CHECK_STATE)/fault_grid.log \
	  && [ $$status -ne 0 ] && echo "check_grid_widths fails on a wide M7 strap, as it must" \
	  || { cat $(CHECK_STATE)/fault_grid.log; echo "check_grid_widths passed a wide M7 strap"; exit 1; }
