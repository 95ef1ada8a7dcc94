# revision 3: the patches of revision 2 and of revision 3, applied in order to copies under build/rev3
REV3_BUILD ?= build/rev3
REV3_SRC := $(REV3_BUILD)/src
REV2_RTL_PATCHES := eco/rtl.patch
REV2_BENCH_PATCHES := eco/bench.patch
REV3_RTL_PATCHES := $(REV2_RTL_PATCHES) eco/rev3_rtl.patch
REV3_BENCH_PATCHES := $(REV2_BENCH_PATCHES) eco/rev3_bench.patch
REV3_ID := 44445503

# a copy of rtl/ and tb/ with the rtl patches and then the bench patches applied, and its design description
define rev3_copy
$(1)/design.json: design.json sim/design.f $(2) $(3) $$(wildcard rtl/*.sv) $$(wildcard tb/*) flow/scripts/eco_design.py
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r rtl tb $(1)/
	@for patch in $(2) $(3); do patch -p1 -F0 -s -d $(1) < $$$$patch || exit 1; done
	@sed 's|^rtl/|$(1)/rtl/|' sim/design.f > $(1)/design.f
	@python3 flow/scripts/eco_design.py design.json $(1) --out $$@
endef

$(eval $(call rev3_copy,$(REV3_SRC),$(REV3_RTL_PATCHES),$(REV3_BENCH_PATCHES)))

.PHONY: rev3-src rev3-bench rev3-fourstate
rev3-src: $(REV3_SRC)/design.json

# revision 3's bench on its rtl, as ci runs it
rev3-bench: $(REV3_SRC)/design.json
	$(SIGNOFF) run signoff/ddu_top_rev3.toml --only lock,design,bench --out build/signoff/ci_top_rev3

rev3-fourstate: $(REV3_SRC)/design.json
	@{ echo '-f $(REV3_SRC)/design.f'; grep -v '^-f ' tests/fourstate/files.f; } > $(REV3_SRC)/fourstate.f
	@$(FOURSTATE_RUN) $(REV3_SRC)/fourstate.f $(REV3_BUILD)/fourstate/fourstate.log +id=$(REV3_ID) \
	  && grep -qx 'FOURSTATE PASS' $(REV3_BUILD)/fourstate/fourstate.log \
	  || { tail -20 $(REV3_BUILD)/fourstate/fourstate.log; exit 1; }
	@tail -3 $(REV3_BUILD)/fourstate/fourstate.log

# A bench on a copy, run with no stop at the first error, must fail at exactly the listed checks: every run ends,
# and its failures, without their cycles, are the list's lines for that run. The copy's design description keeps
# its runs or is given the named ones (':' for a space), and revision 3's configuration is pointed at it.
# rev3_expect: name, copy, expected failures, runs
define rev3_expect
$(REV3_BUILD)/$(1)/expected.txt: flow/rev3.mk
	@mkdir -p $$(@D)
	$$(file >$$@,$$($(3)))

$(REV3_BUILD)/$(1)/design.json: $(2)/design.json signoff/ddu_top_rev3.toml
	@mkdir -p $$(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); runs = sys.argv[3:] or design["bench"]["plusargs"]; \
	  design["bench"]["plusargs"] = [run.replace(":", " ") + " +verilator+error+limit+1000" for run in runs]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $$< $$@ $(4)
	@sed 's|^design = .*|design = "$$@"|' signoff/ddu_top_rev3.toml > $(REV3_BUILD)/$(1)/ddu_top_rev3_$(1).toml

.PHONY: rev3-$(1)
rev3-$(1): $(REV3_BUILD)/$(1)/design.json $(REV3_BUILD)/$(1)/expected.txt
	@$(SIGNOFF) run $(REV3_BUILD)/$(1)/ddu_top_rev3_$(1).toml --only design,bench --out build/signoff/rev3_$(1) \
	  || echo "rev3-$(1): the bench failed, and its failures are compared with the list"
	@rm -f $(REV3_BUILD)/$(1)/run.*.log
	@cp build/signoff/rev3_$(1)/bench/run.*.log $(REV3_BUILD)/$(1)/
	@for log in $(REV3_BUILD)/$(1)/run.*.log; do \
	  grep -q '^BENCH \(PASS\|FAIL\)' $$$$log || { echo "rev3-$(1): $$$$log did not end"; exit 1; }; done
	@grep -H '%Error.*cycle [0-9]*: ' $(REV3_BUILD)/$(1)/run.*.log \
	  | sed 's|^$(REV3_BUILD)/$(1)/run\.\([^:]*\),verilator+error+limit+1000\.log:.*cycle [0-9]*: |\1: |' \
	  | LC_ALL=C sort > $(REV3_BUILD)/$(1)/failures.txt
	@sed '/^$$$$/d' $(REV3_BUILD)/$(1)/expected.txt | LC_ALL=C sort | diff - $(REV3_BUILD)/$(1)/failures.txt \
	  || { echo "rev3-$(1): the failures differ from the list (< listed, > seen)"; exit 1; }
	@echo "rev3-$(1): $$$$(wc -l < $(REV3_BUILD)/$(1)/failures.txt) failures, exactly those listed; logs in $(REV3_BUILD)/$(1)"
endef

# the test of the window on revision 2's rtl: revision 2 takes a BIST start and a pointer write in C+1 and C+2
$(eval $(call rev3_copy,$(REV3_BUILD)/window_src,$(REV2_RTL_PATCHES),$(REV3_BENCH_PATCHES)))
define REV3_WINDOW_REV2_FAILS
test=clear_window,revision=2: clear window: ALLOC_PTR written in C+1: the write was taken
test=clear_window,revision=2: clear window: ALLOC_PTR written in C+2: the write was taken
test=clear_window,revision=2: clear window: BIST_START in C+1: BIST started
test=clear_window,revision=2: clear window: BIST_START in C+2: BIST started
test=clear_window,revision=2: clear window: STATUS in C reads 00000001
test=clear_window,revision=2: clear window: STATUS in C+1 reads 00000001
test=clear_window,revision=2: clear window: STATUS in C+2 reads 00000001
test=clear_window,revision=2: clear window: presetn 24.4 ns into a BIST start in C+1: BIST started
test=clear_window,revision=2: clear window: presetn 24.4 ns into an ALLOC_PTR write in C+1: ALLOC_PTR reads 00060000 after the clear
test=clear_window,revision=2: clear window: presetn 36.4 ns into a BIST start in C+1: BIST started
test=clear_window,revision=2: clear window: presetn 36.4 ns into an ALLOC_PTR write in C+1: ALLOC_PTR reads 00060000 after the clear
endef
$(eval $(call rev3_expect,window-rev2,$(REV3_BUILD)/window_src,REV3_WINDOW_REV2_FAILS,+test=clear_window:+revision=2))

# revision 2's bench on revision 3's rtl fails at its ID checks alone
$(eval $(call rev3_copy,$(REV3_BUILD)/rev2_bench_src,$(REV3_RTL_PATCHES),$(REV2_BENCH_PATCHES)))
define REV3_REV2_BENCH_FAILS
test=crossings: read completed before presetn is wrong
test=crossings: read completed before presetn is wrong
test=registers: ID after rst_n and presetn in scan test: register 000 reads 44445503, expected 44445502 (mask ffffffff)
test=registers: ID at an unaligned address: register 001 reads 44445503, expected 44445502 (mask ffffffff)
test=registers: ID at an unaligned address: register 002 reads 44445503, expected 44445502 (mask ffffffff)
test=registers: ID at an unaligned address: register 003 reads 44445503, expected 44445502 (mask ffffffff)
test=registers: ID during BIST: register 000 reads 44445503, expected 44445502 (mask ffffffff)
test=registers: ID in scan test: register 000 reads 44445503, expected 44445502 (mask ffffffff)
test=registers: ID reads 44445503 after two accesses back to back in scan test
test=registers: after scan test: ID reads 44445503 right after rst_n
test=registers: after scan test: ID: register 000 reads 44445503, expected 44445502 (mask ffffffff)
test=registers: registers after ALLOC_PTR writes: ID: register 000 reads 44445503, expected 44445502 (mask ffffffff)
test=registers: registers after power-on: ID: register 000 reads 44445503, expected 44445502 (mask ffffffff)
test=registers: registers after read-only writes: ID: register 000 reads 44445503, expected 44445502 (mask ffffffff)
test=registers: registers after rst_n: ID: register 000 reads 44445503, expected 44445502 (mask ffffffff)
test=registers: registers after unused writes: ID: register 000 reads 44445503, expected 44445502 (mask ffffffff)
test=resets: access right after presetn not served
test=resets: access right after presetn not served
test=resets: access right after rst_n gave a wrong answer
test=resets: access right after rst_n gave a wrong answer
test=resets: access right after rst_n gave a wrong answer
test=resets: access right after rst_n gave a wrong answer
test=resets: access right after rst_n gave a wrong answer
test=resets: access right after rst_n gave a wrong answer
test=resets: resets: ID reads 44445503 right after rst_n
endef
$(eval $(call rev3_expect,rev2-bench,$(REV3_BUILD)/rev2_bench_src,REV3_REV2_BENCH_FAILS))

# release 1.3's revision 3 on the spared top: its layout, synthesis, path check, sign-off, checks, hand-off and
# pictures, which stood in the spares flow until the top was laid out again from revision 4's rtl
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
# the edit's netlist is proved equal to the synthesis of revision 3's rtl, register by register, before anything
# is routed
REV3_EQUIV_LIBS = $(call top_libs,RVT LVT SLVT) $(TOP_MACRO_LIBS) $(BANK_NLDM)/fakeram_256x128.lib \
  $(SPARES_BANK_VIEWS)/$(BANK)_SS.lib
rev3_equivalence = $(SPARES_PYTHON) $(EQUIV_JOB) --top ddu_top --work $(2) --reference $(REV3_SYNTH) --netlist $(1) \
  --libs "$(REV3_EQUIV_LIBS)" --clock clk --clock pclk --hold scan_en=0 --hold test_mode=0 --remove-port scan_out \
  --threads $(NUM_THREADS)
$(REV3_TOP)/equivalence.ok: $(REV3_TOP)/1_edit.odb $(REV3_SYNTH) $(EQUIV_JOB)
	@rm -f $@
	$(call rev3_equivalence,$(REV3_TOP)/1_edit.v,$(REV3_TOP)/equivalence)
	@touch $@
$(REV3_TOP)/2_route.odb: | $(REV3_TOP)/equivalence.ok

# the same proof must fail on the spared top's netlist, which still reads revision 2's STATUS and ID
.PHONY: rev3-equivalence rev3-equivalence-selftest
rev3-equivalence: $(REV3_TOP)/equivalence.ok
rev3-equivalence-selftest: $(SPARES_TOP)/15_final.gds $(REV3_SYNTH)
	$(call rev3_equivalence,$(SPARES_TOP)/15_final.v,$(REV3_BUILD)/equivalence_selftest) \
	  --expect-difference u_control.u_bridge_clk.ack_rdata > $(REV3_BUILD)/equivalence_selftest.log 2>&1 \
	  || { tail -5 $(REV3_BUILD)/equivalence_selftest.log; exit 1; }
	@tail -1 $(REV3_BUILD)/equivalence_selftest.log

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

# synthesis of revision 3's rtl, which equivalence and the gate-level runs compare with the layout
REV3_SYNTH := $(REV3_BUILD)/synth/ddu_top.v
REV3_RTL = $(addprefix $(REV3_BUILD)/src/,$(TOP_RTL))
$(eval $(call spares_stamp,$(REV3_TOP)/stamps/synth.sha,$(REV3_BUILD)/src/design.json $(TOP_SDC) $(SYNTH_SCRIPT) \
  $(SPARES_BANK_VIEWS)/$(BANK)_SS.lib $(SPARES_BANK_VIEWS)/$(BANK).lef $(TOP_SETTINGS),$(TOP_SYNTH_VT)))
$(REV3_SYNTH): $(REV3_TOP)/stamps/synth.sha
	@mkdir -p $(@D)/stages $(REV3_TOP)/logs
	@echo "rev3: synthesis of revision 3's rtl"
	@SYNTH_LIBS="$(call top_libs,$(TOP_SYNTH_VT)) $(SPARES_BANK_VIEWS)/$(BANK)_SS.lib $(TOP_MACRO_LIBS)" \
	  SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_LEFS) $(SPARES_BANK_VIEWS)/$(BANK).lef" \
	  SYNTH_TOP=ddu_top SYNTH_RESETS="rst_n presetn" SYNTH_RTL="$(REV3_RTL)" SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D) SYNTH_NETLIST=$@ SIGNOFF_MODE=func \
	  $(SYNTH_RUN) > $(REV3_TOP)/logs/synth.log 2>&1 || { tail -40 $(REV3_TOP)/logs/synth.log; exit 1; }
	@python3 flow/scripts/check_reports.py log $(REV3_TOP)/logs/synth.log $(SYNTH_LOG_FAILS)

# the worst setup and hold into the registers whose inputs revision 3 changed, one corner a session; a path short
# of release 1.1's eco margins fails
define rev3_paths
$(REV3_TOP)/reports/paths_$(1).rpt: $(REV3_TOP)/15_final.odb $(REV3_FLOW)/paths.tcl
	@mkdir -p $$(@D)
	@$(REV3_TOP_ENV) FLOW_CORNERS=$(1) STAGE_IN=$(REV3_TOP)/15_final.odb TIMING_PARASITICS=$(REV3_TOP)/15_final.spef \
	  REV3_CHANGED=$(REV3_TOP)/1_edit_changed.txt \
	  TIMING_REPORT=$$@.new $(PNR_RUN) $(REV3_FLOW)/paths.tcl > $$(@D)/paths_$(1).log 2>&1 \
	  || { tail -20 $$(@D)/paths_$(1).log; cat $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach corner,slow fast,$(eval $(call rev3_paths,$(corner))))
REV3_PATHS := $(foreach corner,slow fast,$(REV3_TOP)/reports/paths_$(corner).rpt)

.PHONY: rev3-synth rev3-paths
rev3-synth: $(REV3_SYNTH)
rev3-paths: $(REV3_PATHS)
	@cat $^


rev3-signoff: $(REV3_TOP)/15_final.gds $(REV3_SYNTH) $(REV3_BUILD)/src/design.json $(REV3_PATHS) | spares-bank-signoff
	$(SIGNOFF) run signoff/ddu_top_rev3.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/ddu_top_rev3 $(REV3_SIGNOFF_ARGS)


# revision 3's targets find the spares that it took as those no longer on their tie nets, and the rest must still
# be tied
$(eval $(call spared_top_checks,rev3,$(REV3_TOP),$(REV3_BUILD),$$(REV3_ID),build/signoff/ddu_top_rev3/report.json,\
  TARGETS_TOP_SPARES_USED=find ))
.PHONY: rev3-checks
rev3-checks: rev3-paths rev3-flat-timing rev3-scan-sim-top rev3-bist-sim-top rev3-fourstate rev3-targets


HANDOFF := $(REV3_HANDOFF)
HANDOFF_WORK := $(REV3_HANDOFF)/work
TOP_BUILD := $(REV3_TOP)
HANDOFF_DONE_ddu_top := $(REV3_TOP)/15_final.gds
HANDOFF_FINAL_ddu_top := $(REV3_TOP)/15_final
HANDOFF_VIEW_REPORT_ddu_top := $(REV3_HANDOFF)/view_check.rpt
$(call spares_handoff_rules,ddu_top)


rev3-handoff: $(call spares_views,$(REV3_HANDOFF),ddu_top) $(REV3_HANDOFF)/scan_chains.txt \
  $(REV3_HANDOFF)/work/ddu_top/view_check.ok $(REV3_HANDOFF)/work/ddu_top/lef_check.ok
	@cat $(REV3_HANDOFF)/view_check.rpt
	@echo "rev3-handoff: revision 3's views of ddu_top in $(REV3_HANDOFF), its abstract and chains equal to the spared top's"


# pictures of revision 3: the whole top with every spare cell, and the register decode with the spares that
# revision 3 took and their nets; runs/pictures/ddu_top_rev3_spares.png and ddu_top_rev3_decode.png are copies
define rev3_picture
$(REV3_TOP)/reports/15_final_$(1).png: $(REV3_TOP)/15_final.def $(REV3_FLOW)/picture.tcl $(REV3_FLOW)/picture_view.tcl
	@FLOW_LEFS="$(TOP_TECH_LEF) $(TOP_LEFS) $(SPARES_BANK_VIEWS)/$(BANK).lef" PICTURE_DEF=$(REV3_TOP)/15_final.def \
	  PICTURE_OUT=$$@ PICTURE_AREA="$(2)" PICTURE_PIXELS=$(3) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(NUM_THREADS) $(REV3_FLOW)/picture.tcl < /dev/null > $(REV3_TOP)/logs/picture_$(1).log 2>&1 \
	  || { tail -20 $(REV3_TOP)/logs/picture_$(1).log; exit 1; }
endef
$(eval $(call rev3_picture,spares,0 0 400.788 274.32,1500))
$(eval $(call rev3_picture,decode,180 200 215 240,900))
.PHONY: rev3-pictures
rev3-pictures: $(REV3_TOP)/reports/15_final_spares.png $(REV3_TOP)/reports/15_final_decode.png
