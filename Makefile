# ============================================================================
# Makefile : IVE block build targets
# ============================================================================

NUM_CORES ?= 8

# The detailed router runs on more threads than the other stages. Each
# count is fixed, since the tools repeat a result only at the same count.
ROUTE_CORES ?= 12
FLOW_WORK ?= build/flow

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the list is given on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The ECO's targets also run on another design of the platform, named by
# FLOW_CONFIG and FLOW_DESIGN, for the tests of scripts/eco_selftest.
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_DESIGN ?= ive

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_CONFIG) \
         WORK_HOME=$(FLOW_WORK) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(DONT_USE)'

RESULTS = $(FLOW_WORK)/results/asap7/$(FLOW_DESIGN)/base
REPORTS = $(FLOW_WORK)/reports/asap7/$(FLOW_DESIGN)/base

.PHONY: synth floorplan place cts grt route final gds eco eco-check eco-repair eco-route eco-final views ci-place check-constraints check-scan-enable check-placed check-faults layout-image floorplan-image clean-flow

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/ive.toml

.PHONY: ci ci-items ci-flow function rtl-mutants bench-cases early model check-scan check-scan-listed check-shift check-reset check-reset-rtl

# The items run side by side on the 15 cores of the CI machine. Each runs to
# its end when another fails, and ci fails when any of them fails. The flow
# and the checks that wait for it form the longest chain, so the other items
# run at a lower priority. The thread counts of the items are set for that
# machine, and can be lowered on the command line or in the environment.
CI_FLOW_WORK = build/ci-flow
CI_LOG       = build/ci

# CI places the block in a folder of its own, with the settings of the
# sign-off flow, so that its floorplan and scan checks judge the netlist that
# is shipped. Against the area script and density-only placement that CI
# used before, synthesis and global placement cost about 810 s more on its
# longest chain (logs of flow-6d against the CI rehearsal of 1c87114). The
# thread count is fixed, since the placer repeats a result only at the same
# count.
CI_FLOW = NUM_CORES=8

ci:
	@mkdir -p $(CI_LOG) && rm -f $(CI_LOG)/times.txt
	@$(MAKE) --no-print-directory -k -j 8 --output-sync=target \
	  FLOW_WORK=$(CI_FLOW_WORK) $(CI_FLOW) CI_TIMES=$(CI_LOG)/times.txt ci-items; status=$$?; \
	  echo "ci: wall time and peak memory of each step"; cat $(CI_LOG)/times.txt; exit $$status

ci-items: function rtl-mutants bench-cases check-reset-rtl ci-place early check-shift

# In CI, each step's wall time and the peak memory of its largest process
# go to CI_TIMES, and the items off the longest chain run niced.
CI_TIMES =
TIMED  = $(if $(CI_TIMES),/usr/bin/time -a -o $(CI_TIMES) -f "%e s  %M kB  $@")
BESIDE = $(TIMED) $(if $(CI_TIMES),nice -n 10)

# The flow's own make runs one step at a time, outside the job slots of CI.
ci-flow:
	$(TIMED) $(ORFS) -j 1 place

# The sign-off command's mutants check runs on the RTL with the bench, and the
# project's hand-chosen mutants of scripts/rtl_mutants run beside it.
FUNCTION_JOBS ?= 6

function:
	$(BESIDE) signoff run $(SIGNOFF_CONFIG) -j $(FUNCTION_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function

# The hand-chosen mutants run in groups, each a run of scripts/rtl_mutants
# with its own reference build. One run builds four mutants at a time on two
# threads each.
RTL_MUTANT_LIST    = tests/cases/mutants.txt
RTL_MUTANT_GROUPS ?= 2

rtl-mutants: $(addprefix rtl-mutants-,$(shell seq $(RTL_MUTANT_GROUPS)))

rtl-mutants-%:
	@ids=$$(awk -v group=$* -v groups=$(RTL_MUTANT_GROUPS) \
	  '$$1 !~ /^#/ && NF && count++ % groups == group - 1 { printf " --only %s", $$1 }' $(RTL_MUTANT_LIST)); \
	  if [ -z "$$ids" ]; then echo "FAIL rtl_mutants: group $* has no mutant"; exit 1; fi; \
	  echo "scripts/rtl_mutants$$ids"; \
	  $(BESIDE) scripts/run_listed rtl_mutants scripts/rtl_mutants --list $(RTL_MUTANT_LIST) \
	    --work build/mutants/group$* $$ids

# Bench cases beyond the twelve runs that design.json may hold. A case that
# the RTL fails is listed in signoff/pending, so that the sign-off runs and
# mutants stay meaningful.
bench-cases:
	$(BESIDE) scripts/run_listed fill_burst scripts/bench_case +test=fill_burst +seed=11
	$(BESIDE) scripts/run_listed fill_traffic scripts/bench_case +test=fill_traffic +seed=12
	$(BESIDE) scripts/run_listed fill_same_set scripts/bench_case +test=fill_same_set +seed=13
	$(BESIDE) scripts/run_listed md_starvation scripts/bench_case +test=md_starvation +seed=14
	BENCH_CASE_WORK=build/bench_case_q48 BENCH_CASE_QUEUE_DEPTH=48 \
	  $(BESIDE) scripts/run_listed md_starvation_q48 scripts/bench_case +test=md_starvation +seed=14
	$(BESIDE) scripts/run_listed rsp_duplicate scripts/bench_case +test=rsp_duplicate +seed=15
	$(BESIDE) scripts/run_listed mac_refetch scripts/bench_case +test=mac_refetch +seed=16
	$(BESIDE) scripts/run_listed fill_full_set scripts/bench_case +test=fill_full_set +seed=20
	BENCH_CASE_WORK=build/bench_case_ff48 BENCH_CASE_QUEUE_DEPTH=48 \
	  $(BESIDE) scripts/run_listed fill_full_set_q48 scripts/bench_case +test=fill_full_set +seed=20
	$(BESIDE) scripts/run_listed fill_arrival_lookup scripts/bench_case +test=fill_arrival_lookup +seed=21
	BENCH_CASE_WORK=build/bench_case_fa48 BENCH_CASE_QUEUE_DEPTH=48 \
	  $(BESIDE) scripts/run_listed fill_arrival_lookup_q48 scripts/bench_case +test=fill_arrival_lookup +seed=21
	$(BESIDE) scripts/run_listed tap_update_edge scripts/bench_case +test=tap_update_edge +seed=17 \
	  +sram_stuck=u_data_w1_2:c3:77:1 +sram_couple=u_tag_w1:12:e7:9:0:1
	$(BESIDE) scripts/run_listed mbist_status_reset scripts/bench_case +test=mbist_status_reset +seed=18 \
	  +sram_stuck=u_data_w1_2:c3:77:1
	$(BESIDE) scripts/run_listed regs_read_reset scripts/bench_case +test=regs_read_reset +seed=19

EARLY_JOBS ?= 8

early: ci-flow
	$(TIMED) signoff run $(SIGNOFF_CONFIG) -j $(EARLY_JOBS) --early $(PLACED) --out build/signoff/early

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	models/run.sh

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route: grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

final: grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish

gds: grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) gds

# ----------------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------------

# The repaired block is a variant of its own, so that the routed one stays.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(FLOW_DESIGN)/$(ECO_VARIANT)
ECO_LOGS    = $(FLOW_WORK)/logs/asap7/$(FLOW_DESIGN)/$(ECO_VARIANT)

# The ECO repairs only a routed block that needs it. flow/eco_check.tcl reads
# the routed block with its parasitics at both corners, one session a mode,
# and writes a line for each thing to repair to 6_eco_check.txt. Without
# one, each ECO target copies the routed block as the variant.
# The ECO starts from a copy of the routed block in which no net shares an
# instance's name, with its parasitics extracted again (flow/eco_names.tcl).
ECO_NAMES_DIR   = $(ECO_RESULTS)/named
ECO_SOURCE      = $(CURDIR)/$(ECO_NAMES_DIR)
ECO_CHECK       = $(ECO_RESULTS)/6_eco_check.txt
ECO_CHECK_MODES = func shift capture mbist scan_enable
ECO_CHECK_SDCS  = $(CURDIR)/constraints
ECO_SCRIPT      = $(CURDIR)/flow/eco.tcl
eco_needed      = { [ -f $(ECO_CHECK) ] || { echo "no $(ECO_CHECK), from make eco-check"; exit 1; }; \
                    grep -q '^repair ' $(ECO_CHECK); }
