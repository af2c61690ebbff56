LAYOUT_VARIANT ?= base
LAYOUT_NETLIST ?= build/synth/humpback_tr.v
LAYOUT_SDC ?= $(or $(SYNTH_SDC),constraints/humpback_tr.flow.sdc)
LAYOUT_THREADS ?= 8
LAYOUT_HOME = $(abspath build/layout)
LAYOUT_RESULTS = $(LAYOUT_HOME)/results/ihp-sg13g2/humpback_tr/$(LAYOUT_VARIANT)
LAYOUT_OUTLINE_VARIANT ?= $(LAYOUT_VARIANT)
LAYOUT_OUTLINE = $(LAYOUT_HOME)/outline/$(LAYOUT_OUTLINE_VARIANT)/outline
LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_SRAMS = $(foreach m,1P_256x48 1P_512x64 2P_256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(m)_c2_bm_bist.lef)

# the flow's own make, with the settings and hooks of flow/ and the program of tools/pnr.mk
LAYOUT_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_HOME) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  NUM_CORES=$(LAYOUT_THREADS) SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) LAYOUT_OUTLINE=$(LAYOUT_OUTLINE) $(LAYOUT_TOOL_ARGS) $(LAYOUT_VARIANT_ARGS) \
  $(if $(LAYOUT_START),LAYOUT_START_DEF=$(LAYOUT_START_DEF)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout-outline outline-freeze layout-start layout-floorplan layout-place layout-cts layout-grt layout-route layout-final
.PHONY: floorplan-picture layout-picture readme-picture layout-timing layout-classes layout-gating layout-check layout-check-selftest place floorplan-check layout

# what the rest of the build reads: the placed design, and the final one for sign-off
PLACED_DEF = $(LAYOUT_RESULTS)/3_5_place_dp.def
PLACED_NETLIST = $(LAYOUT_RESULTS)/3_5_place_dp.v

place: layout-place

floorplan-check: layout-check layout-check-selftest

# sign-off reads the base revision's copies in build/layout and the final one's in build/layout/final
LAYOUT_COPY = $(LAYOUT_HOME)$(if $(filter-out base,$(LAYOUT_VARIANT)),/$(LAYOUT_VARIANT))

layout: $(if $(LAYOUT_SCRIPTED),$(LAYOUT_RESULTS)/6_final.gds,layout-final)
	mkdir -p $(LAYOUT_COPY)
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_COPY)/humpback_tr.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_COPY)/humpback_tr.gds

# The outline, sram places and pin segments were fixed at RTL freeze (flow/outline_frozen.json,
# written by outline-freeze from the base netlist); only the requantizer region follows the
# netlist that is laid out.
LAYOUT_REGION_ARGS ?= --region-density 0.45 --region-blockage 0.45
OUTLINE_ARGS = --liberty $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lef $(LAYOUT_SRAMS)

$(LAYOUT_OUTLINE).mk: $(LAYOUT_NETLIST) flow/outline.py flow/outline_frozen.json
	mkdir -p $(dir $@)
	python3 flow/outline.py --netlist $(LAYOUT_NETLIST) $(OUTLINE_ARGS) --frozen flow/outline_frozen.json \
	  $(LAYOUT_REGION_ARGS) --out $(LAYOUT_OUTLINE) | tee $(LAYOUT_OUTLINE).log
	rm -f $(LAYOUT_RESULTS)/2_1_floorplan.odb

layout-outline: $(LAYOUT_OUTLINE).mk

outline-freeze:
	python3 flow/outline.py --netlist $(LAYOUT_NETLIST) $(OUTLINE_ARGS) --freeze flow/outline_frozen.json \
	  > flow/outline_frozen.log
	cat flow/outline_frozen.log

# A revision laid out in the base revision's floorplan starts from the base's routed database,
# stripped of its cells and signal wires.
LAYOUT_START_ODB = $(LAYOUT_HOME)/results/ihp-sg13g2/humpback_tr/$(LAYOUT_START)/6_final.odb
LAYOUT_START_DEF = $(LAYOUT_HOME)/start/$(LAYOUT_VARIANT)/floorplan.def

