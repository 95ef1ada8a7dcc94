# spare cells in free sites of the routed layouts of both levels, the bank on release 1.1's final bank and the
# top on its final layout from revision 4's rtl with the spared bank's views
SPARES_BUILD ?= build/spares
SPARES_PLAN := flow/spares/plan.json
SPARES_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
SPARES_CELL_LEFS := $(foreach vt,R L SL,$(BANK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# a stage runs again only when the content of its inputs changes
define spares_stamp
$(1): top-force
	@mkdir -p $$(@D)
	@{ cat $$(filter-out top-force,$$^) | sha256sum; echo '$(3)' | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(1): $(2)
endef

# the start layouts' DEF files, which their stages write beside the database
$(BANK_OUT)/6_final.def: $(BANK_OUT)/6_final.odb
	@test -f $@
# the top's final layout once its checks have passed
$(TOP_BUILD)/15_final.def: $(TOP_BUILD)/15_final.ok
	@test -f $@

# cluster centres from the logic of the start layout
define spares_centres
$(eval $(call spares_stamp,$(SPARES_BUILD)/$(1)/stamps/centres.sha,$(2) $(SPARES_PLAN) flow/scripts/spare_plan.py flow/scripts/defread.py,))
$(SPARES_BUILD)/$(1)/centres.tcl: $(SPARES_BUILD)/$(1)/stamps/centres.sha
	@mkdir -p $$(@D)/reports
	$(SPARES_PYTHON) flow/scripts/spare_plan.py --def $(2) $(addprefix --lef ,$(SPARES_CELL_LEFS)) --plan $(SPARES_PLAN) \
	  --level $(1) --tcl $$@ --report $$(@D)/reports/plan.rpt
endef

# the bank
SPARES_BANK := $(SPARES_BUILD)/ddu_bank
SPARES_BANK_ENV = $(BANK_ENV) $(BANK_SCENE_ENV) CLOCK_TREE_BUILT=1 STAGE_REPORTS=$(SPARES_BANK)/reports
SPARES_BANK_KIT := $(BANK_LIBS) $(BANK_LIBS_FAST) $(BANK_LEFS) $(BANK_DONT_USE)
$(eval $(call spares_centres,ddu_bank,$(BANK_OUT)/6_final.def))

define spares_bank_stage
$(eval $(call spares_stamp,$(SPARES_BANK)/stamps/$(1).sha,$(2) $(3) $(BANK_COMMON) $(BANK_REPORTING) $(4),$(SPARES_BANK_KIT)))
$(SPARES_BANK)/$(1).odb: $(SPARES_BANK)/stamps/$(1).sha
	@mkdir -p $(SPARES_BANK)/logs $(SPARES_BANK)/reports
	@echo "spares: bank $(1)"
	@env $(SPARES_BANK_ENV) STAGE_IN=$(2) STAGE_OUT=$(SPARES_BANK)/$(1) $(5) \
	  $(PNR_RUN) -log $(SPARES_BANK)/logs/$(1).log $(3) > /dev/null || { tail -30 $(SPARES_BANK)/logs/$(1).log; exit 1; }
	$(BANK_CHECK) log $(SPARES_BANK)/logs/$(1).log
	$(6)
endef

$(eval $(call spares_bank_stage,1_insert,$(BANK_OUT)/6_final.odb,flow/spares/insert.tcl,$(SPARES_PLAN) $(SPARES_BANK)/centres.tcl,\
  SPARES_LEVEL=ddu_bank SPARES_CENTRES=$(SPARES_BANK)/centres.tcl SPARES_MAX_DISPLACEMENT_UM=10,\
  $(BANK_CHECK) overflow $(SPARES_BANK)/reports/1_insert_route.rpt --most 0))
$(eval $(call spares_bank_stage,2_route,$(SPARES_BANK)/1_insert.odb,flow/common/detail_route.tcl,,,\
  $(BANK_CHECK) drc $(SPARES_BANK)/reports/2_route_drc.rpt))
$(eval $(call spares_bank_stage,3_fill,$(SPARES_BANK)/2_route.odb,flow/common/fill.tcl,flow/common/supply_report.tcl,,\
  $(BANK_CHECK) supply $(SPARES_BANK)/reports/3_fill_supply.rpt))
$(eval $(call spares_bank_stage,6_final,$(SPARES_BANK)/3_fill.odb,flow/common/final.tcl,,,\
  $(BANK_CHECK) drc $(SPARES_BANK)/reports/6_final_drc.rpt))

$(SPARES_BANK)/6_final.gds: $(SPARES_BANK)/6_final.odb flow/scripts/stream.py
	$(BANK_PYTHON) flow/scripts/stream.py --def $(SPARES_BANK)/6_final.def --top $(BANK) --tech $(BANK_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(BANK_LEFS)) $(addprefix --gds ,$(BANK_GDS)) --allow-empty 'fakeram_.*' --out $@ \
	  > $(SPARES_BANK)/logs/6_gds.log 2>&1 || { tail -20 $(SPARES_BANK)/logs/6_gds.log; exit 1; }
	@tail -3 $(SPARES_BANK)/logs/6_gds.log

# the spared bank's views, as the bank's own flow writes them: a corner a session, without the port drivers
SPARES_BANK_VIEWS := $(SPARES_BANK)/views
define spares_bank_view
$(SPARES_BANK_VIEWS)/$(BANK)_$(1).lib: $(SPARES_BANK)/6_final.odb $(BANK_VIEWS)/$(BANK)_views.sdc flow/common/views.tcl \
  flow/common/clock_report.tcl
	@mkdir -p $$(@D)
	env $(BANK_ENV) STAGE_REPORTS=$(SPARES_BANK)/reports FLOW_SDC=$(BANK_VIEWS)/$(BANK)_views.sdc \
	  FLOW_LIBS="$(BANK_VIEW_LIBS_$(1))" CLOCK_TREE_BUILT=1 STAGE_IN=$(SPARES_BANK)/6_final.odb \
	  STAGE_OUT=$(SPARES_BANK)/7_views_$(1) VIEW_SPEF=$(SPARES_BANK)/6_final.spef VIEW_LIBRARY=$(BANK)_$(1) VIEW_LIB=$$@ \
	  $(if $(filter SS,$(1)),VIEW_LEF=$(SPARES_BANK_VIEWS)/$(BANK).lef) \
	  $(PNR_RUN) -log $(SPARES_BANK)/logs/7_views_$(1).log flow/common/views.tcl > /dev/null \
	  || { tail -20 $(SPARES_BANK)/logs/7_views_$(1).log; exit 1; }
	$(BANK_CHECK) log $(SPARES_BANK)/logs/7_views_$(1).log
endef
$(foreach corner,$(BANK_VIEW_CORNERS),$(eval $(call spares_bank_view,$(corner))))
$(SPARES_BANK_VIEWS)/$(BANK).lef: $(SPARES_BANK_VIEWS)/$(BANK)_SS.lib

SPARES_BANK_VIEW_FILES := $(foreach corner,$(BANK_VIEW_CORNERS),$(SPARES_BANK_VIEWS)/$(BANK)_$(corner).lib) \
  $(SPARES_BANK_VIEWS)/$(BANK).lef

.PHONY: spares-bank spares-bank-views
spares-bank: $(SPARES_BANK)/6_final.gds
spares-bank-views: $(SPARES_BANK_VIEW_FILES)

# the top, on its final layout, with the spared bank's views
SPARES_TOP := $(SPARES_BUILD)/ddu_top
SPARES_TOP_BANK_LIBS := $(SPARES_BANK_VIEWS)/$(BANK)_SS.lib $(SPARES_BANK_VIEWS)/$(BANK)_FF.lib
SPARES_TOP_ENV = $(top_env) $(top_scene_env) TOP_BANK_LEF=$(SPARES_BANK_VIEWS)/$(BANK).lef \
  TOP_BANK_LIB=$(SPARES_BANK_VIEWS)/$(BANK)_SS.lib TOP_REPORTS=$(SPARES_TOP)/reports CLOCK_TREE_BUILT=1 \
  FLOW_LIBS_slow="$(call top_corner_libs,SS) $(SPARES_BANK_VIEWS)/$(BANK)_SS.lib" \
  FLOW_LIBS_fast="$(call top_corner_libs,FF) $(SPARES_BANK_VIEWS)/$(BANK)_FF.lib"
$(eval $(call spares_centres,ddu_top,$(TOP_BUILD)/15_final.def))

define spares_top_stage
$(eval $(call spares_stamp,$(SPARES_TOP)/stamps/$(1).sha,$(2).odb $(3) $(TOP_FLOW)/load.tcl $(TOP_SETTINGS) $(TOP_SDC) \
  $(TOP_REPORTING) $(SPARES_BANK_VIEWS)/$(BANK).lef $(SPARES_TOP_BANK_LIBS) $(4),))
$(SPARES_TOP)/$(1).odb: $(SPARES_TOP)/stamps/$(1).sha
	@mkdir -p $(SPARES_TOP)/logs $(SPARES_TOP)/reports
	@echo "spares: top $(1)"
	@$(SPARES_TOP_ENV) STAGE_IN=$(2).odb STAGE_OUT=$(SPARES_TOP)/$(1) $(5) \
	  $(PNR_RUN) $(3) > $(SPARES_TOP)/logs/$(1).log 2>&1 || { tail -40 $(SPARES_TOP)/logs/$(1).log; exit 1; }
	$(6)
endef

$(eval $(call spares_top_stage,1_insert,$(TOP_BUILD)/15_final,flow/spares/insert.tcl,$(SPARES_TOP)/centres.tcl,\
  SPARES_LEVEL=ddu_top SPARES_CENTRES=$(SPARES_TOP)/centres.tcl SPARES_MAX_DISPLACEMENT_UM=10,\
  $(TOP_CHECK) overflow $(SPARES_TOP)/reports/1_insert_route.rpt --most 0))
$(eval $(call spares_top_stage,2_route,$(SPARES_TOP)/1_insert,$(TOP_FLOW)/detail_route.tcl,,,\
  $(TOP_CHECK) drc $(SPARES_TOP)/reports/2_route_drc.rpt))
$(eval $(call spares_top_stage,3_fill,$(SPARES_TOP)/2_route,$(TOP_FLOW)/fill.tcl,flow/common/supply_report.tcl,,\
  $(TOP_CHECK) supply $(SPARES_TOP)/reports/3_fill_supply.rpt))
$(eval $(call spares_top_stage,15_final,$(SPARES_TOP)/3_fill,$(TOP_FLOW)/final.tcl,,,\
  $(TOP_CHECK) drc $(SPARES_TOP)/reports/15_final_drc.rpt && $(TOP_CHECK) electrical $(SPARES_TOP)/reports/15_final_electrical.rpt))

SPARES_TOP_GDS := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SPARES_BANK)/6_final.gds
$(SPARES_TOP)/15_final.gds: $(SPARES_TOP)/15_final.odb flow/scripts/stream.py $(SPARES_BANK)/6_final.gds
	python3 flow/scripts/stream.py --def $(SPARES_TOP)/15_final.def --top ddu_top --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_TECH_LEF) $(TOP_LEFS) $(SPARES_BANK_VIEWS)/$(BANK).lef) $(addprefix --gds ,$(SPARES_TOP_GDS)) \
	  --allow-empty 'fake.*' --out $@ > $(SPARES_TOP)/logs/15_gds.log 2>&1 || { tail -20 $(SPARES_TOP)/logs/15_gds.log; exit 1; }
	@tail -3 $(SPARES_TOP)/logs/15_gds.log

.PHONY: spares-top
spares-top: $(SPARES_TOP)/15_final.gds

# sign-off of the spared levels
SPARES_SIGNOFF_ARGS ?=
.PHONY: spares-bank-signoff spares-top-signoff
spares-bank-signoff: $(SPARES_BANK)/6_final.gds $(SPARES_BANK_VIEW_FILES)
	$(SIGNOFF) run signoff/ddu_bank_spares.toml -j $(NUM_THREADS) --out build/signoff/ddu_bank_spares $(SPARES_SIGNOFF_ARGS)

# the top's sign-off reads the spared bank's report, so it waits for that sign-off
spares-top-signoff: $(SPARES_TOP)/15_final.gds | spares-bank-signoff
	$(SIGNOFF) run signoff/ddu_top_spares.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/ddu_top_spares $(SPARES_SIGNOFF_ARGS)

# the spared bank against the targets of the routed bank: slack met everywhere, 40 ps on functional sram paths,
# at most a quarter of the cells SLVT
.PHONY: spares-bank-route-checks
spares-bank-route-checks: $(SPARES_BANK)/6_final.gds
	$(BANK_CHECK) slack $(SPARES_BANK)/reports/6_final_summary.rpt $(BANK_ROUTE_TARGETS)

# flat timing, the scan shift of every chain against the unspared levels' descriptions, the memory BIST of all 22
# macros with the fault runs, and the targets, each on the spared levels
SPARES_FLAT_LEVELS = ddu_bank=$(SPARES_BANK)/reports/6_final_summary.rpt
.PHONY: spares-scan-sim-bank spares-checks
spares-scan-sim-bank: $(SPARES_BANK)/6_final.gds $(SCAN_BANK_DESCRIPTION)
	$(MAKE) scan-sim-routed SCAN_BANK=$(SPARES_BANK) SCAN_BUILD=$(SPARES_BUILD)/scan_bank \
	  SCAN_REPORTS="--scan-report $(BANK_OUT)/reports/2_4_scan_swap_scan.rpt"

