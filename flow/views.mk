# hand-off views of each revision's final layout, in build/views/REVISION
VIEWS_REVISION ?= $(or $(REVISION),base)
VIEWS_THREADS ?= 4
VIEWS = build/views/$(VIEWS_REVISION)
VIEWS_WORK = build/views_work/$(VIEWS_REVISION)
VIEWS_RESULTS = $(LAYOUT_HOME)/results/ihp-sg13g2/humpback_tr/$(VIEWS_REVISION)
VIEWS_NAME = humpback_tr$(if $(filter-out base,$(VIEWS_REVISION)),_$(VIEWS_REVISION))
VIEWS_SIGNOFF = build/signoff/$(VIEWS_NAME)
VIEWS_CONFIG = signoff/$(VIEWS_NAME).toml
# the speed grade has constraints of its own
VIEWS_CONSTRAINTS = constraints/humpback_tr$(if $(filter final_fast,$(VIEWS_REVISION)),_final_fast)
VIEWS_SIGNOFF_SDC = $(VIEWS_CONSTRAINTS).func.sdc
VIEWS_REVISIONS = base final final_spares final_eco1 final_lp final_fast
VIEWS_BUILT = $(foreach revision,$(VIEWS_REVISIONS),$(if $(wildcard $(LAYOUT_HOME)/results/ihp-sg13g2/humpback_tr/$(revision)/6_final.odb),$(revision)))

# corners by the names of sign-off's parasitics, in the order slow, typical, fast
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
views_short = $(firstword $(subst _, ,$(1)))

VIEWS_FILES = $(VIEWS)/humpback_tr.gds $(VIEWS)/humpback_tr.lef $(VIEWS)/humpback_tr.v $(VIEWS)/humpback_tr.pg.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/humpback_tr_$(corner).lib $(VIEWS)/humpback_tr_$(corner).spef) \
  $(VIEWS)/humpback_tr.func.sdc $(VIEWS)/humpback_tr.shift.sdc
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/humpback_tr_$(corner).spef)
VIEWS_SRAM_GDS = $(subst /lef/,/gds/,$(LAYOUT_SRAMS:.lef=.gds))

# A script of the views runs in the layout tool through the flow's run target, with its logs in
# the work folder. The final revision keeps the base outline, which the flow's settings read.
views_run = $(LAYOUT_FLOW) run NUM_CORES=$(VIEWS_THREADS) FLOW_VARIANT=$(VIEWS_REVISION) \
  LAYOUT_OUTLINE=$(LAYOUT_HOME)/outline/base/outline LOG_DIR=$(abspath $(VIEWS_WORK))/logs \
  REPORTS_DIR=$(abspath $(VIEWS_WORK))/reports OBJECTS_DIR=$(abspath $(VIEWS_WORK))/objects \
  RUN_SCRIPT=$(abspath flow/$(1)) RUN_LOG_NAME_STEM=$(2) VIEWS_DATABASE=$(VIEWS_RESULTS)/6_final.odb $(3)

# The sessions that time the layout for the models and for their check read the timer's own
# settings where the tool's make include names a file of them, so that both time the layout as
# sign-off's timer does.
views_timer = $(if $(VIEWS_TIMER_SETTINGS),VIEWS_TIMER_SETTINGS=$(abspath $(VIEWS_TIMER_SETTINGS)))

.PHONY: views $(addprefix views-,$(VIEWS_REVISIONS)) views-revision views-check views-check-liberty
.PHONY: views-compare-macros views-compare-abstracts views-check-selftest views-check-access

views:
	@if [ -z "$(VIEWS_BUILT)" ]; then echo "views: no revision has a final database"; exit 1; fi
	@for revision in $(VIEWS_BUILT); do $(MAKE) --no-print-directory views-$$revision || exit 1; done

$(addprefix views-,$(VIEWS_REVISIONS)): views-%:
	$(MAKE) --no-print-directory views-revision VIEWS_REVISION=$*

views-revision: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

# gds: the flow's merge, once it is seen to hold the srams
$(VIEWS)/humpback_tr.gds: $(VIEWS_RESULTS)/6_final.gds $(VIEWS_RESULTS)/6_final.def flow/views_files.py
	@mkdir -p $(@D)
	python3 flow/views_files.py gds --gds $< --def $(VIEWS_RESULTS)/6_final.def --sram-gds $(VIEWS_SRAM_GDS) --out $@

# abstract and netlists
$(VIEWS_WORK)/humpback_tr.raw.lef $(VIEWS)/humpback_tr.v $(VIEWS)/humpback_tr.pg.v &: \
    $(VIEWS_RESULTS)/6_final.odb flow/views_layout.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(call views_run,views_layout.tcl,layout,VIEWS_ABSTRACT=$(abspath $(VIEWS_WORK))/humpback_tr.raw.lef \
	  VIEWS_NETLIST=$(abspath $(VIEWS))/humpback_tr.v VIEWS_POWER_NETLIST=$(abspath $(VIEWS))/humpback_tr.pg.v)

$(VIEWS)/humpback_tr.lef: $(VIEWS_WORK)/humpback_tr.raw.lef $(VIEWS_RESULTS)/6_final.def flow/views_lef.py \
    scripts/compare_abstracts.py
	python3 flow/views_lef.py --abstract $< --def $(VIEWS_RESULTS)/6_final.def \
	  --tech-lef $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef --out $@

# parasitics: sign-off's, when its last run judged this layout
$(VIEWS_SPEFS) &: $(wildcard $(VIEWS_SIGNOFF)/report.json) $(VIEWS_RESULTS)/6_final.def flow/views_files.py
	@mkdir -p $(VIEWS)
	python3 flow/views_files.py spef --report $(VIEWS_SIGNOFF)/report.json --def $(VIEWS_RESULTS)/6_final.def \
	  --spef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF)/parasitics/$(corner).spef) --out $(VIEWS_SPEFS)

# constraints: the register that the budgets count from, then each mode standalone
$(VIEWS_WORK)/reference.tsv: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_SPEFS) flow/views_reference.tcl \
    $(VIEWS_SIGNOFF_SDC) $(VIEWS_CONSTRAINTS).ports.sdc
	@mkdir -p $(@D)
	$(call views_run,views_reference.tcl,reference,VIEWS_SPEFS="$(abspath $(VIEWS_SPEFS))" \
	  VIEWS_SIGNOFF_SDC=$(VIEWS_SIGNOFF_SDC) VIEWS_REFERENCE=$(abspath $@))

views_sdc = python3 flow/views_sdc.py --revision $(VIEWS_REVISION) --netlist $(VIEWS)/humpback_tr.v \
  --reference $(VIEWS_WORK)/reference.tsv --config $(VIEWS_CONFIG) \
  --constraints $(VIEWS_CONSTRAINTS)

$(VIEWS)/humpback_tr.%.sdc: $(VIEWS_CONSTRAINTS).%.sdc $(VIEWS_CONSTRAINTS).ports.sdc \
    $(VIEWS_WORK)/reference.tsv $(VIEWS)/humpback_tr.v flow/views_sdc.py $(VIEWS_CONFIG)
	$(views_sdc) --mode $* --out $@

$(VIEWS_WORK)/humpback_tr.func.model.sdc: $(VIEWS)/humpback_tr.func.sdc
	$(views_sdc) --mode func --without-driver --out $@

# timing models, one session a corner
$(VIEWS)/humpback_tr_%.lib: $(VIEWS)/humpback_tr_%.spef $(VIEWS_WORK)/humpback_tr.func.model.sdc \
    $(VIEWS_RESULTS)/6_final.odb flow/views_timing.tcl $(VIEWS_TIMER_SETTINGS)
	$(call views_run,views_timing.tcl,timing_$*,VIEWS_CORNER=$(call views_short,$*) \
	  VIEWS_SDC=$(abspath $(VIEWS_WORK))/humpback_tr.func.model.sdc VIEWS_SPEF=$(abspath $<) \
	  VIEWS_LIBRARY=humpback_tr_$* VIEWS_MODEL=$(abspath $@) $(views_timer))

# own checks: each model against the layout's timing at its corner, and the two revisions' floorplans
VIEWS_CHECKS = build/views_work/checks

$(VIEWS_WORK)/ports_%.tsv: $(VIEWS)/humpback_tr_%.spef $(VIEWS_RESULTS)/6_final.odb flow/views_ports.tcl \
    $(VIEWS_SIGNOFF_SDC) $(VIEWS_CONSTRAINTS).ports.sdc $(VIEWS_TIMER_SETTINGS)
	$(call views_run,views_ports.tcl,ports_$*,VIEWS_CORNER=$(call views_short,$*) VIEWS_SPEF=$(abspath $<) \
	  VIEWS_SIGNOFF_SDC=$(VIEWS_SIGNOFF_SDC) VIEWS_PORTS=$(abspath $@) $(views_timer))

views-check-liberty: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/humpback_tr_$(corner).lib $(VIEWS_WORK)/ports_$(corner).tsv)
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  python3 scripts/check_liberty.py --liberty $(VIEWS)/humpback_tr_$$corner.lib --layout $(VIEWS_WORK)/ports_$$corner.tsv \
	    --sdc $(VIEWS_SIGNOFF_SDC) --report $(VIEWS_WORK)/check_liberty_$$corner.txt || status=1; echo; \
	done; exit $$status

VIEWS_BASE_DEF = $(LAYOUT_HOME)/results/ihp-sg13g2/humpback_tr/base/6_final.def
VIEWS_COMPARED = $(or $(filter-out base,$(REVISION)),final)

# srams, die, rows and pins of a later revision against the base's
views-compare-macros:
	python3 scripts/compare_macros.py $(VIEWS_BASE_DEF) $(LAYOUT_HOME)/results/ihp-sg13g2/humpback_tr/$(VIEWS_COMPARED)/6_final.def \
	  --lef $(LAYOUT_SRAMS)

# the final revision's abstract equals the base's, and those of its spare-cell, ECO, low-power and
# speed-grade databases its own
views-compare-abstracts:
	python3 scripts/compare_abstracts.py build/views/base/humpback_tr.lef build/views/final/humpback_tr.lef
	@for revision in $(filter final_spares final_eco1 final_lp final_fast,$(VIEWS_BUILT)); do \
	  echo "python3 scripts/compare_abstracts.py build/views/final/humpback_tr.lef build/views/$$revision/humpback_tr.lef"; \
	  python3 scripts/compare_abstracts.py build/views/final/humpback_tr.lef build/views/$$revision/humpback_tr.lef || exit 1; \
	done

# the chip's router on the abstract: a port facing each signal pin, every net routed in detail,
# with the platform's tracks and with the block's own; $(1) LEF, $(2) tracks, $(3) output stem
VIEWS_ACCESS_TRACKS_platform = $(LAYOUT_PLATFORM)/make_tracks.tcl
VIEWS_ACCESS_TRACKS_block = flow/tracks.tcl
views_access = rm -f $(3).tsv $(3).drc; \
  $(call views_run,views_access.tcl,$(notdir $(3)),VIEWS_ACCESS_LEF=$(abspath $(1)) \
    VIEWS_ACCESS_TRACKS=$(abspath $(2)) VIEWS_ACCESS_DRC=$(abspath $(3)).drc VIEWS_ACCESS_RESULT=$(abspath $(3)).tsv) \
    > $(3).log 2>&1; \
  python3 scripts/check_access.py --lef $(1) --result $(3).tsv --drc $(3).drc --label "$(4)"

views-check-access: $(VIEWS)/humpback_tr.lef
	@mkdir -p $(VIEWS_WORK)
	@status=0; \
	{ $(call views_access,$<,$(VIEWS_ACCESS_TRACKS_platform),$(VIEWS_WORK)/access_platform,$(VIEWS_REVISION)$(comma) platform tracks); } \
	  || status=1; \
	{ $(call views_access,$<,$(VIEWS_ACCESS_TRACKS_block),$(VIEWS_WORK)/access_block,$(VIEWS_REVISION)$(comma) block tracks); } \
	  || status=1; \
	exit $$status

views-check:
	@failed=""; \
	for revision in $(or $(VIEWS_BUILT),base); do \
	  echo "== check-liberty $$revision"; \
	  $(MAKE) --no-print-directory views-check-liberty VIEWS_REVISION=$$revision || failed="$$failed check-liberty-$$revision"; \
	  echo "== check-access $$revision"; \
	  $(MAKE) --no-print-directory views-check-access VIEWS_REVISION=$$revision || failed="$$failed check-access-$$revision"; \
	done; \
	for check in compare-macros compare-abstracts; do \
	  echo "== $$check"; $(MAKE) --no-print-directory views-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views checks FAIL:$$failed"; exit 1; fi; echo "views checks PASS"

# each check on faulty copies of the base revision's views, which it must fail
VIEWS_SELFTEST = build/views_work/selftest
VIEWS_SELFTEST_CORNER = slow_1p08V_125C

views-check-selftest:
	$(MAKE) --no-print-directory build/views/base/humpback_tr.lef \
	  build/views/base/humpback_tr_$(VIEWS_SELFTEST_CORNER).lib build/views_work/base/ports_$(VIEWS_SELFTEST_CORNER).tsv \
	  VIEWS_REVISION=base
	@mkdir -p $(VIEWS_SELFTEST)
	@failed=""; \
	python3 scripts/compare_abstracts_selftest.py --lef build/views/base/humpback_tr.lef --work $(VIEWS_SELFTEST) \
	  || failed="$$failed compare-abstracts"; \
	python3 scripts/compare_macros_selftest.py --def $(VIEWS_BASE_DEF) --lef $(LAYOUT_SRAMS) --work $(VIEWS_SELFTEST) \
	  || failed="$$failed compare-macros"; \
	python3 scripts/check_liberty_selftest.py --liberty build/views/base/humpback_tr_$(VIEWS_SELFTEST_CORNER).lib \
	  --layout build/views_work/base/ports_$(VIEWS_SELFTEST_CORNER).tsv --sdc $(VIEWS_SIGNOFF_SDC) --work $(VIEWS_SELFTEST) \
	  || failed="$$failed check-liberty"; \
	$(MAKE) --no-print-directory views-check-access VIEWS_REVISION=base > $(VIEWS_SELFTEST)/access_good.txt 2>&1; \
	python3 scripts/check_access_selftest.py pin-inside --lef build/views/base/humpback_tr.lef \
	  --out $(VIEWS_SELFTEST)/pin_inside.lef || failed="$$failed check-access"; \
	{ $(call views_access,$(VIEWS_SELFTEST)/pin_inside.lef,$(VIEWS_ACCESS_TRACKS_platform),$(VIEWS_SELFTEST)/access_pin_inside,pin inside); } \
	  > /dev/null; \
	python3 scripts/check_access_selftest.py cases --lef build/views/base/humpback_tr.lef \
	  --result build/views_work/base/access_platform.tsv --drc build/views_work/base/access_platform.drc \
	  --work $(VIEWS_SELFTEST) --inside-lef $(VIEWS_SELFTEST)/pin_inside.lef \
	  --inside-result $(VIEWS_SELFTEST)/access_pin_inside.tsv --inside-drc $(VIEWS_SELFTEST)/access_pin_inside.drc \
	  || failed="$$failed check-access"; \
	if [ -n "$$failed" ]; then echo "views self-tests FAIL:$$failed"; exit 1; fi; echo "views self-tests PASS"
