SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

empty :=
space := $(empty) $(empty)
comma := ,

# revision: base; final (the base with eco/final.patch, laid out in the base's floorplan); final_spares
# (the final layout with spare cells); final_eco1 (the final with eco/final_eco1.patch, made in metal on
# the spare cells); final_lp (ECO 1 with eco/final_lp.patch, clock gated, in a new layout of the base's
# floorplan, final_lp_full, with spare cells added, final_lp_spares, and hold repaired on sign-off's
# parasitics of that database)
REVISION ?= base
ifeq ($(REVISION),base)
  DESIGN_JSON := design.json
  REVISION_BUILD := build
  SIGNOFF_CONFIG := signoff/humpback_tr.toml
  LAYOUT_VARIANT_ARGS := LAYOUT_ROUTE_REPAIR=1
else ifeq ($(REVISION),final)
  DESIGN_JSON := design_final.json
  REVISION_BUILD := build/final
  SIGNOFF_CONFIG := signoff/humpback_tr_final.toml
  LAYOUT_VARIANT := final
  LAYOUT_START := base
  LAYOUT_REGION_ARGS := --region-density 0.60 --region-blockage 0
else ifeq ($(REVISION),final_spares)
  DESIGN_JSON := design_final.json
  REVISION_BUILD := build/final_spares
  SYNTH_BUILD := build/final
  SIGNOFF_CONFIG := signoff/humpback_tr_final_spares.toml
  LAYOUT_VARIANT := final_spares
  LAYOUT_OUTLINE_VARIANT := final
  LAYOUT_SCRIPTED := spares.tcl
  LAYOUT_SCRIPTED_START := final
  LAYOUT_SCRIPTED_INPUTS := flow/global_route.tcl
else ifeq ($(REVISION),final_eco1)
  DESIGN_JSON := design_final_eco1.json
  REVISION_BUILD := build/final_eco1
  SIGNOFF_CONFIG := signoff/humpback_tr_final_eco1.toml
  LAYOUT_VARIANT := final_eco1
  LAYOUT_OUTLINE_VARIANT := final
  LAYOUT_SCRIPTED := eco1.tcl
  LAYOUT_SCRIPTED_START := final_spares
  LAYOUT_SCRIPTED_INPUTS := flow/global_route.tcl scripts/eco_nets.py
  LAYOUT_SCRIPTED_PREPARE = python3 scripts/eco_nets.py --netlist $(LAYOUT_SCRIPTED_FROM)/6_final.v \
    --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --out $(LAYOUT_RESULTS)/eco_nets.tcl
  LAYOUT_SCRIPTED_ARGS = ECO_NETS=$(LAYOUT_RESULTS)/eco_nets.tcl
  FLOORPLAN_PICTURE_ARGS = --used $(LAYOUT_RESULTS)/eco1_used.txt
else ifeq ($(REVISION),final_lp_full)
  DESIGN_JSON := design_final_lp.json
  REVISION_BUILD := build/final_lp_full
  SYNTH_BUILD := build/final_lp
  SIGNOFF_CONFIG := signoff/humpback_tr_final_lp.toml
  LAYOUT_VARIANT := final_lp_full
  LAYOUT_START := base
  LAYOUT_REGION_ARGS := --region-density 0.60 --region-blockage 0
  LAYOUT_VARIANT_ARGS := LAYOUT_GATE_GROUPS=1 LAYOUT_DRAM_CAPTURE=1 LAYOUT_KEEP_PORT_BUFFERS=1
else ifeq ($(REVISION),final_lp_spares)
  DESIGN_JSON := design_final_lp.json
  REVISION_BUILD := build/final_lp_spares
  SYNTH_BUILD := build/final_lp
  SIGNOFF_CONFIG := signoff/humpback_tr_final_lp.toml
  LAYOUT_VARIANT := final_lp_spares
  LAYOUT_OUTLINE_VARIANT := final_lp_full
  LAYOUT_SCRIPTED := spares.tcl
  LAYOUT_SCRIPTED_START := final_lp_full
  LAYOUT_SCRIPTED_INPUTS := flow/global_route.tcl flow/decaps.tcl
  LAYOUT_SCRIPTED_ARGS = SPARES_HOLD_REPAIR=1 SPARES_CLOCK_REACH=60 SPARES_CLOCK_BALANCE=150 SCRIPTED_START_SDC=$(LAYOUT_SCRIPTED_FROM)/6_final.sdc
else ifeq ($(REVISION),final_lp)
  DESIGN_JSON := design_final_lp.json
  REVISION_BUILD := build/final_lp
  SIGNOFF_CONFIG := signoff/humpback_tr_final_lp.toml
  LAYOUT_VARIANT := final_lp
  LAYOUT_OUTLINE_VARIANT := final_lp_full
  LAYOUT_SCRIPTED := hold_eco.tcl
  LAYOUT_SCRIPTED_START := final_lp_spares
  LAYOUT_SCRIPTED_INPUTS := flow/global_route.tcl flow/decaps.tcl
  LAYOUT_SCRIPTED_PREPARE = $(HOLD_ECO_EXTRACT)
  LAYOUT_SCRIPTED_ARGS = SCRIPTED_START_SDC=$(LAYOUT_SCRIPTED_FROM)/6_final.sdc \
    HOLD_ECO_PARASITICS=$(abspath build/signoff/final_lp_spares_parasitics/parasitics) HOLD_ECO_MARGIN=0.05
else ifeq ($(REVISION),final_fast_full)
  DESIGN_JSON := design_final_fast.json
  REVISION_BUILD := build/final_fast_full
  SYNTH_BUILD := build/final_fast
  SIGNOFF_CONFIG := signoff/humpback_tr_final_fast.toml
  LAYOUT_VARIANT := final_fast_full
  LAYOUT_START := base
  LAYOUT_REGION_ARGS := --region-density 0.60 --region-blockage 0
  LAYOUT_VARIANT_ARGS := LAYOUT_GATE_GROUPS=1 LAYOUT_DRAM_CAPTURE=1 LAYOUT_SRAM_ADVANCE=u_matrix_store.u_matrix.u_macro:0.2 \
    LAYOUT_KEEP_PORT_BUFFERS=1 LAYOUT_PORT_BUFFERS_AT_PINS=100
else ifeq ($(REVISION),final_fast_spares)
  DESIGN_JSON := design_final_fast.json
  REVISION_BUILD := build/final_fast_spares
  SYNTH_BUILD := build/final_fast
  SIGNOFF_CONFIG := signoff/humpback_tr_final_fast.toml
  LAYOUT_VARIANT := final_fast_spares
  LAYOUT_OUTLINE_VARIANT := final_fast_full
  LAYOUT_SCRIPTED := spares.tcl
  LAYOUT_SCRIPTED_START := final_fast_full
  LAYOUT_SCRIPTED_INPUTS := flow/global_route.tcl flow/decaps.tcl
  LAYOUT_SCRIPTED_ARGS = SPARES_HOLD_REPAIR=1 SPARES_CLOCK_REACH=60 SPARES_COPY_AT_LEAF=1 SPARES_CLOCK_BALANCE=150 SCRIPTED_START_SDC=$(LAYOUT_SCRIPTED_FROM)/6_final.sdc
else ifeq ($(REVISION),final_fast)
  DESIGN_JSON := design_final_fast.json
  REVISION_BUILD := build/final_fast
  SIGNOFF_CONFIG := signoff/humpback_tr_final_fast.toml
  LAYOUT_VARIANT := final_fast
  LAYOUT_OUTLINE_VARIANT := final_fast_full
  LAYOUT_SCRIPTED := hold_eco.tcl
  LAYOUT_SCRIPTED_START := final_fast_spares
  LAYOUT_SCRIPTED_INPUTS := flow/global_route.tcl flow/decaps.tcl
  LAYOUT_SCRIPTED_PREPARE = $(HOLD_ECO_EXTRACT_FAST)
  LAYOUT_SCRIPTED_ARGS = SCRIPTED_START_SDC=$(LAYOUT_SCRIPTED_FROM)/6_final.sdc \
    HOLD_ECO_PARASITICS=$(abspath build/signoff/final_fast_spares_parasitics/parasitics) HOLD_ECO_MARGIN=0.05 HOLD_ECO_REPAIR_DESIGN=1 \
    HOLD_ECO_LATE_CAPTURE=u_matrix_store.word* HOLD_ECO_REGION_SETUP="u_requant.* u_regs.*" HOLD_ECO_REGION_SLACK=0.6 \
    HOLD_ECO_REGION_UNCERTAINTY=0.95 HOLD_ECO_RELAXED_CELLS="u_tile.product* u_tile.acc*" HOLD_ECO_UNCERTAINTY=0.35 \
    HOLD_ECO_RELAXED_UNCERTAINTY=0.85 HOLD_ECO_CLOCK_FLOOR=1.45 HOLD_ECO_CLOCK_CEILING=1.78
else
  $(error REVISION must be base, final, final_spares, final_eco1, final_lp_full, final_lp_spares, final_lp, final_fast_full, final_fast_spares or final_fast)
endif
SYNTH_BUILD ?= $(REVISION_BUILD)

design_field = $(shell python3 -c 'import json; field = json.load(open("$(DESIGN_JSON)"))$(1); print(field if isinstance(field, str) else " ".join(field))' 2> /dev/null)

TOP := $(call design_field,["top"])
RTL := $(call design_field,["files"])
MACROS := $(call design_field,["macros"])
BENCH_TOP := $(call design_field,["bench"]["top"])
BENCH := $(call design_field,["bench"]["files"])
BENCH_INC := $(call design_field,["bench"]["inc"])

# the 135 MHz speed grade has constraints of its own at 7.407 ns
CONSTRAINTS_PREFIX := constraints/humpback_tr$(if $(filter final_fast%,$(REVISION)),_final_fast)
FUNC_SDC := $(CONSTRAINTS_PREFIX).func.sdc
FLOW_SDC := $(CONSTRAINTS_PREFIX).flow.sdc
PORTS_SDC := $(CONSTRAINTS_PREFIX).ports.sdc

SYNTH_DIR := $(SYNTH_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/humpback_tr.v
SYNTH_SDC := $(SYNTH_DIR)/humpback_tr.sdc
LAYOUT_NETLIST := $(SYNTH_NETLIST)
CHECKS_DIR := $(REVISION_BUILD)/checks

# content stamp: the file is rewritten only when the words or the inputs' content change
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha1sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

all: synth

-include tools/pnr.mk
-include flow/layout.mk

# once the layout include names the placed design, the CI flow ends at placement and its netlist
# takes the synthesized one's place
EQUIV_NETLIST = $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))
EARLY_INPUT = $(or $(PLACED_DEF),$(SYNTH_NETLIST))

include tools/tools.mk
include tools/checks.mk

# the final revision: its sources are the base's with the patches of eco/ applied
-include eco/final.mk
-include flow/views.mk

# model
model:
	python3 model/test_model.py

# synthesis
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_SDC): $(FLOW_SDC) $(PORTS_SDC)
	mkdir -p $(@D)
	awk '$$1 == "source" && $$2 ~ /^constraints\// { while ((getline line < $$2) > 0) print line; next } { print }' $< > $@

