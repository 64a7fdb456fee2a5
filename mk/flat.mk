# ============================================================================
# flat.mk: flat timing of the cluster across both levels
# ============================================================================

FLAT_STATE := build/flat

# Routed netlists and parasitics, unless given on the command line
FLAT_TOP_NETLIST   ?= $(FLOW_STATE)/sf_cluster/results/asap7/sf_cluster/base/6_final.v
FLAT_TOP_SPEF      ?= $(FLOW_STATE)/sf_cluster/results/asap7/sf_cluster/base/6_final.spef
FLAT_SLICE_NETLIST ?= $(FLOW_STATE)/sf_slice/results/asap7/sf_slice/base/6_final.v
FLAT_SLICE_SPEF    ?= $(FLOW_STATE)/sf_slice/results/asap7/sf_slice/base/6_final.spef

FLAT_THREADS ?= 2
FLAT_SLICES  := 8
FLAT_RUNS    := func_slow func_fast shift_slow shift_fast
FLAT_STA      = sta -no_init -no_splash -exit -threads $(FLAT_THREADS)

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The platform's lists of all three Vt flavours, as the slice's flow reads
# them. The SRAM has one view for both corners, the sensor one a corner.
flat_libraries = { $(call flow_orfs,sf_slice,$(FLOW_DONT_USE)) \
    print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-LIB_DIR > $(FLAT_STATE)/libraries.txt \
  || { echo "FAIL libraries: the platform lists could not be read"; exit 1; }; \
  lib_dir=$$(sed -n 's/^LIB_DIR: *//p' $(FLAT_STATE)/libraries.txt); \
  slow_libs="$$(sed -n 's/^WC_NLDM_LIB_FILES: *//p' $(FLAT_STATE)/libraries.txt)"; \
  fast_libs="$$(sed -n 's/^BC_NLDM_LIB_FILES: *//p' $(FLAT_STATE)/libraries.txt)"; \
  for libs in "$$slow_libs" "$$fast_libs"; do \
    [ $$(echo $$libs | wc -w) -eq 15 ] \
    || { echo "FAIL libraries: $$(echo $$libs | wc -w) of 15 standard cell files"; exit 1; }; \
  done; \
  slow_libs="$$slow_libs $$lib_dir/fakeram_256x128.lib views/droop_sensor_ss.lib"; \
  fast_libs="$$fast_libs $$lib_dir/fakeram_256x128.lib views/droop_sensor_ff.lib"; }

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One sta session, for the shell variable run (MODE_CORNER): $(1) name,
# $(2) folder, $(3) slice netlist, $(4) slice SPEF, $(5) level whose SDC is
# read. At sf_slice, the slice is timed alone. It needs the shell variables
# of flat_libraries.
flat_session = mode=$${run%_*}; corner=$${run\#*_}; rm -f $(2)/$(1).rpt; \
  case $$corner in slow) libs=$$slow_libs ;; fast) libs=$$fast_libs ;; esac; \
  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/$(5)_$$mode.sdc \
  FLAT_ALONE=$(if $(filter sf_slice,$(5)),1,0) FLAT_LIBS="$$libs" FLAT_SLICE_COUNT=$(FLAT_SLICES) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(3) FLAT_SLICE_SPEF=$(4) \
  FLAT_REPORT=$(2)/$(1).rpt \
    $(FLAT_STA) scripts/flat_timing.tcl > $(2)/$(1).log 2>&1

