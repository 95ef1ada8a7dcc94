BANK_BUILD ?= build/ddu_bank
TOP_BUILD ?= build/ddu_top

# the layout of each level, by its final DEF
TARGETS_BANK_DEF ?= $(BANK_BUILD)/6_final.def
TARGETS_TOP_DEF ?= $(TOP_BUILD)/15_final.def

# the release layout's own reports, set only while its DEF is checked; a check of another layout must name each of
# them, and one that it leaves out fails as not measured
targets_release_bank = $(if $(filter $(BANK_BUILD)/6_final.def,$(TARGETS_BANK_DEF)),$(1))
targets_release_top = $(if $(filter $(TOP_BUILD)/15_final.def,$(TARGETS_TOP_DEF)),$(1))
TARGETS_BANK_NETLIST ?= $(call targets_release_bank,$(BANK_BUILD)/6_final.v)
TARGETS_BANK_SUMMARY ?= $(call targets_release_bank,$(BANK_BUILD)/reports/6_final_summary.rpt)
TARGETS_BANK_SRAM ?= $(call targets_release_bank,$(BANK_BUILD)/reports/6_final_sram.rpt)
TARGETS_BANK_ROUTE ?= $(call targets_release_bank,$(BANK_BUILD)/reports/5_1_grt_route.rpt)
TARGETS_BANK_IR ?= $(call targets_release_bank,build/signoff/ddu_bank/report.json)
TARGETS_TOP_NETLIST ?= $(call targets_release_top,$(TOP_BUILD)/15_final.v)
TARGETS_TOP_SUMMARY ?= $(call targets_release_top,$(TOP_BUILD)/reports/summary.rpt)
TARGETS_TOP_SRAM ?= $(call targets_release_top,$(TOP_BUILD)/reports/15_final_sram.rpt)
TARGETS_TOP_ROUTE ?= $(call targets_release_top,$(TOP_BUILD)/reports/10_grt_route.rpt)
TARGETS_TOP_IR ?= $(call targets_release_top,build/signoff/ddu_top/report.json)

# floorplan, scan and placement, which a layout changed after routing keeps from its start
TARGETS_BANK_CHAINS ?= $(BANK_BUILD)/reports/3_2_scan_stitch_chains.rpt
TARGETS_TOP_STITCH_LOG ?= $(TOP_BUILD)/logs/6_scan_stitch.log
TARGETS_BANK_FLOORPLAN ?= $(BANK_BUILD)/reports/floorplan.rpt
TARGETS_TOP_DERIVATION ?= $(TOP_BUILD)/floorplan/derivation.txt
TARGETS_TOP_SETTINGS ?= flow/ddu_top/settings.tcl
TARGETS_TOP_START ?= $(TOP_BUILD)/4_scan_swap.odb
TARGETS_TOP_REGIONS ?= $(TOP_BUILD)/reports/region_utilization.rpt

# layouts with spare cells; an empty one leaves its level's spare items unchecked
TARGETS_BANK_SPARES_DEF ?=
TARGETS_TOP_SPARES_DEF ?=
# after a metal-only change, a file of the spares in use, one a line, or find to count as used every spare
# whose inputs have left its tie net or whose output drives a net
TARGETS_BANK_SPARES_USED ?=
TARGETS_TOP_SPARES_USED ?=
TARGETS_SPARES_PLAN ?= flow/spares/plan.json
TARGETS_SPARES_LEFS ?= $(BANK_LEFS)
# levels left out, bank or top; their items print as not checked
TARGETS_SKIP ?=
TARGETS_OUT ?= build/targets
# a target that stays missed is listed there under its item's name, and prints as open
TARGETS_PENDING ?= signoff/pending

TARGETS_CHECK := PYTHONDONTWRITEBYTECODE=1 python3 flow/scripts/check_targets.py
TARGETS_CASES := tests/cases/check_targets

targets_option = $(if $(strip $(2)),--$(1) $(strip $(2)))

.PHONY: targets targets-selftest targets-force

# start utilization of the top's logic regions
# the database is named by its absolute path so that make compares its time only and never runs the top's layout
# stages to bring it up to date; without it the stale report is removed and the check fails on its absence
$(TARGETS_TOP_REGIONS): $(or $(wildcard $(abspath $(TARGETS_TOP_START))),targets-force) flow/ddu_top/region_report.tcl
	@rm -f $@
	@if [ -f $(TARGETS_TOP_START) ]; then mkdir -p $(@D) && STAGE_IN=$(TARGETS_TOP_START) REGION_REPORT=$@ \
	  $(PNR_RUN) flow/ddu_top/region_report.tcl > $(@D)/region_report.log 2>&1 || { tail -20 $(@D)/region_report.log; exit 1; }; \
	else echo "targets: no $(TARGETS_TOP_START), so no region report"; fi

targets-force:

targets: $(if $(filter top,$(TARGETS_SKIP)),,$(TARGETS_TOP_REGIONS))
	@$(TARGETS_CHECK) \
	  $(call targets_option,bank-summary,$(TARGETS_BANK_SUMMARY)) \
	  $(call targets_option,top-summary,$(TARGETS_TOP_SUMMARY)) \
	  $(call targets_option,bank-sram,$(TARGETS_BANK_SRAM)) \
	  $(call targets_option,top-sram,$(TARGETS_TOP_SRAM)) \
	  $(call targets_option,bank-netlist,$(TARGETS_BANK_NETLIST)) \
	  $(call targets_option,top-netlist,$(TARGETS_TOP_NETLIST)) \
	  $(call targets_option,bank-chains,$(TARGETS_BANK_CHAINS)) \
	  $(call targets_option,top-stitch-log,$(TARGETS_TOP_STITCH_LOG)) \
	  $(call targets_option,bank-floorplan,$(TARGETS_BANK_FLOORPLAN)) \
	  $(call targets_option,top-derivation,$(TARGETS_TOP_DERIVATION)) \
	  $(call targets_option,top-settings,$(TARGETS_TOP_SETTINGS)) \
	  $(call targets_option,top-regions,$(TARGETS_TOP_REGIONS)) \
	  $(call targets_option,bank-def,$(TARGETS_BANK_DEF)) \
	  $(call targets_option,top-def,$(TARGETS_TOP_DEF)) \
	  $(call targets_option,bank-route,$(TARGETS_BANK_ROUTE)) \
	  $(call targets_option,top-route,$(TARGETS_TOP_ROUTE)) \
	  $(call targets_option,bank-ir,$(TARGETS_BANK_IR)) \
	  $(call targets_option,top-ir,$(TARGETS_TOP_IR)) \
	  $(call targets_option,bank-spares-def,$(TARGETS_BANK_SPARES_DEF)) \
	  $(call targets_option,top-spares-def,$(TARGETS_TOP_SPARES_DEF)) \
	  $(call targets_option,bank-spares-used,$(TARGETS_BANK_SPARES_USED)) \
	  $(call targets_option,top-spares-used,$(TARGETS_TOP_SPARES_USED)) \
	  $(call targets_option,spares-plan,$(TARGETS_SPARES_PLAN)) \
	  $(call targets_option,pending,$(TARGETS_PENDING)) \
	  $(addprefix --spares-lef ,$(TARGETS_SPARES_LEFS)) $(addprefix --skip ,$(TARGETS_SKIP))

# each bad case must fail with its message, and a left-out level must not fail
targets_case = $(TARGETS_CHECK) $(4) > $(TARGETS_OUT)/selftest_$(1).log; status=$$?; \
  cat $(TARGETS_OUT)/selftest_$(1).log; test $$status -eq $(2) && grep -qF '$(3)' $(TARGETS_OUT)/selftest_$(1).log \
  || { echo "targets-selftest: $(1) did not end as expected"; exit 1; }

# a final DEF of COUNT cells, the first HOLD of them hold buffers, since a case over the cell limits is too long to keep
targets_def = awk -v count=$(2) -v hold=$(3) 'BEGIN { print "VERSION 5.8 ;"; print "DESIGN limit ;"; \
  print "UNITS DISTANCE MICRONS 1000 ;"; print "COMPONENTS " count " ;"; for (i = 1; i <= count; i++) \
  print "    - " (i <= hold ? "hold" i " HB1xp67_ASAP7_75t_R" : "_" i "_ INVx1_ASAP7_75t_R") " + PLACED ( 0 0 ) N ;"; \
  print "END COMPONENTS"; print "END DESIGN" }' > $(TARGETS_OUT)/$(1).def