# a spared top with the spared bank: name, top folder, build folder, ID, the top's sign-off report, further
# target variables; a spared level's global route is its start layout's, since the insertion routes the tie nets
# alone, and their own incremental route must end without overflow at the insertion
define spared_top_checks
.PHONY: $(1)-flat-timing $(1)-scan-sim-top $(1)-bist-sim-top $(1)-targets
$(1)-flat-timing: $(2)/15_final.gds
	$$(MAKE) flat-timing FLAT_TOP_NETLIST=$(2)/15_final.v FLAT_TOP_SPEF=$(2)/15_final.spef \
	  FLAT_BANK_NETLIST=$(SPARES_BANK)/6_final.v FLAT_BANK_SPEF=$(SPARES_BANK)/6_final.spef FLAT_OUT=$(3)/flat \
	  FLAT_LEVELS="$(SPARES_FLAT_LEVELS) ddu_top=$(2)/reports/15_final_summary.rpt"

$(1)-scan-sim-top: $(2)/15_final.gds $(SCAN_TOP_DESCRIPTION)
	$$(MAKE) scan-sim-top SCAN_TOP_NETLIST=$(2)/15_final.v SCAN_TOP_BANK_NETLIST=$(SPARES_BANK)/6_final.v \
	  SCAN_TOP_BUILD=$(3)/scan_top

