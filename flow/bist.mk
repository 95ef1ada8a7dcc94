BIST_BUILD ?= build/bist
BIST_TOP ?= build/ddu_top
BIST_BANK ?= build/ddu_bank
BIST_RUN := tools/bist_sim.sh
BIST_LIBRARIES := python3 tests/bist/bist_libraries.py
BIST_FILES := sim/macros/ddu_ram_fault_pkg.sv sim/macros/fakeram_256x128.sv sim/macros/fakeram7_64x256.sv \
  sim/macros/fakeregfile_128x64.sv tests/bist/bist_top_tb.sv

BIST_ROUTED := $(BIST_TOP)/15_final.v $(BIST_BANK)/6_final.v
BIST_PLACED := $(BIST_BUILD)/placed
BIST_PLACED_NETLISTS := $(BIST_PLACED)/7_detail_place.v $(BIST_BANK)/3_3_detail_place.v

# the frozen RTL's BIST_CYCLES, which every netlist must repeat
BIST_CYCLES ?= 5131
# more plusargs of every run, the ID of the top's revision among them
BIST_PLUSARGS ?= +id=$(REV4_ID)

# every macro with its BIST_FAIL bit
BIST_FAULTS := u_bank0.u_key0:0 u_bank0.u_key1:1 u_bank0.u_key2:2 u_bank0.u_key3:3 u_bank0.u_meta:4 \
  u_bank1.u_key0:5 u_bank1.u_key1:6 u_bank1.u_key2:7 u_bank1.u_key3:8 u_bank1.u_meta:9 \
  u_bank2.u_key0:10 u_bank2.u_key1:11 u_bank2.u_key2:12 u_bank2.u_key3:13 u_bank2.u_meta:14 \
  u_bank3.u_key0:15 u_bank3.u_key1:16 u_bank3.u_key2:17 u_bank3.u_key3:18 u_bank3.u_meta:19 \
  u_slot_ram:20 u_patch_ram:21

.PHONY: bist-sim-rtl bist-sim-top bist-sim-top-placed bist-sim-top-sdf bist-sim-selftest

# the passing run, then one run a stuck bit in each macro: bist_runs KIND DIR SOURCES NETLISTS
define bist_runs
	@$(BIST_LIBRARIES) $(2) $(4)
	@passed=0; failed=0; \
	for run in pass $(BIST_FAULTS); do \
	  name=$${run%%:*}; fault=""; \
	  [ $$run = pass ] || fault="+fault=$$name +fail_bit=$${run#*:}"; \
	  if $(BIST_RUN) $(1) $(2)/$$name $(2)/cache $(2)/libraries.f $(3) $(4) $(BIST_FILES) \
	    +run=$$name +bist_cycles=$(BIST_CYCLES) $(BIST_PLUSARGS) $$fault; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$(notdir $(2)): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# the placed top has no netlist of its own, so one is written from its database
define bist_placed_netlist
	@mkdir -p $(BIST_PLACED)
	@SCAN_DATABASE=$(BIST_TOP)/7_detail_place.odb SCAN_NETLIST=$(BIST_PLACED)/7_detail_place.v \
	  $(PNR_RUN) tests/scan/write_netlist.tcl > $(BIST_PLACED)/write_netlist.log 2>&1 \
	  || { tail -20 $(BIST_PLACED)/write_netlist.log; exit 1; }
endef

bist-sim-rtl:
	$(call bist_runs,rtl,$(BIST_BUILD)/rtl,sim/design.f,)

bist-sim-top:
	$(call bist_runs,netlist,$(BIST_BUILD)/routed,,$(BIST_ROUTED))

bist-sim-top-placed: override NUM_THREADS = 2
bist-sim-top-placed:
	$(bist_placed_netlist)
	$(call bist_runs,netlist,$(BIST_PLACED),,$(BIST_PLACED_NETLISTS))

# the passing run on the routed netlists with the delays of their extraction at SS; the ports are driven and
# sampled on a copy of clk at the port registers' mean clock arrival at SS (484 ps in run top-route-3)
BIST_SDF_DIR := $(BIST_BUILD)/sdf
BIST_PORT_LATENCY_PS ?= 484

