SIZES_OUT ?= build/sizes
SIZES_RUN ?= this build
# the build folder whose layouts and sign-off outputs are counted
SIZES_BUILD ?= build
SIZES_BANK = $(SIZES_BUILD)/ddu_bank
SIZES_TOP = $(SIZES_BUILD)/ddu_top
SIZES_SIGNOFF = $(SIZES_BUILD)/signoff
SIZES_BANK_LEF = $(SIZES_BANK)/views/ddu_bank.lef
SIZES_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
SIZES_STAMP := $(SIZES_PYTHON) flow/scripts/stamp.py
CELL_GROWTH := $(SIZES_PYTHON) flow/scripts/cell_growth.py
UNIT_SIZES := $(SIZES_PYTHON) flow/scripts/unit_sizes.py
SIZES_CASES := tests/cases

# the stages of bank.mk and top.mk in flow order; a role names the kind of the stage's repair
# buffers and of the netlist gates that it removes
# release 1.0's bank had no eco stage: count its layouts with BANK_GROWTH_STAGES set to the list without 5_3_eco
BANK_GROWTH_STAGES ?= 2_1_floorplan 2_2_pdn 2_3_pins 2_4_scan_swap 3_1_global_place:design 3_2_scan_stitch \
  3_3_detail_place 4_1_cts:setup 5_1_grt:setup 5_2_route 5_3_eco:eco 6_1_fill 6_final
TOP_GROWTH_STAGES := 1_floorplan 2_pdn 3_pins 4_scan_swap 5_global_place:design 6_scan_stitch:scan \
  7_detail_place:setup 9_cts:setup 10_grt:setup 11_route 12_fill 13_final 14_eco:eco 15_final

# design repair trees by what they join, in table order; a pattern matches the tree's root driver (instance/pin or
# port) first, else most of its leaf loads, and a tree that none matches counts with the rest
TOP_NET_CLASSES := \
  --net-class 'broadcast controls=scan_en test_mode rst_n presetn u_control.u_*reset_sync.release_sync*/Q* \
    u_mbist.*.select*/Q* u_bank*/rst_n u_bank*/scan_en u_bank*/test_mode' \
  --net-class 'payload bus=pay_in* pay_out* u_payload.pay_stage1* u_payload.pay_stage2*' \
  --net-class 'bank results=u_bank*/res_* u_bank*/wrq_* u_bank*/alc_* u_bank*/ctl_* u_bank*/dsp_credit' \
  --net-class 'field feeds to the banks=u_dispatch.g_edge* u_bank*/dsp_*' \
  --net-class 'AXI data=m_axi_* u_axi_engine.* g_chain*'
BANK_NET_CLASSES := \
  --net-class 'broadcast controls=scan_en test_mode rst_n u_mbist.select*/Q*' \
  --net-class 'entry selects=key_select* grant_select* outcome_select* wrq_select*' \
  --net-class 'SRAM ports=*.u_macro/*' \
  --net-class 'field inputs=dsp_* u_input.*' \
  --net-class 'results and write requests=res_* wrq_* u_results.*'

# hold slack of every endpoint in every mode at the slow and the fast corner, on each level's final layout and
# parasitics; a table is timed again only when its inputs change
HOLD_SCENES := flow/common/hold_scenes.tcl
SIZES_HOLD_ENV_ddu_bank = $(BANK_ENV) $(BANK_SCENE_ENV) CLOCK_TREE_BUILT=1 STAGE_IN=$(SIZES_BANK)/6_final.odb \
  STAGE_OUT=$(SIZES_OUT)/ddu_bank_hold STAGE_REPORTS=$(SIZES_OUT) HOLD_SPEF=$(SIZES_BANK)/6_final.spef