# spared layouts, small ones written by the generator in tests/cases/check_spares for each case, on a copy of the
# plan there, so that the expected messages stay put when the flow's plan changes
SPARES_CHECK := PYTHONDONTWRITEBYTECODE=1 python3 flow/scripts/check_spares.py
SPARES_CASES := tests/cases/check_spares
SPARES_LAYOUTS := $(TARGETS_OUT)/spares
spares_options = --only spare --spares-plan $(SPARES_CASES)/plan.json $(addprefix --spares-lef ,$(TARGETS_SPARES_LEFS))
spares_case = $(SPARES_CHECK) --def $(SPARES_LAYOUTS)/$(4) --level ddu_bank --plan $(SPARES_CASES)/plan.json \
  $(addprefix --lef ,$(TARGETS_SPARES_LEFS)) > $(TARGETS_OUT)/selftest_$(1).log; status=$$?; \
  cat $(TARGETS_OUT)/selftest_$(1).log; test $$status -eq $(2) && grep -qF '$(3)' $(TARGETS_OUT)/selftest_$(1).log \
  || { echo "targets-selftest: $(1) did not end as expected"; exit 1; }

targets-selftest:
	@mkdir -p $(TARGETS_OUT)
	@PYTHONDONTWRITEBYTECODE=1 python3 $(SPARES_CASES)/make_layouts.py $(SPARES_LAYOUTS) --plan $(SPARES_CASES)/plan.json \
	  $(addprefix --lef ,$(TARGETS_SPARES_LEFS))
	@$(call targets_def,bank_at_limit,23500,1500)
	@$(call targets_def,bank_over_limit,23501,1501)
	@$(call targets_def,top_at_limit,40000,3000)
	@$(call targets_def,top_over_limit,40001,3001)
	@$(call targets_case,slvt,1,FAIL slvt_bank 30.00% SLVT,--only slvt --skip top --bank-summary $(TARGETS_CASES)/summary.rpt)
	@$(call targets_case,sram_slack,1,FAIL sram_slack_bank worst setup slack in 30.0 ps,--only sram_slack --skip top \
	  --bank-sram $(TARGETS_CASES)/sram_bank.rpt)
	@$(call targets_case,sram_slack_top,1,FAIL sram_slack_top not measured: no file given (TARGETS_TOP_SRAM),\
	  --only sram_slack --skip bank)
	@$(call targets_case,sram_slack_top_low,1,FAIL sram_slack_top worst setup slack in 30.0 ps,--only sram_slack \
	  --skip bank --top-sram $(TARGETS_CASES)/sram_top.rpt)
	@$(call targets_case,sram_read,1,rd_out[2]: _100_/B1 (AO22x1_ASAP7_75t_R),--only sram_read --skip top \
	  --bank-netlist $(TARGETS_CASES)/mux.v)
	@$(call targets_case,sram_read_top,1,rdata_out[1]: _200_/B1 (AO22x1_ASAP7_75t_R),--only sram_read --skip bank \
	  --top-netlist $(TARGETS_CASES)/mux_top.v)
	@$(call targets_case,sram_read_top_absent,1,FAIL sram_read_top not measured: no u_slot_ram.u_macro (fakeram7_64x256),\
	  --only sram_read --skip bank --top-netlist $(TARGETS_CASES)/mux.v)
	@$(call targets_case,scan_balance,1,FAIL scan_balance_bank 4 chains of 1402 to 1643 flops,--only scan_balance --skip top \
	  --bank-chains $(TARGETS_CASES)/chains.rpt)
	@$(call targets_case,scan_balance_top,1,FAIL scan_balance_top 4 chains of 2602 to 3400 flops,--only scan_balance --skip bank \
	  --top-stitch-log $(TARGETS_CASES)/stitch.log)
	@$(call targets_case,utilization,1,FAIL utilization_bank start utilization 58.2%,--only utilization --skip top \
	  --bank-floorplan $(TARGETS_CASES)/floorplan.rpt)
	@$(call targets_case,utilization_top,1,outside: centre 58.4%,--only utilization --skip bank \
	  --top-regions $(TARGETS_CASES)/region_utilization.rpt --top-summary $(TARGETS_CASES)/top_summary.rpt \
	  --top-derivation $(TARGETS_CASES)/derivation.txt --top-settings $(TARGETS_CASES)/settings_055.tcl)
	@$(call targets_case,utilization_top_absent,1,FAIL utilization_top not measured,--only utilization --skip bank \
	  --top-regions $(TARGETS_CASES)/absent.rpt --top-summary $(TARGETS_CASES)/top_summary.rpt \
	  --top-derivation $(TARGETS_CASES)/derivation.txt --top-settings $(TARGETS_CASES)/settings_055.tcl)
	@$(call targets_case,channel_wide,1,FAIL channel_top channels between banks 12.042,--only channel --skip bank \
	  --top-def $(TARGETS_CASES)/final/channel_wide.def --top-derivation $(TARGETS_CASES)/derivation.txt)
	@$(call targets_case,channel_met,0,PASS channel_top channels between banks 11.610,--only channel --skip bank \
	  --top-def $(TARGETS_CASES)/final/channel_met.def --top-derivation $(TARGETS_CASES)/derivation.txt)
	@$(call targets_case,band_height,1,FAIL band_height band 51.56 um,--only utilization --skip bank \
	  --top-regions $(TARGETS_CASES)/region_utilization.rpt --top-summary $(TARGETS_CASES)/top_summary.rpt \
	  --top-derivation $(TARGETS_CASES)/derivation.txt --top-settings $(TARGETS_CASES)/settings_055.tcl)
# a band sized for 70% of the tracks fails at the floorplan's 55%, and passes where the settings allow 70%
	@$(call targets_case,band_height_at_70,1,FAIL band_height band 54.81 um,\
	  --only utilization --skip bank --top-regions $(TARGETS_CASES)/region_utilization_good.rpt \
	  --top-summary $(TARGETS_CASES)/top_summary.rpt --top-derivation $(TARGETS_CASES)/derivation_70.txt \
	  --top-settings $(TARGETS_CASES)/settings_055.tcl)
	@$(call targets_case,band_height_share_070,0,PASS band_height band 54.81 um,--only utilization --skip bank \
	  --top-regions $(TARGETS_CASES)/region_utilization_good.rpt --top-summary $(TARGETS_CASES)/top_summary.rpt \
	  --top-derivation $(TARGETS_CASES)/derivation_70.txt --top-settings $(TARGETS_CASES)/settings_070.tcl)
	@$(call targets_case,band_height_no_share,1,FAIL band_height not measured: no fp_track_share,--only utilization \
	  --skip bank --top-regions $(TARGETS_CASES)/region_utilization_good.rpt --top-summary $(TARGETS_CASES)/top_summary.rpt \
	  --top-derivation $(TARGETS_CASES)/derivation_70.txt --top-settings $(TARGETS_CASES)/settings_no_share.tcl)
	@$(call targets_case,ir_drop,1,FAIL ir_drop bank 1.200%,--only ir_drop \
	  --bank-ir $(TARGETS_CASES)/ir_bank.json --top-ir $(TARGETS_CASES)/ir_top.json)
	@$(call targets_case,ir_drop_top,1,FAIL ir_drop top not measured,--only ir_drop \
	  --bank-ir $(TARGETS_CASES)/ir_bank.json --top-ir $(TARGETS_CASES)/absent.json)
	@$(call targets_case,skip,0,SKIP sram_slack_top not checked,--only sram_slack --skip top \
	  --bank-sram $(TARGETS_CASES)/sram_bank_good.rpt)
	@$(call targets_case,cells_at_limit,0,PASS cells_block 134000 cells,--only cells --only hold_buffers \
	  --bank-def $(TARGETS_OUT)/bank_at_limit.def --top-def $(TARGETS_OUT)/top_at_limit.def)
	@$(call targets_case,cells_bank,1,FAIL cells_bank 23501 cells,--only cells --skip top \
	  --bank-def $(TARGETS_OUT)/bank_over_limit.def)
	@$(call targets_case,cells_top,1,FAIL cells_top 40001 cells,--only cells --skip bank \
	  --top-def $(TARGETS_OUT)/top_over_limit.def)
	@$(call targets_case,cells_block,1,FAIL cells_block 134001 cells,--only cells \
	  --bank-def $(TARGETS_OUT)/bank_at_limit.def --top-def $(TARGETS_OUT)/top_over_limit.def)
	@$(call targets_case,cells_rule,0,PASS hold_buffers_bank 2 hold buffers (hold*, patch_hold*, port_hold*) of 7 cells,--only cells \
	  --only hold_buffers --skip top --bank-def $(TARGETS_CASES)/final/bank.def)
	@$(call targets_case,cells_summary,1,does not agree with $(TARGETS_CASES)/final/reports/top_summary.rpt: cells 3 against 4,\
	  --only cells --skip bank --top-def $(TARGETS_CASES)/final/top.def)
	@$(call targets_case,cells_cut,1,FAIL cells_bank not measured: no complete COMPONENTS section,--only cells \
	  --skip top --bank-def $(TARGETS_CASES)/final/cut.def)
	@$(call targets_case,cells_block_absent,1,FAIL cells_block not measured,--only cells \
	  --bank-def $(TARGETS_CASES)/final/bank.def --top-def $(TARGETS_CASES)/final/absent.def)
	@$(call targets_case,hold_buffers_bank,1,FAIL hold_buffers_bank 1501 hold buffers,--only hold_buffers --skip top \
	  --bank-def $(TARGETS_OUT)/bank_over_limit.def)
	@$(call targets_case,hold_buffers_top,1,FAIL hold_buffers_top 3001 hold buffers,--only hold_buffers --skip bank \
	  --top-def $(TARGETS_OUT)/top_over_limit.def)
	@$(call targets_case,hold_buffers_other,1,FAIL hold_buffers_top not measured: ddu_lane,--only hold_buffers \
	  --skip bank --top-def $(TARGETS_CASES)/final/other.def)
	@$(call targets_case,overflow_top,1,FAIL overflow_top the last of 2 global routes ends with an overflow of 3,\
	  --only overflow --skip bank --top-route $(TARGETS_CASES)/route_top.rpt)
	@$(call targets_case,overflow_bank,1,FAIL overflow_bank not measured: no congestion report,--only overflow \
	  --skip top --bank-route $(TARGETS_CASES)/route_cut.rpt)
	@$(call targets_case,overflow_unread,1,FAIL overflow_bank not measured: the last Total row,--only overflow \
	  --skip top --bank-route $(TARGETS_CASES)/route_unread.rpt)
	@$(call targets_case,overflow_absent,1,FAIL overflow_top not measured: no,--only overflow --skip bank \
	  --top-route $(TARGETS_CASES)/absent.rpt)
	@$(call targets_case,overflow_unset,1,FAIL overflow_bank not measured: no file given (TARGETS_BANK_ROUTE),\
	  --only overflow --skip top)
	@$(call targets_case,pending_open,0,OPEN overflow_top the last of 2 global routes ends with an overflow of 3,\
	  --only overflow --skip bank --top-route $(TARGETS_CASES)/route_top.rpt --pending $(TARGETS_CASES)/pending_open.txt)
	@$(call targets_case,pending_met,1,but signoff/pending still lists it: remove the row,--only overflow --skip top \
	  --bank-route $(TARGETS_CASES)/route_clear.rpt --pending $(TARGETS_CASES)/pending_met.txt)
	@$(call targets_case,pending_unmeasured,1,FAIL overflow_top not measured: no,--only overflow --skip bank \
	  --top-route $(TARGETS_CASES)/absent.rpt --pending $(TARGETS_CASES)/pending_open.txt)
	@$(call targets_case,pending_unknown,1,FAIL overflow_middle is listed in,--only overflow --skip bank \
	  --top-route $(TARGETS_CASES)/route_clear.rpt --pending $(TARGETS_CASES)/pending_unknown.txt)
	@$(call targets_case,pending_absent,1,FAIL pending not measured: no,--only overflow --skip bank \
	  --top-route $(TARGETS_CASES)/route_clear.rpt --pending $(TARGETS_CASES)/absent.txt)
	@$(call targets_case,power_high,1,FAIL power_block 185.1 mW at the workload,--only power --top-ir $(TARGETS_CASES)/power_high.json)
	@$(call targets_case,power_none,1,FAIL power_block not measured: no power_mw,--only power \
	  --top-ir $(TARGETS_CASES)/power_none.json)
	@$(call targets_case,spare_good,0,PASS spare_distance_top 20.7 um from _39_,$(spares_options) \
	  --bank-spares-def $(SPARES_LAYOUTS)/good.def --top-spares-def $(SPARES_LAYOUTS)/good.def)
	@$(call targets_case,spare_unset,0,SKIP spare_distance_top not checked: no spared layout given,$(spares_options) \
	  --bank-spares-def $(SPARES_LAYOUTS)/good.def)
	@$(call targets_case,spare_short_kind,1,1 fault: cluster 1 lacks nor2_1,$(spares_options) --skip top \
	  --bank-spares-def $(SPARES_LAYOUTS)/short_kind.def)
	@$(call targets_case,spare_moved,1,FAIL spare_distance_bank 52.0 um from _0_,$(spares_options) --skip top \
	  --bank-spares-def $(SPARES_LAYOUTS)/moved.def)
	@$(call targets_case,spare_cross_tie,1,1 fault: spare_c1_nand2_0/B is on spare_c0_hi,$(spares_options) --skip top \
	  --bank-spares-def $(SPARES_LAYOUTS)/cross_tie.def)
	@$(call targets_case,spare_output,1,1 fault: spare_c0_inv_0/Y drives _out_ with 1 more pins,$(spares_options) \
	  --skip top --bank-spares-def $(SPARES_LAYOUTS)/output.def)
	@$(call targets_case,spare_share_low,1,0.85% of 4000 placed cells,$(spares_options) --skip top \
	  --bank-spares-def $(SPARES_LAYOUTS)/share_low.def)
	@$(call targets_case,spare_share_high,1,2.27% of 1500 placed cells,$(spares_options) --skip top \
	  --bank-spares-def $(SPARES_LAYOUTS)/share_high.def)
	@$(call targets_case,spare_unparsed,1,FAIL spare_count_bank not measured: line 18 of,$(spares_options) --skip top \
	  --bank-spares-def $(SPARES_LAYOUTS)/unparsed.def)
	@$(call targets_case,spare_absent,1,FAIL spare_count_top not measured: no,$(spares_options) --skip bank \
	  --top-spares-def $(SPARES_LAYOUTS)/absent.def)
