FLOW_HOME ?= /opt/orfs/flow
BANK_PLATFORM := $(FLOW_HOME)/platforms/asap7
BANK_NLDM := $(BANK_PLATFORM)/lib/NLDM

# kit views, by corner: slow (SS), typical (TT), fast (FF)
bank_libs = $(foreach vt,RVT LVT SLVT,\
  $(BANK_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(BANK_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(BANK_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(BANK_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(BANK_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SIGNOFF ?= signoff
BANK := ddu_bank
BANK_BUILD ?= build/ddu_bank
BANK_SETTINGS := flow/ddu_bank/settings.tcl
BANK_SDC := constraints/ddu_bank.sdc
BANK_SIGNOFF ?= signoff/ddu_bank.toml
BANK_DESIGN ?= designs/ddu_bank.json

BANK_LIBS := $(call bank_libs,SS) $(BANK_NLDM)/fakeram_256x128.lib
BANK_LIBS_FAST := $(call bank_libs,FF) $(BANK_NLDM)/fakeram_256x128.lib
BANK_LIBS_TYPICAL := $(call bank_libs,TT) $(BANK_NLDM)/fakeram_256x128.lib
BANK_LEFS := $(BANK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(BANK_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(BANK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(BANK_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(BANK_PLATFORM)/lef/fakeram_256x128.lef

# flops only of the regular flavour and with a scan twin; scan flops and
# clock gates only where the flow or the RTL puts them
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DHL* DLL*

# rtl: the design's file list, else the bank's own files
BANK_RTL ?= $(or $(shell test -f $(BANK_DESIGN) && python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BANK_DESIGN)),\
  rtl/ddu_pkg.sv $(wildcard rtl/ddu_sram_256x128.sv rtl/ddu_mbist.sv rtl/ddu_clock_gate.sv rtl/ddu_bank*.sv))

BANK_OUT := $(BANK_BUILD)
BANK_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
BANK_STAMP = $(BANK_PYTHON) flow/scripts/stamp.py
BANK_CHECK = $(BANK_PYTHON) flow/scripts/check_reports.py
BANK_COMMON := flow/common/open.tcl flow/common/modes.tcl flow/common/save.tcl $(BANK_SETTINGS) $(BANK_SDC)
BANK_KIT := $(BANK_LIBS) $(BANK_LIBS_FAST) $(BANK_LEFS) $(BANK_DONT_USE) $(NUM_THREADS)
BANK_ENV = FLOW_SETTINGS=$(BANK_SETTINGS) FLOW_SDC=$(BANK_SDC) FLOW_LIBS="$(BANK_LIBS)" FLOW_LEFS="$(BANK_LEFS)" \
  FLOW_DONT_USE="$(BANK_DONT_USE)" FLOW_RC=$(BANK_PLATFORM)/setRC.tcl FLOW_RCX=$(BANK_PLATFORM)/rcx_patterns.rules FLOW_TRACKS=$(BANK_PLATFORM)/openRoad/make_tracks.tcl \
  STAGE_REPORTS=$(BANK_OUT)/reports SIGNOFF_MODE=func
# from the clock tree on, every mode is timed and repaired at the slow and the fast corner
BANK_MODES := func mbist shift
BANK_SCENE_ENV = FLOW_MODES="$(BANK_MODES)" FLOW_CORNERS="slow fast" FLOW_LIBS_slow="$(BANK_LIBS)" FLOW_LIBS_fast="$(BANK_LIBS_FAST)"
BANK_SCAN_ORDER := flow/common/scan_order.tcl flow/common/scan_procs.tcl
BANK_REPORTING := flow/common/stage_report.tcl flow/common/cell_report.tcl flow/common/clock_report.tcl \
  flow/common/supply_report.tcl

.PHONY: bank-routed-picture synth floorplan place route views bank-signoff bank-route-checks ci-bank bank-checks bank-equivalence bank-early bank-floorplan-check bank-floorplan-selftest bank-pictures bank-force

synth: $(BANK_OUT)/1_synth.v
floorplan: $(BANK_OUT)/2_4_scan_swap.odb
place: $(BANK_OUT)/reports/3_4_report_summary.rpt bank-pictures
route: $(BANK_OUT)/6_final.gds

# synthesis
$(BANK_OUT)/1_synth.stamp: bank-force
	@$(BANK_STAMP) $@ $(BANK_RTL) $(SYNTH_SCRIPT) $(BANK_SDC) --text "$(BANK_KIT) $(BANK_RTL)"

$(BANK_OUT)/1_synth.v: $(BANK_OUT)/1_synth.stamp
	@mkdir -p $(BANK_OUT)/logs $(BANK_OUT)/reports
	rm -rf $(BANK_OUT)/1_synth_stages && mkdir -p $(BANK_OUT)/1_synth_stages
	env NUM_THREADS=$(NUM_THREADS) SYNTH_TOP=$(BANK) SYNTH_RESETS=rst_n SYNTH_RTL="$(BANK_RTL)" SYNTH_LIBS="$(BANK_LIBS)" \
	  SYNTH_LEFS="$(BANK_LEFS)" SYNTH_DONT_USE="$(BANK_DONT_USE)" SYNTH_SDC=$(BANK_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	  SYNTH_STAGES=$(BANK_OUT)/1_synth_stages SYNTH_REPORTS=$(BANK_OUT)/reports SYNTH_NETLIST=$@.tmp SIGNOFF_MODE=func \
	  $(SYNTH_RUN) > $(BANK_OUT)/logs/1_synth.log 2>&1 || { tail -20 $(BANK_OUT)/logs/1_synth.log; exit 1; }
	$(BANK_CHECK) log $(BANK_OUT)/logs/1_synth.log $(SYNTH_LOG_FAILS)
	mv $@.tmp $@

# floorplan and pins, derived from the netlist's area
$(BANK_OUT)/floorplan.stamp: bank-force $(BANK_OUT)/1_synth.v
	@$(BANK_STAMP) $@ $(BANK_OUT)/1_synth.v $(BANK_SETTINGS) flow/scripts/floorplan.py flow/scripts/pins.py flow/scripts/flowlib.py --text "$(BANK_LEFS)"

$(BANK_OUT)/floorplan.tcl: $(BANK_OUT)/floorplan.stamp
	$(BANK_PYTHON) flow/scripts/floorplan.py --settings $(BANK_SETTINGS) --netlist $(BANK_OUT)/1_synth.v $(addprefix --lef ,$(BANK_LEFS)) \
	  --tcl $@ --json $(BANK_OUT)/floorplan.json --report $(BANK_OUT)/reports/floorplan.rpt
	$(BANK_PYTHON) flow/scripts/pins.py --settings $(BANK_SETTINGS) --netlist $(BANK_OUT)/1_synth.v --floorplan $(BANK_OUT)/floorplan.json \
	  --tcl $(BANK_OUT)/pins.tcl
	@cat $(BANK_OUT)/reports/floorplan.rpt

# one layout stage: name, script, input database, further inputs, further environment
define bank_stage
$(BANK_OUT)/$(1).stamp: bank-force $(3) $(4)
	@$(BANK_STAMP) $$@ $(2) $(BANK_COMMON) $(3) $(4) --text "$(BANK_KIT)"

$(BANK_OUT)/$(1).odb: $(BANK_OUT)/$(1).stamp
	@mkdir -p $(BANK_OUT)/logs $(BANK_OUT)/reports
	env $(BANK_ENV) STAGE_IN=$(3) STAGE_OUT=$(BANK_OUT)/$(1) $(5) $(PNR_RUN) -log $(BANK_OUT)/logs/$(1).log $(2) > /dev/null \
	  || { tail -20 $(BANK_OUT)/logs/$(1).log; exit 1; }
	$(BANK_CHECK) log $(BANK_OUT)/logs/$(1).log
	$(6)
endef

$(eval $(call bank_stage,2_1_floorplan,flow/common/floorplan.tcl,,$(BANK_OUT)/floorplan.tcl $(BANK_OUT)/1_synth.v,\
  FLOORPLAN_TCL=$(BANK_OUT)/floorplan.tcl FLOW_NETLIST=$(BANK_OUT)/1_synth.v,$(BANK_CHECK) macros $(BANK_OUT)/reports/2_1_floorplan_macros.rpt))
$(eval $(call bank_stage,2_2_pdn,flow/common/pdn.tcl,$(BANK_OUT)/2_1_floorplan.odb,flow/common/supply_report.tcl,,$(BANK_CHECK) supply $(BANK_OUT)/reports/2_2_pdn_supply.rpt))
$(eval $(call bank_stage,2_3_pins,flow/common/pins.tcl,$(BANK_OUT)/2_2_pdn.odb,$(BANK_OUT)/floorplan.tcl,PINS_TCL=$(BANK_OUT)/pins.tcl))
$(eval $(call bank_stage,2_4_scan_swap,flow/common/scan_swap.tcl,$(BANK_OUT)/2_3_pins.odb,,,$(BANK_CHECK) scan $(BANK_OUT)/reports/2_4_scan_swap_scan.rpt))
$(eval $(call bank_stage,3_1_global_place,flow/common/global_place.tcl,$(BANK_OUT)/2_4_scan_swap.odb,,,\
  $(BANK_CHECK) unconstrained $(BANK_OUT)/reports/3_1_global_place_check_setup.rpt --allow '*/SI'))
$(eval $(call bank_stage,3_2_scan_stitch,flow/common/scan_stitch.tcl,$(BANK_OUT)/3_1_global_place.odb,,,\
  $(BANK_CHECK) unconstrained $(BANK_OUT)/reports/3_2_scan_stitch_check_setup.rpt))
$(eval $(call bank_stage,3_3_detail_place,flow/common/detail_place.tcl,$(BANK_OUT)/3_2_scan_stitch.odb,flow/common/supply_report.tcl,,\
  $(BANK_CHECK) supply $(BANK_OUT)/reports/3_3_detail_place_supply.rpt))

# a global route this far off the period is not taken on to detailed routing
BANK_ROUTE_FLOORS := --setup-floor -25 --hold-floor -5

$(eval $(call bank_stage,4_1_cts,flow/common/cts.tcl,$(BANK_OUT)/3_3_detail_place.odb,$(BANK_REPORTING) $(BANK_SCAN_ORDER),\
  $(BANK_SCENE_ENV) CLOCK_TREE_BUILT=0,$(BANK_CHECK) supply $(BANK_OUT)/reports/4_1_cts_supply.rpt))
$(eval $(call bank_stage,5_1_grt,flow/common/global_route.tcl,$(BANK_OUT)/4_1_cts.odb,$(BANK_REPORTING),\
  $(BANK_SCENE_ENV) CLOCK_TREE_BUILT=1,$(BANK_CHECK) supply $(BANK_OUT)/reports/5_1_grt_supply.rpt && \
  $(BANK_CHECK) overflow $(BANK_OUT)/reports/5_1_grt_route.rpt && \
  $(BANK_CHECK) slack $(BANK_OUT)/reports/5_1_grt_summary.rpt $(BANK_ROUTE_FLOORS)))
$(eval $(call bank_stage,5_2_route,flow/common/detail_route.tcl,$(BANK_OUT)/5_1_grt.odb,,\
  $(BANK_SCENE_ENV) CLOCK_TREE_BUILT=1,$(BANK_CHECK) drc $(BANK_OUT)/reports/5_2_route_drc.rpt))
$(eval $(call bank_stage,5_3_eco,flow/common/eco.tcl,$(BANK_OUT)/5_2_route.odb,$(BANK_REPORTING) flow/common/eco_reroute.tcl,\
  $(BANK_SCENE_ENV) CLOCK_TREE_BUILT=1,$(BANK_CHECK) drc $(BANK_OUT)/reports/5_3_eco_drc.rpt))
$(eval $(call bank_stage,6_1_fill,flow/common/fill.tcl,$(BANK_OUT)/5_3_eco.odb,flow/common/supply_report.tcl,\
  $(BANK_SCENE_ENV) CLOCK_TREE_BUILT=1,$(BANK_CHECK) supply $(BANK_OUT)/reports/6_1_fill_supply.rpt))
$(eval $(call bank_stage,6_final,flow/common/final.tcl,$(BANK_OUT)/6_1_fill.odb,$(BANK_REPORTING),\
  $(BANK_SCENE_ENV) CLOCK_TREE_BUILT=1,$(BANK_CHECK) drc $(BANK_OUT)/reports/6_final_drc.rpt))

# the layout streamed with the cells' own layouts, which stay instances
BANK_GDS := $(foreach vt,R L SL,$(BANK_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BANK_OUT)/6_final.gds: $(BANK_OUT)/6_final.odb flow/scripts/stream.py
	$(BANK_PYTHON) flow/scripts/stream.py --def $(BANK_OUT)/6_final.def --top $(BANK) --tech $(BANK_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(BANK_LEFS)) $(addprefix --gds ,$(BANK_GDS)) --allow-empty 'fakeram_.*' --out $@ \
	  > $(BANK_OUT)/logs/6_gds.log 2>&1 || { tail -20 $(BANK_OUT)/logs/6_gds.log; exit 1; }
	@tail -3 $(BANK_OUT)/logs/6_gds.log

# abstract views for the top: the LEF, and a Liberty view of each corner, each
# written in a session of its own with that corner alone, from constraints
# without the port drivers, whose delay the views would else count into every arc
BANK_VIEWS := $(BANK_OUT)/views
BANK_VIEW_CORNERS := SS TT FF
BANK_VIEW_LIBS_SS := $(BANK_LIBS)
BANK_VIEW_LIBS_TT := $(BANK_LIBS_TYPICAL)
BANK_VIEW_LIBS_FF := $(BANK_LIBS_FAST)

views: $(BANK_OUT)/reports/insertion.rpt

$(BANK_VIEWS)/$(BANK)_views.sdc: $(BANK_SDC)
	@mkdir -p $(BANK_VIEWS)
	grep -v '^ *set_driving_cell' $< > $@

define bank_view
$(BANK_VIEWS)/$(BANK)_$(1).lib: $(BANK_OUT)/6_final.odb $(BANK_VIEWS)/$(BANK)_views.sdc flow/common/views.tcl flow/common/clock_report.tcl
	env $(BANK_ENV) FLOW_SDC=$(BANK_VIEWS)/$(BANK)_views.sdc FLOW_LIBS="$(BANK_VIEW_LIBS_$(1))" CLOCK_TREE_BUILT=1 \
	  STAGE_IN=$(BANK_OUT)/6_final.odb STAGE_OUT=$(BANK_OUT)/7_views_$(1) VIEW_SPEF=$(BANK_OUT)/6_final.spef \
	  VIEW_LIBRARY=$(BANK)_$(1) VIEW_LIB=$$@ $(if $(filter SS,$(1)),VIEW_LEF=$(BANK_VIEWS)/$(BANK).lef) \
	  $(PNR_RUN) -log $(BANK_OUT)/logs/7_views_$(1).log flow/common/views.tcl > /dev/null \
	  || { tail -20 $(BANK_OUT)/logs/7_views_$(1).log; exit 1; }
	$(BANK_CHECK) log $(BANK_OUT)/logs/7_views_$(1).log
endef
$(foreach corner,$(BANK_VIEW_CORNERS),$(eval $(call bank_view,$(corner))))

$(BANK_VIEWS)/$(BANK).lef: $(BANK_VIEWS)/$(BANK)_SS.lib

$(BANK_OUT)/reports/insertion.rpt: $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_VIEWS)/$(BANK)_$(corner).lib) $(BANK_VIEWS)/$(BANK).lef \
  flow/scripts/insertion.py
	$(BANK_PYTHON) flow/scripts/insertion.py --design $(BANK) \
	  $(foreach corner,$(BANK_VIEW_CORNERS),--corner $(corner) $(BANK_OUT)/reports/7_views_$(corner)_clock.rpt) > $@
	@cat $@

# targets of the routed bank: slack met everywhere, 40 ps on functional sram
# paths, at most a quarter of the cells SLVT
BANK_ROUTE_TARGETS := --setup-floor 0 --hold-floor 0 --least 40 --key slvt_share --most 0.25
bank-route-checks: $(BANK_OUT)/6_final.gds
	$(BANK_CHECK) slack $(BANK_OUT)/reports/6_final_summary.rpt $(BANK_ROUTE_TARGETS)
	$(BANK_CHECK) sram $(BANK_OUT)/reports/6_final_sram.rpt $(BANK_ROUTE_TARGETS)
	$(BANK_CHECK) limit $(BANK_OUT)/reports/6_final_summary.rpt $(BANK_ROUTE_TARGETS)
	$(BANK_CHECK) drc $(BANK_OUT)/reports/5_2_route_drc.rpt $(BANK_OUT)/reports/6_final_drc.rpt
	$(BANK_CHECK) electrical $(BANK_OUT)/reports/6_final_electrical.rpt
	$(BANK_CHECK) log $(BANK_OUT)/logs/4_*.log $(BANK_OUT)/logs/5_*.log $(BANK_OUT)/logs/6_*.log $(BANK_OUT)/logs/7_*.log

# sign-off of the routed bank; BANK_SIGNOFF_ARGS may narrow it (--only slack,electrical,clocks)
BANK_SIGNOFF_OUT ?= build/signoff/$(BANK)
BANK_SIGNOFF_ARGS ?=
bank-signoff: $(BANK_OUT)/6_final.gds $(BANK_OUT)/reports/insertion.rpt
	$(SIGNOFF) run $(BANK_SIGNOFF) -j $(NUM_THREADS) --out $(BANK_SIGNOFF_OUT) $(BANK_SIGNOFF_ARGS)

# reports of the placed design
$(BANK_OUT)/3_4_report.stamp: bank-force $(BANK_OUT)/3_3_detail_place.odb
	@$(BANK_STAMP) $@ flow/common/report.tcl flow/common/cell_report.tcl $(BANK_COMMON) $(BANK_OUT)/3_3_detail_place.odb --text "$(BANK_KIT)"

$(BANK_OUT)/reports/3_4_report_summary.rpt: $(BANK_OUT)/3_4_report.stamp
	env $(BANK_ENV) STAGE_IN=$(BANK_OUT)/3_3_detail_place.odb STAGE_OUT=$(BANK_OUT)/3_4_report \
	  $(PNR_RUN) -log $(BANK_OUT)/logs/3_4_report.log flow/common/report.tcl > /dev/null \
	  || { tail -20 $(BANK_OUT)/logs/3_4_report.log; exit 1; }
	$(BANK_CHECK) log $(BANK_OUT)/logs/3_4_report.log
	$(BANK_CHECK) unconstrained $(BANK_OUT)/reports/3_4_report_check_setup.rpt
	@cat $@

# pictures by the open tools
bank-pictures: $(BANK_OUT)/3_3_detail_place_layout.png

$(BANK_OUT)/3_3_detail_place_layout.png: $(BANK_OUT)/3_3_detail_place.odb flow/common/picture.tcl flow/common/picture_views.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(BANK_LEFS)" PICTURE_DEF=$(BANK_OUT)/3_3_detail_place.def \
	  PICTURE_OUT=$(BANK_OUT)/3_3_detail_place PICTURE_LAYERS=M2-M6 \
	  openroad -exit -no_init -threads $(NUM_THREADS) -log $(BANK_OUT)/logs/picture.log flow/common/picture.tcl < /dev/null > /dev/null

# the routed bank as a small picture, by the open tools from the final def; runs/pictures/ddu_bank_routed.png is a copy
$(BANK_OUT)/reports/6_final.png: $(BANK_OUT)/6_final.odb flow/common/small_picture.tcl flow/common/small_picture_view.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(BANK_LEFS)" PICTURE_DEF=$(BANK_OUT)/6_final.def PICTURE_OUT=$@ PICTURE_PIXELS=1500 \
	  openroad -exit -no_init -threads $(NUM_THREADS) -log $(BANK_OUT)/logs/6_final_picture.log flow/common/small_picture.tcl < /dev/null > /dev/null
bank-routed-picture: $(BANK_OUT)/reports/6_final.png

# checks of CI
bank-checks: $(BANK_OUT)/reports/3_4_report_summary.rpt
	$(BANK_CHECK) macros $(BANK_OUT)/reports/2_1_floorplan_macros.rpt
	$(BANK_CHECK) supply $(BANK_OUT)/reports/2_2_pdn_supply.rpt $(BANK_OUT)/reports/3_3_detail_place_supply.rpt
	$(BANK_CHECK) log $(BANK_OUT)/logs/1_synth.log $(SYNTH_LOG_FAILS)
	$(BANK_CHECK) log $(BANK_OUT)/logs/2_*.log $(BANK_OUT)/logs/3_*.log
	$(BANK_CHECK) unconstrained $(BANK_OUT)/reports/3_4_report_check_setup.rpt

bank-equivalence: $(BANK_OUT)/3_3_detail_place.odb
	$(BANK_PYTHON) $(EQUIV_JOB) --top $(BANK) --work $(BANK_OUT)/equivalence --netlist $(BANK_OUT)/3_3_detail_place.v \
	  --stages $(BANK_OUT)/1_synth_stages --libs "$(BANK_LIBS)" --rtl "$(BANK_RTL)" --hold scan_en=0 --remove-port scan_out \
	  --clock clk --threads $(NUM_THREADS)

bank-early: $(BANK_OUT)/3_3_detail_place.odb
	$(SIGNOFF) run $(BANK_SIGNOFF) -j $(NUM_THREADS) --out $(BANK_OUT)/signoff_early --early $(BANK_OUT)/3_3_detail_place.def

# targets of the floorplan and scan from the specification; the top layer comes from the locked limits
BANK_TARGETS := --utilization 0.54 --pin-edge north --orientation R0 --chains 4 --balance 0.10
BANK_CHECK_FLOORPLAN = $(BANK_PYTHON) flow/scripts/check_floorplan.py --settings $(BANK_SETTINGS) --limits signoff/ddu_bank.limits.toml \
  $(addprefix --lef ,$(BANK_LEFS)) $(BANK_TARGETS)

bank-floorplan-check: $(BANK_OUT)/3_3_detail_place.odb
	$(BANK_CHECK_FLOORPLAN) --floorplan $(BANK_OUT)/floorplan.json --start $(BANK_OUT)/2_4_scan_swap.def --def $(BANK_OUT)/3_3_detail_place.def

# the checks must reject inputs that break their rules
bank-floorplan-selftest:
	@mkdir -p $(BANK_OUT)
	$(BANK_CHECK_FLOORPLAN) --floorplan tests/cases/check_floorplan/floorplan.json \
	  --start tests/cases/check_floorplan/bad.def --def tests/cases/check_floorplan/bad.def > $(BANK_OUT)/floorplan_selftest.log; \
	  status=$$?; cat $(BANK_OUT)/floorplan_selftest.log; test $$status -eq 1 && \
	  grep -qx 'floorplan check FAILED: start utilization, macro places, macro keep-outs, pin edge, routing layers, scan chains' \
	  $(BANK_OUT)/floorplan_selftest.log
	for case in macros:macros.rpt supply:supply.rpt log:stage.log unconstrained:check_setup.rpt scan:scan.rpt \
	  slack:slack.rpt sram:sram.rpt drc:drc.rpt limit:summary.rpt electrical:electrical.rpt overflow:route.rpt; do \
	  $(BANK_CHECK) $${case%%:*} tests/cases/check_reports/$${case#*:} $(BANK_ROUTE_TARGETS) 2> $(BANK_OUT)/reports_selftest.log; \
	  status=$$?; cat $(BANK_OUT)/reports_selftest.log; \
	  test $$status -eq 1 && grep -q '^CHECK FAILED' $(BANK_OUT)/reports_selftest.log || exit 1; \
	done

ci-bank: bank-checks bank-equivalence bank-early bank-floorplan-check bank-floorplan-selftest

.DELETE_ON_ERROR:

bank-force:
