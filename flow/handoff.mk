HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS := ddu_top ddu_bank
HANDOFF_MODES := func mbist shift
HANDOFF_VIEW_CORNERS := SS TT FF
# setup is signed off at SS and hold at SS and FF, so the views are checked at both
HANDOFF_CHECK_CORNERS := SS FF

HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 1800
HANDOFF_PNR = timeout $(HANDOFF_TIMEOUT) $(let NUM_THREADS,$(HANDOFF_THREADS),$(PNR_RUN))
HANDOFF_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
HANDOFF_CHECK = $(HANDOFF_PYTHON) flow/scripts/check_reports.py

# how far a view's port slack may lie from the routed block's: the views of both levels came within 2.2 ps, and a
# clock driver counted into the arcs, the smallest fault known to these views, moves them by about 25 ps
HANDOFF_VIEW_TOLERANCE ?= 5.0

# each level: its routed results, constraints, libraries of a corner and interfaces
HANDOFF_DONE_ddu_top := $(TOP_BUILD)/15_final.gds
HANDOFF_FINAL_ddu_top := $(TOP_BUILD)/15_final
HANDOFF_SDC_ddu_top := $(TOP_SDC)
handoff_libs_ddu_top = $(call top_corner_libs,$(1)) $(BANK_VIEWS)/$(BANK)_$(1).lib
handoff_cells_ddu_top = $(filter-out $(TOP_MACRO_LIBS),$(call top_corner_libs,$(1)))
HANDOFF_INTERFACES_ddu_top := field {fld_*} payload {pay_*} patch {pat_*} axi {m_axi_*} apb {apb_*} \
  scan {scan_in* scan_out*}
HANDOFF_SUPPLY_LAYER_ddu_top := M9
HANDOFF_BLOCKED_ddu_top := M1 M2 M3 M4 M5 M6 M7 M8

HANDOFF_DONE_ddu_bank := $(BANK_OUT)/6_final.gds $(BANK_OUT)/reports/insertion.rpt
HANDOFF_FINAL_ddu_bank := $(BANK_OUT)/6_final
HANDOFF_SDC_ddu_bank := $(BANK_SDC)
handoff_libs_ddu_bank = $(BANK_VIEW_LIBS_$(1))
handoff_cells_ddu_bank = $(filter-out %/fakeram_256x128.lib,$(BANK_VIEW_LIBS_$(1)))
HANDOFF_INTERFACES_ddu_bank := dispatch {dsp_*} results {res_*} allocator {alc_*} control {ctl_*} writes {wrq_*} \
  scan {scan_in* scan_out*}
HANDOFF_SUPPLY_LAYER_ddu_bank := M6
HANDOFF_BLOCKED_ddu_bank := M1 M2 M3 M4 M5 M6

HANDOFF_LIBERTY_ddu_top := $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(HANDOFF)/ddu_top/ddu_top_$(corner).lib)
HANDOFF_LIBERTY_ddu_bank := $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(HANDOFF)/ddu_bank/ddu_bank_$(corner).lib)

.PHONY: handoff handoff-selftest

# layout, netlist and parasitics as the flow left them
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_DONE_$(1))
	@mkdir -p $$(@D)
	cp $(HANDOFF_FINAL_$(1)).gds $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/$(1)/$(1).%: $(HANDOFF_DONE_$(1))
	@mkdir -p $$(@D)
	cp $(HANDOFF_FINAL_$(1)).$$* $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# the bank's flow writes its abstract and timing views itself
$(HANDOFF)/ddu_bank/ddu_bank.lef $(HANDOFF_LIBERTY_ddu_bank) $(HANDOFF)/ddu_bank/ddu_bank_insertion.rpt: $(HANDOFF_DONE_ddu_bank)
	@mkdir -p $(@D)
	cp $(if $(filter %insertion.rpt,$@),$(BANK_OUT)/reports/insertion.rpt,$(BANK_VIEWS)/$(notdir $@)) $@

# the top's timing views, one corner a session, from constraints without the port drivers, and its abstract
$(HANDOFF_WORK)/ddu_top/views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

define handoff_top_view
$(HANDOFF)/ddu_top/ddu_top_$(1).lib: $(HANDOFF_DONE_ddu_top) $(HANDOFF_WORK)/ddu_top/views.sdc flow/ddu_top/views.tcl \
  flow/common/clock_report.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/ddu_top/logs $(HANDOFF_WORK)/ddu_top/reports
	@echo "handoff: ddu_top views at $(1)"
	@env FLOW_LIBS="$(call handoff_libs_ddu_top,$(1))" STAGE_IN=$(TOP_BUILD)/15_final.odb VIEW_SPEF=$(TOP_BUILD)/15_final.spef \
	  FLOW_SDC=$(HANDOFF_WORK)/ddu_top/views.sdc VIEW_LIBRARY=ddu_top_$(1) VIEW_LIB=$$@ \
	  $(if $(filter SS,$(1)),VIEW_LEF=$(HANDOFF_WORK)/ddu_top/ddu_top_written.lef) \
	  STAGE_REPORTS=$(HANDOFF_WORK)/ddu_top/reports STAGE_OUT=$(HANDOFF_WORK)/ddu_top/views_$(1) \
	  $(HANDOFF_PNR) -log $(HANDOFF_WORK)/ddu_top/logs/views_$(1).log flow/ddu_top/views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/ddu_top/logs/views_$(1).log; exit 1; }
	$(HANDOFF_CHECK) log $(HANDOFF_WORK)/ddu_top/logs/views_$(1).log
endef
$(foreach corner,$(HANDOFF_VIEW_CORNERS),$(eval $(call handoff_top_view,$(corner))))

# the chip connects to the block's grid on M9 alone: the ends of the rails and straps at the die's edge are no
# pins, and M9 carries no blockage over the supply pins; M8 stays blocked, since it holds the block's straps
$(HANDOFF)/ddu_top/ddu_top.lef: $(HANDOFF)/ddu_top/ddu_top_SS.lib flow/scripts/abstract.py
	$(HANDOFF_PYTHON) flow/scripts/abstract.py $(HANDOFF_WORK)/ddu_top/ddu_top_written.lef \
	  --supply-layer $(HANDOFF_SUPPLY_LAYER_ddu_top) --open M9 --out $@

$(HANDOFF)/ddu_top/ddu_top_insertion.rpt: $(HANDOFF_LIBERTY_ddu_top) flow/scripts/insertion.py
	$(HANDOFF_PYTHON) flow/scripts/insertion.py --design ddu_top \
	  $(foreach corner,$(HANDOFF_VIEW_CORNERS),--corner $(corner) $(HANDOFF_WORK)/ddu_top/reports/views_$(corner)_clock.rpt) > $@

# port timing of the routed block in a mode at a corner, one a session; at SS it writes the mode's constraints
# as the timer resolved them after the tree
define handoff_block_session
$(HANDOFF_WORK)/$(1)/$(2)_$(3).rpt: $(HANDOFF_DONE_$(1)) $(HANDOFF_SDC_$(1)) flow/common/port_timing.tcl
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs
	@echo "handoff: $(1) $(2) at $(3)"
	@env PORT_SESSION="$(1) $(2) $(3) block" PORT_REPORT=$$@ PORT_LIBS="$(call handoff_libs_$(1),$(3))" \
	  PORT_DB=$(HANDOFF_FINAL_$(1)).odb PORT_SPEF=$(HANDOFF_FINAL_$(1)).spef PORT_SDC=$(HANDOFF_SDC_$(1)) PORT_MODE=$(2) \
	  PORT_INTERFACES="$(HANDOFF_INTERFACES_$(1))" $(if $(filter SS,$(3)),PORT_SDC_OUT=$(HANDOFF_WORK)/$(1)/$(2).sdc) \
	  $(HANDOFF_PNR) -log $(HANDOFF_WORK)/$(1)/logs/$(2)_$(3).log flow/common/port_timing.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/logs/$(2)_$(3).log; exit 1; }
	$(HANDOFF_CHECK) log $(HANDOFF_WORK)/$(1)/logs/$(2)_$(3).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_block_session,$(level),$(mode),SS))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_block_session,$(level),func,FF)))

# the constraints of each mode as plain SDC: the driving cell is named without its library, which is the slow
# corner's, so that the file reads at every corner, and the units are stated
define handoff_mode_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)/$(2)_SS.rpt
	@mkdir -p $$(@D)
	{ echo 'set_units -time ps -capacitance fF'; \
	  sed -e '/^# libraries:/d' -e 's/ -library [^ ]*//' $(HANDOFF_WORK)/$(1)/$(2).sdc; } > $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_sdc,$(level),$(mode)))))

# the block's own timing view in a wrapper with the block's port delays, against the routed block
define handoff_view_session
$(HANDOFF_WORK)/$(1)/view_$(2).sdc: $(HANDOFF)/$(1)/$(1)_func.sdc $(HANDOFF_WORK)/$(1)/func_$(2).rpt \
  $(HANDOFF)/$(1)/$(1).v flow/scripts/view_wrapper.py
	$(HANDOFF_PYTHON) flow/scripts/view_wrapper.py --netlist $(HANDOFF)/$(1)/$(1).v --cell $(1) \
	  --sdc $(HANDOFF)/$(1)/$(1)_func.sdc --block-report $(HANDOFF_WORK)/$(1)/func_$(2).rpt \
	  --out-netlist $(HANDOFF_WORK)/$(1)/view_$(2).v --out-sdc $$@

$(HANDOFF_WORK)/$(1)/view_$(2).rpt: $(HANDOFF_WORK)/$(1)/view_$(2).sdc $(HANDOFF)/$(1)/$(1)_$(2).lib flow/common/port_timing.tcl
	@echo "handoff: $(1) by its view at $(2)"
	@env PORT_SESSION="$(1) func $(2) view" PORT_REPORT=$$@ \
	  PORT_LIBS="$(call handoff_cells_$(1),$(2)) $(HANDOFF)/$(1)/$(1)_$(2).lib" PORT_NETLIST=$(HANDOFF_WORK)/$(1)/view_$(2).v \
	  PORT_TOP=$(1)_wrapper PORT_SDC=$$< PORT_MODE=func PORT_INTERFACES="$(HANDOFF_INTERFACES_$(1))" \
	  $(HANDOFF_PNR) -log $(HANDOFF_WORK)/$(1)/logs/view_$(2).log flow/common/port_timing.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/logs/view_$(2).log; exit 1; }
	$(HANDOFF_CHECK) log $(HANDOFF_WORK)/$(1)/logs/view_$(2).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(eval $(call handoff_view_session,$(level),$(corner)))))

handoff_interface_names = $(foreach word,$(HANDOFF_INTERFACES_$(1)),$(if $(findstring {,$(word))$(findstring },$(word)),,$(word)))
HANDOFF_VIEW_CHECK = $(HANDOFF_PYTHON) flow/scripts/view_check.py --tolerance $(HANDOFF_VIEW_TOLERANCE)
HANDOFF_VIEW_REPORT_ddu_top := $(HANDOFF)/view_check.rpt
HANDOFF_VIEW_REPORT_ddu_bank := $(HANDOFF)/view_check_bank.rpt

# each check leaves its report whether it passes or not, and a mark when it passes
define handoff_checks
$(HANDOFF_WORK)/$(1)/view_check.ok: $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_WORK)/$(1)/func_$(corner).rpt \
  $(HANDOFF_WORK)/$(1)/view_$(corner).rpt) flow/scripts/view_check.py
	rm -f $$@
	$(HANDOFF_VIEW_CHECK) --design $(1) --interfaces $(call handoff_interface_names,$(1)) \
	  $(foreach corner,$(HANDOFF_CHECK_CORNERS),--corner $(corner) $(HANDOFF_WORK)/$(1)/func_$(corner).rpt \
	  $(HANDOFF_WORK)/$(1)/view_$(corner).rpt) --out $(HANDOFF_VIEW_REPORT_$(1)) > /dev/null \
	  || { cat $(HANDOFF_VIEW_REPORT_$(1)) 2> /dev/null; exit 1; }
	touch $$@

$(HANDOFF_WORK)/$(1)/lef_check.ok: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF_DONE_$(1)) flow/scripts/lef_check.py
	rm -f $$@
	$(HANDOFF_PYTHON) flow/scripts/lef_check.py --lef $(HANDOFF)/$(1)/$(1).lef --def $(HANDOFF_FINAL_$(1)).def \
	  --netlist $(HANDOFF)/$(1)/$(1).v --cell $(1) --supply-layer $(HANDOFF_SUPPLY_LAYER_$(1)) \
	  --blocked $(HANDOFF_BLOCKED_$(1)) > $(HANDOFF_WORK)/$(1)/lef_check.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/$(1)/lef_check.log; exit 1; }
	touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_checks,$(level))))

# the scan chains of both levels, from the netlists and the stitching's reports
HANDOFF_SCAN_BANK = --bank-netlist $(BANK_OUT)/6_final.v --bank-chains $(BANK_OUT)/reports/3_2_scan_stitch_chains.rpt
$(HANDOFF)/ddu_bank/ddu_bank_scan_chains.txt: $(HANDOFF_DONE_ddu_bank) flow/scripts/scan_description.py flow/scripts/scantrace.py
	$(HANDOFF_PYTHON) flow/scripts/scan_description.py bank $(HANDOFF_SCAN_BANK) --out $@

$(HANDOFF)/scan_chains.txt: $(HANDOFF_DONE_ddu_top) $(HANDOFF_DONE_ddu_bank) flow/scripts/scan_description.py \
  flow/scripts/scantrace.py
	$(HANDOFF_PYTHON) flow/scripts/scan_description.py top --netlist $(TOP_BUILD)/15_final.v \
	  --top-chains $(TOP_BUILD)/logs/6_scan_stitch.log $(HANDOFF_SCAN_BANK) --out $@

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v .spef \
  $(foreach corner,$(HANDOFF_VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _insertion.rpt))

handoff: $(HANDOFF_VIEWS) $(HANDOFF)/scan_chains.txt $(HANDOFF)/ddu_bank/ddu_bank_scan_chains.txt \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)/view_check.ok $(HANDOFF_WORK)/$(level)/lef_check.ok)
	@cat $(HANDOFF_VIEW_REPORT_ddu_top)
	@tail -1 $(HANDOFF_VIEW_REPORT_ddu_bank)
	@cat $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)/lef_check.log)
	@grep '^chain' $(HANDOFF)/scan_chains.txt
	@echo "handoff: every view of ddu_top and ddu_bank in $(HANDOFF)"

# each check must refuse its bad cases with the fault named, and pass the good ones
HANDOFF_CASES := tests/cases/handoff
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
handoff_refused = if $(1) > $(HANDOFF_SELFTEST)/$(2).log 2>&1; then cat $(HANDOFF_SELFTEST)/$(2).log; \
  echo "handoff-selftest: the $(2) case passed"; exit 1; fi; \
  grep -qF -- "$(3)" $(HANDOFF_SELFTEST)/$(2).log \
  || { cat $(HANDOFF_SELFTEST)/$(2).log; echo "handoff-selftest: the $(2) case failed for another reason"; exit 1; }; \
  echo "handoff-selftest: $(2) refused: $(3)"
HANDOFF_CASE_VIEW = $(HANDOFF_VIEW_CHECK) --design ddu_bank --interfaces dispatch results allocator control writes scan \
  --out $(HANDOFF_SELFTEST)/view_check.rpt --corner SS $(HANDOFF_CASES)/view/block.rpt
HANDOFF_CASE_LEF = $(HANDOFF_PYTHON) flow/scripts/lef_check.py --def $(HANDOFF_CASES)/lef/small.def \
  --netlist $(HANDOFF_CASES)/lef/small.v --cell small --supply-layer M6 --blocked M1 M2 M3 M4 M5 --lef
HANDOFF_CASE_SCAN = $(HANDOFF_PYTHON) flow/scripts/scan_description.py bank --bank-netlist $(HANDOFF_CASES)/scan/chain.v \
  --out $(HANDOFF_SELFTEST)/scan_chains.txt --bank-chains

handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	@$(HANDOFF_CASE_VIEW) $(HANDOFF_CASES)/view/view.rpt > $(HANDOFF_SELFTEST)/view_good.log \
	  || { cat $(HANDOFF_SELFTEST)/view_good.log; echo "handoff-selftest: the good view was refused"; exit 1; }
	@$(call handoff_refused,$(HANDOFF_CASE_VIEW) $(HANDOFF_CASES)/view/off.rpt,view_off,SS writes hold)
	@$(call handoff_refused,$(HANDOFF_CASE_VIEW) $(HANDOFF_CASES)/view/none.rpt,view_none,FAIL (timed on one side only))
	@$(call handoff_refused,$(HANDOFF_CASE_VIEW) $(HANDOFF_CASES)/view/cut.rpt,view_cut,cut.rpt is cut short)
	@$(call handoff_refused,$(HANDOFF_CASE_VIEW) $(HANDOFF_CASES)/view/unparsed.rpt,view_unparsed,'22O.9' is no number)
	@$(call handoff_refused,$(HANDOFF_CASE_VIEW) $(HANDOFF_CASES)/view/missing.rpt,view_missing,has no interface scan)
	@$(HANDOFF_CASE_LEF) $(HANDOFF_CASES)/lef/good.lef > $(HANDOFF_SELFTEST)/lef_good.log \
	  || { cat $(HANDOFF_SELFTEST)/lef_good.log; echo "handoff-selftest: the good abstract was refused"; exit 1; }
	@for fault in 'outline 10.0 x 8.1 um' 'ports of the netlist have no pin in the abstract, such as a' \
	  'pins of the abstract are no port of the layout, such as d' 'such as b INPUT in the abstract' \
	  'pins of another layer or place, such as c[1]' 'VDD has shapes on M6, M8' 'M3 is not blocked' 'blockages on M7'; do \
	  $(call handoff_refused,$(HANDOFF_CASE_LEF) $(HANDOFF_CASES)/lef/bad.lef,lef_bad,$$fault) || exit 1; done
	@$(call handoff_refused,$(HANDOFF_CASE_LEF) $(HANDOFF_CASES)/lef/missing.lef,lef_missing,no abstract at)
	@$(HANDOFF_CASE_SCAN) $(HANDOFF_CASES)/scan/good.rpt > $(HANDOFF_SELFTEST)/scan_good.log \
	  || { cat $(HANDOFF_SELFTEST)/scan_good.log; echo "handoff-selftest: the good chain was refused"; exit 1; }
	@$(call handoff_refused,$(HANDOFF_CASE_SCAN) $(HANDOFF_CASES)/scan/long.rpt,scan_long,4 in the stitch report)
	@$(call handoff_refused,$(HANDOFF_CASE_SCAN) $(HANDOFF_CASES)/scan/ends.rpt,scan_ends,to entry_q[1])
	@echo "handoff-selftest: every bad case refused"

# the top at FF timed by its SS view, the fault of a view written with both corners loaded, must fail the check
.PHONY: handoff-view-selftest
handoff-view-selftest: $(HANDOFF_WORK)/ddu_top/view_FF.sdc $(HANDOFF)/ddu_top/ddu_top_SS.lib $(HANDOFF_WORK)/ddu_top/func_FF.rpt
	@mkdir -p $(HANDOFF_SELFTEST)
	@env PORT_SESSION="ddu_top func FF view" PORT_REPORT=$(HANDOFF_SELFTEST)/view_FF_slow.rpt \
	  PORT_LIBS="$(call handoff_cells_ddu_top,FF) $(HANDOFF)/ddu_top/ddu_top_SS.lib" PORT_NETLIST=$(HANDOFF_WORK)/ddu_top/view_FF.v \
	  PORT_TOP=ddu_top_wrapper PORT_SDC=$(HANDOFF_WORK)/ddu_top/view_FF.sdc PORT_MODE=func \
	  PORT_INTERFACES="$(HANDOFF_INTERFACES_ddu_top)" \
	  $(HANDOFF_PNR) -log $(HANDOFF_SELFTEST)/view_FF_slow.log flow/common/port_timing.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_SELFTEST)/view_FF_slow.log; exit 1; }
	@$(call handoff_refused,$(HANDOFF_VIEW_CHECK) --design ddu_top --interfaces $(call handoff_interface_names,ddu_top) \
	  --corner FF $(HANDOFF_WORK)/ddu_top/func_FF.rpt $(HANDOFF_SELFTEST)/view_FF_slow.rpt \
	  --out $(HANDOFF_SELFTEST)/view_check_slow.rpt,view_slow,FF field setup)
	@grep '^FF' $(HANDOFF_SELFTEST)/view_check_slow.rpt | head -4