SIZES_HOLD_ENV_ddu_top = TOP_FLOW=$(TOP_FLOW) PLATFORM_DIR=$(TOP_PLATFORM) TOP_BANK_LEF=$(SIZES_BANK_LEF) \
  FLOW_MODES="$(TOP_MODES)" FLOW_CORNERS="slow fast" FLOW_SDC=$(TOP_SDC) \
  FLOW_LIBS_slow="$(call top_corner_libs,SS) $(SIZES_BANK)/views/ddu_bank_SS.lib" \
  FLOW_LIBS_fast="$(call top_corner_libs,FF) $(SIZES_BANK)/views/ddu_bank_FF.lib" \
  CLOCK_TREE_BUILT=1 STAGE_IN=$(SIZES_TOP)/15_final.odb HOLD_SPEF=$(SIZES_TOP)/15_final.spef

.PHONY: cell-growth unit-sizes sizes-selftest sizes-force
sizes-force:

$(SIZES_OUT)/ddu_bank_hold.stamp: sizes-force
	@$(SIZES_STAMP) $@ $(SIZES_BANK)/6_final.odb $(SIZES_BANK)/6_final.spef $(HOLD_SCENES) flow/common/open.tcl \
	  flow/common/modes.tcl $(BANK_SETTINGS) $(BANK_SDC) --text '$(SIZES_HOLD_ENV_ddu_bank)'
$(SIZES_OUT)/ddu_top_hold.stamp: sizes-force
	@$(SIZES_STAMP) $@ $(SIZES_TOP)/15_final.odb $(SIZES_TOP)/15_final.spef $(SIZES_BANK)/views/ddu_bank_SS.lib \
	  $(SIZES_BANK)/views/ddu_bank_FF.lib $(HOLD_SCENES) $(TOP_FLOW)/load.tcl flow/common/modes.tcl $(TOP_SETTINGS) \
	  $(TOP_SDC) --text '$(SIZES_HOLD_ENV_ddu_top)'

$(SIZES_OUT)/%_hold.tsv: $(SIZES_OUT)/%_hold.stamp
	@mkdir -p $(SIZES_OUT)/logs
	@echo "sizes: hold slack of $* in every scene"
	@env $(SIZES_HOLD_ENV_$*) HOLD_TABLE=$@ $(PNR_RUN) -log $(SIZES_OUT)/logs/$*_hold.log $(HOLD_SCENES) > /dev/null \
	  || { tail -20 $(SIZES_OUT)/logs/$*_hold.log; exit 1; }

# cells by stage and kind, the design repair trees, the hold buffers by endpoint and scene, and the sign-off's power
# by group, of each level of SIZES_BUILD
cell-growth: $(SIZES_OUT)/ddu_bank_hold.tsv $(SIZES_OUT)/ddu_top_hold.tsv
	$(CELL_GROWTH) --level $(BANK) --run '$(SIZES_RUN)' --build $(SIZES_BANK) --netlist $(SIZES_BANK)/1_synth.v \
	  $(addprefix --lef ,$(BANK_LEFS)) $(addprefix --stage ,$(BANK_GROWTH_STAGES)) $(BANK_NET_CLASSES) \
	  --hold-classes --hold-table $(SIZES_OUT)/ddu_bank_hold.tsv --power $(SIZES_SIGNOFF)/ddu_bank/power/instances.tsv \
	  --power-report $(SIZES_SIGNOFF)/ddu_bank/report.json --power-limits signoff/ddu_bank.limits.toml --clock-port clk \
	  > $(SIZES_OUT)/ddu_bank_growth.rst
	$(CELL_GROWTH) --level ddu_top --run '$(SIZES_RUN)' --build $(SIZES_TOP) --netlist $(SIZES_TOP)/synth/ddu_top.v \
	  $(addprefix --lef ,$(TOP_TECH_LEF) $(TOP_LEFS) $(SIZES_BANK_LEF)) $(addprefix --stage ,$(TOP_GROWTH_STAGES)) \
	  --regions $(SIZES_TOP)/floorplan/geometry.tcl $(TOP_NET_CLASSES) \
	  --hold-classes --hold-table $(SIZES_OUT)/ddu_top_hold.tsv --power $(SIZES_SIGNOFF)/ddu_top/power/instances.tsv \
	  --power-report $(SIZES_SIGNOFF)/ddu_top/report.json --power-limits signoff/ddu_top.limits.toml \
	  --block ddu_bank=$(SIZES_SIGNOFF)/ddu_bank/report.json --clock-port clk --clock-port pclk \
	  > $(SIZES_OUT)/ddu_top_growth.rst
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
ACCOUNT = $(SIZES_CASES)/cell_growth/account
ACCOUNT_CASE = $(CELL_GROWTH) --level tiny --run selftest --build $(ACCOUNT) --netlist $(ACCOUNT)/netlist.v \
  $(addprefix --lef ,$(BANK_LEFS)) --lef $(ACCOUNT)/tiny_block.lef --stage 1_place:design \
  --regions $(ACCOUNT)/geometry.tcl --net-class 'broadcast controls=scan_en' --net-class 'block feeds=u_block/*' --hold-classes --clock-port clk \
  --power-limits $(ACCOUNT)/power/limits.toml --block tiny_block=$(ACCOUNT)/power/block_report.json
