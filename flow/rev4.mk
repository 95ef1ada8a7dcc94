# revision 4: the top's rtl and bench are release 1.1's with the patches of revisions 2, 3 and 4 applied in order
# to a copy under build/rev4, which release 1.1's sources never see; the top is laid out from that copy
REV4_BUILD ?= build/rev4
REV4_SRC := $(REV4_BUILD)/src
REV4_RTL_PATCHES := eco/rtl.patch eco/rev3_rtl.patch eco/rev4_rtl.patch
REV4_BENCH_PATCHES := eco/bench.patch eco/rev3_bench.patch eco/rev4_bench.patch
REV4_ID := 44445504

# a copy of rtl/ and tb/ with the rtl patches and then the bench patches applied, and its design description:
# folder, rtl patches, bench patches
define rev4_copy
$(1)/design.json: design.json sim/design.f $(2) $(3) $$(wildcard rtl/*.sv) $$(wildcard tb/*) flow/scripts/eco_design.py
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r rtl tb $(1)/
	@for patch in $(2) $(3); do patch -p1 -F0 -s -d $(1) < $$$$patch || exit 1; done
	@sed 's|^rtl/|$(1)/rtl/|' sim/design.f > $(1)/design.f
	@python3 flow/scripts/eco_design.py design.json $(1) --out $$@
endef

$(eval $(call rev4_copy,$(REV4_SRC),$(REV4_RTL_PATCHES),$(REV4_BENCH_PATCHES)))
# the copy's files are written with its design description
$(REV4_SRC)/rtl/%.sv: $(REV4_SRC)/design.json ;

.PHONY: rev4-src rev4-fourstate
rev4-src: $(REV4_SRC)/design.json

rev4-fourstate: $(REV4_SRC)/design.json
	@mkdir -p $(REV4_BUILD)/fourstate
	@{ echo '-f $(REV4_SRC)/design.f'; grep -v '^-f ' tests/fourstate/files.f; } > $(REV4_SRC)/fourstate.f
	@$(FOURSTATE_RUN) $(REV4_SRC)/fourstate.f $(REV4_BUILD)/fourstate/fourstate.log +id=$(REV4_ID) \
	  && grep -qx 'FOURSTATE PASS' $(REV4_BUILD)/fourstate/fourstate.log \
	  || { tail -20 $(REV4_BUILD)/fourstate/fourstate.log; exit 1; }
	@tail -3 $(REV4_BUILD)/fourstate/fourstate.log

# timing figures of the Interface and Specification, measured on revision 4's rtl: every listed figure must be
# printed, and the run must end
REV4_FIGURES := $(REV4_BUILD)/figures
FIGURES_TIMEOUT ?= 600
REV4_FIGURES_RUN = env FOURSTATE_TOP=figures_tb SIM_TIMEOUT=$(FIGURES_TIMEOUT) $(FOURSTATE_RUN)
REV4_FIGURE_NAMES ?= reset_clear_cycles clear_start_after_access clear_cycles miss_latency_cycles hit_latency_cycles \
  insert_pending_cycles pat_valid_rise_edge spread_quarter_new_fields_per_kcycle bank0_hits_fields_per_kcycle \
  $(foreach b,0 1 2 3,bank$(b)_quarter_new_fields_per_kcycle bank$(b)_all_new_fields_per_kcycle) \
  ready_low_after_error reset_reads reset_reads_with_pslverr

.PHONY: rev4-figures
rev4-figures: $(REV4_SRC)/design.json tests/figures/figures_tb.sv
	@mkdir -p $(REV4_FIGURES)
	@{ echo '-f $(REV4_SRC)/design.f'; echo tests/figures/figures_tb.sv; } > $(REV4_FIGURES)/files.f
	@$(REV4_FIGURES_RUN) $(REV4_FIGURES)/files.f $(REV4_FIGURES)/figures.log \
	  && grep -qx 'FIGURES DONE' $(REV4_FIGURES)/figures.log \
	  || { grep -v 'warning:' $(REV4_FIGURES)/figures.log | tail -20; echo "rev4-figures: the run failed"; exit 1; }
	@for name in $(REV4_FIGURE_NAMES); do \
	  grep -q "^FIGURE $$name [0-9]*$$" $(REV4_FIGURES)/figures.log \
	  || { echo "rev4-figures: no figure $$name in $(REV4_FIGURES)/figures.log"; exit 1; }; done
	@grep -E '^(FIGURE|[a-z0-9_]+: |error: )' $(REV4_FIGURES)/figures.log
