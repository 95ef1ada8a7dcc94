# revision 2: the rtl and bench patches of eco/ applied to a copy, which release 1.1's sources never see
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch

$(ECO_SRC)/design.json: design.json $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*) flow/scripts/eco_design.py
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -p1 -F0 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@python3 flow/scripts/eco_design.py design.json $(ECO_SRC) --out $@

.PHONY: eco-src eco-bench
eco-src: $(ECO_SRC)/design.json

# the patched bench on the patched rtl, as ci runs it
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run signoff/ddu_top_eco.toml --only lock,design,bench --out build/signoff/ci_top_eco

# the eco on release 1.1's routed top; a stage runs again only when the content of its inputs changes
ECO_TOP := $(ECO_BUILD)/ddu_top
ECO_FLOW := flow/ddu_top_eco
ECO_TOP_ENV = $(top_env) $(top_scene_env) TOP_REPORTS=$(ECO_TOP)/reports CLOCK_TREE_BUILT=1

define eco_stamp
$(ECO_TOP)/stamps/$(1).sha: top-force
	@mkdir -p $$(@D)
	@{ cat $$(filter-out top-force,$$^) | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(ECO_TOP)/stamps/$(1).sha: $(2)
endef

define eco_stage
$(eval $(call eco_stamp,$(1),$(3) $(TOP_FLOW)/load.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_BANK_LIB_FAST) $(4)))
$(ECO_TOP)/$(1).odb: $(ECO_TOP)/stamps/$(1).sha
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	@echo "eco: $(1)"
	@$(ECO_TOP_ENV) STAGE_IN=$(2).odb STAGE_OUT=$(ECO_TOP)/$(1) $(5) \
	  $(PNR_RUN) $(3) > $(ECO_TOP)/logs/$(1).log 2>&1 || { tail -40 $(ECO_TOP)/logs/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,1_edit,$(TOP_BUILD)/15_final,$(ECO_FLOW)/edit.tcl,$(TOP_BUILD)/15_final.odb $(ECO_FLOW)/edit_procs.tcl))

.PHONY: eco-edit
eco-edit: $(ECO_TOP)/1_edit.odb
$(eval $(call eco_stage,2_route,$(ECO_TOP)/1_edit,$(TOP_FLOW)/detail_route.tcl,$(ECO_TOP)/1_edit.odb))
$(eval $(call eco_stage,3_fill,$(ECO_TOP)/2_route,$(TOP_FLOW)/fill.tcl,$(ECO_TOP)/2_route.odb flow/common/supply_report.tcl))
$(eval $(call eco_stage,4_repair,$(ECO_TOP)/3_fill,$(ECO_FLOW)/repair.tcl,$(ECO_TOP)/3_fill.odb $(ECO_TOP)/1_edit_changed.txt \
  $(ECO_FLOW)/edit_procs.tcl $(TOP_REPORTING),ECO_CHANGED=$(ECO_TOP)/1_edit_changed.txt))
$(eval $(call eco_stage,eco_final,$(ECO_TOP)/4_repair,$(TOP_FLOW)/final.tcl,$(ECO_TOP)/4_repair.odb $(TOP_REPORTING)))

.PHONY: eco-route eco-final
eco-route: $(ECO_TOP)/2_route.odb
eco-final: $(ECO_TOP)/eco_final.odb
	@cat $(ECO_TOP)/reports/eco_final_summary.rpt

# synthesis of the patched rtl, which equivalence and the gate-level runs compare with the eco's netlist; the
# layout takes none of it
ECO_SYNTH := $(ECO_BUILD)/synth/ddu_top.v
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
$(eval $(call eco_stamp,synth,$(ECO_SRC)/design.json $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_BANK_LIB) $(TOP_BANK_LEF) $(TOP_SETTINGS)))
$(ECO_SYNTH): $(ECO_TOP)/stamps/synth.sha
	@mkdir -p $(@D)/stages $(ECO_TOP)/logs
	@echo "eco: synthesis of the patched rtl"
	@SYNTH_LIBS="$(call top_libs,$(TOP_SYNTH_VT)) $(TOP_BANK_LIB) $(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	  SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_LEFS) $(TOP_BANK_LEF)" SYNTH_TOP=ddu_top SYNTH_RESETS="rst_n presetn" \
	  SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D) SYNTH_NETLIST=$@ SIGNOFF_MODE=func \
	  $(SYNTH_RUN) > $(ECO_TOP)/logs/synth.log 2>&1 || { tail -40 $(ECO_TOP)/logs/synth.log; exit 1; }
	@python3 flow/scripts/check_reports.py log $(ECO_TOP)/logs/synth.log $(SYNTH_LOG_FAILS)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

$(ECO_TOP)/eco_final.gds: $(ECO_TOP)/eco_final.odb flow/scripts/stream.py $(TOP_BANK_GDS)
	python3 flow/scripts/stream.py --def $(ECO_TOP)/eco_final.def --top ddu_top --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_TECH_LEF) $(TOP_LEFS) $(TOP_BANK_LEF)) $(addprefix --gds ,$(TOP_GDS)) --allow-empty 'fake.*' \
	  --out $@ > $(ECO_TOP)/logs/eco_gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/eco_gds.log; exit 1; }
	@tail -3 $(ECO_TOP)/logs/eco_gds.log

.PHONY: eco-gds
eco-gds: $(ECO_TOP)/eco_final.gds

# the worst setup and hold into the registers whose inputs changed, one corner a session as sign-off times them
define eco_paths
$(ECO_TOP)/reports/paths_$(2)_$(3).rpt: $(1).odb $(ECO_FLOW)/paths.tcl
	@mkdir -p $$(@D)
	@$(ECO_TOP_ENV) FLOW_CORNERS=$(3) STAGE_IN=$(1).odb TIMING_PARASITICS=$(1).spef TIMING_REPORT=$$@ \
	  $(PNR_RUN) $(ECO_FLOW)/paths.tcl > $$(@D)/paths_$(2)_$(3).log 2>&1 || { tail -20 $$(@D)/paths_$(2)_$(3).log; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call eco_paths,$(TOP_BUILD)/15_final,release,$(corner))))
$(foreach corner,slow fast,$(eval $(call eco_paths,$(ECO_TOP)/eco_final,eco,$(corner))))
ECO_PATHS := $(foreach stage,release eco,$(foreach corner,slow fast,$(ECO_TOP)/reports/paths_$(stage)_$(corner).rpt))

.PHONY: eco-paths
eco-paths: $(ECO_PATHS)
	@for report in $^; do echo "$$report"; cat $$report; done

$(ECO_TOP)/1_edit_changed.txt: $(ECO_TOP)/1_edit.odb
	@test -f $@
