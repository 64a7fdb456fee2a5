# ============================================================================
# checks.mk: the project's own checks of views and floorplans
# ============================================================================

CHECK_OPENROAD = openroad -exit -no_splash -threads 2
CHECK_STATE   := build/checks

slice_gpl_odb   = build/flow/sf_slice/results/asap7/sf_slice/base/3_3_place_gp.odb

# The cluster is judged routed: global placement ignores the keep-out's
# placement blockage, which only legalization enforces.
CHECK_CLUSTER_ODB ?= build/flow/sf_cluster/results/asap7/sf_cluster/base/6_final.odb
slice_synth_odb   = build/flow/sf_slice/results/asap7/sf_slice/base/1_synth.odb
cluster_synth_odb = build/flow/sf_cluster/results/asap7/sf_cluster/base/1_synth.odb

.PHONY: check-sensor-views check-sensor-faults check-floorplan-slice check-floorplan-cluster \
        check-floorplan-faults check-grid-widths check-grid-faults

check-sensor-views:
	$(CHECK_OPENROAD) scripts/check_sensor_views.tcl

# The SS view with a wrong hold figure must fail the check
check-sensor-faults:
	@mkdir -p $(CHECK_STATE)
	@SENSOR_LIB_SS=tests/cases/droop_sensor_ss_hold.lib $(CHECK_OPENROAD) scripts/check_sensor_views.tcl \
	  > $(CHECK_STATE)/fault_sensor.log 2>&1; \
	  status=$$?; grep -q 'FAIL' $(CHECK_STATE)/fault_sensor.log && [ $$status -ne 0 ] \
	  && echo "check_sensor_views fails on a wrong hold figure, as it must" \
	  || { echo "check_sensor_views passed a wrong hold figure"; exit 1; }

check-floorplan-slice: $(FLOW_STATE)/sf_slice/stamp/gpl
	CHECK_LEVEL=sf_slice CHECK_ODB=$(slice_gpl_odb) CHECK_SYNTH_ODB=$(slice_synth_odb) CHECK_CONFIG=flow/sf_slice/config.mk \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl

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