ACCOUNT_GOOD = --stage 2_route:setup --hold-table $(ACCOUNT)/hold.tsv --power $(ACCOUNT)/power/instances.tsv \
  --power-report $(ACCOUNT)/power/report.json
UNITS_CASE = $(UNIT_SIZES) --netlist $(SIZES_CASES)/unit_sizes/netlist.v --top tiny $(addprefix --lef ,$(BANK_LEFS)) --title tiny

sizes-selftest:
	@mkdir -p $(SIZES_OUT)
	@$(call sizes_case,$(GROWTH_CASE) --stage 1_place --stage 2_cts:setup,growth_good,0,* - growth by kind)
	@$(call sizes_case,$(GROWTH_CASE) --stage 1_place --stage 2_cts,growth_unexplained,1,added rebuffer2)
	@$(call sizes_case,$(GROWTH_CASE) --stage 1_place --stage 2_cts:setup --logs ../bad_logs,growth_log,1,Inserted some hold buffers)
	@$(call sizes_case,$(GROWTH_CASE) --stage 1_place --stage 2_cts:setup --reports ../bad_reports,growth_summary,1,does not agree with)
	@$(call sizes_case,$(GROWTH_CASE) --stage 1_place,growth_no_summary,1,has no summary report)
	@$(call sizes_case,$(ACCOUNT_CASE) $(ACCOUNT_GOOD),account_good,0,5.141 (power_mw))
	@$(call sizes_case,$(ACCOUNT_CASE) $(ACCOUNT_GOOD) --power $(ACCOUNT)/power/missing.tsv,account_no_power,1,cannot read)
	@$(call sizes_case,$(ACCOUNT_CASE) $(ACCOUNT_GOOD) --power $(ACCOUNT)/power/other_layout.tsv,account_other_layout,1,instances differ)
	@$(call sizes_case,$(ACCOUNT_CASE) $(ACCOUNT_GOOD) --power-report $(ACCOUNT)/power/report_other.json,account_power_sum,1,does not agree with power_mw)
	@$(call sizes_case,$(ACCOUNT_CASE) $(ACCOUNT_GOOD) --stage 2_unclassified:setup,account_hold_end,1,r2$$_DFF_P_/SE)
	@$(call sizes_case,$(ACCOUNT_CASE) $(ACCOUNT_GOOD) --hold-table $(ACCOUNT)/hold_unread.tsv,account_hold_table,1,hold timing lines that cannot be read)
	@$(call sizes_case,$(ACCOUNT_CASE) $(ACCOUNT_GOOD) --stage 2_unrouted:setup,account_unrouted,1,q1_b (tree of r1$$_DFF_P_/QN))
	@$(call sizes_case,$(UNITS_CASE) --units $(SIZES_CASES)/unit_sizes/units.txt,units_good,0,* - all units)
	@$(call sizes_case,$(UNITS_CASE) --units $(SIZES_CASES)/unit_sizes/unmatched.txt,units_unmatched,1,u_stage.r_q$$_DFF_P_)
	@$(call sizes_case,$(UNITS_CASE) --units $(SIZES_CASES)/unit_sizes/unreached.txt,units_unreached,1,_5_ (BUFx2_ASAP7_75t_R))
	@echo "sizes-selftest: the good cases were read and every bad case failed with its message"