# simulation
SIM_MODELS = $(wildcard tb/models/*.v) \
  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

build/sim/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(addprefix +incdir+,$(BENCH_INC)) $(RTL) $(SIM_MODELS) $(BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sim: sim-runs

# equivalence
equiv: $(REVISION_BUILD)/equiv/pass

# sign-off; CHECK_ARGS gives the partial runs below their threads, as CI does
CHECK_ARGS ?=
# Whole sign-off runs take SIGNOFF_ARGS, with -j SIGNOFF_THREADS added where SIGNOFF_ARGS gives no -j:
# the schedule's peaks (SIGNOFF_MEMORY) are measured at 3 threads.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= 3
SIGNOFF_RUN_ARGS = $(strip $(SIGNOFF_ARGS) $(if $(filter -j -j%,$(SIGNOFF_ARGS)),,-j $(SIGNOFF_THREADS)))

# patched copies are made one at a time, since checks that run side by side share ECO 1's copy
SOURCES_LOCK = mkdir -p build && flock build/sources.lock

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants $(CHECK_ARGS) --out build/signoff/function

# the final revision's function checks in CI: lock, design and bench on its patched sources
check-final:
	$(SOURCES_LOCK) $(MAKE) --no-print-directory REVISION=final final-src
	signoff run signoff/humpback_tr_final.toml --only lock,design,bench $(CHECK_ARGS) --out build/signoff/final_function_ci

# ECO 1's function checks in CI, on its sources patched over the final revision's
check-final-eco1:
	$(SOURCES_LOCK) $(MAKE) --no-print-directory REVISION=final_eco1 final_eco1-src
	signoff run signoff/humpback_tr_final_eco1.toml --only lock,design,bench $(CHECK_ARGS) --out build/signoff/final_eco1_function_ci

# the low-power revision's function checks in CI, and its bench and cases against ECO 1's
check-final-lp:
	$(SOURCES_LOCK) $(MAKE) --no-print-directory REVISION=final_lp final_lp-src final_lp-bench-same final_lp-bench-same-selftest
	signoff run signoff/humpback_tr_final_lp.toml --only lock,design,bench $(CHECK_ARGS) --out build/signoff/final_lp_function_ci

# the speed grade's function checks in CI, and its bench and cases against ECO 1's
check-final-fast:
	$(SOURCES_LOCK) $(MAKE) --no-print-directory REVISION=final_fast final_fast-src final_fast-bench-same final_fast-bench-same-selftest
	signoff run signoff/humpback_tr_final_fast.toml --only lock,design,bench $(CHECK_ARGS) --out build/signoff/final_fast_function_ci

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) $(CHECK_ARGS) --out build/signoff/early

# Every revision is built, each later one from the routed database before it, in three phases one
# after another: the base; the final revision, its spare cells and ECO 1; the low-power revision and
# the speed grade. Each sign-off run starts as soon as the phase that builds its layout has ended and
# its measured peak (SIGNOFF_MEMORY, at the runs' threads) fits beside what is running, the longest
# runs first, so that everything running holds at most 85% of the machine's memory; the layouts hold
# their own measured peak while they run. The own checks run even when sign-off fails, so that one
# run shows both.
SIGNOFF_REVISIONS = base final final_spares final_eco1 final_lp final_fast
SIGNOFF_ORDER = final_fast@lp_fast final_lp@lp_fast final_eco1@final final_spares@final final@final base@base
SIGNOFF_MEMORY = runs/signoff_memory.csv
# named apart from MAKE, so that 'make -n signoff' prints the schedule and starts nothing
SIGNOFF_MAKE = $(MAKE) --no-print-directory
# what each scheduled run makes; a quick target in its place tries the schedule and the phases alone
SIGNOFF_RUN_TARGET = signoff-revision

layouts: layouts-base layouts-final layouts-lp-fast

layouts-base:
	$(MAKE) --no-print-directory REVISION=base synth layout

layouts-final: $(if $(filter layouts,$(MAKECMDGOALS)),layouts-base)
	$(MAKE) --no-print-directory REVISION=final synth layout
	$(MAKE) --no-print-directory REVISION=final_spares layout
	$(MAKE) --no-print-directory REVISION=final_eco1 synth layout

layouts-lp-fast: $(if $(filter layouts,$(MAKECMDGOALS)),layouts-final)
	$(MAKE) --no-print-directory REVISION=final_lp synth
	$(MAKE) --no-print-directory REVISION=final_lp_full layout
	$(MAKE) --no-print-directory REVISION=final_lp_spares layout
	$(MAKE) --no-print-directory REVISION=final_lp layout
	$(MAKE) --no-print-directory REVISION=final_fast synth
	$(MAKE) --no-print-directory REVISION=final_fast_full layout
	$(MAKE) --no-print-directory REVISION=final_fast_spares layout
	$(MAKE) --no-print-directory REVISION=final_fast layout

signoff:
	@mkdir -p build/checks
	@rm -f $(foreach revision,$(SIGNOFF_REVISIONS),build/checks/signoff_$(revision).log)
	@python3 scripts/signoff_schedule.py --table $(SIGNOFF_MEMORY) --signoff-args="$(SIGNOFF_RUN_ARGS)" \
	  --layout-threads $(LAYOUT_THREADS) --log-dir build/checks \
	  --run-command '$(SIGNOFF_MAKE) REVISION={} $(SIGNOFF_RUN_TARGET)' \
	  --phase 'base=$(SIGNOFF_MAKE) layouts-base' --phase 'final=$(SIGNOFF_MAKE) layouts-final' \
	  --phase 'lp_fast=$(SIGNOFF_MAKE) layouts-lp-fast' $(addprefix --run ,$(SIGNOFF_ORDER)); \
	status=$$?; for revision in $(SIGNOFF_REVISIONS); do \
	  echo "== $$revision"; log=build/checks/signoff_$$revision.log; \
	  if [ -f $$log ]; then grep -E '^(FAIL|ERROR|SIGNOFF|own checks|signoff peak|== )' $$log; \
	  else echo "FAIL no sign-off of $$revision: the schedule started no run, so $$log was not written"; fi; \
	done; exit $$status

signoff-schedule-selftest:
	python3 scripts/signoff_schedule_selftest.py

# sign-off's parasitics of the speed grade's spare-cell database, which its hold repair reads
HOLD_ECO_EXTRACT_FAST = signoff run signoff/humpback_tr_final_fast.toml -D layout=final_fast_spares --only parasitics \
  --out build/signoff/final_fast_spares_parasitics

# sign-off's parasitics of the low-power spare-cell database, which its hold repair reads
HOLD_ECO_EXTRACT = signoff run signoff/humpback_tr_final_lp.toml -D layout=final_lp_spares --only parasitics \
  --out build/signoff/final_lp_spares_parasitics

hold-eco-extract:
	$(HOLD_ECO_EXTRACT)

# the sign-off line stays apart from the one that calls make, or 'make -n' would start a run
signoff-revision:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/peak_memory.py --out $(CHECKS_DIR)/signoff_peak_mb -- \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS); echo $$? > $(CHECKS_DIR)/signoff_status
	@echo "signoff peak memory: $$(cat $(CHECKS_DIR)/signoff_peak_mb 2> /dev/null || echo 'not measured') MB"
	$(MAKE) --no-print-directory own-checks
	@exit $$(cat $(CHECKS_DIR)/signoff_status)

# own checks of the final layout, for what sign-off does not measure
FINAL_NETLIST = $(LAYOUT_RESULTS)/6_final.v
FINAL_DEF = $(LAYOUT_RESULTS)/6_final.def
SCAN_CHAINS = $(LAYOUT_RESULTS)/scan_chains.tsv
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
CLOCK_TREE_CORNERS = slow typ fast

# every later revision's srams, die, rows and pins must equal the base's
OWN_CHECKS = scan-shift clock-tree xcheck floorplan-final power-sources-check \
  $(if $(filter-out base,$(REVISION)),views-compare-macros) $(if $(filter final_spares final_eco1,$(REVISION)),eco-slack) \
  $(if $(filter final_lp,$(REVISION)),region-slack final_lp-bench-same) \
  $(if $(filter final_fast,$(REVISION)),region-slack final_fast-bench-same)

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; echo "own checks PASS"

own-checks-selftest: scan-shift-selftest clock-tree-selftest xcheck-selftest layout-check-selftest

floorplan-final: $(FINAL_DEF) $(SCAN_CHAINS)
	python3 scripts/check_floorplan.py $(patsubst $(PLACED_DEF),$(FINAL_DEF),$(LAYOUT_CHECK_ARGS))

# the committed feed points must be those of the final layout's supply straps
power-sources:
	python3 scripts/power_sources.py --def $(FINAL_DEF) --out signoff/humpback_tr.power.toml

power-sources-check: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/power_sources.py --def $(FINAL_DEF) --out $(CHECKS_DIR)/power.toml
	diff -q $(CHECKS_DIR)/power.toml signoff/humpback_tr.power.toml

# one session a corner, since several corners in one session mix their clock latencies
clock_tree_run = CLOCK_TREE_CORNER=$(1) CLOCK_TREE_DEF=$(FINAL_DEF) CLOCK_TREE_SDC=$(FUNC_SDC) \
  CLOCK_TREE_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CLOCK_TREE_ROW=$(2)/$(1).row \
  openroad -no_init -exit scripts/clock_tree.tcl > $(2)/$(1).log 2>&1

clock-tree: $(FINAL_DEF)
	rm -rf $(CHECKS_DIR)/clock_tree
	mkdir -p $(CHECKS_DIR)/clock_tree
	@status=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  $(call clock_tree_run,$$corner,$(CHECKS_DIR)/clock_tree) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	{ printf '%-6s %6s %5s %9s %9s %9s %9s  %-15s %s\n' corner flops srams max_ns skew_ns old_max old_skew parasitics verdict; \
	  for corner in $(CLOCK_TREE_CORNERS); do \
	    cat $(CHECKS_DIR)/clock_tree/$$corner.row 2>/dev/null || { \
	      echo "$$corner did not finish: $$(grep -E 'FAIL|Error' $(CHECKS_DIR)/clock_tree/$$corner.log | head -1) FAIL"; status=1; }; \
	  done; \
	  echo "limits: insertion 2.7 ns, skew 0.6 ns over every clk sink, with sign-off's derates and common-path pessimism removed"; \
	  echo "old_max, old_skew: the former figures, without derates or pessimism removal"; \
	  for corner in $(CLOCK_TREE_CORNERS); do \
	    grep -E '^(insertion|skew) ' $(CHECKS_DIR)/clock_tree/$$corner.log | sed "s/^/$$corner /"; \
	  done; } > $(CHECKS_DIR)/clock_tree.txt; \
	cat $(CHECKS_DIR)/clock_tree.txt; exit $$status

# A register clocked straight from the port must fail on skew alone. The tree walk must find no
# fault, and the worst pair must have that register as its early sink and the port as the
# common pin.
clock-tree-selftest: $(FINAL_DEF) $(SCAN_CHAINS)
	rm -rf $(CHECKS_DIR)/clock_tree_selftest
	mkdir -p $(CHECKS_DIR)/clock_tree_selftest
	@register=$$(awk -F'\t' '$$1 == 0 && $$4 == "clk" { print $$3; exit }' $(SCAN_CHAINS)); \
	CLOCK_TREE_BYPASS="$$register" $(call clock_tree_run,typ,$(CHECKS_DIR)/clock_tree_selftest); \
	status=$$?; row=$(CHECKS_DIR)/clock_tree_selftest/typ.row; log=$(CHECKS_DIR)/clock_tree_selftest/typ.log; \
	pin="early $$(echo "$$register" | tr -d '\\')/CLK at"; \
	if [ $$status -ne 0 ] && grep -q 'FAIL$$' $$row && awk '{ exit !($$5 > 0.6) }' $$row && ! grep -q '^FAIL' $$log \
	    && awk -v pin="$$pin" '/^skew / && index($$0, pin) && / common pin clk with / { found = 1 } END { exit !found }' $$log; then \
	  echo "ok    $$register on the port: $$(cat $$row)"; grep '^skew ' $$log; echo "clock tree selftest: PASS"; \
	else echo "WRONG $$register on the port passed, did not run or failed for another reason"; echo "clock tree selftest: FAIL"; exit 1; fi

# continuous integration: every step runs, and the summary counts them
CI_STEPS = model signoff-schedule-selftest unit check-function check-final check-final-eco1 check-final-lp check-final-fast synth \
  $(if $(PLACED_DEF),place) equiv early $(if $(PLACED_DEF),floorplan-check)

# Up to CI_JOBS steps run side by side, each with its own log and at most CI_THREADS threads in
# sign-off and layout. The function check's mutants are the longest step, so it gets more threads
# and starts first, with the final revision's bench and synthesis.
CI_JOBS = 4
CI_THREADS = 3
CI_THREADS_check-function = 6
CI_ORDER = check-function check-final synth

ci:
	@mkdir -p build/ci
	@rm -f build/ci/steps.txt build/ci/*.result
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-,$(filter $(CI_ORDER),$(CI_STEPS)) $(filter-out $(CI_ORDER),$(CI_STEPS)))
	@for step in $(CI_STEPS); do cat build/ci/$$step.result 2> /dev/null || echo "FAIL $$step no result"; done > build/ci/steps.txt
	@cat build/ci/steps.txt
	@! grep -q '^FAIL' build/ci/steps.txt

# each step is a make of its own, without the jobserver, as when run by hand
$(addprefix ci-,$(CI_STEPS)): ci-%:
	@echo "== $* started"
	@start=$$SECONDS; threads=$(or $(CI_THREADS_$*),$(CI_THREADS)); \
	if python3 scripts/peak_memory.py --out build/ci/$*.peak_mb -- $(MAKE) --no-print-directory -j1 $* \
	  CHECK_ARGS="-j $$threads" LAYOUT_THREADS=$$threads < /dev/null > build/ci/$*.log 2>&1; \
	then result=PASS; else result=FAIL; tail -20 build/ci/$*.log; fi; \
	echo "$$result $* $$((SECONDS - start)) s" | tee build/ci/$*.result

ci-place: ci-synth
ci-equiv ci-early: ci-$(if $(PLACED_DEF),place,synth)
ci-floorplan-check: ci-place

clean:
	if [ -d build ]; then find build/ -mindepth 1 -delete; fi

FORCE:

.PHONY: all model synth sim sim-runs equiv check-function check-final check-final-eco1 check-final-lp check-final-fast early layouts signoff signoff-revision ci clean power-sources power-sources-check FORCE
.PHONY: $(addprefix ci-,$(CI_STEPS))
.PHONY: own-checks own-checks-selftest floorplan-final clock-tree clock-tree-selftest hold-eco-extract
