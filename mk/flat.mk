# ============================================================================
# flat.mk: flat timing of the cluster across both levels
# ============================================================================

FLAT_STATE  := build/flat
FLAT_FAULTS := $(FLAT_STATE)/faults

# Sessions write their logs and reports here. Each fault sets a folder of its own.
FLAT_OUT ?= $(FLAT_STATE)

# The cluster's netlist and parasitics come from its own flow with
# FLAT_TOP_FROM=flow, as long as sign-off has not run on it.
ifeq ($(FLAT_TOP_FROM),flow)
FLAT_TOP_NETLIST ?= $(cluster_results)/6_final.v
FLAT_TOP_SPEF_SS ?= $(cluster_results)/6_final.spef
FLAT_TOP_SPEF_FF ?= $(cluster_results)/6_final.spef
endif

# Sign-off's netlists and parasitics, unless given on the command line
FLAT_TOP_NETLIST   ?= build/signoff/sf_cluster/layout/final.v
FLAT_TOP_SPEF_SS   ?= build/signoff/sf_cluster/parasitics/SS.spef
FLAT_TOP_SPEF_FF   ?= build/signoff/sf_cluster/parasitics/FF.spef
FLAT_SLICE_NETLIST ?= build/signoff/sf_slice/layout/final.v
FLAT_SLICE_SPEF_SS ?= build/signoff/sf_slice/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= build/signoff/sf_slice/parasitics/FF.spef

FLAT_MODES   := func shift
FLAT_CORNERS := SS FF
FLAT_RUNS    := $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))
FLAT_SLICES  := 8
FLAT_TIMEOUT ?= 3600
FLAT_STA      = timeout -k 60 $(FLAT_TIMEOUT) sta -no_init -no_splash -exit -threads 2

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The platform's files of all three Vt flavours at SS or FF, as the flow's
# WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES list them. The SRAM has one view
# for every corner, the sensor one a corner.
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_date_AO     := 211120
flat_date_INVBUF := 220122
flat_date_OA     := 211120
flat_date_SIMPLE := 211120

flat_cells = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,R L SL, \
  $(wildcard $(FLAT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_$(flat_date_$(group)).lib.gz)))