$(LAYOUT_START_DEF): $(LAYOUT_START_ODB) flow/eco_start.tcl
	mkdir -p $(dir $@)
	rm -f $(LAYOUT_RESULTS)/2_1_floorplan.odb
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/eco_start.tcl) RUN_LOG_NAME_STEM=eco_start \
	  ECO_BASE_ODB=$(LAYOUT_START_ODB) ECO_START_DEF=$@

layout-start: $(if $(LAYOUT_START),$(LAYOUT_START_DEF))

# the synthesized netlist enters the flow as its synthesis result; the flow is told not to
# remake that, so a new netlist removes the database made from the old one
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/1_synth.odb
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

layout-floorplan: $(LAYOUT_OUTLINE).mk $(LAYOUT_RESULTS)/1_2_yosys.v layout-start
	$(LAYOUT_FLOW) floorplan

layout-place: layout-floorplan
	$(LAYOUT_FLOW) place

layout-cts: layout-place
	$(LAYOUT_FLOW) cts

layout-grt: layout-cts
	$(LAYOUT_FLOW) grt

layout-route: layout-grt
	$(LAYOUT_FLOW) route

layout-final: layout-route
	$(LAYOUT_FLOW) finish

# picture, worst paths and congestion of a saved stage
LAYOUT_STAGE ?= 3_5_place_dp
LAYOUT_STAGE_SDC ?= 3_place
LAYOUT_PICTURE ?= $(LAYOUT_RESULTS)/$(LAYOUT_STAGE).png
LAYOUT_PICTURE_WIDTH ?= 600
LAYOUT_PICTURE_WIRES ?= 0
layout-picture:
	LAYOUT_DEF=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).def LAYOUT_PICTURE=$(abspath $(LAYOUT_PICTURE)) \
	LAYOUT_PICTURE_WIDTH=$(LAYOUT_PICTURE_WIDTH) LAYOUT_PICTURE_WIRES=$(LAYOUT_PICTURE_WIRES) \
	LAYOUT_LEFS="$(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef $(LAYOUT_SRAMS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

LAYOUT_CHECK_ARGS = --def $(LAYOUT_RESULTS)/3_5_place_dp.def --chains $(LAYOUT_RESULTS)/scan_chains.tsv \
  --config flow/config.mk $(LAYOUT_OUTLINE).mk --lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef $(LAYOUT_SRAMS)

layout-check:
	python3 scripts/check_floorplan.py $(LAYOUT_CHECK_ARGS)

layout-check-selftest:
	python3 scripts/check_floorplan_selftest.py $(LAYOUT_CHECK_ARGS)

layout-timing:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=$(LAYOUT_STAGE)_timing \
	  LAYOUT_STAGE=$(LAYOUT_STAGE) LAYOUT_STAGE_SDC=$(LAYOUT_STAGE_SDC) $(if $(LAYOUT_CONGESTION),LAYOUT_CONGESTION=1)

# worst setup path by class at a saved stage; PATH_CLASSES_PROPAGATED=1 after the tree,
# PATH_CLASSES_GLOBAL_ROUTE=1 on global routes, PATH_CLASSES_SPEF=FILE with an extraction
layout-classes:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/path_classes.tcl) RUN_LOG_NAME_STEM=$(LAYOUT_STAGE)_classes \
	  LAYOUT_STAGE=$(LAYOUT_STAGE) LAYOUT_STAGE_SDC=$(LAYOUT_STAGE_SDC) \
	  $(if $(PATH_CLASSES_PROPAGATED),PATH_CLASSES_PROPAGATED=1) $(if $(PATH_CLASSES_GLOBAL_ROUTE),PATH_CLASSES_GLOBAL_ROUTE=1) \
	  $(if $(PATH_CLASSES_SPEF),PATH_CLASSES_SPEF=$(abspath $(PATH_CLASSES_SPEF))) > /dev/null
	@sed -n '/^class /,$$p' $(LAYOUT_HOME)/logs/ihp-sg13g2/humpback_tr/$(LAYOUT_VARIANT)/$(LAYOUT_STAGE)_classes.log | grep -v '^\[\|^Elapsed\|^Log\|^$(LAYOUT_STAGE)'

# the gated clock tree's spread, the hold of the srams' inputs from gated registers and the
# setup of the gates' enables, at a saved stage
layout-gating:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/gating_report.tcl) RUN_LOG_NAME_STEM=$(LAYOUT_STAGE)_gating \
	  LAYOUT_STAGE=$(LAYOUT_STAGE) LAYOUT_STAGE_SDC=$(LAYOUT_STAGE_SDC)

# the README's picture of the routed block
readme-picture:
	$(MAKE) --no-print-directory layout-picture LAYOUT_STAGE=6_final LAYOUT_PICTURE=doc/layout.png \
	  LAYOUT_PICTURE_WIDTH=480 LAYOUT_PICTURE_WIRES=1

# small picture of each revision: srams, the requantizer region and its cells, and the other cells
floorplan-picture:
	$(or $(PYTHON_EXE),python3) scripts/floorplan_picture.py --def $(LAYOUT_RESULTS)/6_final.def \
	  --lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef $(LAYOUT_SRAMS) --outline $(LAYOUT_OUTLINE) \
	  --out doc/floorplan_$(LAYOUT_VARIANT).png --width 480 $(FLOORPLAN_PICTURE_ARGS)

# Revisions made by a scripted stage on an earlier revision's routed database: the stage writes
# 6_1_fill.odb with its chain report, and the flow's last steps write the final views and GDS.
ifneq ($(LAYOUT_SCRIPTED),)
LAYOUT_SCRIPTED_FROM = $(LAYOUT_HOME)/results/ihp-sg13g2/humpback_tr/$(LAYOUT_SCRIPTED_START)

$(REVISION_BUILD)/stamps/layout.sha1: FORCE
	$(call content_stamp,$(LAYOUT_SCRIPTED) $(LAYOUT_SCRIPTED_ARGS),flow/$(LAYOUT_SCRIPTED) $(LAYOUT_SCRIPTED_INPUTS) flow/config.mk \
	  $(LAYOUT_SCRIPTED_FROM)/6_final.def $(LAYOUT_SCRIPTED_FROM)/6_final.v $(LAYOUT_SCRIPTED_FROM)/scan_chains.tsv)

$(LAYOUT_RESULTS)/6_1_fill.odb: $(REVISION_BUILD)/stamps/layout.sha1
	rm -rf $(LAYOUT_RESULTS)
	mkdir -p $(LAYOUT_RESULTS)
	$(LAYOUT_SCRIPTED_PREPARE)
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/$(LAYOUT_SCRIPTED)) RUN_LOG_NAME_STEM=$(basename $(LAYOUT_SCRIPTED)) \
	  SCRIPTED_START_ODB=$(LAYOUT_SCRIPTED_FROM)/6_final.odb SCRIPTED_START_CHAINS=$(LAYOUT_SCRIPTED_FROM)/scan_chains.tsv \
	  $(LAYOUT_SCRIPTED_ARGS)
	test -f $@ -a -f $(LAYOUT_RESULTS)/scan_chains.tsv
	cp $(LAYOUT_SCRIPTED_FROM)/6_final.sdc $(LAYOUT_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_SCRIPTED_FROM)/6_final.sdc $(LAYOUT_RESULTS)/6_final.sdc

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_1_fill.odb
	$(LAYOUT_FLOW) do-6_report do-gds
endif

# slack of the paths that ECO 1 changes, on this revision's DEF and sign-off's parasitics
ECO_SLACK_CORNERS = slow_1p08V_125C fast_1p32V_m40C
eco-slack:
	@mkdir -p $(CHECKS_DIR)
	@for corner in $(ECO_SLACK_CORNERS); do \
	  sram_corner=$$(echo $$corner | sed 's/m40C/m55C/'); \
	  ECO_SLACK_CORNER=$$corner ECO_SLACK_PLATFORM=$(LAYOUT_PLATFORM) ECO_SLACK_DEF=$(FINAL_DEF) \
	  ECO_SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef ECO_SLACK_SRAM_LEFS="$(LAYOUT_SRAMS)" \
	  ECO_SLACK_SRAM_LIBS="$(foreach m,1P_256x48 1P_512x64 2P_256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(m)_c2_bm_bist_$$sram_corner.lib)" \
	  openroad -no_init -exit scripts/eco_slack.tcl > $(CHECKS_DIR)/eco_slack_$$corner.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/eco_slack_$$corner.log; exit 1; }; \
	  echo "== $$corner"; sed -n "/^paths through/,\$$p" $(CHECKS_DIR)/eco_slack_$$corner.log | grep -v WARNING; \
	done

# setup slack of the paths that start or end in the requantizer and the register block, which
# must keep 0.6 ns for later changes on the spare islands
REGION_SLACK_MARGIN ?= 0.6
region-slack:
	@mkdir -p $(CHECKS_DIR)
	@sram_libs="$(foreach m,1P_256x48 1P_512x64 2P_256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)"; \
	REGION_SLACK_CORNER=slow_1p08V_125C REGION_SLACK_PLATFORM=$(LAYOUT_PLATFORM) REGION_SLACK_DEF=$(FINAL_DEF) \
	REGION_SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef REGION_SLACK_SRAM_LEFS="$(LAYOUT_SRAMS)" \
	REGION_SLACK_SRAM_LIBS="$$sram_libs" REGION_SLACK_MARGIN=$(REGION_SLACK_MARGIN) REGION_SLACK_SDC=$(FUNC_SDC) \
	openroad -no_init -exit scripts/region_slack.tcl > $(CHECKS_DIR)/region_slack.log 2>&1; status=$$?; \
	sed -n '/^unit/,$$p' $(CHECKS_DIR)/region_slack.log; grep '^FAIL' $(CHECKS_DIR)/region_slack.log; exit $$status

# worst setup paths from ports or cells to registers, as PATH_FROM and PATH_TO name them, with the
# clock paths expanded when PATH_CLOCKS is set
PATH_FROM ?= dram_rd_rsp_data*
PATH_TO ?= u_fetch.*fill_entries*
path-report:
	@mkdir -p $(CHECKS_DIR)
	@sram_libs="$(foreach m,1P_256x48 1P_512x64 2P_256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)"; \
	PATH_REPORT_CORNER=slow_1p08V_125C PATH_REPORT_PLATFORM=$(LAYOUT_PLATFORM) PATH_REPORT_DEF=$(FINAL_DEF) \
	PATH_REPORT_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef PATH_REPORT_SRAM_LEFS="$(LAYOUT_SRAMS)" \
	PATH_REPORT_SRAM_LIBS="$$sram_libs" PATH_REPORT_FROM='$(PATH_FROM)' PATH_REPORT_TO='$(PATH_TO)' PATH_REPORT_SDC=$(FUNC_SDC) \
	$(if $(PATH_CLOCKS),PATH_REPORT_CLOCKS=1) \
	openroad -no_init -exit scripts/path_report.tcl > $(CHECKS_DIR)/path_report.log 2>&1; status=$$?; \
	grep -v '^\[WARNING' $(CHECKS_DIR)/path_report.log | sed -n '/^Startpoint/,$$p'; exit $$status

# a margin above the clock period must fail
region-slack-selftest:
	@if $(MAKE) --no-print-directory region-slack REGION_SLACK_MARGIN=9.0 CHECKS_DIR=$(CHECKS_DIR)/region_slack_selftest \
	  > /dev/null 2>&1; then echo "region slack selftest: FAIL (a margin of 9 ns passed)"; exit 1; fi
	@grep -q '^region slack: FAIL' $(CHECKS_DIR)/region_slack_selftest/region_slack.log
	@echo "region slack selftest: PASS"

.PHONY: eco-slack region-slack region-slack-selftest path-report
