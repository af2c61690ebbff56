SYNTH_VERSION := $(shell gatesyn --version)
EQUIV_VERSION := $(shell eqcheck --version)

CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS = $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# synthesis; a patched revision's sources are made first
$(REVISION_BUILD)/stamps/synth.sha1: FORCE $(if $(filter final,$(REVISION)),final-src) \
  $(if $(filter final_eco1,$(REVISION)),final_eco1-src) $(if $(filter final_lp final_lp_full,$(REVISION)),final_lp-src) \
  $(if $(filter final_fast final_fast_full,$(REVISION)),final_fast-src)
	$(call content_stamp,$(SYNTH_VERSION),tools/synth.tcl $(FUNC_SDC) $(PORTS_SDC) $(RTL) $(CELL_LIB) $(SRAM_LIBS))

$(SYNTH_NETLIST): $(REVISION_BUILD)/stamps/synth.sha1
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	sed -n 's/^Note: \[FLOW-040\] /estimate /p' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/summary.txt
	cat $(SYNTH_DIR)/summary.txt

# equivalence of the last netlist with the RTL, run in a real folder with its inputs one level down
EQUIV_DIR = $(shell mkdir -p $(REVISION_BUILD) && cd $(REVISION_BUILD) && pwd -P)/equiv
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(CELL_LIB) $(SRAM_LIBS)))

$(REVISION_BUILD)/stamps/equiv.sha1: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_NETLIST),tools/eqcheck.yaml scripts/drop_port.py $(RTL) $(EQUIV_NETLIST) $(SYNTH_NETLIST))

$(REVISION_BUILD)/equiv/pass: $(REVISION_BUILD)/stamps/equiv.sha1
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIB) $(SRAM_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 scripts/drop_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top $(TOP) --port scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -o 'Verdict: .*' $(EQUIV_DIR)/run.log
	touch $@

# the workload with the enable probes bound into every gated register
ACTIVITY_SIM = poppy sim -f build/final_lp/sim/files.f tests/activity/enable_activity.sv --timescale 1ns/1ps \
  --top $(BENCH_TOP) --seed 1 --threads 4

# every run of the revision's testbench, in four states
sim-runs: $(REVISION_BUILD)/sim/files.f
	python3 scripts/run_bench.py --design $(DESIGN_JSON) --logs $(REVISION_BUILD)/sim/runs \
	  --command "poppy sim -f $(REVISION_BUILD)/sim/files.f --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1 --threads 4"

.PHONY: sim-runs
