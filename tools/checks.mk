CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(filter $(PDK_ROOT)/%,$(SIM_MODELS))
NETLIST_SIM = poppy sim -nospecify --timescale 1ns/1ps --seed 1 --threads 4

# file lists: $(1) is the list, $(2) the design files, $(3) the testbench
define sim_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' +define+FUNCTIONAL $(2) $(3) > $(1)
endef

# scan shift on the final netlist, with chain lengths from the stitching report
SCAN_TB = tests/scan/scan_shift_tb.sv
SCAN_LENGTHS = awk -F'\t' -v longer=-1 'NR > 1 && $$4 != "lockup" { n[$$1]++ } \
  END { for (c = 0; c < 8; c++) printf "+length%d=%d ", c, n[c] + (c == longer) }'

scan-shift: $(FINAL_NETLIST) $(SCAN_CHAINS)
	$(call sim_list,$(CHECKS_DIR)/scan/netlist.f,$(CELL_MODELS) $(SRAM_MODELS) $(FINAL_NETLIST),$(SCAN_TB))
	lengths=$$($(SCAN_LENGTHS) $(SCAN_CHAINS)) && \
	$(NETLIST_SIM) -f $(CHECKS_DIR)/scan/netlist.f --top scan_shift_tb $$lengths > $(CHECKS_DIR)/scan/shift.log 2>&1; \
	status=$$?; grep -E '^(chain|SCAN)' $(CHECKS_DIR)/scan/shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/shift.log; then tail -5 $(CHECKS_DIR)/scan/shift.log; exit 1; fi

# each mutant, and a chain report one flip-flop off, must fail
scan-shift-selftest: $(FINAL_NETLIST) $(SCAN_CHAINS)
	rm -rf $(CHECKS_DIR)/scan_selftest
	python3 scripts/scan_mutants.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan_selftest
	@failures=0; \
	for mutant in broken short swapped lockup_open length_off; do \
	  netlist=$(CHECKS_DIR)/scan_selftest/$$mutant.v; arguments=$$($(SCAN_LENGTHS) $(SCAN_CHAINS)); \
	  if [ $$mutant = length_off ]; then netlist=$(FINAL_NETLIST); arguments=$$($(SCAN_LENGTHS) longer=4 $(SCAN_CHAINS)); fi; \
	  printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $$netlist $(SCAN_TB) > $(CHECKS_DIR)/scan_selftest/$$mutant.f; \
	  $(NETLIST_SIM) -f $(CHECKS_DIR)/scan_selftest/$$mutant.f --top scan_shift_tb $$arguments \
	    > $(CHECKS_DIR)/scan_selftest/$$mutant.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q 'SCAN FAIL' $(CHECKS_DIR)/scan_selftest/$$mutant.log; then \
	    echo "ok    $$mutant: $$(grep -m1 'SCAN FAIL' $(CHECKS_DIR)/scan_selftest/$$mutant.log)"; \
	  else echo "WRONG $$mutant passed or did not run"; failures=$$((failures + 1)); fi; \
	done; \
	if [ $$failures -eq 0 ]; then echo "scan selftest: PASS"; else echo "scan selftest: FAIL"; exit 1; fi

# four-state outputs after reset, on the RTL and on the final netlist
XCHECK_TB = tests/xcheck/humpback_xcheck_tb.sv

define xcheck_run
	$(NETLIST_SIM) -f $(1) --top humpback_xcheck_tb > $(2) 2>&1; status=$$?; \
	grep -E '^XCHECK' $(2) | head -5; \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(2); then tail -5 $(2); exit 1; fi
endef

xcheck: $(FINAL_NETLIST)
	$(call sim_list,$(CHECKS_DIR)/xcheck/rtl.f,$(RTL) $(SIM_MODELS),$(XCHECK_TB))
	$(call sim_list,$(CHECKS_DIR)/xcheck/netlist.f,$(CELL_MODELS) $(SRAM_MODELS) $(FINAL_NETLIST),$(XCHECK_TB))
	$(call xcheck_run,$(CHECKS_DIR)/xcheck/rtl.f,$(CHECKS_DIR)/xcheck/rtl.log)
	$(call xcheck_run,$(CHECKS_DIR)/xcheck/netlist.f,$(CHECKS_DIR)/xcheck/netlist.log)

