SIZES_OUT ?= build/sizes
SIZES_RUN ?= this build
SIZES_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
CELL_GROWTH := $(SIZES_PYTHON) flow/scripts/cell_growth.py
UNIT_SIZES := $(SIZES_PYTHON) flow/scripts/unit_sizes.py
SIZES_CASES := tests/cases

# the stages of bank.mk and top.mk in flow order; a role names the kind of the stage's repair
# buffers and of the netlist gates that it removes
BANK_GROWTH_STAGES := 2_1_floorplan 2_2_pdn 2_3_pins 2_4_scan_swap 3_1_global_place:design 3_2_scan_stitch \
  3_3_detail_place 4_1_cts:setup 5_1_grt:setup 5_2_route 6_1_fill 6_final
TOP_GROWTH_STAGES := 1_floorplan 2_pdn 3_pins 4_scan_swap 5_global_place:design 6_scan_stitch:scan \
  7_detail_place:setup 9_cts:setup 10_grt:setup 11_route 12_fill 13_final 14_eco:eco 15_final

.PHONY: cell-growth unit-sizes sizes-selftest

cell-growth:
	@mkdir -p $(SIZES_OUT)
	$(CELL_GROWTH) --level $(BANK) --run '$(SIZES_RUN)' --build $(BANK_OUT) --netlist $(BANK_OUT)/1_synth.v \
	  $(addprefix --lef ,$(BANK_LEFS)) $(addprefix --stage ,$(BANK_GROWTH_STAGES)) --hold-classes \
	  > $(SIZES_OUT)/ddu_bank_growth.rst
	$(CELL_GROWTH) --level ddu_top --run '$(SIZES_RUN)' --build $(TOP_BUILD) --netlist $(TOP_NETLIST) \
	  $(addprefix --lef ,$(TOP_TECH_LEF) $(TOP_LEFS) $(TOP_BANK_LEF)) $(addprefix --stage ,$(TOP_GROWTH_STAGES)) \
	  --regions $(TOP_GEOMETRY) --hold-classes > $(SIZES_OUT)/ddu_top_growth.rst
	@echo "cell-growth: $(SIZES_OUT)/ddu_bank_growth.rst $(SIZES_OUT)/ddu_top_growth.rst"

unit-sizes:
	@mkdir -p $(SIZES_OUT)
	$(UNIT_SIZES) --netlist $(BANK_OUT)/1_synth.v --top $(BANK) --units flow/ddu_bank/units.txt \
	  $(addprefix --lef ,$(BANK_LEFS)) --title "Units of $(BANK) after synthesis" > $(SIZES_OUT)/ddu_bank_units.rst
	$(UNIT_SIZES) --netlist $(TOP_NETLIST) --top ddu_top --units flow/ddu_top/units.txt \
	  $(addprefix --lef ,$(TOP_TECH_LEF) $(TOP_LEFS) $(TOP_BANK_LEF)) --title "Units of ddu_top after synthesis, banks excluded" \
	  > $(SIZES_OUT)/ddu_top_units.rst
	@echo "unit-sizes: $(SIZES_OUT)/ddu_bank_units.rst $(SIZES_OUT)/ddu_top_units.rst"

# each generator must read its good case and fail on each bad one with its message
sizes_case = $(1) > $(SIZES_OUT)/selftest_$(2).log 2>&1; status=$$?; cat $(SIZES_OUT)/selftest_$(2).log; \
  test $$status -eq $(3) && grep -qF -e '$(4)' $(SIZES_OUT)/selftest_$(2).log \
  || { echo "sizes-selftest: $(2) did not end as expected"; exit 1; }
GROWTH_CASE = $(CELL_GROWTH) --level tiny --run selftest --build $(SIZES_CASES)/cell_growth/layout \
  --netlist $(SIZES_CASES)/cell_growth/layout/netlist.v $(addprefix --lef ,$(BANK_LEFS))
UNITS_CASE = $(UNIT_SIZES) --netlist $(SIZES_CASES)/unit_sizes/netlist.v --top tiny $(addprefix --lef ,$(BANK_LEFS)) --title tiny

sizes-selftest:
	@mkdir -p $(SIZES_OUT)
	@$(call sizes_case,$(GROWTH_CASE) --stage 1_place --stage 2_cts:setup,growth_good,0,* - growth by kind)
	@$(call sizes_case,$(GROWTH_CASE) --stage 1_place --stage 2_cts,growth_unexplained,1,added rebuffer2)
	@$(call sizes_case,$(GROWTH_CASE) --stage 1_place --stage 2_cts:setup --logs ../bad_logs,growth_log,1,Inserted some hold buffers)
	@$(call sizes_case,$(GROWTH_CASE) --stage 1_place --stage 2_cts:setup --reports ../bad_reports,growth_summary,1,does not agree with)
	@$(call sizes_case,$(GROWTH_CASE) --stage 1_place,growth_no_summary,1,has no summary report)
	@$(call sizes_case,$(UNITS_CASE) --units $(SIZES_CASES)/unit_sizes/units.txt,units_good,0,* - all units)
	@$(call sizes_case,$(UNITS_CASE) --units $(SIZES_CASES)/unit_sizes/unmatched.txt,units_unmatched,1,u_stage.r_q$$_DFF_P_)
	@$(call sizes_case,$(UNITS_CASE) --units $(SIZES_CASES)/unit_sizes/unreached.txt,units_unreached,1,_5_ (BUFx2_ASAP7_75t_R))
	@echo "sizes-selftest: the good cases were read and every bad case failed with its message"
