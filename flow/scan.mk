SCAN_BUILD ?= build/scan
SCAN_BANK ?= build/ddu_bank
SCAN_RUN := tools/scan_sim.sh
SCAN_CHAINS := python3 tests/scan/scan_chains.py
SCAN_DESCRIBE := python3 flow/scripts/scan_description.py
SCAN_BANK_CHAINS := --bank-chains $(SCAN_BANK)/reports/3_2_scan_stitch_chains.rpt
SCAN_REPORTS := --scan-report $(SCAN_BANK)/reports/2_4_scan_swap_scan.rpt
SCAN_FILES := sim/macros/ddu_ram_fault_pkg.sv sim/macros/fakeram_256x128.sv tests/scan/scan_shift_tb.sv

# the scan descriptions of the hand-off, which the routed levels are shifted against
SCAN_BANK_DESCRIPTION ?= build/handoff/ddu_bank/ddu_bank_scan_chains.txt
SCAN_TOP_DESCRIPTION ?= build/handoff/scan_chains.txt

.PHONY: scan-sim scan-sim-routed scan-sim-selftest

# shift through every chain of the bank: scan_shift NETLIST DESCRIPTION DIR
define scan_shift
	@$(SCAN_CHAINS) prepare $(1) --description $(2) $(SCAN_REPORTS) --out $(3)
	@$(SCAN_RUN) $(1) scan_shift_tb $(3) -f $(3)/libraries.f $(SCAN_FILES) $$(cat $(3)/plusargs)
endef

# the placed bank has no hand-off, so its chains are described from its own netlist
scan-sim:
	@$(SCAN_DESCRIBE) bank --bank-netlist $(SCAN_BANK)/3_3_detail_place.v $(SCAN_BANK_CHAINS) \
	  --out $(SCAN_BUILD)/placed/scan_chains.txt
	$(call scan_shift,$(SCAN_BANK)/3_3_detail_place.v,$(SCAN_BUILD)/placed/scan_chains.txt,$(SCAN_BUILD)/placed)

scan-sim-routed: $(SCAN_BANK_DESCRIPTION)
	$(call scan_shift,$(SCAN_BANK)/6_final.v,$(SCAN_BANK_DESCRIPTION),$(SCAN_BUILD)/routed)

# two chains crossed in a copy of the placed netlist must fail on length; then the unchanged netlist against a
# description with chain 2 one flop short and chain 3 of the other inversion must fail those two chains alone
scan-sim-selftest:
	@$(SCAN_CHAINS) swap $(SCAN_BANK)/3_3_detail_place.v --out $(SCAN_BUILD)/selftest/3_3_detail_place.v
	@$(SCAN_DESCRIBE) bank --bank-netlist $(SCAN_BANK)/3_3_detail_place.v $(SCAN_BANK_CHAINS) \
	  --out $(SCAN_BUILD)/selftest/scan_chains.txt > /dev/null
	@$(SCAN_CHAINS) prepare $(SCAN_BANK)/3_3_detail_place.v --description $(SCAN_BUILD)/selftest/scan_chains.txt \
	  $(SCAN_REPORTS) --out $(SCAN_BUILD)/selftest > /dev/null
	@if $(SCAN_RUN) $(SCAN_BUILD)/selftest/3_3_detail_place.v scan_shift_tb $(SCAN_BUILD)/selftest \
	  -f $(SCAN_BUILD)/selftest/libraries.f $(SCAN_FILES) $$(cat $(SCAN_BUILD)/selftest/plusargs) > /dev/null; then \
	  echo "scan-sim-selftest: the bench passed crossed chains"; exit 1; fi
	@grep -qx 'SCAN FAIL' $(SCAN_BUILD)/selftest/sim.log \
	  && [ $$(grep -c '^chain [01]: .*expected length 1643\|^chain [01]: .*MISMATCH' $(SCAN_BUILD)/selftest/sim.log) -eq 2 ] \
	  && [ $$(grep -c '^chain [23]: length 1643 (expected 1643), inverted (expected inverted)$$' $(SCAN_BUILD)/selftest/sim.log) -eq 2 ] \
	  || { tail -20 $(SCAN_BUILD)/selftest/sim.log; echo "scan-sim-selftest: the bench failed for another reason"; exit 1; }
	@grep '^chain\|^SCAN' $(SCAN_BUILD)/selftest/sim.log
	@echo "scan-sim-selftest: crossed chains fail as expected"
	@$(SCAN_CHAINS) corrupt $(SCAN_BUILD)/selftest/scan_chains.txt --out $(SCAN_BUILD)/selftest/description/scan_chains.txt
	@$(SCAN_CHAINS) prepare $(SCAN_BANK)/3_3_detail_place.v --description $(SCAN_BUILD)/selftest/description/scan_chains.txt \
	  $(SCAN_REPORTS) --out $(SCAN_BUILD)/selftest/description > /dev/null
	@if $(SCAN_RUN) $(SCAN_BANK)/3_3_detail_place.v scan_shift_tb $(SCAN_BUILD)/selftest/description \
	  -f $(SCAN_BUILD)/selftest/description/libraries.f $(SCAN_FILES) $$(cat $(SCAN_BUILD)/selftest/description/plusargs) \
	  > /dev/null; then echo "scan-sim-selftest: the bench passed a wrong description"; exit 1; fi
	@log=$(SCAN_BUILD)/selftest/description/sim.log; grep -qx 'SCAN FAIL' $$log \
	  && [ $$(grep -c '^chain [01]: length 1643 (expected 1643), inverted (expected inverted)$$' $$log) -eq 2 ] \
	  && grep -qx 'chain 2: length 1643 (expected 1642), inverted (expected inverted), MISMATCH' $$log \
	  && grep -qx 'chain 3: length 1643 (expected 1643), inverted (expected true), MISMATCH' $$log \
	  || { tail -20 $$log; echo "scan-sim-selftest: the wrong description failed for another reason"; exit 1; }
	@grep '^chain\|^SCAN' $(SCAN_BUILD)/selftest/description/sim.log
	@echo "scan-sim-selftest: a wrong description fails as expected"

SCAN_TOP_BUILD ?= build/scan_top
SCAN_TOP ?= build/ddu_top
SCAN_TOP_NETLIST ?= $(SCAN_TOP)/15_final.v
SCAN_TOP_BANK_NETLIST ?= $(SCAN_BANK)/6_final.v
SCAN_TOP_REPORTS = --top-chains $(SCAN_TOP)/logs/6_scan_stitch.log --bank-scan-report $(SCAN_BANK)/reports/2_4_scan_swap_scan.rpt
SCAN_TOP_FILES := sim/macros/ddu_ram_fault_pkg.sv sim/macros/fakeram_256x128.sv sim/macros/fakeram7_64x256.sv \
  sim/macros/fakeregfile_128x64.sv tests/scan/scan_shift_tb.sv tests/scan/scan_shift_top_tb.sv
SCAN_TOP_SELFTEST := $(SCAN_TOP_BUILD)/selftest

.PHONY: scan-sim-top scan-sim-top-placed scan-sim-top-selftest

# every chain through the top's ports, with the bank's netlist in each instance: scan_shift_top NETLIST BANK DESCRIPTION DIR
define scan_shift_top
	@$(SCAN_CHAINS) prepare-top $(1) --bank-netlist $(2) --description $(3) $(SCAN_TOP_REPORTS) --out $(4)
	@$(SCAN_RUN) $(1) scan_shift_top_tb $(4) $(2) -f $(4)/libraries.f $(SCAN_TOP_FILES) $$(cat $(4)/plusargs)
endef

scan-sim-top: $(SCAN_TOP_DESCRIPTION)
	$(call scan_shift_top,$(SCAN_TOP_NETLIST),$(SCAN_TOP_BANK_NETLIST),$(SCAN_TOP_DESCRIPTION),$(SCAN_TOP_BUILD)/routed)

