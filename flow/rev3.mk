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