bist-sim-top-sdf: override NUM_THREADS = 4
bist-sim-top-sdf:
	@mkdir -p $(BIST_SDF_DIR)
	@BIST_LIBS="$(BANK_LIBS) $(TOP_MACRO_LIBS)" BIST_TOP_NETLIST=$(BIST_TOP)/15_final.v \
	  BIST_BANK_NETLIST=$(BIST_BANK)/6_final.v BIST_TOP_SPEF=$(BIST_TOP)/15_final.spef \
	  BIST_BANK_SPEF=$(BIST_BANK)/6_final.spef BIST_SDF=$(BIST_SDF_DIR)/ddu_top_SS.sdf \
	  $(PNR_RUN) tests/bist/write_sdf.tcl > $(BIST_SDF_DIR)/write_sdf.log 2>&1 \
	  || { tail -20 $(BIST_SDF_DIR)/write_sdf.log; exit 1; }
	@$(BIST_LIBRARIES) $(BIST_SDF_DIR) $(BIST_ROUTED)
	@$(BIST_RUN) $(BIST_SDF_DIR)/ddu_top_SS.sdf $(BIST_SDF_DIR)/pass $(BIST_SDF_DIR)/cache $(BIST_SDF_DIR)/libraries.f \
	  $(BIST_ROUTED) $(BIST_FILES) +run=sdf +bist_cycles=$(BIST_CYCLES) +port_latency_ps=$(BIST_PORT_LATENCY_PS)

# on the placed netlists: a fault run that expects the fail bit of the macro beside it, and a passing run
# that expects one cycle less, must each fail on exactly those checks
BIST_SELFTEST := $(BIST_BUILD)/selftest
BIST_SELFTEST_SOURCES = $(BIST_SELFTEST)/libraries.f $(BIST_PLACED_NETLISTS) $(BIST_FILES)

bist-sim-selftest: override NUM_THREADS = 2
bist-sim-selftest:
	$(bist_placed_netlist)
	@$(BIST_LIBRARIES) $(BIST_SELFTEST) $(BIST_PLACED_NETLISTS)
	@if $(BIST_RUN) netlist $(BIST_SELFTEST)/fail_bit $(BIST_SELFTEST)/cache $(BIST_SELFTEST_SOURCES) \
	  +run=fail_bit +bist_cycles=$(BIST_CYCLES) +fault=u_bank1.u_meta +fail_bit=8 $(BIST_PLUSARGS) > /dev/null; then \
	  echo "bist-sim-selftest: a stuck bit in u_bank1.u_meta passed as one in u_bank1.u_key3"; exit 1; fi
	@log=$(BIST_SELFTEST)/fail_bit/sim.log; [ $$(grep -c '^error: ' $$log) -eq 2 ] \
	  && grep -qx 'error: BIST_FAIL bit 8 (u_bank1.u_key3) is 0, expected 1' $$log \
	  && grep -qx 'error: BIST_FAIL bit 9 (u_bank1.u_meta) is 1, expected 0' $$log \
	  && grep -qx 'BIST FAIL' $$log \
	  || { tail -20 $$log; echo "bist-sim-selftest: the fault run failed for another reason"; exit 1; }
	@if $(BIST_RUN) netlist $(BIST_SELFTEST)/cycles $(BIST_SELFTEST)/cache $(BIST_SELFTEST_SOURCES) \
	  +run=cycles +bist_cycles=$$(($(BIST_CYCLES) - 1)) $(BIST_PLUSARGS) > /dev/null; then \
	  echo "bist-sim-selftest: BIST_CYCLES passed against another count"; exit 1; fi
	@log=$(BIST_SELFTEST)/cycles/sim.log; [ $$(grep -c '^error: ' $$log) -eq 1 ] \
	  && grep -qx "error: BIST_CYCLES $(BIST_CYCLES), expected $$(($(BIST_CYCLES) - 1))" $$log \
	  && grep -qx 'BIST FAIL' $$log \
	  || { tail -20 $$log; echo "bist-sim-selftest: the cycle run failed for another reason"; exit 1; }
	@grep -h '^error\|^BIST' $(BIST_SELFTEST)/fail_bit/sim.log $(BIST_SELFTEST)/cycles/sim.log
	@echo "bist-sim-selftest: a wrong fail bit and a wrong cycle count fail as expected"