# vlc_valid without its reset, in a copy of the RTL and of the netlist
xcheck-selftest: $(FINAL_NETLIST)
	rm -rf $(CHECKS_DIR)/xcheck_selftest
	python3 scripts/reset_mutants.py --rtl rtl/vlc_out.sv --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/xcheck_selftest
	$(call sim_list,$(CHECKS_DIR)/xcheck_selftest/rtl.f,$(subst rtl/vlc_out.sv,$(CHECKS_DIR)/xcheck_selftest/vlc_out.sv,$(RTL)) $(SIM_MODELS),$(XCHECK_TB))
	$(call sim_list,$(CHECKS_DIR)/xcheck_selftest/netlist.f,$(CELL_MODELS) $(SRAM_MODELS) $(CHECKS_DIR)/xcheck_selftest/netlist.v,$(XCHECK_TB))
	@failures=0; for view in rtl netlist; do \
	  $(NETLIST_SIM) -f $(CHECKS_DIR)/xcheck_selftest/$$view.f --top humpback_xcheck_tb \
	    > $(CHECKS_DIR)/xcheck_selftest/$$view.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q 'XCHECK FAIL' $(CHECKS_DIR)/xcheck_selftest/$$view.log; then \
	    echo "ok    $$view: $$(grep -m1 'XCHECK FAIL' $(CHECKS_DIR)/xcheck_selftest/$$view.log)"; \
	  else echo "WRONG $$view passed or did not run"; failures=$$((failures + 1)); fi; \
	done; \
	if [ $$failures -eq 0 ]; then echo "xcheck selftest: PASS"; else echo "xcheck selftest: FAIL"; exit 1; fi

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-selftest

# unit benches, each judged by the exit status and a closing PASS line
UNIT_BENCHES = fetch crossing quant_chain stream err_writeback

unit: build/unit/tile_data/done
	@mkdir -p build/unit
	@failed=""; for bench in $(UNIT_BENCHES) tile_unit; do \
	  extra=""; if [ $$bench = tile_unit ]; then extra="+data=build/unit/tile_data"; fi; \
	  top=$${bench%_unit}_tb; if [ $$bench = tile_unit ]; then top=tile_unit_tb; fi; \
	  poppy sim -f tests/unit/$$bench.f --top $$top --seed 1 $$extra > build/unit/$$bench.log 2>&1; \
	  status=$$?; last=$$(tail -1 build/unit/$$bench.log); \
	  if [ $$status -eq 0 ] && echo "$$last" | grep -q PASS; then echo "PASS  $$bench"; \
	  else echo "FAIL  $$bench: $$last"; failed="$$failed $$bench"; fi; \
	done; \
	$(MAKE) --no-print-directory crossing-selftest || failed="$$failed crossing-selftest"; \
	if [ -n "$$failed" ]; then exit 1; fi

# the crossing bench must fail on a copy of regs that performs a request whatever hclk_alive says
CROSSING_SELFTEST = build/unit/crossing_selftest

crossing-selftest:
	@mkdir -p $(CROSSING_SELFTEST)
	@sed 's/assign request = host_alive && /assign request = /' rtl/regs.sv > $(CROSSING_SELFTEST)/regs.sv
	@sed 's|^rtl/regs.sv$$|$(CROSSING_SELFTEST)/regs.sv|' tests/unit/crossing.f > $(CROSSING_SELFTEST)/crossing.f
	@if cmp -s rtl/regs.sv $(CROSSING_SELFTEST)/regs.sv || ! grep -q '^$(CROSSING_SELFTEST)/regs.sv$$' $(CROSSING_SELFTEST)/crossing.f; then \
	  echo "FAIL  crossing-selftest: no faulty copy of regs was made"; exit 1; fi
	@poppy sim -f $(CROSSING_SELFTEST)/crossing.f --top crossing_tb --seed 1 > $(CROSSING_SELFTEST)/crossing.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q 'crossing_tb: FAIL' $(CROSSING_SELFTEST)/crossing.log; then \
	  echo "PASS  crossing-selftest: $$(grep -m1 -o 'request performed.*' $(CROSSING_SELFTEST)/crossing.log)"; \
	else echo "FAIL  crossing-selftest: the bench passed regs that ignores hclk_alive"; exit 1; fi

build/unit/tile_data/done: tests/unit/tile_unit_gen.py model/humpback_model.py
	rm -rf build/unit/tile_data
	python3 tests/unit/tile_unit_gen.py build/unit/tile_data --seed 1 --model model/humpback_model.py
	touch $@

.PHONY: unit crossing-selftest
