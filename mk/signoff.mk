# ============================================================================
# signoff.mk: whole rebuild, sign-off runs and hand-off views
# ============================================================================

HANDOFF_DIR := build/handoff


.PHONY: signoff signoff-slice signoff-cluster own-checks handoff cluster-abstract

# Both levels to GDS, the sign-off command at each, then the own scripts.
# The slice's sign-off runs beside the cluster's layout, which needs only the
# slice's views; its output goes to build/signoff-slice.log and is printed
# when it ends. Every part runs, and the target fails if any part failed.
signoff:
	@status=0; \
	$(MAKE) $(FLOW_STATE)/sf_slice/stamp/eco || exit 1; \
	mkdir -p build; \
	( $(MAKE) signoff-slice > build/signoff-slice.log 2>&1; echo $$? > build/signoff-slice.rc ) & \
	$(MAKE) handoff || status=1; \
	wait; \
	cat build/signoff-slice.log; \
	[ "$$(cat build/signoff-slice.rc)" = 0 ] || status=1; \
	$(MAKE) signoff-cluster || status=1; \
	$(MAKE) own-checks      || status=1; \
	exit $$status

# The release run adds the release bars, which compare the figures with
# runs/signoff.csv:
#   make signoff SIGNOFF_FLAGS=--release
# The sign-off command writes that record only in a run of its own, never in
# a release run: 'make signoff-record' signs both built levels off again with
# --record, each into a folder of its own, and leaves runs/signoff.csv to be
# committed.
SIGNOFF_FLAGS ?=

signoff-slice: $(FLOW_STATE)/sf_slice/stamp/eco
	signoff run signoff/sf_slice.toml -j 8 $(SIGNOFF_FLAGS)

signoff-cluster: $(FLOW_STATE)/sf_cluster/stamp/eco
	signoff run signoff/sf_cluster.toml -j 8 $(SIGNOFF_FLAGS)

# The cluster's levels check reads the slice's report in build/signoff, so a
# release or plain sign-off of the slice comes first.
.PHONY: signoff-record
signoff-record: $(FLOW_STATE)/sf_slice/stamp/eco $(FLOW_STATE)/sf_cluster/stamp/eco
	signoff run signoff/sf_slice.toml -j 8 --record --out build/signoff_record/sf_slice
	signoff run signoff/sf_cluster.toml -j 8 --record --out build/signoff_record/sf_cluster

# Own checks of the routed levels, each with its own bad-input case
own-checks:
	@status=0; \
	for target in check-floorplan-slice check-floorplan-cluster check-floorplan-faults check-floorplan-cluster-faults \
	              scan-sim-slice scan-sim-cluster check-scan-faults \
	              check-vt-mix check-vt-faults xcheck check-xcheck-faults \
	              alarm-latency check-alarm-faults flat-timing check-flat-faults \
	              ir-drop check-ir-faults check-grid-widths check-grid-faults check-sensor-views check-sensor-faults \
	              check-views check-views-faults; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

PYTHON_EXE ?= python3

cluster_views := $(call flow_views,sf_cluster,eco)

$(cluster_views) &: $(FLOW_STATE)/sf_cluster/stamp/eco flow/lib/abstract.tcl constraints/sf_cluster_func.sdc
	$(call flow_abstract,sf_cluster,eco)

cluster-abstract: $(cluster_views)

# Sign-off extracts the final database once a corner, and its SS and FF
# files are what it times. ASAP7 has one set of extraction rules, so the two
# carry the same RC and the corners differ in their Liberty only. The run
# also times every mode and corner (about 5 minutes). It empties its folder
# first, so it has a folder of its own, apart from the full sign-off run's,
# and runs only when the database is newer than the parasitics there.
cluster_spef_dir     := build/signoff_parasitics/sf_cluster
cluster_signoff_spef := $(addprefix $(cluster_spef_dir)/parasitics/,SS.spef FF.spef)

$(cluster_signoff_spef) &: $(FLOW_STATE)/sf_cluster/stamp/eco
	signoff run signoff/sf_cluster.toml --only parasitics -j 2 --out $(cluster_spef_dir)
	@for file in $(cluster_signoff_spef); do \
	  [ $$file -nt $< ] || { echo "FAIL hand-off: sign-off wrote no $$file"; exit 1; }; \
	done

# ---------------------------------------------------------------- files
handoff_cluster := $(HANDOFF_DIR)/sf_cluster
handoff_slice   := $(HANDOFF_DIR)/sf_slice
handoff_sensor  := $(HANDOFF_DIR)/droop_sensor

# The cluster's GDS holds the slices' layout. The sensor's cell and the
# SRAMs' stay empty, since their layouts come from their own suppliers.
$(handoff_cluster)/sf_cluster.gds: $(FLOW_STATE)/sf_cluster/stamp/eco $(FLOW_STATE)/sf_slice/stamp/eco \
                                   scripts/merge_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/merge_gds.py $(cluster_results)/6_final.gds $(slice_results)/6_final.gds $@

$(handoff_cluster)/sf_cluster.v: $(FLOW_STATE)/sf_cluster/stamp/eco
	@mkdir -p $(@D)
	cp $(cluster_results)/6_final.v $@

# Copies, named by corner (the kit's slow, typical and fast are SS, TT and FF)
$(handoff_cluster)/sf_cluster.lef:     $(cluster_results)/sf_cluster.lef
$(handoff_cluster)/sf_cluster_ss.lib:  $(cluster_results)/sf_cluster_slow.lib
$(handoff_cluster)/sf_cluster_tt.lib:  $(cluster_results)/sf_cluster_typical.lib
$(handoff_cluster)/sf_cluster_ff.lib:  $(cluster_results)/sf_cluster_fast.lib
$(handoff_cluster)/sf_cluster_ss.spef: $(cluster_spef_dir)/parasitics/SS.spef
$(handoff_cluster)/sf_cluster_ff.spef: $(cluster_spef_dir)/parasitics/FF.spef
$(handoff_slice)/sf_slice.lef:         $(slice_results)/sf_slice.lef
$(handoff_slice)/sf_slice_ss.lib:      $(slice_results)/sf_slice_slow.lib
$(handoff_slice)/sf_slice_tt.lib:      $(slice_results)/sf_slice_typical.lib
$(handoff_slice)/sf_slice_ff.lib:      $(slice_results)/sf_slice_fast.lib

handoff_copies := $(addprefix $(handoff_cluster)/,sf_cluster.lef sf_cluster_ss.lib sf_cluster_tt.lib \
                    sf_cluster_ff.lib sf_cluster_ss.spef sf_cluster_ff.spef) \
                  $(addprefix $(handoff_slice)/,sf_slice.lef sf_slice_ss.lib sf_slice_tt.lib sf_slice_ff.lib)

$(handoff_copies):
	@mkdir -p $(@D)
	cp $< $@

# Constraints, the sensor's views and model, and the documents go unchanged.
$(handoff_cluster)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(handoff_slice)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(handoff_sensor)/%: views/%
	@mkdir -p $(@D)
	cp $< $@

$(handoff_sensor)/%.sv: tb/models/%.sv
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.rst: doc/%.rst
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_FILES := \
  $(addprefix $(handoff_cluster)/,sf_cluster.gds sf_cluster.v sf_cluster.lef \
    sf_cluster_ss.lib sf_cluster_tt.lib sf_cluster_ff.lib sf_cluster_ss.spef sf_cluster_ff.spef \
    sf_cluster_func.sdc sf_cluster_shift.sdc) \
  $(addprefix $(handoff_slice)/,sf_slice.lef sf_slice_ss.lib sf_slice_tt.lib sf_slice_ff.lib \
    sf_slice_func.sdc sf_slice_shift.sdc) \
  $(addprefix $(handoff_sensor)/,droop_sensor.lef droop_sensor_ss.lib droop_sensor_tt.lib \
    droop_sensor_ff.lib droop_sensor.sv droop_sensor_stim.sv) \
  $(addprefix $(HANDOFF_DIR)/,integration.rst slice_budgets.rst)

# From the final databases of both levels. Every part is a file made again
# only when what it is made from is newer, so a flow stage reruns only when
# its inputs changed (flow.mk).
handoff: $(HANDOFF_FILES)
	@echo "Hand-off views in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Slice budgets
# ----------------------------------------------------------------------------

# The table of the slice's port budgets is a committed document, written from
# the slice's constraints and its SS and FF views. BUDGET_VIEWS=views/sf_slice
# writes it from the committed snapshot of the views, without the flow.
BUDGET_VIEWS ?= $(slice_results)
budget_kit    = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

.PHONY: slice-budgets
slice-budgets: doc/slice_budgets.rst

doc/slice_budgets.rst: scripts/slice_budgets.tcl constraints/sf_slice_func.sdc constraints/sf_slice_shift.sdc \
                       $(BUDGET_VIEWS)/sf_slice_slow.lib $(BUDGET_VIEWS)/sf_slice_fast.lib
	@mkdir -p build/budgets
	BUDGET_KIT_SS=$(call budget_kit,SS) BUDGET_KIT_FF=$(call budget_kit,FF) \
	BUDGET_VIEW_SS=$(BUDGET_VIEWS)/sf_slice_slow.lib BUDGET_VIEW_FF=$(BUDGET_VIEWS)/sf_slice_fast.lib \
	BUDGET_SDC_FUNC=constraints/sf_slice_func.sdc BUDGET_SDC_SHIFT=constraints/sf_slice_shift.sdc \
	BUDGET_TABLE=$@.new BUDGET_WORK=build/budgets \
	  sta -no_init -no_splash -exit -threads 2 scripts/slice_budgets.tcl > build/budgets/budgets.log 2>&1 \
	  || { grep '^FAIL' build/budgets/budgets.log; echo "FAIL budgets: build/budgets/budgets.log"; exit 1; }
	@mv $@.new $@
