# ============================================================================
# cluster.mk: flow stages and views of the cluster top level
# ============================================================================

sf_cluster_floorplan_hooks := $(addprefix flow/sf_cluster/,setup.tcl outline.tcl pins.tcl \
                                scan_swap.tcl floorplan.tcl pdn.tcl pdn_post.tcl keepout.tcl)
sf_cluster_gpl_hooks       := $(addprefix flow/sf_cluster/,global_place_post.tcl boundary.tcl scan_stitch.tcl)
sf_cluster_cts_hooks       := $(addprefix flow/sf_cluster/,cts_pre.tcl cts_post.tcl)
sf_cluster_route_hooks     := flow/sf_cluster/route_pre.tcl
sf_cluster_final_hooks     := $(addprefix flow/sf_cluster/,final_pre.tcl final_report.tcl)

$(eval $(call flow_block,sf_cluster))
$(eval $(call flow_eco,sf_cluster,$(addprefix flow/sf_cluster/,setup.tcl eco_sdc.tcl final_pre.tcl final_report.tcl config.mk)))

# The top reads the slice through its abstract and timing views, which the
# slice's own flow writes. SLICE_VIEWS on make's command line names another
# folder of them instead, such as the committed views/sf_slice that CI uses.
slice_flow_views    := $(CURDIR)/$(slice_results)
SLICE_VIEWS         ?= $(slice_flow_views)
CLUSTER_SLICE_VIEWS := $(addprefix $(SLICE_VIEWS)/, \
                         sf_slice.lef sf_slice_slow.lib sf_slice_typical.lib sf_slice_fast.lib)
ifeq ($(SLICE_VIEWS),$(slice_flow_views))
$(FLOW_STATE)/sf_cluster/stamp/synth: $(slice_views)
else
$(FLOW_STATE)/sf_cluster/stamp/synth: $(CLUSTER_SLICE_VIEWS)
endif

.PHONY: cluster-synth cluster-floorplan cluster-gpl cluster-place cluster-cts cluster-route \
        cluster-final cluster-eco cluster-image cluster-final-image \
        cluster-bumps ci-cluster-gpl

cluster-synth:     $(FLOW_STATE)/sf_cluster/stamp/synth
cluster-floorplan: $(FLOW_STATE)/sf_cluster/stamp/floorplan
cluster-gpl:       $(FLOW_STATE)/sf_cluster/stamp/gpl
cluster-place:     $(FLOW_STATE)/sf_cluster/stamp/place
cluster-cts:       $(FLOW_STATE)/sf_cluster/stamp/cts
cluster-route:     $(FLOW_STATE)/sf_cluster/stamp/route
cluster-final:     $(FLOW_STATE)/sf_cluster/stamp/final
cluster-eco:       $(FLOW_STATE)/sf_cluster/stamp/eco

ci-cluster-gpl: $(FLOW_STATE)/sf_cluster/stamp/gpl
	$(call flow_gate,sf_cluster)

# ----------------------------------------------------------------------------
# Relink on the final slice views
# ----------------------------------------------------------------------------

# Variant relink holds the routed database read again with the final slice
# abstract, beside the base variant's netlists, SDC and parasitics, and its
# GDS with the slice's layout merged in, as sign-off reads it. nets.txt lists
# the top nets that run where only the final abstract is blocked.
cluster_relink_results := $(CURDIR)/$(FLOW_STATE)/sf_cluster/results/asap7/sf_cluster/relink

.PHONY: cluster-relink
cluster-relink: $(cluster_base_results)/6_final.def $(slice_results)/sf_slice.lef flow/sf_cluster/relink.tcl
	@mkdir -p $(cluster_relink_results)
	$(PYTHON_EXE) flow/sf_cluster/relink_nets.py $(cluster_base_results)/6_final.def $(cluster_relink_results)/nets.txt
	$(call flow_orfs,sf_cluster,$(FLOW_DONT_USE)) FLOW_VARIANT=relink SLICE_VIEWS=$(slice_flow_views) run \
	  RUN_SCRIPT=$(CURDIR)/flow/sf_cluster/relink.tcl RUN_LOG_NAME_STEM=6_relink \
	  RELINK_BASE_RESULTS=$(CURDIR)/$(cluster_base_results)
	cp $(addprefix $(cluster_base_results)/,1_2_yosys.v 6_final.sdc 6_final.spef 6_final.v) \
	  $(cluster_relink_results)/
	$(PYTHON_EXE) scripts/merge_gds.py $(cluster_base_results)/6_final.gds $(slice_results)/6_final.gds \
	  $(cluster_relink_results)/6_final.gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The die and, at full width, the spine
cluster-image: $(FLOW_STATE)/sf_cluster/stamp/place
	$(call flow_orfs,sf_cluster,$(FLOW_DONT_USE)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/sf_cluster/image.tcl RUN_LOG_NAME_STEM=image \
	  IMAGE_ODB=3_place.odb IMAGE_WIDTH=3200 IMAGE_FILE=$(CURDIR)/$(FLOW_STATE)/sf_cluster/cluster_place.png

# The routed die, for the README
cluster-final-image: $(FLOW_STATE)/sf_cluster/stamp/eco
	$(call flow_orfs,sf_cluster,$(FLOW_DONT_USE)) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/sf_cluster/image.tcl RUN_LOG_NAME_STEM=image_final \
	  IMAGE_ODB=6_final.odb IMAGE_ROUTING=1 IMAGE_WIDTH=1400 IMAGE_FILE=$(CURDIR)/doc/images/cluster_final.png

# Bump feed points for sign-off's power.sources, from the built grid. The
# file is committed, since sign-off's configuration includes it; regenerate
# it after every change of the top's grid or outline.
cluster-bumps: $(FLOW_STATE)/sf_cluster/stamp/floorplan
	$(call flow_orfs,sf_cluster,$(FLOW_DONT_USE)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/sf_cluster/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  BUMPS_FILE=$(CURDIR)/signoff/sf_cluster.bumps.toml

# Snapshot of the slice's views for CI, which synthesizes the cluster without
# running the slice's whole flow. Regenerate after every slice run that
# changes its ports or timing, after 'make slice-abstract'.
# A view is copied only when its content differs, since the cluster's
# synthesis follows the dates of these files.
slice-views:
	@mkdir -p views/sf_slice
	@for view in sf_slice.lef sf_slice_slow.lib sf_slice_typical.lib sf_slice_fast.lib; do \
	  cmp -s $(slice_flow_views)/$$view views/sf_slice/$$view \
	    || { cp $(slice_flow_views)/$$view views/sf_slice/$$view && echo "views/sf_slice/$$view renewed"; }; \
	done