FLAT_SEQ_SS ?= $(foreach vt,R L SL,$(FLAT_STATE)/liberty/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
FLAT_SEQ_FF ?= $(foreach vt,R L SL,$(FLAT_STATE)/liberty/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib)

flat_libs_SS = $(call flat_cells,SS) $(FLAT_SEQ_SS) $(FLAT_LIB_DIR)/fakeram_256x128.lib views/droop_sensor_ss.lib
flat_libs_FF = $(call flat_cells,FF) $(FLAT_SEQ_FF) $(FLAT_LIB_DIR)/fakeram_256x128.lib views/droop_sensor_ff.lib

# The clock gates' falling arc from CLK to GCLK carries a when condition,
# after which OpenSTA passes no rising edge once SE or ENA is held at 1, as
# in shift mode, and leaves the gated registers untimed. These copies drop
# that condition, one line in each of the ten ICG cells of a file.
$(FLAT_STATE)/liberty/%.lib: $(FLAT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed '/pin (GCLK)/,/internal_power/{/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@.new
	@dropped=$$(( $$(wc -l < $<) - $$(wc -l < $@.new) )); \
	[ $$dropped -eq 10 ] || { echo "FAIL libraries: $$dropped clock gate conditions dropped from $<, 10 expected"; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One sta session a log: MODE_CORNER.log times the cluster flat, and
# MODE_CORNER_alone.log the slice by itself with its own SDC. The session
# always ends with a line 'EXIT status seconds', which the summary judges.
flat_word   = $(word $(1),$(subst _, ,$*))

# The cluster is timed flat with the constraints as sign-off resolved them
# (effective.sdc of its timing check), and the slice alone with its own SDC.
# The cluster's port budgets count from the register nearest the mean clock
# arrival. Sign-off's hierarchical run chooses it among the top's registers,
# since it leaves hardened blocks out, but the same SDC read flat also counts
# the 69,600 registers inside the slices, whose mean lies later, and the
# AHB-Lite inputs then read up to 35 ps short (C8e). With the flow's netlist
# (FLAT_TOP_FROM=flow) no sign-off run exists, so the SDC is the project's.
FLAT_SIGNOFF_TIMING ?= build/signoff/sf_cluster/timing
ifeq ($(FLAT_TOP_FROM),flow)
flat_sdc = constraints/$(1)_$(2).sdc
else
flat_sdc = $(if $(filter sf_slice,$(1)),constraints/$(1)_$(2).sdc,$(FLAT_SIGNOFF_TIMING)/$(2)/$(3)/effective.sdc)
endif
flat_level  = $(if $(filter alone,$(call flat_word,3)),sf_slice,sf_cluster)

$(FLAT_OUT)/%.log: $(FLAT_SEQ_SS) $(FLAT_SEQ_FF) FORCE
	@mkdir -p $(@D)
	@rm -f $(@:.log=.rpt)
	@start=$$(date +%s); \
	if [ $(words $(call flat_cells,$(call flat_word,2))) -ne 12 ]; then \
	  echo "FAIL libraries: $(words $(call flat_cells,$(call flat_word,2))) of 12 standard cell files at $(call flat_word,2)" > $@; \
	  status=2; \
	else \
	  FLAT_MODE=$(call flat_word,1) FLAT_CORNER=$(call flat_word,2) \
	  FLAT_SDC=$(call flat_sdc,$(flat_level),$(call flat_word,1),$(call flat_word,2)) \
	  FLAT_ALONE=$(if $(filter sf_slice,$(flat_level)),1,0) \
	  FLAT_LIBS='$(flat_libs_$(call flat_word,2))' FLAT_SLICE_COUNT=$(FLAT_SLICES) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(call flat_word,2)) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(call flat_word,2)) \
	  FLAT_REPORT=$(@:.log=.rpt) \
	    $(FLAT_STA) scripts/flat_timing.tcl > $@ 2>&1; \
	  status=$$?; \
	fi; \
	case $$status in 124|137) echo "FAIL time-out: no result within $(FLAT_TIMEOUT) s" >> $@ ;; esac; \
	echo "EXIT $$status $$(( $$(date +%s) - start ))" >> $@

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Verdict of one log: $(1) log, $(2) flat or alone, $(3) mode, $(4) corner.
# A flat session passes with PASS and status 0, and misses timing with FAIL
# and status 1. The slice alone is judged by its own sign-off, so there both
# count as a result. Anything else, a missing or short line included, is an
# error.
flat_verdict = line=$$(grep -h '^RESULT ' $(1) 2>/dev/null | tail -n 1); \
  exit_line=$$(grep -h '^EXIT ' $(1) 2>/dev/null | tail -n 1); \
  status=$$(echo "$$exit_line" | awk '{ print $$2 }'); \
  seconds=$$(echo "$$exit_line" | awk '{ print $$3 }'); \
  verdict=$$(echo "$$line" | awk '{ print $$4 }'); \
  fields=$$(echo "$$line" | awk '{ print NF }'); \
  case "$$verdict:$$status:$$fields:$(2)" in \
    PASS:0:13:*|FAIL:1:13:flat|FAIL:0:13:alone) line=$$(echo "$$line" | cut -c 8-) ;; \
    *) reason=$$(grep -h '^FAIL' $(1) 2>/dev/null | head -n 1 | cut -d: -f1 | cut -c 6-); \
       if [ -z "$$reason" ]; then \
         if [ -z "$$exit_line" ]; then reason="no session"; \
         elif [ -n "$$line" ]; then reason="unparsed result"; \
         else reason="crash, status $$status"; fi; \
       fi; \
       line=$$(printf '%-6s %-6s %-6s %s' $(3) $(4) ERROR "$$reason"); verdict=ERROR ;; \
  esac

# Tables of every session and of hold at each slice instance
flat_summary = \
  echo "Slack (ps) of each session. Internal slack leaves out paths from or to a port."; \
  printf '%-7s %-6s %-6s %-6s %8s %11s %6s %8s %8s %11s %6s %8s %7s %6s\n' \
    level mode corner result setup tns count internal hold tns count internal untimed time_s; \
  for mode in $(FLAT_MODES); do \
    for corner in $(FLAT_CORNERS); do \
      for kind in flat alone; do \
        if [ $$kind = flat ]; then log=$(FLAT_STATE)/$${mode}_$$corner.log; level=cluster; \
        else log=$(FLAT_STATE)/$${mode}_$${corner}_alone.log; level=slice; fi; \
        $(call flat_verdict,$$log,$$kind,$$mode,$$corner); \
        [ $$verdict != ERROR ] || errors=$$((errors + 1)); \
        [ $$kind = alone ] || [ $$verdict = PASS ] || misses=$$((misses + 1)); \
        printf '%-7s %-102s %6s\n' $$level "$$line" "$${seconds:--}"; \
      done; \
    done; \
  done; \
  echo; \
  echo "Worst hold slack (ps) at each slice instance, flat and alone (delta = flat - alone)"; \
  printf '%-6s %-6s %-9s %8s %8s %6s %8s %8s %8s %8s\n' \
    mode corner instance inside alone delta into alone out_of alone; \
  for mode in $(FLAT_MODES); do \
    for corner in $(FLAT_CORNERS); do \
      alone=$$(awk '$$1 == "SLICE" && $$2 == "alone" { print $$3, $$4, $$5 }' \
        $(FLAT_STATE)/$${mode}_$${corner}_alone.log 2>/dev/null); \
      rows=$$(grep -c '^SLICE  u_slice' $(FLAT_STATE)/$${mode}_$$corner.log 2>/dev/null); \
      if [ "$$rows" != $(FLAT_SLICES) ] || [ -z "$$alone" ]; then \
        printf '%-6s %-6s %s\n' $$mode $$corner "ERROR: figures for $${rows:-0} of $(FLAT_SLICES) instances, alone '$$alone'"; \
        errors=$$((errors + 1)); continue; \
      fi; \
      awk -v mode=$$mode -v corner=$$corner -v alone="$$alone" ' \
        BEGIN { split(alone, base, " ") } \
        $$1 == "SLICE" && $$2 ~ /^u_slice/ { \
          delta = ($$3 ~ /^-?[0-9.]+$$/ && base[1] ~ /^-?[0-9.]+$$/) ? sprintf("%.1f", $$3 - base[1]) : "-"; \
          printf "%-6s %-6s %-9s %8s %8s %6s %8s %8s %8s %8s\n", \
            mode, corner, $$2, $$3, base[1], delta, $$4, base[2], $$5, base[3] }' \
        $(FLAT_STATE)/$${mode}_$$corner.log; \
    done; \
  done; \
  echo; \
  if [ $$errors -gt 0 ]; then echo "FAIL flat timing: $$errors errors, so the figures are incomplete"; \
  elif [ $$misses -gt 0 ]; then echo "FAIL flat timing: missed in $$misses of $(words $(FLAT_RUNS)) modes and corners"; \
  else echo "PASS flat timing: clean in every mode and corner"; fi

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

.PHONY: flat-timing check-flat-faults

# Two sessions at a time, the flat ones first, each with two threads. The
# tables are written whatever became of the sessions.
flat-timing:
	@mkdir -p $(FLAT_STATE)
	@rm -f $(FLAT_STATE)/flat_timing.rpt \
	  $(foreach run,$(FLAT_RUNS),$(FLAT_STATE)/$(run).log $(FLAT_STATE)/$(run)_alone.log)
	@$(MAKE) --no-print-directory -j 2 FLAT_OUT=$(FLAT_STATE) \
	  $(foreach run,$(FLAT_RUNS),$(FLAT_STATE)/$(run).log) \
	  $(foreach run,$(FLAT_RUNS),$(FLAT_STATE)/$(run)_alone.log) \
	|| echo "FAIL setup: not every session could start"
	@errors=0; misses=0; \
	{ $(flat_summary); } > $(FLAT_STATE)/flat_timing.rpt; \
	cat $(FLAT_STATE)/flat_timing.rpt; \
	[ $$errors -eq 0 ] && [ $$misses -eq 0 ]

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each bad input must end its session in an error that names the item:
#   dropped      slice SPEF without every hundredth net            annotation
#   top_dropped  cluster SPEF without every hundredth net          annotation
#   boundary     slice SPEF without the inner half of cfg_bias     annotation
#   truncated    slice SPEF cut off in the middle of a net         parasitics
#   renamed      slice SPEF with the names under u_victim changed  parasitics
#   swapped      the cluster's SPEF read for every slice           parasitics
#   corner       a slice SPEF named FF.spef read at SS             parasitics
#   missing      no slice SPEF                                     files
#   port         slice netlist with a port renamed                 netlists
#   module       slice netlist under another module name           netlists
#   gates        the kit's own clock gate views, in shift mode     clock gates
#   time         a time limit of 5 s                               time-out
FLAT_STOCK_SEQ_SS := $(foreach vt,R L SL,$(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

# One fault: $(1) name, $(2) session, $(3) item, $(4) make variables
flat_fault = $(MAKE) --no-print-directory FLAT_OUT=$(FLAT_FAULTS)/$(1) $(4) $(FLAT_FAULTS)/$(1)/$(2).log \
    > $(FLAT_FAULTS)/$(1).make.log 2>&1; \
  log=$(FLAT_FAULTS)/$(1)/$(2).log; \
  $(call flat_verdict,$$log,flat,$(word 1,$(subst _, ,$(2))),$(word 2,$(subst _, ,$(2)))); \
  printf '%-12s %s\n' $(1) "$$(grep -h '^FAIL' $$log 2>/dev/null | head -n 1)"; \
  [ $$verdict = ERROR ] && grep -q '^FAIL $(3):' $$log \
  || { echo "flat_timing did not stop on the fault $(1)"; failed=$$((failed + 1)); }

# A bad input that equals the good one would prove nothing.
flat_differs = cmp -s $(1) $(2) && { echo "$(2) equals $(1)"; exit 1; }; true

check-flat-faults:
	@rm -rf $(FLAT_FAULTS)
	@mkdir -p $(FLAT_FAULTS)
	@awk -f tests/cases/flat_spef_drop_nets.awk $(FLAT_SLICE_SPEF_SS) > $(FLAT_FAULTS)/dropped.spef
	@awk -f tests/cases/flat_spef_drop_nets.awk $(FLAT_TOP_SPEF_SS) > $(FLAT_FAULTS)/top_dropped.spef
	@awk -v net=cfg_bias -f tests/cases/flat_spef_drop_nets.awk $(FLAT_SLICE_SPEF_SS) > $(FLAT_FAULTS)/boundary.spef
	@head -c $$(( $$(stat -c %s $(FLAT_SLICE_SPEF_SS)) / 2 )) $(FLAT_SLICE_SPEF_SS) > $(FLAT_FAULTS)/truncated.spef
	@sed '/^\*NAME_MAP/,/^\*PORTS/ s/^\(\*[0-9]* \)u_victim\//\1u_victim_spare\//' $(FLAT_SLICE_SPEF_SS) \
	  > $(FLAT_FAULTS)/renamed.spef
	@ln -sf $(abspath $(FLAT_SLICE_SPEF_SS)) $(FLAT_FAULTS)/FF.spef
	@sed -f tests/cases/flat_slice_port_renamed.sed $(FLAT_SLICE_NETLIST) > $(FLAT_FAULTS)/port.v
	@sed 's/^module sf_slice /module sf_slice_spare /' $(FLAT_SLICE_NETLIST) > $(FLAT_FAULTS)/module.v
	@$(call flat_differs,$(FLAT_SLICE_SPEF_SS),$(FLAT_FAULTS)/dropped.spef)
	@$(call flat_differs,$(FLAT_TOP_SPEF_SS),$(FLAT_FAULTS)/top_dropped.spef)
	@$(call flat_differs,$(FLAT_SLICE_SPEF_SS),$(FLAT_FAULTS)/boundary.spef)
	@$(call flat_differs,$(FLAT_SLICE_SPEF_SS),$(FLAT_FAULTS)/renamed.spef)
	@$(call flat_differs,$(FLAT_SLICE_NETLIST),$(FLAT_FAULTS)/port.v)
	@$(call flat_differs,$(FLAT_SLICE_NETLIST),$(FLAT_FAULTS)/module.v)
	@failed=0; \
	$(call flat_fault,dropped,func_SS,annotation,FLAT_SLICE_SPEF_SS=$(FLAT_FAULTS)/dropped.spef); \
	$(call flat_fault,top_dropped,func_SS,annotation,FLAT_TOP_SPEF_SS=$(FLAT_FAULTS)/top_dropped.spef); \
	$(call flat_fault,boundary,func_SS,annotation,FLAT_SLICE_SPEF_SS=$(FLAT_FAULTS)/boundary.spef); \
	$(call flat_fault,truncated,func_SS,parasitics,FLAT_SLICE_SPEF_SS=$(FLAT_FAULTS)/truncated.spef); \
	$(call flat_fault,renamed,func_SS,parasitics,FLAT_SLICE_SPEF_SS=$(FLAT_FAULTS)/renamed.spef); \
	$(call flat_fault,swapped,func_SS,parasitics,FLAT_SLICE_SPEF_SS=$(FLAT_TOP_SPEF_SS)); \
	$(call flat_fault,corner,func_SS,parasitics,FLAT_SLICE_SPEF_SS=$(FLAT_FAULTS)/FF.spef); \
	$(call flat_fault,missing,func_SS,files,FLAT_SLICE_SPEF_SS=$(FLAT_FAULTS)/missing.spef); \
	$(call flat_fault,port,func_SS,netlists,FLAT_SLICE_NETLIST=$(FLAT_FAULTS)/port.v); \
	$(call flat_fault,module,func_SS,netlists,FLAT_SLICE_NETLIST=$(FLAT_FAULTS)/module.v); \
	$(call flat_fault,gates,shift_SS,clock gates,FLAT_SEQ_SS='$(FLAT_STOCK_SEQ_SS)'); \
	$(call flat_fault,time,func_SS,time-out,FLAT_TIMEOUT=5); \
	[ $$failed -eq 0 ] || { echo "FAIL flat timing faults: $$failed of 12 passed"; exit 1; }; \
	echo "flat_timing stopped on every bad input, as it must"