eco_copied      = echo "$(1): nothing to repair on the routed block, copied as variant $(ECO_VARIANT)"; \
                  [ -z "$$STAGE_NOTE" ] || echo "nothing to repair, routed block copied" > "$$STAGE_NOTE"

# The ECO's router runs in a session of its own. Its first pass over the
# routed block took 48 GB on 12 threads with the timing data of the repair
# loaded (run eco-5b, trial 6); alone, the router peaked at 44.1 GB on 8
# threads (trial 8, pass 1), as the route stage of flow-5b did on 12, so the
# thread count does not set the peak.
ECO_ROUTE_CORES ?= 12

# Layer RC of the flow's wire estimates (flow/layer_rc.tcl), fitted to the
# extraction of a routed block of this build; LAYER_RC_SOURCE names the build
# and commit, and is written into the file and its report.
.PHONY: layer-rc
layer-rc:
	@test -n "$(LAYER_RC_SOURCE)" || { echo "layer-rc: LAYER_RC_SOURCE must name the build and commit of the routed block"; exit 1; }
	scripts/calibrate_layer_rc "$(LAYER_RC_SOURCE)" $(RESULTS)/6_final.def $(RESULTS)/6_final.spef \
	  flow/layer_rc.tcl runs/layer_rc.rst

eco:
	$(MAKE) --no-print-directory eco-repair
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory eco-final

eco-names:
	@mkdir -p $(ECO_RESULTS)
	@rm -rf $(ECO_NAMES_DIR)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE_DIR=$(CURDIR)/$(RESULTS) ECO_NAMES_DIR=$(ECO_SOURCE) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_names.tcl RUN_LOG_NAME_STEM=6_eco_names run
	@for file in odb spef sdc gds; do \
	  [ -s $(ECO_NAMES_DIR)/6_final.$$file ] || { echo "eco-names: no $(ECO_NAMES_DIR)/6_final.$$file"; exit 1; }; \
	done

eco-check: eco-names
	@mkdir -p $(ECO_RESULTS)
	@rm -f $(ECO_CHECK) $(ECO_CHECK).partial
	@for mode in $(ECO_CHECK_MODES); do \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE_DIR=$(ECO_SOURCE) ECO_CHECK_MODE=$$mode \
	    ECO_CHECK_SDC=$(ECO_CHECK_SDCS)/$$mode.sdc ECO_CHECK_FILE=$(CURDIR)/$(ECO_CHECK).partial \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=6_eco_check_$$mode run || exit 1; \
	  grep -q "^checked $$mode:" $(ECO_CHECK).partial || { echo "eco-check: no record of mode $$mode"; exit 1; }; \
	done
	@mv $(ECO_CHECK).partial $(ECO_CHECK)
	@cat $(ECO_CHECK)

eco-repair: eco-check
	@rm -f $(addprefix $(ECO_RESULTS)/,6_eco_repaired.odb 6_eco_before.tsv 6_eco_before_nets.tsv 6_1_fill.sdc)
	@if $(eco_needed); then \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE_DIR=$(ECO_SOURCE) \
	    RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco run; \
	else \
	  $(call eco_copied,eco-repair); \
	  cp $(ECO_NAMES_DIR)/6_final.odb $(ECO_RESULTS)/6_eco_repaired.odb && \
	  cp $(ECO_NAMES_DIR)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	fi

# Each router attempt is a session of its own. An attempt after a stop on
# DRT-1231 or DRT-0206 also takes the wires off the nets of that stop and
# changes the router's seed (flow/eco_route.tcl). An attempt that reaches
# the pass limit with violations left (FLW-0948) keeps its routed block, and
# the next one reroutes only the nets of those violations. ECO_ROUTE_FIRST
# starts from a later attempt, whose earlier stops are in
# 6_eco_route_stops.txt.
ECO_ROUTE_FIRST          ?= 1
ECO_ROUTE_ATTEMPTS       ?= 4
ECO_ROUTE_END_ITERATION  ?= 30
ECO_ROUTE_STOPS     = $(ECO_RESULTS)/6_eco_route_stops.txt

eco-route:
	@if ! $(eco_needed); then \
	  $(call eco_copied,eco-route); \
	  cp $(ECO_RESULTS)/6_eco_repaired.odb $(ECO_RESULTS)/6_1_fill.odb; exit; \
	fi; \
	for attempt in $$(seq $(ECO_ROUTE_FIRST) $(ECO_ROUTE_ATTEMPTS)); do \
	  if $(ORFS) NUM_CORES=$(ECO_ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) ECO_ROUTE_ATTEMPT=$$attempt \
	       ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) \
	       RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$attempt run; then \
	    exit 0; \
	  fi; \
	  grep -q -E "DRT-(1231|0206)|FLW-0948" $(ECO_LOGS)/6_eco_route_$$attempt.log || exit 1; \
	  if grep -q "	unread	" $(ECO_ROUTE_STOPS); then \
	    echo "eco-route: attempt $$attempt stopped, and its log names no pin or net"; exit 1; \
	  fi; \
	  echo "eco-route: attempt $$attempt stopped:"; grep -E "DRT-(1231|0206)|FLW-0948" $(ECO_LOGS)/6_eco_route_$$attempt.log; \
	done; \
	echo "eco-route: no attempt of $(ECO_ROUTE_ATTEMPTS) routed the block"; exit 1

# The final report of the ECO writes no 6_final.sdc, which the views read, so
# the repaired constraints are copied to it.
eco-final:
	@if $(eco_needed); then \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds && \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	else \
	  $(call eco_copied,eco-final); \
	  cp $(addprefix $(ECO_NAMES_DIR)/6_final.,odb gds sdc spef) $(ECO_RESULTS)/; \
	fi

# ----------------------------------------------------------------------------
# Timing views and abstract
# ----------------------------------------------------------------------------

# One session a corner. With both loaded, the fast view takes the slow
# clock-to-output.
views:
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_slow run
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_fast run

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole build from a clean checkout: flow to GDS, the routed ECO, the
# timing views, the sign-off command in every mode and the project's own
# checks of the final layout. Every check runs even when an earlier one fails.
# The build takes longer than one session, so each stage up to the sign-off
# run is stamped (mk/stages.mk) and the same command goes on from the first
# stage whose stamp is missing or out of date.
FINAL         = $(ECO_RESULTS)/6_final.odb
FINAL_GDS     = $(ECO_RESULTS)/6_final.gds
FINAL_NETLIST = $(FLOW_WORK)/final.v
CHAINS        = $(RESULTS)/scan_chains.tsv
SIGNOFF_OUT   = build/signoff/ive
SIGNOFF_CORES = 14

include mk/stages.mk

.PHONY: eco-names signoff signoff-run signoff-checks check-final check-scan-final check-shift-final check-reset-final bump-sources

signoff:
	$(MAKE) --no-print-directory stage-views
	$(MAKE) --no-print-directory -k signoff-checks

signoff-checks: signoff-run check-final check-faults check-constraints check-scan-final check-shift-final check-reset-final netlist-tests rtl-mutants bench-cases

signoff-run: stage-signoff-run

check-final:
	PLACED_ODB=$(FINAL) SYNTH_ODB=$(RESULTS)/1_synth.odb \
	  openroad -no_splash -exit scripts/check_placed.tcl

check-scan-final:
	scripts/run_listed check_scan scripts/check_scan $(FINAL) $(CHAINS)

$(FINAL_NETLIST): $(FINAL)
	PLACED_ODB=$(FINAL) NETLIST=$@ openroad -no_splash -exit scripts/write_netlist.tcl

check-shift-final: $(FINAL_NETLIST)
	scripts/scan_shift_sim $(FINAL_NETLIST) $(CHAINS)

check-reset-final: $(FINAL_NETLIST)
	scripts/reset_x_sim --netlist $(FINAL_NETLIST)

# Feed points of the [power] table in signoff/ive.toml, from the grid of the
# floorplan.
bump-sources:
	LAYOUT_ODB=$(RESULTS)/2_floorplan.odb openroad -no_splash -exit scripts/bump_sources.tcl

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

# Global placement lets cells overlap the keep-out, so the checks read the
# legalized placement. Each mode's constraints are checked in a session of
# its own.
PLACED = $(RESULTS)/3_place.odb
MODES  = flow func shift capture mbist scan_enable

ci-place: ci-flow
	$(TIMED) $(MAKE) --no-print-directory -j 7 check-constraints check-placed check-scan-listed

check-constraints: $(addprefix check-sdc-,$(MODES)) check-scan-enable

check-sdc-%:
	@PLACED_ODB=$(PLACED) SDC_MODE=$* openroad -no_splash -exit scripts/check_constraints.tcl \
	  > $(FLOW_WORK)/check_sdc_$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)' $(FLOW_WORK)/check_sdc_$*.log; exit $$status