$(1)-bist-sim-top: $(2)/15_final.gds
	$$(MAKE) bist-sim-top BIST_ROUTED="$(2)/15_final.v $(SPARES_BANK)/6_final.v" BIST_BUILD=$(3)/bist \
	  BIST_PLUSARGS=+id=$(4)

$(1)-targets: $(2)/15_final.gds $(SPARES_BANK)/6_final.gds
	@awk '{ value[$$$$1] = $$$$2 } END { printf "cells: %d, taps: %d, slvt: %d\n", value["cells"], value["taps"], value["cells_slvt"] }' \
	  $(2)/reports/15_final_summary.rpt > $(2)/reports/summary.rpt
	$$(MAKE) targets TARGETS_BANK_NETLIST=$(SPARES_BANK)/6_final.v TARGETS_BANK_DEF=$(SPARES_BANK)/6_final.def \
	  TARGETS_BANK_SUMMARY=$(SPARES_BANK)/reports/6_final_summary.rpt TARGETS_BANK_IR=build/signoff/ddu_bank_spares/report.json \
	  TARGETS_TOP_NETLIST=$(2)/15_final.v TARGETS_TOP_DEF=$(2)/15_final.def \
	  TARGETS_TOP_SUMMARY=$(2)/reports/summary.rpt TARGETS_TOP_IR=$(5) \
	  TARGETS_BANK_SPARES_DEF=$(SPARES_BANK)/6_final.def TARGETS_TOP_SPARES_DEF=$(2)/15_final.def \
	  TARGETS_BANK_SRAM=$(SPARES_BANK)/reports/6_final_sram.rpt TARGETS_TOP_SRAM=$(2)/reports/15_final_sram.rpt \
	  TARGETS_BANK_ROUTE=$(BANK_OUT)/reports/5_1_grt_route.rpt TARGETS_TOP_ROUTE=$(TOP_BUILD)/reports/10_grt_route.rpt \
	  $(6)TARGETS_OUT=$(3)/targets
endef
$(eval $(call spared_top_checks,spares,$(SPARES_TOP),$(SPARES_BUILD),$(REV4_ID),build/signoff/ddu_top_spares/report.json,))

spares-checks: spares-bank-route-checks spares-flat-timing spares-scan-sim-bank spares-scan-sim-top spares-bist-sim-top \
  spares-targets

# the spared bank's insertion delays, as the bank's flow reports them
$(SPARES_BANK)/reports/insertion.rpt: $(SPARES_BANK_VIEW_FILES) flow/scripts/insertion.py
	$(BANK_PYTHON) flow/scripts/insertion.py --design $(BANK) \
	  $(foreach corner,$(BANK_VIEW_CORNERS),--corner $(corner) $(SPARES_BANK)/reports/7_views_$(corner)_clock.rpt) > $@

# the views of both spared levels, by the levels' own hand-off rules: the rules are made again with the spared
# hand-off folder and final layouts, and the variables are set back after
SPARES_HANDOFF := $(HANDOFF)/spares
# the hand-off rules of some levels, the top's timing views among them, for the folder and layouts set at the call
spares_handoff_rules = \
  $(foreach level,$(1),$(eval $(call handoff_copies,$(level)))) \
  $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(eval $(call handoff_top_view,$(corner)))) \
  $(foreach level,$(1),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_block_session,$(level),$(mode),SS)))) \
  $(foreach level,$(1),$(eval $(call handoff_block_session,$(level),func,FF))) \
  $(foreach level,$(1),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_sdc,$(level),$(mode))))) \
  $(foreach level,$(1),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(eval $(call handoff_view_session,$(level),$(corner))))) \
  $(foreach level,$(1),$(eval $(call handoff_checks,$(level))))

spares_saved := HANDOFF HANDOFF_WORK TOP_BUILD BANK_VIEWS HANDOFF_DONE_ddu_top HANDOFF_FINAL_ddu_top HANDOFF_DONE_ddu_bank \
  HANDOFF_FINAL_ddu_bank HANDOFF_VIEW_REPORT_ddu_top HANDOFF_VIEW_REPORT_ddu_bank
$(foreach name,$(spares_saved),$(eval spares_saved_$(name) := $($(name))))

HANDOFF := $(SPARES_HANDOFF)
HANDOFF_WORK := $(SPARES_HANDOFF)/work
TOP_BUILD := $(SPARES_TOP)
BANK_VIEWS := $(SPARES_BANK_VIEWS)
HANDOFF_DONE_ddu_top := $(SPARES_TOP)/15_final.gds
HANDOFF_FINAL_ddu_top := $(SPARES_TOP)/15_final
HANDOFF_DONE_ddu_bank := $(SPARES_BANK)/6_final.gds $(SPARES_BANK)/reports/insertion.rpt
HANDOFF_FINAL_ddu_bank := $(SPARES_BANK)/6_final
HANDOFF_VIEW_REPORT_ddu_top := $(SPARES_HANDOFF)/view_check.rpt
HANDOFF_VIEW_REPORT_ddu_bank := $(SPARES_HANDOFF)/view_check_bank.rpt
$(call spares_handoff_rules,$(HANDOFF_LEVELS))

$(foreach name,$(spares_saved),$(eval $(name) := $(spares_saved_$(name))))

# the spared bank's abstract and timing views, as its flow wrote them
$(SPARES_HANDOFF)/ddu_bank/ddu_bank.lef $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(SPARES_HANDOFF)/ddu_bank/ddu_bank_$(corner).lib) \
  $(SPARES_HANDOFF)/ddu_bank/ddu_bank_insertion.rpt: $(SPARES_BANK)/6_final.gds $(SPARES_BANK)/reports/insertion.rpt
	@mkdir -p $(@D)
	cp $(if $(filter %insertion.rpt,$@),$(SPARES_BANK)/reports/insertion.rpt,$(SPARES_BANK_VIEWS)/$(notdir $@)) $@

$(SPARES_HANDOFF)/work/ddu_top/views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# the spared top's abstract must equal the unspared top's, since the spares keep the outline, pins and grid
define spares_top_abstract
$(1)/ddu_top/ddu_top.lef: $(1)/ddu_top/ddu_top_SS.lib flow/scripts/abstract.py $(2)/ddu_top/ddu_top.lef
	$(HANDOFF_PYTHON) flow/scripts/abstract.py $(1)/work/ddu_top/ddu_top_written.lef \
	  --supply-layer $(HANDOFF_SUPPLY_LAYER_ddu_top) --open M9 --out $$@.new
	cmp $$@.new $(2)/ddu_top/ddu_top.lef || { echo "handoff: the abstract in $(1) differs from the one in $(2)"; exit 1; }
	mv $$@.new $$@

$(1)/ddu_top/ddu_top_insertion.rpt: $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(1)/ddu_top/ddu_top_$(corner).lib) \
  flow/scripts/insertion.py
	$(HANDOFF_PYTHON) flow/scripts/insertion.py --design ddu_top \
	  $(foreach corner,$(HANDOFF_VIEW_CORNERS),--corner $(corner) $(1)/work/ddu_top/reports/views_$(corner)_clock.rpt) > $$@
endef
$(eval $(call spares_top_abstract,$(SPARES_HANDOFF),$(HANDOFF)))

# the bank's abstract is release 1.1's, and release 1.1's timing view still describes the spared bank's ports
# within the view check's tolerance
$(SPARES_HANDOFF)/work/ddu_bank/release_view.ok: $(SPARES_HANDOFF)/ddu_bank/ddu_bank.lef $(HANDOFF)/ddu_bank/ddu_bank.lef \
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(SPARES_HANDOFF)/work/ddu_bank/func_$(corner).rpt \
  $(HANDOFF)/work/ddu_bank/view_$(corner).rpt) flow/scripts/view_check.py
	rm -f $@
	cmp $(SPARES_HANDOFF)/ddu_bank/ddu_bank.lef $(HANDOFF)/ddu_bank/ddu_bank.lef \
	  || { echo "handoff: the spared bank's abstract differs from release 1.1's"; exit 1; }
	$(HANDOFF_VIEW_CHECK) --design ddu_bank --interfaces $(call handoff_interface_names,ddu_bank) \
	  $(foreach corner,$(HANDOFF_CHECK_CORNERS),--corner $(corner) $(SPARES_HANDOFF)/work/ddu_bank/func_$(corner).rpt \
	  $(HANDOFF)/work/ddu_bank/view_$(corner).rpt) --out $(SPARES_HANDOFF)/view_check_release_bank.rpt > /dev/null \
	  || { cat $(SPARES_HANDOFF)/view_check_release_bank.rpt 2> /dev/null; exit 1; }
	touch $@

# the chains of the spared levels must be described exactly as those of the unspared levels, since no spare flop
# joins a chain
SPARES_SCAN_BANK = --bank-netlist $(SPARES_BANK)/6_final.v --bank-chains $(BANK_OUT)/reports/3_2_scan_stitch_chains.rpt
$(SPARES_HANDOFF)/ddu_bank/ddu_bank_scan_chains.txt: $(SPARES_BANK)/6_final.gds $(HANDOFF)/ddu_bank/ddu_bank_scan_chains.txt \
  flow/scripts/scan_description.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) flow/scripts/scan_description.py bank $(SPARES_SCAN_BANK) --out $@.new
	cmp $@.new $(HANDOFF)/ddu_bank/ddu_bank_scan_chains.txt || { echo "handoff: the spared bank's chains differ"; exit 1; }
	mv $@.new $@

define spares_top_chains
$(1)/scan_chains.txt: $(2).gds $(SPARES_BANK)/6_final.gds $(3) flow/scripts/scan_description.py
	@mkdir -p $$(@D)
	$(HANDOFF_PYTHON) flow/scripts/scan_description.py top --netlist $(2).v \
	  --top-chains $(TOP_BUILD)/logs/6_scan_stitch.log $(SPARES_SCAN_BANK) --out $$@.new
	cmp $$@.new $(3) || { echo "handoff: the chains in $(1) differ from $(3)"; exit 1; }
	mv $$@.new $$@
endef
$(eval $(call spares_top_chains,$(SPARES_HANDOFF),$(SPARES_TOP)/15_final,$(HANDOFF)/scan_chains.txt))

spares_views = $(addprefix $(1)/$(2)/$(2),.gds .lef .v .spef $(foreach corner,$(HANDOFF_VIEW_CORNERS),_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _insertion.rpt)

.PHONY: spares-handoff
spares-handoff: $(call spares_views,$(SPARES_HANDOFF),ddu_bank) $(call spares_views,$(SPARES_HANDOFF),ddu_top) \
  $(SPARES_HANDOFF)/scan_chains.txt $(SPARES_HANDOFF)/ddu_bank/ddu_bank_scan_chains.txt \
  $(foreach level,ddu_top ddu_bank,$(SPARES_HANDOFF)/work/$(level)/view_check.ok $(SPARES_HANDOFF)/work/$(level)/lef_check.ok) \
  $(SPARES_HANDOFF)/work/ddu_bank/release_view.ok
	@cat $(SPARES_HANDOFF)/view_check.rpt
	@tail -1 $(SPARES_HANDOFF)/view_check_bank.rpt
	@tail -1 $(SPARES_HANDOFF)/view_check_release_bank.rpt
	@echo "spares-handoff: the spared levels' views in $(SPARES_HANDOFF), the bank's abstract and release 1.1's view within\
	  tolerance, the top's abstract and both levels' chains equal to the earlier ones"

# make handoff writes the spared levels' views too
handoff: spares-handoff

