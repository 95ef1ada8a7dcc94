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
BANK_COMMON := flow/common/open.tcl flow/common/save.tcl $(BANK_SETTINGS) $(BANK_SDC)
BANK_KIT := $(BANK_LIBS) $(BANK_LEFS) $(BANK_DONT_USE) $(NUM_THREADS)
BANK_ENV = FLOW_SETTINGS=$(BANK_SETTINGS) FLOW_SDC=$(BANK_SDC) FLOW_LIBS="$(BANK_LIBS)" FLOW_LEFS="$(BANK_LEFS)" \
  FLOW_DONT_USE="$(BANK_DONT_USE)" FLOW_RC=$(BANK_PLATFORM)/setRC.tcl FLOW_TRACKS=$(BANK_PLATFORM)/openRoad/make_tracks.tcl \
  STAGE_REPORTS=$(BANK_OUT)/reports SIGNOFF_MODE=func

.PHONY: synth floorplan place ci-bank bank-checks bank-equivalence bank-early bank-floorplan-check bank-floorplan-selftest bank-pictures bank-force

synth: $(BANK_OUT)/1_synth.v
floorplan: $(BANK_OUT)/2_4_scan_swap.odb
place: $(BANK_OUT)/reports/3_4_report_summary.rpt bank-pictures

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

# reports of the placed design
$(BANK_OUT)/3_4_report.stamp: bank-force $(BANK_OUT)/3_3_detail_place.odb
	@$(BANK_STAMP) $@ flow/common/report.tcl $(BANK_COMMON) $(BANK_OUT)/3_3_detail_place.odb --text "$(BANK_KIT)"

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
	for case in macros:macros.rpt supply:supply.rpt log:stage.log unconstrained:check_setup.rpt scan:scan.rpt; do \
	  $(BANK_CHECK) $${case%%:*} tests/cases/check_reports/$${case#*:} 2> $(BANK_OUT)/reports_selftest.log; \
	  status=$$?; cat $(BANK_OUT)/reports_selftest.log; \
	  test $$status -eq 1 && grep -q '^CHECK FAILED' $(BANK_OUT)/reports_selftest.log || exit 1; \
	done

ci-bank: bank-checks bank-equivalence bank-early bank-floorplan-check bank-floorplan-selftest

.DELETE_ON_ERROR:

bank-force:
