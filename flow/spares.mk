# release 1.3: spare cells in free sites of the routed layouts of both levels, the bank on release 1.1's final
# bank and the top on revision 2's final top with the spared bank's views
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
  SPARES_LEVEL=ddu_bank SPARES_CENTRES=$(SPARES_BANK)/centres.tcl SPARES_MAX_DISPLACEMENT_UM=10,))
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

# the top, on revision 2's final top, with the spared bank's views
SPARES_TOP := $(SPARES_BUILD)/ddu_top
SPARES_TOP_BANK_LIBS := $(SPARES_BANK_VIEWS)/$(BANK)_SS.lib $(SPARES_BANK_VIEWS)/$(BANK)_FF.lib
SPARES_TOP_ENV = $(top_env) $(top_scene_env) TOP_BANK_LEF=$(SPARES_BANK_VIEWS)/$(BANK).lef \
  TOP_BANK_LIB=$(SPARES_BANK_VIEWS)/$(BANK)_SS.lib TOP_REPORTS=$(SPARES_TOP)/reports CLOCK_TREE_BUILT=1 \
  FLOW_LIBS_slow="$(call top_corner_libs,SS) $(SPARES_BANK_VIEWS)/$(BANK)_SS.lib" \
  FLOW_LIBS_fast="$(call top_corner_libs,FF) $(SPARES_BANK_VIEWS)/$(BANK)_FF.lib"
$(eval $(call spares_centres,ddu_top,$(ECO_TOP)/15_final.def))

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

$(eval $(call spares_top_stage,1_insert,$(ECO_TOP)/15_final,flow/spares/insert.tcl,$(SPARES_TOP)/centres.tcl,\
  SPARES_LEVEL=ddu_top SPARES_CENTRES=$(SPARES_TOP)/centres.tcl SPARES_MAX_DISPLACEMENT_UM=10,))
$(eval $(call spares_top_stage,2_route,$(SPARES_TOP)/1_insert,$(TOP_FLOW)/detail_route.tcl,,,\
  $(TOP_CHECK) drc $(SPARES_TOP)/reports/2_route_drc.rpt))
$(eval $(call spares_top_stage,3_fill,$(SPARES_TOP)/2_route,$(TOP_FLOW)/fill.tcl,flow/common/supply_report.tcl,,\
  $(TOP_CHECK) supply $(SPARES_TOP)/reports/3_fill_supply.rpt))
$(eval $(call spares_top_stage,15_final,$(SPARES_TOP)/3_fill,$(TOP_FLOW)/final.tcl,,,\
  $(TOP_CHECK) drc $(SPARES_TOP)/reports/15_final_drc.rpt))

SPARES_TOP_GDS := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SPARES_BANK)/6_final.gds
$(SPARES_TOP)/15_final.gds: $(SPARES_TOP)/15_final.odb flow/scripts/stream.py $(SPARES_BANK)/6_final.gds
	python3 flow/scripts/stream.py --def $(SPARES_TOP)/15_final.def --top ddu_top --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_TECH_LEF) $(TOP_LEFS) $(SPARES_BANK_VIEWS)/$(BANK).lef) $(addprefix --gds ,$(SPARES_TOP_GDS)) \
	  --allow-empty 'fake.*' --out $@ > $(SPARES_TOP)/logs/15_gds.log 2>&1 || { tail -20 $(SPARES_TOP)/logs/15_gds.log; exit 1; }
	@tail -3 $(SPARES_TOP)/logs/15_gds.log

.PHONY: spares-top
spares-top: $(SPARES_TOP)/15_final.gds

# revision 3: a metal-only change on the spared top, which rewires spare cells and moves none
REV3_BUILD ?= build/rev3
REV3_TOP := $(REV3_BUILD)/ddu_top
REV3_FLOW := flow/ddu_top_rev3
REV3_TOP_ENV = $(SPARES_TOP_ENV) TOP_REPORTS=$(REV3_TOP)/reports

define rev3_stage
$(eval $(call spares_stamp,$(REV3_TOP)/stamps/$(1).sha,$(2).odb $(3) $(TOP_FLOW)/load.tcl $(TOP_SETTINGS) $(TOP_SDC) \
  $(TOP_REPORTING) $(SPARES_BANK_VIEWS)/$(BANK).lef $(SPARES_TOP_BANK_LIBS) $(4),))
$(REV3_TOP)/$(1).odb: $(REV3_TOP)/stamps/$(1).sha
	@mkdir -p $(REV3_TOP)/logs $(REV3_TOP)/reports
	@echo "rev3: $(1)"
	@$(REV3_TOP_ENV) STAGE_IN=$(2).odb STAGE_OUT=$(REV3_TOP)/$(1) $(5) \
	  $(PNR_RUN) $(3) > $(REV3_TOP)/logs/$(1).log 2>&1 || { tail -40 $(REV3_TOP)/logs/$(1).log; exit 1; }
	$(6)
endef

$(eval $(call rev3_stage,1_edit,$(SPARES_TOP)/15_final,$(REV3_FLOW)/edit.tcl,$(REV3_FLOW)/spare_procs.tcl \
  $(ECO_FLOW)/edit_procs.tcl,,))
$(eval $(call rev3_stage,2_route,$(REV3_TOP)/1_edit,$(TOP_FLOW)/detail_route.tcl,,,\
  $(TOP_CHECK) drc $(REV3_TOP)/reports/2_route_drc.rpt))
$(eval $(call rev3_stage,15_final,$(REV3_TOP)/2_route,$(TOP_FLOW)/final.tcl,,,\
  $(TOP_CHECK) drc $(REV3_TOP)/reports/15_final_drc.rpt))

$(REV3_TOP)/15_final.gds: $(REV3_TOP)/15_final.odb flow/scripts/stream.py $(SPARES_BANK)/6_final.gds
	python3 flow/scripts/stream.py --def $(REV3_TOP)/15_final.def --top ddu_top --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_TECH_LEF) $(TOP_LEFS) $(SPARES_BANK_VIEWS)/$(BANK).lef) $(addprefix --gds ,$(SPARES_TOP_GDS)) \
	  --allow-empty 'fake.*' --out $@ > $(REV3_TOP)/logs/15_gds.log 2>&1 || { tail -20 $(REV3_TOP)/logs/15_gds.log; exit 1; }
	@tail -3 $(REV3_TOP)/logs/15_gds.log

.PHONY: rev3-edit rev3-gds
rev3-edit: $(REV3_TOP)/1_edit.odb
rev3-gds: $(REV3_TOP)/15_final.gds
