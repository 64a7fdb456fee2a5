# ============================================================================
# signoff.mk: whole rebuild, sign-off runs and hand-off views
# ============================================================================

HANDOFF_DIR := build/handoff


.PHONY: signoff signoff-slice signoff-cluster own-checks handoff cluster-abstract

# Both levels to GDS, the sign-off command at each, then the own scripts.
# Every part runs, and the target fails if any part failed.
signoff: handoff
	@status=0; \
	$(MAKE) signoff-slice   || status=1; \
	$(MAKE) signoff-cluster || status=1; \
	$(MAKE) own-checks      || status=1; \
	exit $$status

signoff-slice: $(FLOW_STATE)/sf_slice/stamp/final
	signoff run signoff/sf_slice.toml -j 8

signoff-cluster: $(FLOW_STATE)/sf_cluster/stamp/final
	signoff run signoff/sf_cluster.toml -j 8

# Own checks of the routed levels, each with its own bad-input case
own-checks:
	@status=0; \
	for target in check-floorplan-slice check-floorplan-cluster check-floorplan-faults \
	              scan-sim-slice scan-sim-cluster check-scan-faults \
	              check-vt-mix check-vt-faults xcheck check-xcheck-faults \
	              alarm-latency check-alarm-faults flat-timing check-flat-faults \
	              ir-drop check-ir-faults check-grid-widths check-grid-faults check-sensor-views; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

cluster-abstract: $(FLOW_STATE)/sf_cluster/stamp/final
	$(call flow_abstract,sf_cluster)

# The cluster's GDS, abstract, timing views, netlist, parasitics and
# constraints, the sensor's views and the slice's views and budgets. The
# cluster's GDS holds the slices' layout. The sensor's cell and the SRAMs'
# stay empty, since their layouts come from their own suppliers.
handoff: cluster-abstract slice-abstract
	@mkdir -p $(HANDOFF_DIR)/sf_cluster $(HANDOFF_DIR)/sf_slice $(HANDOFF_DIR)/droop_sensor
	$(PYTHON_EXE) scripts/merge_gds.py $(cluster_results)/6_final.gds $(slice_results)/6_final.gds \
	  $(HANDOFF_DIR)/sf_cluster/sf_cluster.gds
	cp $(cluster_results)/6_final.v $(cluster_results)/6_final.spef \
	   $(cluster_results)/sf_cluster.lef $(cluster_results)/sf_cluster_*.lib $(HANDOFF_DIR)/sf_cluster/
	cp constraints/sf_cluster_func.sdc constraints/sf_cluster_shift.sdc $(HANDOFF_DIR)/sf_cluster/
	cp $(slice_results)/6_final.gds $(slice_results)/6_final.v $(slice_results)/6_final.spef \
	   $(slice_results)/sf_slice.lef $(slice_results)/sf_slice_*.lib $(HANDOFF_DIR)/sf_slice/
	cp constraints/sf_slice_func.sdc constraints/sf_slice_shift.sdc $(HANDOFF_DIR)/sf_slice/
	cp views/droop_sensor* $(HANDOFF_DIR)/droop_sensor/
	@echo "Hand-off views in $(HANDOFF_DIR)"
