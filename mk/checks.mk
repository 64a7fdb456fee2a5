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
        check-floorplan-faults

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