# Some sign-off mode must time scan_en, in the ECO check and hand-off too.
check-scan-enable: $(addprefix check-sdc-,$(MODES))
	@scripts/check_scan_enable $(SIGNOFF_CONFIG) $(FLOW_WORK) "$(MODES)" "$(ECO_CHECK_MODES)" "$(HANDOFF_MODES)"

check-placed:
	PLACED_ODB=$(PLACED) SYNTH_ODB=$(RESULTS)/1_synth.odb \
	  openroad -no_splash -exit scripts/check_placed.tcl

# Each check must fail on an input damaged in memory.
check-faults:
	scripts/check_faults $(PLACED) $(RESULTS)/1_synth.odb

# ----------------------------------------------------------------------------
# Scan and reset checks
# ----------------------------------------------------------------------------

PLACED_NETLIST = $(FLOW_WORK)/placed.v

check-scan:
	scripts/check_scan $(PLACED) $(RESULTS)/scan_chains.tsv

check-scan-listed:
	scripts/run_listed check_scan scripts/check_scan $(PLACED) $(RESULTS)/scan_chains.tsv

$(PLACED_NETLIST): $(PLACED)
	PLACED_ODB=$(PLACED) NETLIST=$@ openroad -no_splash -exit scripts/write_netlist.tcl

SHIFT_JOBS ?= 4

check-shift: ci-flow .WAIT $(PLACED_NETLIST)
	$(TIMED) scripts/scan_shift_sim $(PLACED_NETLIST) $(RESULTS)/scan_chains.tsv --jobs $(SHIFT_JOBS)

check-reset-rtl:
	$(BESIDE) scripts/reset_x_sim

check-reset: check-reset-rtl $(PLACED_NETLIST)
	scripts/reset_x_sim --netlist $(PLACED_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan budget
# ----------------------------------------------------------------------------

# Unit sizes and flows come from a synthesis that keeps every module, in a
# folder of its own. Track supply and placed demand are read from the
# floorplan and placement of BUDGET_WORK, which the target does not build.
BUDGET_WORK    ?= $(FLOW_WORK)
BUDGET_NAME    ?= $(notdir $(BUDGET_WORK))
BUDGET_RST     ?= runs/floorplan-budget.rst
BUDGET_HIER     = build/hier
BUDGET_NETLIST  = $(BUDGET_HIER)/results/asap7/ive/base/1_2_yosys.v
BUDGET_SOURCE   = a synthesis of the RTL at commit $(shell git log -1 --format=%h -- rtl design.json) \
                  with the flow's settings and SYNTH_HIERARCHICAL=1, SYNTH_MINIMUM_KEEP_SIZE=0

BUDGET_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(BUDGET_HIER) \
                NUM_CORES=$(NUM_CORES) \
                DONT_USE_CELLS='$(DONT_USE)' \
                SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0

.PHONY: floorplan-budget

$(BUDGET_NETLIST): $(wildcard rtl/*.sv) design.json
	$(BUDGET_ORFS) synth

floorplan-budget: $(BUDGET_NETLIST)
	scripts/floorplan_budget \
	  --run $(BUDGET_WORK)/results/asap7/ive/base --run-name $(BUDGET_NAME) \
	  --netlist $(BUDGET_NETLIST) --netlist-name "$(BUDGET_SOURCE)" \
	  --hier-stat $(BUDGET_HIER)/reports/asap7/ive/base/synth_stat.txt \
	  --flat-stat $(BUDGET_WORK)/reports/asap7/ive/base/synth_stat.txt \
	  --congestion $(BUDGET_WORK)/reports/asap7/ive/base/congestion-15.rpt \
	  --liberty $$($(BUDGET_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p') \
	  --out build/floorplan-budget --rst $(BUDGET_RST)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

layout-image:
	LAYOUT_ODB=$(PLACED) LAYOUT_PNG=$(FLOW_WORK)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl

# The README's picture: macros, keep-out, pins and the registers of each unit.
FLOORPLAN_ODB ?= $(PLACED)
floorplan-image:
	LAYOUT_ODB=$(FLOORPLAN_ODB) LAYOUT_PNG=runs/ive_floorplan.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/floorplan_image.tcl

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
include mk/netlist_test.mk
include mk/handoff.mk
