# a trial of the repair stage's branch for a short path: the committed repair.tcl on a copy of revision 2's filled
# layout, with eco margins above the changed paths' slack (74.7 ps of setup at SS, 51.6 ps of hold at FF), then the
# final stage; it reads build/eco and writes build/eco_trial alone
ECO_TRIAL := build/eco_trial
ECO_TRIAL_TOP := $(ECO_TRIAL)/ddu_top
ECO_TRIAL_FLOW := $(ECO_TRIAL)/flow
ECO_TRIAL_SETUP_MARGIN ?= 100
ECO_TRIAL_HOLD_MARGIN ?= 70
ECO_TRIAL_ENV = $(top_env) $(top_scene_env) TOP_REPORTS=$(ECO_TRIAL_TOP)/reports CLOCK_TREE_BUILT=1

# revision 2's stage outputs and reports are copied, never made from here, so that no rule of eco.mk runs
ECO_TRIAL_REV2 := $(ECO_TRIAL)/revision2
define eco_trial_copy
$(2)/$(notdir $(1)): top-force
	@mkdir -p $$(@D)
	@test -f $(ECO_TOP)/$(1) || { echo "eco-repair-trial: no $(ECO_TOP)/$(1) ($(3))"; exit 1; }
	@cmp -s $(ECO_TOP)/$(1) $$@ || cp $(ECO_TOP)/$(1) $$@
endef
$(eval $(call eco_trial_copy,3_fill.odb,$(ECO_TRIAL_TOP),make eco-final))
$(eval $(call eco_trial_copy,1_edit_changed.txt,$(ECO_TRIAL_TOP),make eco-final))
$(eval $(call eco_trial_copy,reports/15_final_summary.rpt,$(ECO_TRIAL_REV2),make eco-final))
$(eval $(call eco_trial_copy,reports/paths_eco_slow.rpt,$(ECO_TRIAL_REV2),make eco-paths))

# the top's flow with the trial's margins
$(ECO_TRIAL)/stamps/flow.sha: top-force
	@mkdir -p $(@D)
	@{ cat $(sort $(wildcard $(TOP_FLOW)/*)) | sha256sum; \
	  echo '$(ECO_TRIAL_SETUP_MARGIN) $(ECO_TRIAL_HOLD_MARGIN)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TRIAL_FLOW)/settings.tcl: $(ECO_TRIAL)/stamps/flow.sha
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp $(TOP_FLOW)/* $(@D)/
	@sed -i -e 's/^set eco_setup_margin .*/set eco_setup_margin $(ECO_TRIAL_SETUP_MARGIN)/' \
	  -e 's/^set eco_hold_margin .*/set eco_hold_margin $(ECO_TRIAL_HOLD_MARGIN)/' $@
	@changed=$$(diff $(TOP_SETTINGS) $@ | grep -c '^>'); \
	  test "$$changed" = 2 \
	  || { echo "eco-repair-trial: the trial's settings differ from the top's in $$changed lines"; diff $(TOP_SETTINGS) $@; rm $@; exit 1; }

# the repair stage with the trial's settings, and the final stage with the top's own
$(ECO_TRIAL_TOP)/4_repair.odb: $(ECO_TRIAL_TOP)/3_fill.odb $(ECO_TRIAL_TOP)/1_edit_changed.txt $(ECO_TRIAL_FLOW)/settings.tcl \
  $(ECO_FLOW)/repair.tcl $(ECO_FLOW)/edit_procs.tcl $(TOP_REPORTING) $(TOP_SDC)
	@mkdir -p $(ECO_TRIAL_TOP)/logs $(ECO_TRIAL_TOP)/reports
	@rm -f $(ECO_TRIAL_TOP)/reports/4_repair_*
	@echo "eco-trial: 4_repair, margins $(ECO_TRIAL_SETUP_MARGIN) ps of setup, $(ECO_TRIAL_HOLD_MARGIN) ps of hold"
	@$(ECO_TRIAL_ENV) TOP_FLOW=$(ECO_TRIAL_FLOW) STAGE_IN=$(ECO_TRIAL_TOP)/3_fill.odb STAGE_OUT=$(ECO_TRIAL_TOP)/4_repair \
	  ECO_CHANGED=$(ECO_TRIAL_TOP)/1_edit_changed.txt $(PNR_RUN) $(ECO_FLOW)/repair.tcl > $(ECO_TRIAL_TOP)/logs/4_repair.log 2>&1 \
	  || { tail -40 $(ECO_TRIAL_TOP)/logs/4_repair.log; exit 1; }

$(ECO_TRIAL_TOP)/15_final.odb: $(ECO_TRIAL_TOP)/4_repair.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/load.tcl $(TOP_SETTINGS) $(TOP_REPORTING)
	@echo "eco-trial: 15_final"
	@$(ECO_TRIAL_ENV) STAGE_IN=$(ECO_TRIAL_TOP)/4_repair.odb STAGE_OUT=$(ECO_TRIAL_TOP)/15_final \
	  $(PNR_RUN) $(TOP_FLOW)/final.tcl > $(ECO_TRIAL_TOP)/logs/15_final.log 2>&1 \
	  || { tail -40 $(ECO_TRIAL_TOP)/logs/15_final.log; exit 1; }

# the changed registers' worst paths after the repair, one corner a session as make eco-paths times them
define eco_trial_paths
$(ECO_TRIAL_TOP)/reports/paths_$(1).rpt: $(ECO_TRIAL_TOP)/15_final.odb $(ECO_FLOW)/paths.tcl
	@$(ECO_TRIAL_ENV) FLOW_CORNERS=$(1) STAGE_IN=$(ECO_TRIAL_TOP)/15_final.odb TIMING_PARASITICS=$(ECO_TRIAL_TOP)/15_final.spef \
	  TIMING_REPORT=$$@ $(PNR_RUN) $(ECO_FLOW)/paths.tcl > $(ECO_TRIAL_TOP)/logs/paths_$(1).log 2>&1 \
	  || { tail -20 $(ECO_TRIAL_TOP)/logs/paths_$(1).log; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call eco_trial_paths,$(corner))))

# the trial fails when no changed path was short, when the repair added no cell, when a start cell moved, changed
# or went, when a route rule is broken, when the final stage misses setup or hold or is worse than revision 2's in
# any scene, or when a changed register is short of the margins where the repair can reach it
.PHONY: eco-repair-trial
eco-repair-trial: $(ECO_TRIAL_TOP)/reports/paths_slow.rpt $(ECO_TRIAL_TOP)/reports/paths_fast.rpt \
  $(ECO_TRIAL_REV2)/15_final_summary.rpt $(ECO_TRIAL_REV2)/paths_eco_slow.rpt
	@cat $(ECO_TRIAL_TOP)/reports/4_repair_changed_paths.rpt
	@grep '^eco: ' $(ECO_TRIAL_TOP)/logs/4_repair.log
	@grep -q '^eco: [1-9][0-9]* scene checks of the changed paths are short' $(ECO_TRIAL_TOP)/logs/4_repair.log \
	  || { echo "eco-repair-trial: no changed path is short of the trial's margins, so the branch did not run"; exit 1; }
	@edit=$$(grep -c '^cell ' $(ECO_TRIAL_TOP)/1_edit_changed.txt); repair=$$(grep -c '^cell ' $(ECO_TRIAL_TOP)/4_repair_changed.txt); \
	  echo "cells listed as new: $$edit by the edit, $$repair by the repair"; \
	  test "$$repair" -gt "$$edit" || { echo "eco-repair-trial: the branch ran and added no cell"; exit 1; }
	@tail -1 $(ECO_TRIAL_TOP)/reports/4_repair_moved.rpt
	@grep -qx 'start cells moved 0, resized 0, removed 0' $(ECO_TRIAL_TOP)/reports/4_repair_moved.rpt \
	  || { echo "eco-repair-trial: the repair changed start cells"; head -20 $(ECO_TRIAL_TOP)/reports/4_repair_moved.rpt; exit 1; }
	@$(TOP_CHECK) drc $(ECO_TRIAL_TOP)/reports/4_repair_drc.rpt $(ECO_TRIAL_TOP)/reports/15_final_drc.rpt
	@echo "nets listed as changed: $$(grep -c '^net ' $(ECO_TRIAL_TOP)/1_edit_changed.txt) by the edit," \
	  "$$(grep -c '^net ' $(ECO_TRIAL_TOP)/4_repair_changed.txt) by the repair"
	@cat $(ECO_TRIAL_TOP)/reports/paths_slow.rpt $(ECO_TRIAL_TOP)/reports/paths_fast.rpt
	@cat $(ECO_TRIAL_TOP)/reports/15_final_summary.rpt
	@$(TOP_CHECK) slack $(ECO_TRIAL_TOP)/reports/15_final_summary.rpt
	@$(ECO_TRIAL_CHECK_FINAL) $(ECO_TRIAL_REV2)/15_final_summary.rpt $(ECO_TRIAL_TOP)/reports/15_final_summary.rpt \
	  || { echo "eco-repair-trial: the final stage is worse than revision 2's"; exit 1; }
	@$(ECO_TRIAL_CHECK_CHANGED) $(ECO_TRIAL_REV2)/paths_eco_slow.rpt $(ECO_TRIAL_TOP)/reports/paths_slow.rpt \
	  $(ECO_TRIAL_TOP)/reports/paths_fast.rpt || { echo "eco-repair-trial: a changed register is short of the margins"; exit 1; }

# the final summary against revision 2's, scene by scene; revision 2's worst path of every scene lies outside the
# changed registers, so no path outside them may be worse after the repair
ECO_TRIAL_CHECK_FINAL = awk '$$1 != "scene" { next } \
  $$3 != "setup_wns_ps" || $$7 != "hold_wns_ps" { print "unparsed: " $$0; bad++; next } \
  FNR == NR { setup[$$2] = $$4; hold[$$2] = $$8; next } \
  !($$2 in setup) { print "no scene " $$2 " in revision 2"; bad++; next } \
  { seen++; printf "final: %s setup %.1f ps, hold %.1f ps against revision 2'"'"'s %.1f ps and %.1f ps\n", \
      $$2, $$4, $$8, setup[$$2], hold[$$2]; \
    if ($$4 < setup[$$2] || $$8 < hold[$$2]) bad++ } \
  END { if (!seen || seen != length(setup)) { print "scenes timed: " seen " of " length(setup); bad++ } exit (bad > 0) }'

# the changed registers: hold at FF at or above the trial's margin in every scene, which the hold repair reaches
# through the edit's own nets; setup at SS at or above the margin where revision 2 met it, and elsewhere no more
# than ECO_TRIAL_SETUP_LOSS under revision 2's, because every cell of those paths is held and the new wires beside
# them only add coupling
ECO_TRIAL_SETUP_LOSS ?= 1
ECO_TRIAL_CHECK_CHANGED = awk -v setup_margin=$(ECO_TRIAL_SETUP_MARGIN) -v hold_margin=$(ECO_TRIAL_HOLD_MARGIN) \
  -v loss=$(ECO_TRIAL_SETUP_LOSS) \
  '$$1 != "scene" || $$6 != "setup_ps" || $$10 != "hold_ps" { print "unparsed: " $$0; bad++; next } \
  FILENAME == ARGV[1] { before[$$2 " " $$3] = $$7; next } \
  FILENAME == ARGV[2] { \
    if (!(($$2 " " $$3) in before)) { print "no " $$3 " registers in " $$2 " of revision 2"; bad++; next } \
    slow++; floor = before[$$2 " " $$3] >= setup_margin ? setup_margin : before[$$2 " " $$3] - loss; \
    if ($$7 < floor) { printf "changed: %s %s setup %.1f ps, under %.1f ps\n", $$2, $$3, $$7, floor; bad++ } \
    next } \
  { fast++; if ($$11 < hold_margin) { printf "changed: %s %s hold %.1f ps, under %.1f ps\n", $$2, $$3, $$11, hold_margin; bad++ } } \
  END { if (!slow || slow != length(before) || !fast) { print "groups timed: " slow " at SS, " fast " at FF"; bad++ } \
    if (!bad) print "changed: " slow " groups at SS and " fast " at FF within the trial'"'"'s margins"; exit (bad > 0) }'
