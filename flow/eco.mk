# revision 2: the rtl and bench patches of eco/ applied to a copy, which release 1.1's sources never see
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch

$(ECO_SRC)/design.json: design.json sim/design.f $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*) flow/scripts/eco_design.py
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -p1 -F0 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@sed 's|^rtl/|$(ECO_SRC)/rtl/|' sim/design.f > $(ECO_SRC)/design.f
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
$(eval $(call eco_stage,15_final,$(ECO_TOP)/4_repair,$(TOP_FLOW)/final.tcl,$(ECO_TOP)/4_repair.odb $(TOP_REPORTING)))

.PHONY: eco-route eco-final
eco-route: $(ECO_TOP)/2_route.odb
eco-final: $(ECO_TOP)/15_final.odb
	@cat $(ECO_TOP)/reports/15_final_summary.rpt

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

$(ECO_TOP)/15_final.gds: $(ECO_TOP)/15_final.odb flow/scripts/stream.py $(TOP_BANK_GDS)
	python3 flow/scripts/stream.py --def $(ECO_TOP)/15_final.def --top ddu_top --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_TECH_LEF) $(TOP_LEFS) $(TOP_BANK_LEF)) $(addprefix --gds ,$(TOP_GDS)) --allow-empty 'fake.*' \
	  --out $@ > $(ECO_TOP)/logs/eco_gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/eco_gds.log; exit 1; }
	@tail -3 $(ECO_TOP)/logs/eco_gds.log

.PHONY: eco-gds
eco-gds: $(ECO_TOP)/15_final.gds

# the worst setup and hold into the registers whose inputs changed, one corner a session as sign-off times them
define eco_paths
$(ECO_TOP)/reports/paths_$(2)_$(3).rpt: $(1).odb $(ECO_FLOW)/paths.tcl
	@mkdir -p $$(@D)
	@$(ECO_TOP_ENV) FLOW_CORNERS=$(3) STAGE_IN=$(1).odb TIMING_PARASITICS=$(1).spef TIMING_REPORT=$$@ \
	  $(PNR_RUN) $(ECO_FLOW)/paths.tcl > $$(@D)/paths_$(2)_$(3).log 2>&1 || { tail -20 $$(@D)/paths_$(2)_$(3).log; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call eco_paths,$(TOP_BUILD)/15_final,release,$(corner))))
$(foreach corner,slow fast,$(eval $(call eco_paths,$(ECO_TOP)/15_final,eco,$(corner))))
ECO_PATHS := $(foreach stage,release eco,$(foreach corner,slow fast,$(ECO_TOP)/reports/paths_$(stage)_$(corner).rpt))

.PHONY: eco-paths
eco-paths: $(ECO_PATHS)
	@for report in $^; do echo "$$report"; cat $$report; done

$(ECO_TOP)/1_edit_changed.txt: $(ECO_TOP)/1_edit.odb
	@test -f $@

# revision 2 on the eco's routed top with the banks: its sign-off, flat timing, the scan shift of every chain, the
# memory BIST of all 22 macros with the fault runs, the four-state run of the patched rtl and the targets
ECO_FINAL := $(ECO_TOP)/15_final
ECO_ID := 44445502
ECO_SIGNOFF_OUT ?= build/signoff/ddu_top_eco
ECO_SIGNOFF_ARGS ?=
.PHONY: eco-signoff eco-flat-timing eco-scan-sim-top eco-bist-sim-top eco-fourstate eco-targets eco-checks
eco-signoff: $(ECO_FINAL).gds $(ECO_SYNTH) $(ECO_SRC)/design.json $(ECO_PATHS)
	$(SIGNOFF) run signoff/ddu_top_eco.toml -j $(TOP_SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS)

eco-flat-timing: $(ECO_FINAL).gds
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(ECO_FINAL).v FLAT_TOP_SPEF=$(ECO_FINAL).spef FLAT_OUT=$(ECO_BUILD)/flat \
	  FLAT_LEVELS="ddu_bank=$(BANK_OUT)/reports/6_final_summary.rpt ddu_top=$(ECO_TOP)/reports/15_final_summary.rpt"

# no flip-flop was added, so release 1.1's scan description must also describe the eco's netlist
eco-scan-sim-top: $(ECO_FINAL).gds $(SCAN_TOP_DESCRIPTION)
	$(MAKE) scan-sim-top SCAN_TOP_NETLIST=$(ECO_FINAL).v SCAN_TOP_BUILD=$(ECO_BUILD)/scan_top

eco-bist-sim-top: $(ECO_FINAL).gds
	$(MAKE) bist-sim-top BIST_ROUTED="$(ECO_FINAL).v $(BANK_OUT)/6_final.v" BIST_BUILD=$(ECO_BUILD)/bist \
	  BIST_PLUSARGS=+id=$(ECO_ID)

eco-fourstate: $(ECO_SRC)/design.json
	@{ echo '-f $(ECO_SRC)/design.f'; grep -v '^-f ' tests/fourstate/files.f; } > $(ECO_SRC)/fourstate.f
	@$(FOURSTATE_RUN) $(ECO_SRC)/fourstate.f $(ECO_BUILD)/fourstate/fourstate.log +id=$(ECO_ID) \
	  && grep -qx 'FOURSTATE PASS' $(ECO_BUILD)/fourstate/fourstate.log \
	  || { tail -20 $(ECO_BUILD)/fourstate/fourstate.log; exit 1; }
	@tail -3 $(ECO_BUILD)/fourstate/fourstate.log

# the eco's final netlist, layout and sign-off in place of release 1.1's; the stages that it does not redo
# (floorplan, placement, global route of the whole top) are release 1.1's
# the threshold share is the eco's final one, in the line that the placement summary gives
eco-targets: $(ECO_FINAL).gds eco-route-check
	@awk '{ value[$$1] = $$2 } END { printf "cells: %d, taps: %d, slvt: %d\n", value["cells"], value["taps"], value["cells_slvt"] }' \
	  $(ECO_TOP)/reports/15_final_summary.rpt > $(ECO_TOP)/reports/summary.rpt
	$(MAKE) targets TARGETS_TOP_NETLIST=$(ECO_FINAL).v TARGETS_TOP_DEF=$(ECO_FINAL).def \
	  TARGETS_TOP_SUMMARY=$(ECO_TOP)/reports/summary.rpt TARGETS_TOP_IR=$(ECO_SIGNOFF_OUT)/report.json \
	  TARGETS_OUT=$(ECO_BUILD)/targets

eco-checks: eco-flat-timing eco-scan-sim-top eco-bist-sim-top eco-fourstate eco-targets

# revision 2's views of the top, by release 1.1's hand-off rules on the eco's final layout: the rules are made
# again with the hand-off folder and the final layout of revision 2, and the variables are set back after
ECO_HANDOFF := $(HANDOFF)/rev2
eco_saved_handoff := $(HANDOFF)
eco_saved_handoff_work := $(HANDOFF_WORK)
eco_saved_top_build := $(TOP_BUILD)
eco_saved_done := $(HANDOFF_DONE_ddu_top)
eco_saved_final := $(HANDOFF_FINAL_ddu_top)
eco_saved_report := $(HANDOFF_VIEW_REPORT_ddu_top)
HANDOFF := $(ECO_HANDOFF)
HANDOFF_WORK := $(ECO_HANDOFF)/work
TOP_BUILD := $(ECO_TOP)
HANDOFF_DONE_ddu_top := $(ECO_FINAL).gds
HANDOFF_FINAL_ddu_top := $(ECO_FINAL)
HANDOFF_VIEW_REPORT_ddu_top := $(ECO_HANDOFF)/view_check.rpt
$(eval $(call handoff_copies,ddu_top))
$(foreach corner,$(HANDOFF_VIEW_CORNERS),$(eval $(call handoff_top_view,$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_block_session,ddu_top,$(mode),SS)))
$(eval $(call handoff_block_session,ddu_top,func,FF))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_sdc,ddu_top,$(mode))))
$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(eval $(call handoff_view_session,ddu_top,$(corner))))
$(eval $(call handoff_checks,ddu_top))
HANDOFF := $(eco_saved_handoff)
HANDOFF_WORK := $(eco_saved_handoff_work)
TOP_BUILD := $(eco_saved_top_build)
HANDOFF_DONE_ddu_top := $(eco_saved_done)
HANDOFF_FINAL_ddu_top := $(eco_saved_final)
HANDOFF_VIEW_REPORT_ddu_top := $(eco_saved_report)

$(ECO_HANDOFF)/work/ddu_top/views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# the abstract of revision 2 must equal release 1.1's, since the eco keeps the outline, pins and grid
$(ECO_HANDOFF)/ddu_top/ddu_top.lef: $(ECO_HANDOFF)/ddu_top/ddu_top_SS.lib flow/scripts/abstract.py $(HANDOFF)/ddu_top/ddu_top.lef
	$(HANDOFF_PYTHON) flow/scripts/abstract.py $(ECO_HANDOFF)/work/ddu_top/ddu_top_written.lef \
	  --supply-layer $(HANDOFF_SUPPLY_LAYER_ddu_top) --open M9 --out $@.new
	cmp $@.new $(HANDOFF)/ddu_top/ddu_top.lef || { echo "eco-handoff: revision 2's abstract differs from release 1.1's"; exit 1; }
	mv $@.new $@

$(ECO_HANDOFF)/ddu_top/ddu_top_insertion.rpt: $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(ECO_HANDOFF)/ddu_top/ddu_top_$(corner).lib) \
  flow/scripts/insertion.py
	$(HANDOFF_PYTHON) flow/scripts/insertion.py --design ddu_top \
	  $(foreach corner,$(HANDOFF_VIEW_CORNERS),--corner $(corner) $(ECO_HANDOFF)/work/ddu_top/reports/views_$(corner)_clock.rpt) > $@

# the chains of the eco's netlist, which must be described exactly as release 1.1's
$(ECO_HANDOFF)/scan_chains.txt: $(ECO_FINAL).gds $(HANDOFF)/scan_chains.txt flow/scripts/scan_description.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) flow/scripts/scan_description.py top --netlist $(ECO_FINAL).v \
	  --top-chains $(eco_saved_top_build)/logs/6_scan_stitch.log $(HANDOFF_SCAN_BANK) --out $@.new
	cmp $@.new $(HANDOFF)/scan_chains.txt || { echo "eco-handoff: revision 2's chains differ from release 1.1's"; exit 1; }
	mv $@.new $@

ECO_HANDOFF_VIEWS := $(addprefix $(ECO_HANDOFF)/ddu_top/ddu_top,.gds .lef .v .spef $(foreach corner,$(HANDOFF_VIEW_CORNERS),_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _insertion.rpt)

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_VIEWS) $(ECO_HANDOFF)/scan_chains.txt $(ECO_HANDOFF)/work/ddu_top/view_check.ok \
  $(ECO_HANDOFF)/work/ddu_top/lef_check.ok
	@cat $(ECO_HANDOFF)/view_check.rpt
	@cat $(ECO_HANDOFF)/work/ddu_top/lef_check.log
	@echo "eco-handoff: revision 2's views of ddu_top in $(ECO_HANDOFF), its abstract and chains equal to release 1.1's"

# make handoff writes revision 2's views too
handoff: eco-handoff

# a whole global route of release 1.1's final placement and of the eco's, with the same settings: the eco may
# not add overflow
define eco_route_check
$(ECO_TOP)/reports/route_check_$(2).rpt: $(1).odb $(ECO_FLOW)/route_check.tcl
	@mkdir -p $$(@D)
	@$(ECO_TOP_ENV) STAGE_IN=$(1).odb ROUTE_REPORT=$$@ $(PNR_RUN) $(ECO_FLOW)/route_check.tcl \
	  > $$(@D)/route_check_$(2).log 2>&1 || { tail -20 $$(@D)/route_check_$(2).log; exit 1; }
endef
$(eval $(call eco_route_check,$(TOP_BUILD)/15_final,release))
$(eval $(call eco_route_check,$(ECO_TOP)/15_final,eco))

.PHONY: eco-route-check
eco-route-check: $(ECO_TOP)/reports/route_check_release.rpt $(ECO_TOP)/reports/route_check_eco.rpt
	@most=$$(awk '/^Total/ { total = $$NF } END { print total }' $(ECO_TOP)/reports/route_check_release.rpt); \
	  test -n "$$most" || { echo "eco-route-check: no overflow in release 1.1's route"; exit 1; }; \
	  echo "eco-route-check: release 1.1's final placement overflows by $$most tracks"; \
	  $(TOP_CHECK) overflow $(ECO_TOP)/reports/route_check_eco.rpt --most $$most

# the register decode of revision 2 with the eco's cells and the nets that touch them picked out;
# runs/pictures/ddu_top_rev2_eco.png is a copy
$(ECO_TOP)/reports/15_final_eco.png: $(ECO_FINAL).def $(ECO_FLOW)/picture.tcl $(ECO_FLOW)/picture_view.tcl
	@FLOW_LEFS="$(TOP_TECH_LEF) $(TOP_LEFS) $(TOP_BANK_LEF)" PICTURE_DEF=$(ECO_FINAL).def PICTURE_OUT=$@ \
	  PICTURE_AREA="176 210 214 242" PICTURE_PIXELS=900 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(NUM_THREADS) $(ECO_FLOW)/picture.tcl < /dev/null > $(ECO_TOP)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/picture.log; exit 1; }
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/reports/15_final_eco.png
