FINAL_SRC := build/final/src
FINAL_COPIED := rtl tb tests/cases
FINAL_PATCHES := $(sort $(wildcard eco/*.patch))

# the copy is made again only when a copied file or a patch changes its content
build/final/stamps/src.sha1: FORCE
	$(call content_stamp,$(FINAL_COPIED) $(FINAL_PATCHES),$(sort $(shell find $(FINAL_COPIED) -type f)) $(FINAL_PATCHES))

$(FINAL_SRC)/.patched: build/final/stamps/src.sha1
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)/tests
	cp -r rtl tb $(FINAL_SRC)/
	cp -r tests/cases $(FINAL_SRC)/tests/
	@for patch in $(FINAL_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(FINAL_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "$$patch does not apply to the base sources"; exit 1; }; \
	done
	touch $@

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

.PHONY: final-src final-cases final-sim
