TOP_BUILD ?= build/ddu_top
TOP_FLOW := flow/ddu_top
TOP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TOP_SDC := constraints/ddu_top.sdc
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl

# the top is laid out from revision 4's rtl, and the banks are the spared ones: the top reads their abstract and
# timing views, never their rtl
TOP_RTL ?= $(addprefix $(REV4_SRC)/,rtl/ddu_pkg.sv $(filter-out rtl/ddu_pkg.sv rtl/ddu_bank%.sv rtl/ddu_sram_256x128.sv,\
  $(sort $(wildcard rtl/*.sv))))
TOP_BANK_LEF ?= build/spares/ddu_bank/views/ddu_bank.lef
TOP_BANK_LIB ?= build/spares/ddu_bank/views/ddu_bank_SS.lib

# libraries at the slow corner; synthesis maps to the first two flavours
TOP_SYNTH_VT ?= RVT LVT
TOP_LIB_DIR := $(TOP_PLATFORM)/lib/NLDM
top_libs = $(foreach vt,$(1),$(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
TOP_MACRO_LIBS := $(TOP_LIB_DIR)/fakeram7_64x256.lib $(TOP_LIB_DIR)/fakeregfile_128x64.lib
TOP_DONT_USE := $(shell sed -n 's/^set dont_use {\(.*\)}/\1/p' $(TOP_SETTINGS))
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_PLATFORM)/lef/fakeram7_64x256.lef \
  $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef
TOP_TECH_LEF := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef

TOP_NETLIST := $(TOP_BUILD)/synth/ddu_top.v
TOP_GEOMETRY := $(TOP_BUILD)/floorplan/geometry.tcl
TOP_GROUPS := $(TOP_BUILD)/floorplan/groups.tcl
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_STAGES := 1_floorplan 2_pdn 3_pins 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place

# a stage runs again only when the content of its inputs or settings changes
.PHONY: top-force
top-force:

define top_stamp
$(TOP_BUILD)/stamps/$(1).sha: top-force
	@mkdir -p $$(@D)
	@{ cat $$(filter-out top-force,$$^) | sha256sum; echo '$(3)' | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(TOP_BUILD)/stamps/$(1).sha: $(2)
endef

top_env = TOP_FLOW=$(TOP_FLOW) PLATFORM_DIR=$(TOP_PLATFORM) TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_LIB=$(TOP_BANK_LIB) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_GEOMETRY=$(TOP_GEOMETRY) TOP_GROUPS=$(TOP_GROUPS) \
  TOP_REPORTS=$(TOP_REPORTS)

# a layout stage: its script on the database of the stage before
define top_stage
$(eval $(call top_stamp,$(1),$(TOP_FLOW)/$(2).tcl $(TOP_FLOW)/load.tcl $(TOP_SETTINGS) $(TOP_SDC) $(3),$(TOP_BANK_LEF) $(TOP_BANK_LIB)))
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1).sha
	@mkdir -p $(TOP_BUILD)/logs $(TOP_REPORTS)
	@echo "top: $(1)"
	@$(top_env) STAGE_IN=$(if $(4),$(TOP_BUILD)/$(4).odb) STAGE_OUT=$(TOP_BUILD)/$(1) \
	  $(PNR_RUN) $(TOP_FLOW)/$(2).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

# synthesis
$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_BANK_LIB) $(TOP_BANK_LEF) $(TOP_SETTINGS),$(TOP_SYNTH_VT)))
$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth.sha
	@mkdir -p $(@D)/stages $(TOP_BUILD)/logs
	@echo "top: synthesis"
	@SYNTH_LIBS="$(call top_libs,$(TOP_SYNTH_VT)) $(TOP_BANK_LIB) $(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	  SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_LEFS) $(TOP_BANK_LEF)" SYNTH_TOP=ddu_top SYNTH_RESETS="rst_n presetn" \
	  SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D) SYNTH_NETLIST=$@ SIGNOFF_MODE=func \
	  $(SYNTH_RUN) > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -40 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@python3 flow/scripts/check_reports.py log $(TOP_BUILD)/logs/synth.log $(SYNTH_LOG_FAILS)

# floorplan geometry from the netlist and the abstracts
$(eval $(call top_stamp,geometry,$(TOP_NETLIST) $(TOP_SETTINGS) flow/scripts/top_floorplan.py $(TOP_BANK_LEF),))
$(TOP_GEOMETRY): $(TOP_BUILD)/stamps/geometry.sha
	@mkdir -p $(@D)
	@python3 flow/scripts/top_floorplan.py --settings $(TOP_SETTINGS) --netlist $(TOP_NETLIST) \
	  --tech-lef $(TOP_TECH_LEF) $(addprefix --lef ,$(TOP_LEFS)) --bank-lef $(TOP_BANK_LEF) \
	  --out-tcl $@ --out-groups $(TOP_GROUPS) --out-report $(@D)/derivation.txt > $(@D)/floorplan.log

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST) $(TOP_GEOMETRY),))
$(eval $(call top_stage,2_pdn,pdn,$(TOP_BUILD)/1_floorplan.odb,1_floorplan))
$(eval $(call top_stage,3_pins,pins,$(TOP_BUILD)/2_pdn.odb $(TOP_GEOMETRY),2_pdn))
$(eval $(call top_stage,4_scan_swap,scan_swap,$(TOP_BUILD)/3_pins.odb,3_pins))
$(eval $(call top_stage,5_global_place,global_place,$(TOP_BUILD)/4_scan_swap.odb,4_scan_swap))
$(eval $(call top_stage,6_scan_stitch,scan_stitch,$(TOP_BUILD)/5_global_place.odb flow/common/scan_procs.tcl,5_global_place))
$(eval $(call top_stage,7_detail_place,detail_place,$(TOP_BUILD)/6_scan_stitch.odb,6_scan_stitch))
$(eval $(call top_stage,8_report,report,$(TOP_BUILD)/7_detail_place.odb,7_detail_place))

# checks of the placed design for ci: constraints, macros and supplies, after the cells are legal on their rails
$(eval $(call top_stamp,ci_checks,$(TOP_FLOW)/checks.tcl $(TOP_FLOW)/load.tcl $(TOP_BUILD)/7_detail_place.odb,))
$(TOP_BUILD)/ci_checks.ok: $(TOP_BUILD)/stamps/ci_checks.sha
	@echo "top: checks"
	@$(top_env) STAGE_IN=$(TOP_BUILD)/7_detail_place.odb STAGE_LOG=$(TOP_BUILD)/logs/7_detail_place.log \
	  STAGE_CHECKS=$(TOP_REPORTS)/ci \
	  $(PNR_RUN) $(TOP_FLOW)/checks.tcl > $(TOP_BUILD)/logs/ci_checks.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/logs/ci_checks.log; exit 1; }
	@touch $@

# pictures, by the open tools from the placed def
$(TOP_REPORTS)/layout.png: $(TOP_BUILD)/8_report.odb $(TOP_FLOW)/pictures.tcl $(TOP_FLOW)/picture_views.tcl
	@echo "top: pictures"
	@$(top_env) STAGE_DEF=$(TOP_BUILD)/7_detail_place.def QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(NUM_THREADS) $(TOP_FLOW)/pictures.tcl < /dev/null > $(TOP_BUILD)/logs/pictures.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/logs/pictures.log; exit 1; }

# the routed top as a small picture, by the open tools from the final def; runs/pictures/ddu_top_routed.png is a copy
$(TOP_REPORTS)/15_final.png: $(TOP_BUILD)/15_final.def flow/common/small_picture.tcl flow/common/small_picture_view.tcl
	@FLOW_LEFS="$(TOP_TECH_LEF) $(TOP_LEFS) $(TOP_BANK_LEF)" PICTURE_DEF=$(TOP_BUILD)/15_final.def PICTURE_OUT=$@ \
	  PICTURE_PIXELS=1500 QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_THREADS) \
	  flow/common/small_picture.tcl < /dev/null > $(TOP_BUILD)/logs/15_final_picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/15_final_picture.log; exit 1; }
top-routed-picture: $(TOP_REPORTS)/15_final.png

# from the clock tree on, every mode at the slow and the fast corner
TOP_BANK_LIB_FAST ?= $(subst _SS.lib,_FF.lib,$(TOP_BANK_LIB))
top_corner_libs = $(foreach vt,RVT LVT SLVT,$(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) $(TOP_MACRO_LIBS)
TOP_MODES := func mbist shift
top_scene_env = FLOW_MODES="$(TOP_MODES)" FLOW_CORNERS="slow fast" FLOW_SDC=$(TOP_SDC) \
  FLOW_LIBS_slow="$(call top_corner_libs,SS) $(TOP_BANK_LIB)" FLOW_LIBS_fast="$(call top_corner_libs,FF) $(TOP_BANK_LIB_FAST)"
TOP_REPORTING := flow/common/modes.tcl flow/common/stage_report.tcl flow/common/cell_report.tcl flow/common/clock_report.tcl \
  $(TOP_FLOW)/clock_groups.tcl

# a back-end stage: as a layout stage, with every scene loaded
define top_scene_stage
$(eval $(call top_stamp,$(1),$(TOP_FLOW)/$(2).tcl $(TOP_FLOW)/load.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_REPORTING) $(3),$(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_BANK_LIB_FAST)))
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1).sha
	@mkdir -p $(TOP_BUILD)/logs $(TOP_REPORTS)
	@echo "top: $(1)"
	@$(top_env) $(top_scene_env) CLOCK_TREE_BUILT=$(5) STAGE_IN=$(TOP_BUILD)/$(4).odb STAGE_OUT=$(TOP_BUILD)/$(1) $(6) \
	  $(PNR_RUN) $(TOP_FLOW)/$(2).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call top_scene_stage,9_cts,cts,$(TOP_BUILD)/7_detail_place.odb $(TOP_BANK_LIB_FAST) flow/common/scan_order.tcl flow/common/scan_procs.tcl,7_detail_place,0))
$(eval $(call top_scene_stage,10_grt,global_route,$(TOP_BUILD)/9_cts.odb flow/common/downsize.tcl flow/common/thresholds.tcl,9_cts,1))
$(eval $(call top_scene_stage,11_route,detail_route,$(TOP_BUILD)/10_grt.odb,10_grt,1))
$(eval $(call top_scene_stage,12_fill,fill,$(TOP_BUILD)/11_route.odb flow/common/supply_report.tcl,11_route,1))
$(eval $(call top_scene_stage,13_final,final,$(TOP_BUILD)/12_fill.odb,12_fill,1))
# the extraction that the eco reads is written with the final stage's database
$(TOP_BUILD)/13_final.spef: $(TOP_BUILD)/13_final.odb
	@test -f $@

$(eval $(call top_scene_stage,14_eco,eco,$(TOP_BUILD)/13_final.odb $(TOP_BUILD)/13_final.spef flow/common/supply_report.tcl flow/common/eco_reroute.tcl flow/common/thresholds.tcl flow/common/downsize.tcl $(TOP_FLOW)/port_hold.tcl $(TOP_FLOW)/upsize.tcl,13_final,1,\
  ECO_SPEF=$(TOP_BUILD)/13_final.spef))
$(eval $(call top_scene_stage,15_final,final,$(TOP_BUILD)/14_eco.odb,14_eco,1))

# each stage's slack from one corner a session, with the constraints read after the parasitics, as sign-off
# times it, for comparison with the stage's own summary from both corners in one session
TOP_CORNER_TIMING := 9_cts:placement 10_grt:global_routing 15_final:$(TOP_BUILD)/15_final.spef
define top_corner_timing
$(TOP_REPORTS)/corners/$(1)_$(3).rpt: $(TOP_BUILD)/$(1).odb $(TOP_FLOW)/corner_timing.tcl
	@mkdir -p $$(@D)
	@$(top_env) $(top_scene_env) FLOW_CORNERS=$(3) CLOCK_TREE_BUILT=1 STAGE_IN=$(TOP_BUILD)/$(1).odb \
	  TIMING_PARASITICS=$(2) TIMING_REPORT=$$@ $(PNR_RUN) $(TOP_FLOW)/corner_timing.tcl > $$(@D)/$(1)_$(3).log 2>&1 \
	  || { tail -20 $$(@D)/$(1)_$(3).log; exit 1; }
endef
$(foreach entry,$(TOP_CORNER_TIMING),$(foreach corner,slow fast,$(eval $(call top_corner_timing,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(corner)))))
.PHONY: top-corner-timing
top-corner-timing: $(foreach entry,$(TOP_CORNER_TIMING),$(foreach corner,slow fast,$(TOP_REPORTS)/corners/$(word 1,$(subst :, ,$(entry)))_$(corner).rpt))
	@for report in $^; do echo "$$report"; cat $$report; done

# a global route that overflows, or misses the period, is not taken on to detailed routing; the overflow counts
# against the capacity less the layer adjustment, and up to TOP_ROUTE_OVERFLOW tracks of it are taken on, because
# every such edge of the top's routes lay within its real tracks and the detailed route was clean; hold is repaired
# by the eco on the extracted layout and may miss here by a little
TOP_CHECK := python3 flow/scripts/check_reports.py
TOP_ROUTE_FLOORS ?= --setup-floor 0 --hold-floor -5
TOP_ROUTE_OVERFLOW ?= 120
$(TOP_BUILD)/10_grt.ok: $(TOP_BUILD)/10_grt.odb
	$(TOP_CHECK) overflow $(TOP_REPORTS)/10_grt_route.rpt --most $(TOP_ROUTE_OVERFLOW)
	$(TOP_CHECK) slack $(TOP_REPORTS)/10_grt_summary.rpt $(TOP_ROUTE_FLOORS)
	$(TOP_CHECK) electrical $(TOP_REPORTS)/10_grt_electrical.rpt
	@touch $@
$(TOP_BUILD)/11_route.odb: | $(TOP_BUILD)/10_grt.ok
$(TOP_BUILD)/11_route.ok: $(TOP_BUILD)/11_route.odb
	$(TOP_CHECK) drc $(TOP_REPORTS)/11_route_drc.rpt
	@touch $@
$(TOP_BUILD)/12_fill.odb: | $(TOP_BUILD)/11_route.ok
$(TOP_BUILD)/13_final.ok: $(TOP_BUILD)/13_final.odb
	$(TOP_CHECK) supply $(TOP_REPORTS)/12_fill_supply.rpt
	$(TOP_CHECK) drc $(TOP_REPORTS)/13_final_drc.rpt
	@touch $@
$(TOP_BUILD)/14_eco.odb: | $(TOP_BUILD)/13_final.ok
$(TOP_BUILD)/15_final.ok: $(TOP_BUILD)/15_final.odb
	$(TOP_CHECK) drc $(TOP_REPORTS)/14_eco_drc.rpt $(TOP_REPORTS)/15_final_drc.rpt
	$(TOP_CHECK) supply $(TOP_REPORTS)/14_eco_supply.rpt
	$(TOP_CHECK) electrical $(TOP_REPORTS)/15_final_electrical.rpt
	@touch $@

# the layout streamed with the cells' and the banks' own layouts, which stay instances
TOP_BANK_GDS ?= build/spares/ddu_bank/6_final.gds
TOP_GDS := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_BANK_GDS)
$(TOP_BUILD)/15_final.gds: $(TOP_BUILD)/15_final.ok flow/scripts/stream.py $(TOP_BANK_GDS)
	python3 flow/scripts/stream.py --def $(TOP_BUILD)/15_final.def --top ddu_top --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_TECH_LEF) $(TOP_LEFS) $(TOP_BANK_LEF)) $(addprefix --gds ,$(TOP_GDS)) --allow-empty 'fake.*' \
	  --out $@ > $(TOP_BUILD)/logs/15_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/15_gds.log; exit 1; }
	@tail -3 $(TOP_BUILD)/logs/15_gds.log

.PHONY: top-routed-picture top-synth top-floorplan top-place top-pictures top-early ci-top top-cts top-route top-final top-gds
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/3_pins.odb
top-place: $(TOP_BUILD)/8_report.odb $(TOP_REPORTS)/layout.png
	@cat $(TOP_REPORTS)/summary.rpt
top-pictures: $(TOP_REPORTS)/layout.png
top-cts: $(TOP_BUILD)/9_cts.odb
	@cat $(TOP_REPORTS)/9_cts_summary.rpt $(TOP_REPORTS)/9_cts_clock.rpt
top-route: $(TOP_BUILD)/10_grt.odb
	@grep -h "GRT-0096" -A 12 $(TOP_REPORTS)/10_grt_route.rpt | tail -13
	@cat $(TOP_REPORTS)/10_grt_summary.rpt $(TOP_REPORTS)/10_grt_clock.rpt
top-final: $(TOP_BUILD)/15_final.ok
	@cat $(TOP_REPORTS)/15_final_summary.rpt $(TOP_REPORTS)/15_final_clock.rpt
top-gds: $(TOP_BUILD)/15_final.gds

top-early: $(TOP_BUILD)/7_detail_place.odb
	$(SIGNOFF) run signoff/ddu_top.toml --early $(TOP_BUILD)/7_detail_place.def

ci-top: $(TOP_BUILD)/ci_checks.ok
	$(SIGNOFF) run signoff/ddu_top.toml --early $(TOP_BUILD)/7_detail_place.def $(TOP_SIGNOFF_VARS) --out build/signoff/ci_top_early

# sign-off of the routed top, on the bank's own views, layout and sign-off report
TOP_SIGNOFF_OUT ?= build/signoff/ddu_top
TOP_SIGNOFF_ARGS ?=
TOP_SIGNOFF_JOBS ?= 4
.PHONY: top-signoff
top-signoff: $(TOP_BUILD)/15_final.gds
	$(SIGNOFF) run signoff/ddu_top.toml -j $(TOP_SIGNOFF_JOBS) --out $(TOP_SIGNOFF_OUT) $(TOP_SIGNOFF_ARGS)