# the placed top has no netlist of its own, so one is written from its database and its chains are described from it
scan-sim-top-placed: NUM_THREADS = 2
scan-sim-top-placed:
	@mkdir -p $(SCAN_TOP_BUILD)/placed
	@SCAN_DATABASE=$(SCAN_TOP)/7_detail_place.odb SCAN_NETLIST=$(SCAN_TOP_BUILD)/placed/7_detail_place.v \
	  $(PNR_RUN) tests/scan/write_netlist.tcl > $(SCAN_TOP_BUILD)/placed/write_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_TOP_BUILD)/placed/write_netlist.log; exit 1; }
	@$(SCAN_DESCRIBE) top --netlist $(SCAN_TOP_BUILD)/placed/7_detail_place.v --top-chains $(SCAN_TOP)/logs/6_scan_stitch.log \
	  --bank-netlist $(SCAN_TOP_BANK_NETLIST) $(SCAN_BANK_CHAINS) --out $(SCAN_TOP_BUILD)/placed/scan_chains.txt
	$(call scan_shift_top,$(SCAN_TOP_BUILD)/placed/7_detail_place.v,$(SCAN_TOP_BANK_NETLIST),$(SCAN_TOP_BUILD)/placed/scan_chains.txt,$(SCAN_TOP_BUILD)/placed)

# chains 0 and 1 crossed in copies of both netlists; the expected results come from the description of the unchanged
# ones, so the crossed chains must fail and every other chain must pass unless the trace of the unchanged netlist
# already failed it
scan-sim-top-selftest: $(SCAN_TOP_DESCRIPTION)
	@$(SCAN_CHAINS) swap $(SCAN_TOP_NETLIST) --out $(SCAN_TOP_SELFTEST)/top.v
	@$(SCAN_CHAINS) swap $(SCAN_TOP_BANK_NETLIST) --out $(SCAN_TOP_SELFTEST)/bank.v
	@$(SCAN_CHAINS) prepare-top $(SCAN_TOP_NETLIST) --bank-netlist $(SCAN_TOP_BANK_NETLIST) \
	  --description $(SCAN_TOP_DESCRIPTION) $(SCAN_TOP_REPORTS) --out $(SCAN_TOP_SELFTEST) > /dev/null
	@if $(SCAN_RUN) $(SCAN_TOP_SELFTEST)/top.v scan_shift_top_tb $(SCAN_TOP_SELFTEST) $(SCAN_TOP_SELFTEST)/bank.v \
	  -f $(SCAN_TOP_SELFTEST)/libraries.f $(SCAN_TOP_FILES) $$(cat $(SCAN_TOP_SELFTEST)/plusargs) > /dev/null; then \
	  echo "scan-sim-top-selftest: the bench passed crossed chains"; exit 1; fi
	@log=$(SCAN_TOP_SELFTEST)/sim.log; grep -qx 'SCAN FAIL' $$log \
	  && [ $$(grep '^chain [01] (top chain [01]): SCAN FAIL, ' $$log | grep -vc 'netlist trace fails$$') -eq 2 ] \
	  && [ $$(grep -c '^chain [23] (top chain [23]): SCAN PASS, ' $$log) -eq 2 ] \
	  && [ $$(grep -c '^chain [0-9]* (u_bank[0-9]* chain [01]): SCAN FAIL, ' $$log) -eq 8 ] \
	  && [ $$(grep '^chain [0-9]* (u_bank[0-9]* chain [23]): SCAN FAIL, ' $$log | grep -vc 'netlist trace fails$$') -eq 0 ] \
	  && [ $$(grep -c '^chain [0-9]* (u_bank[0-9]* chain [23]): SCAN ' $$log) -eq 8 ] \
	  || { tail -30 $$log; echo "scan-sim-top-selftest: the bench failed for another reason"; exit 1; }
	@grep '^chain\|^SCAN' $(SCAN_TOP_SELFTEST)/sim.log
	@echo "scan-sim-top-selftest: crossed chains fail as expected"
