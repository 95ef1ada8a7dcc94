SCAN_BUILD ?= /var/cache/geirrod/build/scan
SCAN_BANK ?= build/ddu_bank
SCAN_RUN := tools/scan_sim.sh
SCAN_CHAINS := python3 tests/scan/scan_chains.py
SCAN_REPORTS := --chains $(SCAN_BANK)/reports/3_2_scan_stitch_chains.rpt --scan-report $(SCAN_BANK)/reports/2_4_scan_swap_scan.rpt
SCAN_FILES := sim/macros/ddu_ram_fault_pkg.sv sim/macros/fakeram_256x128.sv tests/scan/scan_shift_tb.sv

.PHONY: scan-sim scan-sim-routed scan-sim-selftest

# shift through every chain of the bank: scan_shift NETLIST DIR
define scan_shift
	@$(SCAN_CHAINS) prepare $(1) $(SCAN_REPORTS) --out $(2)
	@$(SCAN_RUN) $(1) scan_shift_tb $(2) -f $(2)/libraries.f $(SCAN_FILES) $$(cat $(2)/plusargs)
endef

scan-sim:
	$(call scan_shift,$(SCAN_BANK)/3_3_detail_place.v,$(SCAN_BUILD)/placed)

scan-sim-routed:
	$(call scan_shift,$(SCAN_BANK)/6_final.v,$(SCAN_BUILD)/routed)

# two chains crossed in a copy of the placed netlist must fail on length
scan-sim-selftest:
	@$(SCAN_CHAINS) swap $(SCAN_BANK)/3_3_detail_place.v --out $(SCAN_BUILD)/selftest/3_3_detail_place.v
	@$(SCAN_CHAINS) prepare $(SCAN_BANK)/3_3_detail_place.v $(SCAN_REPORTS) --out $(SCAN_BUILD)/selftest > /dev/null
	@if $(SCAN_RUN) $(SCAN_BUILD)/selftest/3_3_detail_place.v scan_shift_tb $(SCAN_BUILD)/selftest \
	  -f $(SCAN_BUILD)/selftest/libraries.f $(SCAN_FILES) $$(cat $(SCAN_BUILD)/selftest/plusargs) > /dev/null; then \
	  echo "scan-sim-selftest: the bench passed crossed chains"; exit 1; fi
	@grep -qx 'SCAN FAIL' $(SCAN_BUILD)/selftest/sim.log \
	  && [ $$(grep -c '^chain [01]: .*expected length 1643\|^chain [01]: .*MISMATCH' $(SCAN_BUILD)/selftest/sim.log) -eq 2 ] \
	  && [ $$(grep -c '^chain [23]: length 1643 (expected 1643), inverted (expected inverted)$$' $(SCAN_BUILD)/selftest/sim.log) -eq 2 ] \
	  || { tail -20 $(SCAN_BUILD)/selftest/sim.log; echo "scan-sim-selftest: the bench failed for another reason"; exit 1; }
	@grep '^chain\|^SCAN' $(SCAN_BUILD)/selftest/sim.log
	@echo "scan-sim-selftest: crossed chains fail as expected"
