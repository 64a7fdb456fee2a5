# ============================================================================
# flow.mk: ORFS stages of each block, rerun when their inputs change
# ============================================================================

FLOW_CORES ?= 8
FLOW_STATE := build/flow

# The final database of each level is its ECO variant: the routed base with
# the Vt swaps, sizing and hold buffers of its ECO stage.
slice_base_results   := $(FLOW_STATE)/sf_slice/results/asap7/sf_slice/base
slice_results        := $(FLOW_STATE)/sf_slice/results/asap7/sf_slice/eco
cluster_base_results := $(FLOW_STATE)/sf_cluster/results/asap7/sf_cluster/base
cluster_results      := $(FLOW_STATE)/sf_cluster/results/asap7/sf_cluster/eco

# Platform list plus DFFHQx4, which has no scan twin. Synthesis also keeps
# SLVT out, so that it enters in repair only.
FLOW_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_DONT_USE_SYNTH := $(FLOW_DONT_USE) *_ASAP7_75t_SL

# ORFS on one block: $(1) block, $(2) dont-use list
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW_STATE)/$(1) \
  FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(2)'

# Stand-alone scripts of the library; the rest is sourced by stage hooks
FLOW_ECO_SCRIPTS := flow/lib/eco.tcl flow/lib/eco_apply.tcl flow/lib/eco_repair.tcl flow/lib/eco_extract.tcl \
  flow/lib/eco_droute.tcl
FLOW_SCRIPTS     := flow/lib/gate.tcl flow/lib/image.tcl flow/lib/abstract.tcl $(FLOW_ECO_SCRIPTS)
FLOW_LIBRARY := $(filter-out $(FLOW_SCRIPTS),$(wildcard flow/lib/*.tcl))

# ----------------------------------------------------------------------------
# Stage template
# ----------------------------------------------------------------------------

# A stage reads the config.mk sections up to the title named here.
flow_section_synth     := Floorplan
flow_section_floorplan := Placement
flow_section_gpl       := Clock tree
flow_section_place     := Clock tree
flow_section_cts       := Routing
flow_section_route     := Final
flow_section_final     := END

# make -n cannot run a hash recipe, so it would list every stage as due.
# Under -n the hash files are taken as they stand, and 'make flow-hashes'
# brings them up to date beforehand without running a stage.
flow_hash_force := $(if $(findstring n,$(firstword -$(MAKEFLAGS))),,FORCE)

# The hash file changes only when the content of a stage's inputs does: the
# hook files given, the RTL for synthesis, the SDC, the config.mk sections
# and the ORFS command line. A stamp then follows the hash and the stage
# before it by date.
#   $(1) block  $(2) stage  $(3) stage before  $(4) hook files
#   $(5) dont-use list  $(6) ORFS targets
define flow_stage
$(FLOW_STATE)/$(1)/hash/$(2): $(flow_hash_force)
	@mkdir -p $$(@D)
	@set -e; \
	sdc=$$$$($(call flow_orfs,$(1),$(5)) print-FLOW_SDC | sed 's/^[^:]*: *//'); \
	rtl=$(if $(filter synth,$(2)),$$$$($(call flow_orfs,$(1),$(5)) print-VERILOG_FILES | sed 's/^[^:]*: *//')); \
	{ md5sum $$$$sdc $$$$rtl $(4) /dev/null; \
	  awk -v stop='# $(flow_section_$(2))' '$$$$0 == stop { exit } { print }' flow/$(1)/config.mk | md5sum; \
	  echo "$(call flow_orfs,$(1),$(5)) $(6)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

$(FLOW_STATE)/$(1)/stamp/$(2): $(FLOW_STATE)/$(1)/hash/$(2) $(if $(3),$(FLOW_STATE)/$(1)/stamp/$(3))
	@mkdir -p $$(@D)
	$(call flow_orfs,$(1),$(5)) $(6)
	@touch $$@
endef

# Stages of a block $(1), whose hook files are listed in $(1)_STAGE_hooks
define flow_block
$(eval $(call flow_stage,$(1),synth,,,$(FLOW_DONT_USE_SYNTH),do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call flow_stage,$(1),floorplan,synth,$(FLOW_LIBRARY) $($(1)_floorplan_hooks),$(FLOW_DONT_USE),do-floorplan))
$(eval $(call flow_stage,$(1),gpl,floorplan,$($(1)_gpl_hooks),$(FLOW_DONT_USE),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call flow_stage,$(1),place,gpl,$($(1)_place_hooks),$(FLOW_DONT_USE),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call flow_stage,$(1),cts,place,$($(1)_cts_hooks),$(FLOW_DONT_USE),do-cts))
$(eval $(call flow_stage,$(1),route,cts,$($(1)_route_hooks),$(FLOW_DONT_USE),do-route))
$(eval $(call flow_stage,$(1),final,route,$($(1)_final_hooks),$(FLOW_DONT_USE),do-finish do-gds))
endef

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

# CI gate on the globally placed block: $(1) block
flow_gate = $(call flow_orfs,$(1),$(FLOW_DONT_USE)) run \
  RUN_SCRIPT=$(CURDIR)/flow/lib/gate.tcl RUN_LOG_NAME_STEM=3_gate GATE_ODB=3_3_place_gp.odb

# Layout picture: $(1) block, $(2) database, $(3) PNG file
flow_image = $(call flow_orfs,$(1),$(FLOW_DONT_USE)) run \
  RUN_SCRIPT=$(CURDIR)/flow/lib/image.tcl RUN_LOG_NAME_STEM=image \
  IMAGE_ODB=$(2) IMAGE_FILE=$(CURDIR)/$(3)

# Abstract LEF and one Liberty view per corner, each in a session of its own,
# the three side by side on two threads each; the slow corner's session
# writes the LEF: $(1) block, $(2) variant
flow_abstract = status=0; pids=; \
  for corner in slow typical fast; do \
    $(call flow_orfs,$(1),$(FLOW_DONT_USE)) FLOW_VARIANT=$(2) NUM_CORES=2 run \
      RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner \
      ABSTRACT_CORNER=$$corner ABSTRACT_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
      > /dev/null 2>&1 & \
    pids="$$pids $$!"; \
  done; \
  for pid in $$pids; do wait $$pid || status=1; done; \
  for corner in slow typical fast; do \
    grep -h -E '^\[(ERROR|INFO FLW-0949|WARNING FLW-1018)' $(FLOW_STATE)/$(1)/logs/asap7/$(1)/$(2)/7_abstract_$$corner.log; \
  done; \
  exit $$status

# The views of a block $(1) in the results folder of variant $(2), written
# again only when its final stage, the script or its constraints are newer
flow_views = $(addprefix $(FLOW_STATE)/$(1)/results/asap7/$(1)/$(2)/,$(1).lef \
  $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib)

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

sf_slice_floorplan_hooks := $(addprefix flow/sf_slice/,setup.tcl floorplan.tcl scan_swap.tcl pdn.tcl)
sf_slice_gpl_hooks       := flow/sf_slice/scan_stitch.tcl
sf_slice_place_hooks     := $(addprefix flow/sf_slice/,place_repair.tcl place_report.tcl)
sf_slice_cts_hooks       := $(addprefix flow/sf_slice/,cts_pre.tcl cts_post.tcl)
sf_slice_route_hooks     := flow/sf_slice/route_pre.tcl
sf_slice_final_hooks     := flow/sf_slice/final_report.tcl

$(eval $(call flow_block,sf_slice))

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-route \
        slice-final slice-abstract slice-eco slice-image slice-final-image ci-slice-gpl

slice-synth:     $(FLOW_STATE)/sf_slice/stamp/synth
slice-floorplan: $(FLOW_STATE)/sf_slice/stamp/floorplan
slice-gpl:       $(FLOW_STATE)/sf_slice/stamp/gpl
slice-place:     $(FLOW_STATE)/sf_slice/stamp/place
slice-cts:       $(FLOW_STATE)/sf_slice/stamp/cts
slice-route:     $(FLOW_STATE)/sf_slice/stamp/route
slice-final:     $(FLOW_STATE)/sf_slice/stamp/final

# Timing repair on the routed block, as variant eco, then its final report
# and GDS. eco.tcl chooses the Vt swaps and eco_apply.tcl makes them on a
# copy of the routed base, and eco_repair.tcl sizes the drivers that still
# break the slew limit, puts delay buffers in front of hold misses and routes
# their nets again. The stage runs again when the routed base, the content of
# its scripts and settings, or the ORFS command line changes.
#   $(1) block  $(2) the block's own input files
flow_eco_orfs = $(call flow_orfs,$(1),$(FLOW_DONT_USE)) FLOW_VARIANT=eco
flow_eco_run  = $(call flow_eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/$(2).tcl \
  RUN_LOG_NAME_STEM=6_0_$(2) ECO_BASE_RESULTS=$(CURDIR)/$(FLOW_STATE)/$(1)/results/asap7/$(1)/base

define flow_eco
$(FLOW_STATE)/$(1)/hash/eco: $(flow_hash_force)
	@mkdir -p $$(@D)
	@{ md5sum $(FLOW_ECO_SCRIPTS) $(2) $(FLOW_LIBRARY); echo "$(call flow_eco_orfs,$(1))"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) eco: inputs changed"; fi

$(FLOW_STATE)/$(1)/stamp/eco: $(FLOW_STATE)/$(1)/hash/eco $(FLOW_STATE)/$(1)/stamp/final
	@mkdir -p $(FLOW_STATE)/$(1)/results/asap7/$(1)/eco
	$(call flow_eco_run,$(1),eco)
	if [ -f $(FLOW_STATE)/$(1)/results/asap7/$(1)/eco/6_eco_swaps.txt ]; then \
	  $(call flow_eco_run,$(1),eco_apply) || exit 1; \
	fi
	$(call flow_eco_run,$(1),eco_repair)
	cp $(FLOW_STATE)/$(1)/results/asap7/$(1)/eco/6_1_fill.sdc $(FLOW_STATE)/$(1)/results/asap7/$(1)/eco/6_final.sdc
	$(call flow_eco_orfs,$(1)) do-6_report do-gds
	@touch $$@
endef

$(eval $(call flow_eco,sf_slice,$(addprefix flow/sf_slice/,setup.tcl eco_sdc.tcl final_report.tcl config.mk)))

slice-eco: $(FLOW_STATE)/sf_slice/stamp/eco

slice_views := $(call flow_views,sf_slice,eco)

$(slice_views) &: $(FLOW_STATE)/sf_slice/stamp/eco flow/lib/abstract.tcl constraints/sf_slice_func.sdc
	$(call flow_abstract,sf_slice,eco)

slice-abstract: $(slice_views)

slice-image: $(FLOW_STATE)/sf_slice/stamp/place
	$(call flow_image,sf_slice,3_place.odb,$(FLOW_STATE)/sf_slice/slice_place.png)

# Picture of the slice's final database for the documents
slice-final-image: $(FLOW_STATE)/sf_slice/stamp/eco
	$(call flow_orfs,sf_slice,$(FLOW_DONT_USE)) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/image.tcl RUN_LOG_NAME_STEM=image \
	  IMAGE_ODB=6_final.odb IMAGE_FILE=$(CURDIR)/doc/images/slice_final.png

ci-slice-gpl: $(FLOW_STATE)/sf_slice/stamp/gpl
	$(call flow_gate,sf_slice)

flow_stages := synth floorplan gpl place cts route final

.PHONY: flow-hashes
flow-hashes: $(foreach block,sf_slice sf_cluster,$(foreach stage,$(flow_stages),$(FLOW_STATE)/$(block)/hash/$(stage))) \
  $(FLOW_STATE)/sf_slice/hash/eco

.PHONY: FORCE
FORCE:
