# ============================================================================
# handoff.mk : hand-off views of the final block and their read-back
# ============================================================================

HANDOFF         ?= build/handoff
HANDOFF_DB      ?= $(FINAL)
HANDOFF_GDS     ?= $(dir $(HANDOFF_DB))6_final.gds
HANDOFF_CHAINS  ?= $(CHAINS)
# open: M1 to M7 free over the key-fuse keep-out but for block wires that
# cross it; blocked: the keep-out obstructed whole
HANDOFF_KEEPOUT ?= open

HANDOFF_MODES   = func shift capture mbist scan_enable
HANDOFF_CORNERS = ss ff
HANDOFF_LOGS    = $(HANDOFF)/logs
HANDOFF_CHECKS  = $(HANDOFF)/checks

HANDOFF_VIEWS = $(HANDOFF)/ive.gds $(HANDOFF)/ive.lef $(HANDOFF)/ive.v \
                $(HANDOFF)/ive_scan_chains.txt \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ive_$(corner).spef \
                  $(HANDOFF)/ive_$(corner).lib $(HANDOFF)/ive_$(corner)_early.lib) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/ive_$(mode).sdc)

HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) SCRIPTS_DIR=$(FLOW_HOME)/scripts \
              RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
OPENROAD    = openroad -no_splash -exit

# $(call handoff_step,NAME) times a step into times.txt; $(call handoff_log,NAME)
# keeps its output and shows the end of it on a failure.
handoff_step = /usr/bin/time -a -o $(HANDOFF_LOGS)/times.txt -f "$(1)  %e s  peak %M KB"
handoff_log  = > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }

.PHONY: handoff handoff-views handoff-checks check-handoff-lef check-handoff-netlist \
        check-handoff-spef $(addprefix check-handoff-liberty-,$(HANDOFF_CORNERS)) \
        check-handoff-faults

# Every step is one OpenROAD or OpenSTA session, and they run one at a time.
.NOTPARALLEL: handoff handoff-views handoff-checks

handoff: handoff-views
	$(MAKE) --no-print-directory -k handoff-checks

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_LOGS) $(HANDOFF_CHECKS):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(HANDOFF)/ive.gds: $(HANDOFF_GDS) | $(HANDOFF_LOGS)
	$(call handoff_step,gds) cp $< $@

# The stamp of the keep-out choice rebuilds the abstract when it changes.
$(HANDOFF_LOGS)/keepout.$(HANDOFF_KEEPOUT): | $(HANDOFF_LOGS)
	rm -f $(HANDOFF_LOGS)/keepout.*
	touch $@

$(HANDOFF)/ive.lef: $(HANDOFF_DB) flow/handoff_lef.tcl $(HANDOFF_LOGS)/keepout.$(HANDOFF_KEEPOUT) | $(HANDOFF_LOGS)
	$(call handoff_step,lef) env $(HANDOFF_ENV) HANDOFF_LEF=$@ HANDOFF_KEEPOUT=$(HANDOFF_KEEPOUT) \
	  $(OPENROAD) flow/handoff_lef.tcl $(call handoff_log,lef)

$(HANDOFF)/ive.v: $(HANDOFF_DB) flow/handoff_netlist.tcl | $(HANDOFF_LOGS)
	$(call handoff_step,netlist) env $(HANDOFF_ENV) HANDOFF_NETLIST=$@ \
	  $(OPENROAD) flow/handoff_netlist.tcl $(call handoff_log,netlist)

$(HANDOFF)/ive_scan_chains.txt: $(HANDOFF_CHAINS) scripts/describe_chains | $(HANDOFF_LOGS)
	$(call handoff_step,chains) scripts/describe_chains $< $@ $(call handoff_log,chains)

$(HANDOFF)/ive_ss.spef $(HANDOFF)/ive_ff.spef &: $(HANDOFF_DB) flow/handoff_spef.tcl | $(HANDOFF_LOGS)
	$(call handoff_step,spef) env $(HANDOFF_ENV) \
	  HANDOFF_SPEF_SS=$(HANDOFF)/ive_ss.spef HANDOFF_SPEF_FF=$(HANDOFF)/ive_ff.spef \
	  $(OPENROAD) flow/handoff_spef.tcl $(call handoff_log,spef)

$(HANDOFF)/ive_%.sdc: constraints/%.sdc constraints/common.sdc flow/handoff_sdc.tcl \
                      $(HANDOFF)/ive_ss.spef $(HANDOFF)/ive_ff.spef | $(HANDOFF_LOGS)
	$(call handoff_step,sdc_$*) env $(HANDOFF_ENV) HANDOFF_MODE=$* HANDOFF_SDC=$@ \
	  HANDOFF_SPEF_SS=$(HANDOFF)/ive_ss.spef HANDOFF_SPEF_FF=$(HANDOFF)/ive_ff.spef \
	  $(OPENROAD) flow/handoff_sdc.tcl $(call handoff_log,sdc_$*)

# One session a corner writes the late model and the early one. With both
# corners loaded, the fast view takes the slow clock-to-output, which hides
# hold at the top. The early view's target has the shorter stem, so make
# takes this rule for it with the corner alone.
$(HANDOFF)/ive_%.lib $(HANDOFF)/ive_%_early.lib: $(HANDOFF)/ive_%.spef $(HANDOFF)/ive_func.sdc \
                                                flow/handoff_liberty.tcl | $(HANDOFF_LOGS)
	$(call handoff_step,liberty_$*) env $(HANDOFF_ENV) HANDOFF_CORNER=$* \
	  HANDOFF_LIBERTY=$(HANDOFF)/ive_$*.lib HANDOFF_LIBERTY_EARLY=$(HANDOFF)/ive_$*_early.lib \
	  HANDOFF_SPEF=$(HANDOFF)/ive_$*.spef HANDOFF_SDC=$(HANDOFF)/ive_func.sdc \
	  HANDOFF_MODEL_SDC=$(HANDOFF_LOGS)/model_$*.sdc \
	  $(OPENROAD) flow/handoff_liberty.tcl $(call handoff_log,liberty_$*)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each check keeps its report in checks/, and fails on its own.
handoff-checks: check-handoff-lef check-handoff-netlist check-handoff-spef \
                $(addprefix check-handoff-liberty-,$(HANDOFF_CORNERS))

check-handoff-lef: | $(HANDOFF_CHECKS)
	$(call handoff_step,check_lef) $(PYTHON_EXE) scripts/check_handoff_lef --keepout $(HANDOFF_KEEPOUT) \
	  $(HANDOFF)/ive.lef $(HANDOFF)/ive.gds > $(HANDOFF_CHECKS)/lef.log 2>&1; \
	  status=$$?; tail -30 $(HANDOFF_CHECKS)/lef.log; exit $$status

check-handoff-netlist: | $(HANDOFF_CHECKS)
	$(call handoff_step,check_netlist) scripts/check_handoff_netlist $(HANDOFF)/ive.v \
	  $(HANDOFF)/ive_scan_chains.txt $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/ive_$(mode).sdc) \
	  > $(HANDOFF_CHECKS)/netlist.log 2>&1; status=$$?; tail -30 $(HANDOFF_CHECKS)/netlist.log; exit $$status

check-handoff-spef: | $(HANDOFF_CHECKS)
	$(call handoff_step,check_spef) scripts/check_handoff_spef $(HANDOFF)/ive.v \
	  $(HANDOFF)/ive_ss.spef $(HANDOFF)/ive_ff.spef \
	  > $(HANDOFF_CHECKS)/spef.log 2>&1; status=$$?; tail -30 $(HANDOFF_CHECKS)/spef.log; exit $$status

$(addprefix check-handoff-liberty-,$(HANDOFF_CORNERS)): check-handoff-liberty-%: | $(HANDOFF_CHECKS)
	$(call handoff_step,check_liberty_$*) scripts/check_handoff_liberty $* $(HANDOFF)/ive_$*.lib \
	  $(HANDOFF)/ive_$*_early.lib $(HANDOFF)/ive.v $(HANDOFF)/ive_$*.spef $(HANDOFF)/ive_func.sdc \
	  > $(HANDOFF_CHECKS)/liberty_$*.log 2>&1; status=$$?; tail -30 $(HANDOFF_CHECKS)/liberty_$*.log; exit $$status

# ----------------------------------------------------------------------------
# Read-back on damaged views
# ----------------------------------------------------------------------------

# Each check must fail, with a FAIL line, on a view damaged on purpose.
HANDOFF_FAULTS = $(HANDOFF_CHECKS)/faults

# $(call handoff_fault,NAME,COMMAND) passes only when COMMAND fails.
handoff_fault = $(2) > $(HANDOFF_FAULTS)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q '^FAIL' $(HANDOFF_FAULTS)/$(1).log; then \
    echo "fault $(1): caught, $$(grep -m1 '^FAIL' $(HANDOFF_FAULTS)/$(1).log)"; \
  else \
    echo "fault $(1): missed"; exit 1; \
  fi

check-handoff-faults: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_FAULTS)
	head -n $$(( $$(wc -l < $(HANDOFF)/ive.lef) / 2 )) $(HANDOFF)/ive.lef > $(HANDOFF_FAULTS)/truncated.lef
	$(call handoff_fault,lef_truncated,$(PYTHON_EXE) scripts/check_handoff_lef \
	  $(HANDOFF_FAULTS)/truncated.lef $(HANDOFF)/ive.gds)
	grep -v 'RECT  249.828 33.984 249.912 34.008 ;' $(HANDOFF)/ive.lef > $(HANDOFF_FAULTS)/pin_missing.lef
	$(call handoff_fault,lef_pin_missing,$(PYTHON_EXE) scripts/check_handoff_lef \
	  $(HANDOFF_FAULTS)/pin_missing.lef $(HANDOFF)/ive.gds)
	env $(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_FAULTS)/blocked.lef HANDOFF_KEEPOUT=blocked \
	  $(OPENROAD) flow/handoff_lef.tcl > $(HANDOFF_FAULTS)/blocked_lef.log 2>&1
	$(call handoff_fault,lef_keepout_blocked,$(PYTHON_EXE) scripts/check_handoff_lef --keepout open \
	  $(HANDOFF_FAULTS)/blocked.lef $(HANDOFF)/ive.gds)
	head -c $$(( $$(stat -c %s $(HANDOFF)/ive.v) / 2 )) $(HANDOFF)/ive.v > $(HANDOFF_FAULTS)/truncated.v
	$(call handoff_fault,netlist_truncated,scripts/check_handoff_netlist $(HANDOFF_FAULTS)/truncated.v \
	  $(HANDOFF)/ive_scan_chains.txt $(HANDOFF)/ive_func.sdc)
	awk '/^ +12  flop/ { held = $$0; first = $$NF; next } \
	     held != "" && /^ +13  flop/ { second = $$NF; sub(/[^ ]+$$/, first); sub(/[^ ]+$$/, second, held); \
	                                   print held; print; held = ""; next } { print }' \
	  $(HANDOFF)/ive_scan_chains.txt > $(HANDOFF_FAULTS)/swapped_chains.txt
	$(call handoff_fault,chains_swapped,scripts/check_handoff_netlist $(HANDOFF)/ive.v \
	  $(HANDOFF_FAULTS)/swapped_chains.txt $(HANDOFF)/ive_func.sdc)
	head -c $$(( $$(stat -c %s $(HANDOFF)/ive_ss.spef) / 2 )) $(HANDOFF)/ive_ss.spef > $(HANDOFF_FAULTS)/truncated.spef
	$(call handoff_fault,spef_truncated,scripts/check_handoff_spef $(HANDOFF)/ive.v \
	  $(HANDOFF_FAULTS)/truncated.spef $(HANDOFF)/ive_ff.spef)
	awk '/^\*D_NET/ { if (++nets > 50000) exit } { print }' $(HANDOFF)/ive_ss.spef > $(HANDOFF_FAULTS)/partial.spef
	$(call handoff_fault,spef_partial,scripts/check_handoff_spef $(HANDOFF)/ive.v \
	  $(HANDOFF_FAULTS)/partial.spef $(HANDOFF)/ive_ff.spef)
	$(call handoff_fault,liberty_wrong_corner,scripts/check_handoff_liberty ss $(HANDOFF)/ive_ff.lib \
	  $(HANDOFF)/ive_ff_early.lib $(HANDOFF)/ive.v $(HANDOFF)/ive_ss.spef $(HANDOFF)/ive_func.sdc)
	$(call handoff_fault,liberty_early_missing,scripts/check_handoff_liberty ss $(HANDOFF)/ive_ss.lib \
	  $(HANDOFF_FAULTS)/missing_early.lib $(HANDOFF)/ive.v $(HANDOFF)/ive_ss.spef $(HANDOFF)/ive_func.sdc)
	$(call handoff_fault,liberty_early_is_late,scripts/check_handoff_liberty ss $(HANDOFF)/ive_ss.lib \
	  $(HANDOFF)/ive_ss.lib $(HANDOFF)/ive.v $(HANDOFF)/ive_ss.spef $(HANDOFF)/ive_func.sdc)
	awk '/^ *timing\(\) *\{/ { held = $$0 "\n"; depth = 1; next } \
	     depth > 0 { held = held $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	                 if (depth == 0 && held !~ /timing_type : (rising_edge|falling_edge|combinational);/) \
	                   printf "%s", held; \
	                 next } \
	     { print }' $(HANDOFF)/ive_ss_early.lib > $(HANDOFF_FAULTS)/no_output_arcs_early.lib
	$(call handoff_fault,liberty_early_without_output_arcs,scripts/check_handoff_liberty ss $(HANDOFF)/ive_ss.lib \
	  $(HANDOFF_FAULTS)/no_output_arcs_early.lib $(HANDOFF)/ive.v $(HANDOFF)/ive_ss.spef $(HANDOFF)/ive_func.sdc)
