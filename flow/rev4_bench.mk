# revision 4's bench on the rtl before its mend: the AXI reset test must be the only thing that fails
REV4_BEFORE_MEND := $(REV4_BUILD)/before_mend
REV4_BEFORE_MEND_RTL_PATCHES := eco/rtl.patch eco/rev3_rtl.patch
REV4_SIGNOFF_OUT ?= build/signoff

# The bench runs with no stop at the first error and must fail at exactly the listed checks. Every run has to end,
# and its failures, without their cycles, must equal the list's lines for that run. The runs are the copy's own or
# the named ones (':' for a space), and the top's configuration is pointed at them.
# rev4_expect: target, folder, copy, expected failures, runs
define rev4_expect
$(2)/expected.txt: flow/rev4_bench.mk
	@mkdir -p $$(@D)
	$$(file >$$@,$$($(4)))

$(2)/design.json: $(3)/design.json signoff/ddu_top.toml
	@mkdir -p $$(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); runs = sys.argv[3:] or design["bench"]["plusargs"]; \
	  design["bench"]["plusargs"] = [run.replace(":", " ") + " +verilator+error+limit+1000" for run in runs]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $$< $$@ $(5)
	@sed 's|^design = .*|design = "$$@"|' signoff/ddu_top.toml > $(2)/ddu_top.toml

.PHONY: $(1)
$(1): $(2)/design.json $(2)/expected.txt
	@$$(SIGNOFF) run $(2)/ddu_top.toml --only design,bench -j $(NUM_THREADS) --out $(REV4_SIGNOFF_OUT)/rev4_$(notdir $(2)) \
	  || echo "$(1): the bench failed, and its failures are compared with the list"
	@rm -f $(2)/run.*.log
	@cp $(REV4_SIGNOFF_OUT)/rev4_$(notdir $(2))/bench/run.*.log $(2)/
	@for log in $(2)/run.*.log; do \
	  grep -q '^BENCH \(PASS\|FAIL\)' $$$$log || { echo "$(1): $$$$log did not end"; exit 1; }; done
	@grep -H '%Error.*cycle [0-9]*: ' $(2)/run.*.log \
	  | sed 's|^$(2)/run\.\([^:]*\),verilator+error+limit+1000\.log:.*cycle [0-9]*: |\1: |' \
	  | LC_ALL=C sort > $(2)/failures.txt
	@sed -e 's/^ *//' -e '/^$$$$/d' $(2)/expected.txt | LC_ALL=C sort | diff - $(2)/failures.txt \
	  || { echo "$(1): the failures differ from the list (< listed, > seen)"; exit 1; }
	@echo "$(1): $$$$(wc -l < $(2)/failures.txt) failures, exactly those listed; logs in $(2)"
endef

# Revision 3's rtl keeps AWVALID and WVALID at 1 for two edges after rst_n falls, until the synchronized reset
# clears the engine. +axi_reset runs the test at revision 3, so that the ID checks expect 0x4444_5503.
$(eval $(call rev4_copy,$(REV4_BEFORE_MEND)/src,$(REV4_BEFORE_MEND_RTL_PATCHES),$(REV4_BENCH_PATCHES)))
define REV4_BEFORE_MEND_FAILS
test=resets,revision=3,axi_reset: AXI reset: m_axi_awvalid is 1 after edge n+1, rst_n low
test=resets,revision=3,axi_reset: AXI reset: m_axi_awvalid is 1 after edge n+2, rst_n low
test=resets,revision=3,axi_reset: AXI reset: m_axi_awvalid is 1 right after rst_n fell
test=resets,revision=3,axi_reset: AXI reset: m_axi_wvalid is 1 after edge n+1, rst_n low
test=resets,revision=3,axi_reset: AXI reset: m_axi_wvalid is 1 after edge n+2, rst_n low
test=resets,revision=3,axi_reset: AXI reset: m_axi_wvalid is 1 right after rst_n fell
endef
$(eval $(call rev4_expect,rev4-before-mend,$(REV4_BEFORE_MEND),$(REV4_BEFORE_MEND)/src,REV4_BEFORE_MEND_FAILS,+test=resets:+revision=3:+axi_reset))

# The in-flight window test of the stalls run on revision 4's rtl with an ingest whose window admits one field more
# than the 256 of the specification (tests/cases/window/ingest_window_wide.patch).
REV4_WINDOW_WIDE := $(REV4_BUILD)/window_wide
$(eval $(call rev4_copy,$(REV4_WINDOW_WIDE)/src,$(REV4_RTL_PATCHES) tests/cases/window/ingest_window_wide.patch,$(REV4_BENCH_PATCHES)))
# The ingest takes a 257th field at the first stop and again after most of the patches that the slow sink takes, and
# the bench's own check of every accepted field sees 92 such fields.
define rev4_window_line
test=stalls,gap=2: field accepted with 256 fields in flight

endef
define REV4_WINDOW_WIDE_FAILS
test=stalls,gap=2: in-flight window: 257 fields taken while the sink was stopped, not 256
test=stalls,gap=2: in-flight window: 257 fields in flight after the second stop, not 256
$(foreach line,$(shell seq 92),$(rev4_window_line))
endef
$(eval $(call rev4_expect,rev4-window-wide,$(REV4_WINDOW_WIDE),$(REV4_WINDOW_WIDE)/src,REV4_WINDOW_WIDE_FAILS,+test=stalls:+gap=2))

# The same test on revision 4's rtl with the source offering in alternate cycles (+window_keep_gap with the run's
# +gap=2), outside CI: the window then holds the input at 255, with fld_ready 1 only in the cycles without a field.
REV4_WINDOW_GAP := $(REV4_BUILD)/window_gap
define REV4_WINDOW_GAP_FAILS
test=stalls,gap=2,window_keep_gap: in-flight window: 255 fields taken while the sink was stopped, not 256
test=stalls,gap=2,window_keep_gap: in-flight window: fld_ready is 1 in 100 of 200 cycles with the sink stopped
test=stalls,gap=2,window_keep_gap: in-flight window: 255 fields in flight after the second stop, not 256
endef
$(eval $(call rev4_expect,rev4-window-gap,$(REV4_WINDOW_GAP),$(REV4_SRC),REV4_WINDOW_GAP_FAILS,+test=stalls:+gap=2:+window_keep_gap))
