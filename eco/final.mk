FINAL_COPIED := rtl tb tests/cases

# a copy of the base sources with patches applied in order
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r rtl tb $(1)/
	cp -r tests/cases $(1)/tests/
	@for patch in $(2); do \
	  echo "patch $$patch"; \
	  patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "$$patch does not apply to $(1)"; exit 1; }; \
	done
	touch $@
endef

# the final revision; each later patch is named by its own revision, never picked up here
FINAL_SRC := build/final/src
FINAL_PATCHES := eco/final.patch

# the copy is made again only when a copied file or a patch changes its content
build/final/stamps/src.sha1: FORCE
	$(call content_stamp,$(FINAL_COPIED) $(FINAL_PATCHES),$(sort $(shell find $(FINAL_COPIED) -type f)) $(FINAL_PATCHES))

$(FINAL_SRC)/.patched: build/final/stamps/src.sha1
	$(call patched_copy,$(FINAL_SRC),$(FINAL_PATCHES))

final-src: $(FINAL_SRC)/.patched

# the generator's final cases must equal those that the patch brings
final-cases: final-src
	rm -rf build/final/cases
	python3 model/make_cases.py --revision final --out build/final/cases > /dev/null
	diff -r --exclude=README.rst --exclude=shift_matrices.hex build/final/cases $(FINAL_SRC)/tests/cases

# every run of the final testbench in the simulator
build/final/sim/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(addprefix +incdir+,$(BENCH_INC)) $(RTL) $(SIM_MODELS) $(BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

final-sim:
	$(MAKE) --no-print-directory REVISION=final final-src sim-runs

# ECO 1: the final revision's sources with eco/final_eco1.patch on top
FINAL_ECO1_SRC := build/final_eco1/src
FINAL_ECO1_PATCHES := eco/final.patch eco/final_eco1.patch

build/final_eco1/stamps/src.sha1: FORCE
	$(call content_stamp,$(FINAL_COPIED) $(FINAL_ECO1_PATCHES),$(sort $(shell find $(FINAL_COPIED) -type f)) $(FINAL_ECO1_PATCHES))

$(FINAL_ECO1_SRC)/.patched: build/final_eco1/stamps/src.sha1
	$(call patched_copy,$(FINAL_ECO1_SRC),$(FINAL_ECO1_PATCHES))

final_eco1-src: $(FINAL_ECO1_SRC)/.patched

# the generator's ECO 1 cases must equal those that the patches bring
final_eco1-cases: final_eco1-src
	rm -rf build/final_eco1/cases
	python3 model/make_cases.py --revision final_eco1 --out build/final_eco1/cases > /dev/null
	diff -r --exclude=README.rst --exclude=shift_matrices.hex build/final_eco1/cases $(FINAL_ECO1_SRC)/tests/cases

build/final_eco1/sim/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(addprefix +incdir+,$(BENCH_INC)) $(RTL) $(SIM_MODELS) $(BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

final_eco1-sim:
	$(MAKE) --no-print-directory REVISION=final_eco1 final_eco1-src sim-runs

.PHONY: final-src final-cases final-sim final_eco1-src final_eco1-cases final_eco1-sim

# the low-power revision: ECO 1's sources with eco/final_lp.patch on top, which changes rtl/ only
FINAL_LP_SRC := build/final_lp/src
FINAL_LP_PATCHES := eco/final.patch eco/final_eco1.patch eco/final_lp.patch

build/final_lp/stamps/src.sha1: FORCE
	$(call content_stamp,$(FINAL_COPIED) $(FINAL_LP_PATCHES),$(sort $(shell find $(FINAL_COPIED) -type f)) $(FINAL_LP_PATCHES))

$(FINAL_LP_SRC)/.patched: build/final_lp/stamps/src.sha1
	$(call patched_copy,$(FINAL_LP_SRC),$(FINAL_LP_PATCHES))

# the bench reads ECO 1's cases from ECO 1's copy
final_lp-src: $(FINAL_LP_SRC)/.patched final_eco1-src

# the revision's bench and cases must be ECO 1's, byte for byte
BENCH_COMPARE = python3 scripts/compare_bench.py --reference $(FINAL_ECO1_SRC) --revision $(FINAL_LP_SRC) tb tests/cases

final_lp-bench-same: final_lp-src
	$(BENCH_COMPARE)

# a copy with one byte changed in the bench, and one with a case file missing, must both fail
final_lp-bench-same-selftest: final_lp-src
	python3 scripts/compare_bench.py --selftest --reference $(FINAL_ECO1_SRC) --revision $(FINAL_LP_SRC) tb tests/cases

build/final_lp/sim/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(addprefix +incdir+,$(BENCH_INC)) $(RTL) $(SIM_MODELS) $(BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

final_lp-sim:
	$(MAKE) --no-print-directory REVISION=final_lp final_lp-src sim-runs

.PHONY: final_lp-src final_lp-bench-same final_lp-bench-same-selftest final_lp-sim

# how often each gated register's gate opens in the workload's power window
ACTIVITY_LOG = build/final_lp/activity/workload.log

final_lp-activity: final_lp-src build/final_lp/sim/files.f
	@mkdir -p $(dir $(ACTIVITY_LOG))
	$(ACTIVITY_SIM) +test=workload +period_ns=8.474 > $(ACTIVITY_LOG) 2>&1
	grep -q '^BENCH PASS' $(ACTIVITY_LOG)
	python3 scripts/enable_activity.py $(ACTIVITY_LOG) --flops $$(awk '$$1 == "flops" { print $$2 }' build/final_lp/synth/summary.txt) \
	  --gates $$(grep -c 'sg13g2_slgcp_1 .*g_group' build/final_lp/synth/humpback_tr.v) | tee build/final_lp/activity/enable_activity.txt

# a log with one probe line cut short must fail
final_lp-activity-selftest:
	@mkdir -p build/final_lp/activity
	@{ grep '^ENABLE' $(ACTIVITY_LOG) | head -3; grep '^ENABLE' $(ACTIVITY_LOG) | sed -n 4p | cut -d' ' -f1-3; } > build/final_lp/activity/bad.log
	@if python3 scripts/enable_activity.py build/final_lp/activity/bad.log > build/final_lp/activity/bad.txt; then \
	  echo "enable activity selftest: FAIL (a cut line passed)"; exit 1; fi
	@grep '^unread' build/final_lp/activity/bad.txt
	@echo "enable activity selftest: PASS"

.PHONY: final_lp-activity final_lp-activity-selftest

# the 135 MHz speed grade: the low-power revision's sources, unchanged, since the layout closed it
# without an RTL change
FINAL_FAST_SRC := build/final_fast/src
FINAL_FAST_PATCHES := eco/final.patch eco/final_eco1.patch eco/final_lp.patch

build/final_fast/stamps/src.sha1: FORCE
	$(call content_stamp,$(FINAL_COPIED) $(FINAL_FAST_PATCHES),$(sort $(shell find $(FINAL_COPIED) -type f)) $(FINAL_FAST_PATCHES))

$(FINAL_FAST_SRC)/.patched: build/final_fast/stamps/src.sha1
	$(call patched_copy,$(FINAL_FAST_SRC),$(FINAL_FAST_PATCHES))

# the bench reads ECO 1's cases from ECO 1's copy
final_fast-src: $(FINAL_FAST_SRC)/.patched final_eco1-src

# the revision's bench and cases must be ECO 1's, byte for byte
final_fast-bench-same: final_fast-src
	python3 scripts/compare_bench.py --reference $(FINAL_ECO1_SRC) --revision $(FINAL_FAST_SRC) tb tests/cases

# a copy with one byte changed in the bench, and one with a case file missing, must both fail
final_fast-bench-same-selftest: final_fast-src
	python3 scripts/compare_bench.py --selftest --reference $(FINAL_ECO1_SRC) --revision $(FINAL_FAST_SRC) tb tests/cases

build/final_fast/sim/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(addprefix +incdir+,$(BENCH_INC)) $(RTL) $(SIM_MODELS) $(BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

final_fast-sim:
	$(MAKE) --no-print-directory REVISION=final_fast final_fast-src sim-runs

.PHONY: final_fast-src final_fast-bench-same final_fast-bench-same-selftest final_fast-sim