# Result tables of every run, a missing result line counting as an error
flat_table = printf '%-6s %-5s %-6s %9s %11s %6s %9s %11s %6s\n' \
    mode corner result setup_ps setup_tns_ps count hold_ps hold_tns_ps count; \
  for run in $(FLAT_RUNS); do \
    line=$$(grep -h '^RESULT ' $(FLAT_STATE)/$$run.log 2>/dev/null | tail -n 1); \
    [ -n "$$line" ] || line="RESULT $${run%_*} $${run\#*_} ERROR crash"; \
    echo "$$line" | cut -c 8-; \
  done; \
  echo; echo "Worst hold slack (ps) of paths at each slice, flat and of the slice alone"; \
  printf '%-6s %-5s %-9s %9s %9s %9s %9s\n' mode corner instance inside into out_of alone; \
  for run in $(FLAT_RUNS); do \
    alone=$$(awk '$$1 == "SLICE" { print $$5 }' $(FLAT_STATE)/$${run}_alone.log 2>/dev/null); \
    awk -v alone="$${alone:-ERROR}" '$$1 == "SLICE" { \
      printf "%-6s %-5s %-9s %9s %9s %9s %9s\n", $$2, $$3, $$4, $$5, $$6, $$7, alone }' \
      $(FLAT_STATE)/$$run.log 2>/dev/null; \
  done

.PHONY: flat-timing check-flat-faults

flat-timing:
	@mkdir -p $(FLAT_STATE)
	@$(flat_libraries); \
	status=0; \
	for run in $(FLAT_RUNS); do \
	  start=$$(date +%s); \
	  $(call flat_session,$$run,$(FLAT_STATE),$(FLAT_SLICE_NETLIST),$(FLAT_SLICE_SPEF),sf_cluster) \
	  || status=1; \
	  $(call flat_session,$${run}_alone,$(FLAT_STATE),$(FLAT_SLICE_NETLIST),$(FLAT_SLICE_SPEF),sf_slice) \
	  || status=1; \
	  echo "$$run: $$(( $$(date +%s) - start )) s, $(FLAT_STATE)/$$run.rpt"; \
	  grep -h '^FAIL' $(FLAT_STATE)/$$run.log $(FLAT_STATE)/$${run}_alone.log; \
	done; \
	echo; $(flat_table); \
	[ $$status -eq 0 ] || { echo "FAIL flat timing"; exit 1; }; \
	echo "Flat timing clean in every mode and corner"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each bad slice input must stop the func_slow session with the item named:
#   dropped   SPEF without every hundredth net         annotation
#   truncated SPEF cut off in the middle of a net      parasitics
#   top       the top's SPEF read for every slice      parasitics
#   missing   no SPEF                                  files
#   port      netlist with a port renamed              netlists
FLAT_FAULTS := $(FLAT_STATE)/faults

# One fault: $(1) name, $(2) slice netlist, $(3) slice SPEF, $(4) item
flat_fault = run=func_slow; $(call flat_session,$(1),$(FLAT_FAULTS),$(2),$(3),sf_cluster); \
  status=$$?; grep -h '^FAIL' $(FLAT_FAULTS)/$(1).log | head -n 3; \
  grep -q '^FAIL $(4):' $(FLAT_FAULTS)/$(1).log && [ $$status -ne 0 ] \
  || { echo "flat_timing passed the fault $(1)"; exit 1; }

check-flat-faults:
	@mkdir -p $(FLAT_FAULTS)
	@awk -f tests/cases/flat_spef_drop_nets.awk $(FLAT_SLICE_SPEF) > $(FLAT_FAULTS)/dropped.spef
	@head -c $$(( $$(stat -c %s $(FLAT_SLICE_SPEF)) / 2 )) $(FLAT_SLICE_SPEF) > $(FLAT_FAULTS)/truncated.spef
	@sed -f tests/cases/flat_slice_port_renamed.sed $(FLAT_SLICE_NETLIST) > $(FLAT_FAULTS)/port.v
	@$(flat_libraries); \
	$(call flat_fault,dropped,$(FLAT_SLICE_NETLIST),$(FLAT_FAULTS)/dropped.spef,annotation); \
	$(call flat_fault,truncated,$(FLAT_SLICE_NETLIST),$(FLAT_FAULTS)/truncated.spef,parasitics); \
	$(call flat_fault,top,$(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),parasitics); \
	$(call flat_fault,missing,$(FLAT_SLICE_NETLIST),$(FLAT_FAULTS)/missing.spef,files); \
	$(call flat_fault,port,$(FLAT_FAULTS)/port.v,$(FLAT_SLICE_SPEF),netlists); \
	echo "flat_timing failed on every bad input, as it must"