# one NAND2 taken by a metal-only change fails as a fault, and passes as used when named or found
	@$(call targets_case,spare_used_unnamed,1,spare_c0_nand2_1/A is on _n1_,$(spares_options) --skip top \
	  --bank-spares-def $(SPARES_LAYOUTS)/used.def)
	@$(call targets_case,spare_used_found,0,INFO spare_distance_bank 53.7 um from _0_,$(spares_options) --skip top \
	  --bank-spares-def $(SPARES_LAYOUTS)/used.def --bank-spares-used find)
	@$(call targets_case,spare_used_named,0,1 in use: spare_c0_nand2_1,$(spares_options) --skip top \
	  --bank-spares-def $(SPARES_LAYOUTS)/used.def --bank-spares-used $(SPARES_CASES)/used.txt)
	@$(call targets_case,spare_used_not_spare,1,_6_ is listed as used but is no spare cell,$(spares_options) --skip top \
	  --bank-spares-def $(SPARES_LAYOUTS)/used.def --bank-spares-used $(SPARES_CASES)/used_not_spare.txt)
	@$(call spares_case,spares_alone_good,0,PASS spare_distance 20.7 um from _39_,good.def)
	@$(call spares_case,spares_alone_cross_tie,1,FAIL spare_count 2 clusters of 17 cells,cross_tie.def)
	@echo "targets-selftest: every bad case failed with its message"
