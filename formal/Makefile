RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
SECONDS_LIMIT ?= 300
MEMORY_KB ?= 8000000
BUILD ?= ../build/formal

# run: model, constants, rumur options, expected result (pass, or the text of the expected error)
bank_pipeline.model := bank_pipeline
bank_pipeline.expect := pass

bank_pipeline_drain.model := bank_pipeline
bank_pipeline_drain.set := SETS=1 KEYS=3 DISTANCE=3 CHECK_DRAIN=true
bank_pipeline_drain.expect := pass

bank_pipeline_free_by_count.model := bank_pipeline
bank_pipeline_free_by_count.set := FREE_BY_COUNT=true
bank_pipeline_free_by_count.expect := no second copy of a key

bank_pipeline_meta_from_pending.model := bank_pipeline
bank_pipeline_meta_from_pending.set := META_FROM_PENDING=true
bank_pipeline_meta_from_pending.expect := meta handle belongs to the key of its way

bank_pipeline_wait_on_full_table.model := bank_pipeline
bank_pipeline_wait_on_full_table.set := RESERVE_AT_READ=false ENTRIES=2
bank_pipeline_wait_on_full_table.expect := deadlock

patch_order.model := patch_order
patch_order.options := --deadlock-detection off
patch_order.expect := pass

patch_order_count_after_error.model := patch_order
patch_order_count_after_error.set := COUNT_AFTER_ERROR=true
patch_order_count_after_error.options := --deadlock-detection off
patch_order_count_after_error.expect := patch carries the handle of a failed write

patch_order_shared_count.model := patch_order
patch_order_shared_count.set := SHARED_COUNT=true
patch_order_shared_count.options := --deadlock-detection off
patch_order_shared_count.expect := patch carries a handle whose write has not returned OKAY

patch_order_send_without_credit.model := patch_order
patch_order_send_without_credit.set := SEND_WITHOUT_CREDIT=true
patch_order_send_without_credit.options := --deadlock-detection off
patch_order_send_without_credit.expect := outcome arrives at a full result FIFO

runs := bank_pipeline bank_pipeline_drain bank_pipeline_free_by_count \
	bank_pipeline_meta_from_pending bank_pipeline_wait_on_full_table \
	patch_order patch_order_count_after_error patch_order_shared_count \
	patch_order_send_without_credit

.PHONY: model $(runs:%=model.%)

model: $(runs:%=model.%)
	@cat $(runs:%=$(BUILD)/%.result)
	@! grep -q FAIL $(runs:%=$(BUILD)/%.result)

$(BUILD):
	mkdir -p $@

# a run that times out, runs out of memory or ends otherwise than expected is a FAIL
define run_template
model.$(1): | $(BUILD)
	rm -f $(BUILD)/$(1).result
	sed $(foreach s,$($(1).set),-e 's/^  $(firstword $(subst =, ,$(s))): .*;/  $(subst =,: ,$(s));/') \
		-e '' $($(1).model).m > $(BUILD)/$(1).m
	$(foreach s,$($(1).set),grep -q '^  $(subst =,: ,$(s));' $(BUILD)/$(1).m &&) true
	$(RUMUR) --threads $(THREADS) $($(1).options) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	start=$$$$(date +%s); \
	( ulimit -v $(MEMORY_KB); timeout $(SECONDS_LIMIT) $(BUILD)/$(1) ) > $(BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$(1).log); \
	if [ "$($(1).expect)" = pass ]; then \
		if [ $$$$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then verdict=PASS; else verdict=FAIL; fi; \
	else \
		if [ $$$$status -eq 1 ] && grep -qF '$($(1).expect)' $(BUILD)/$(1).log; then verdict=PASS; else verdict=FAIL; fi; \
	fi; \
	echo "$$$$verdict $(1): exit $$$$status, $$$$states states, $$$$seconds s, expected $($(1).expect)" > $(BUILD)/$(1).result; \
	cat $(BUILD)/$(1).result
endef

$(foreach r,$(runs),$(eval $(call run_template,$(r))))

# replay control of the bank against its replay_q mutant: sby task, expected result
# the two wrong mutants must each fail on the ports, so the miter is seen to tell a real difference
SBY ?= sby
BANK_RTL ?= ../rtl/ddu_bank.sv

replay_q_at_1.expect := PASS
replay_q_at_0.expect := FAIL
stale_q_at_0.expect := FAIL

replay_tasks := replay_q_at_1 replay_q_at_0 stale_q_at_0
replay_runs := replay_extract replay_extract_changed $(replay_tasks:%=replay_%)

.PHONY: replay $(replay_runs:%=replay.%)

replay: $(replay_runs:%=replay.%)
	@cat $(replay_runs:%=$(BUILD)/%.result)
	@! grep -q '^FAIL' $(replay_runs:%=$(BUILD)/%.result)

# the miter's copy of the replay control, from its replay assign to the end of its register block
replay_block = awk '/^  assign replay    = /{on=1} on{print} on && /^  end$$/{exit}' $(1)

replay.replay_extract: | $(BUILD)
	rm -f $(BUILD)/replay_extract.result
	$(call replay_block,replay.sv) > $(BUILD)/replay_extract.miter.sv
	$(call replay_block,$(BANK_RTL)) > $(BUILD)/replay_extract.bank.sv
	lines=$$(wc -l < $(BUILD)/replay_extract.miter.sv); \
	if [ $$lines -gt 0 ] && diff $(BUILD)/replay_extract.miter.sv $(BUILD)/replay_extract.bank.sv > $(BUILD)/replay_extract.diff; \
	then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict replay_extract: $$lines lines of replay.sv against $(BANK_RTL), expected equal" > $(BUILD)/replay_extract.result; \
	cat $(BUILD)/replay_extract.result

# one changed line of the bank must be seen
replay.replay_extract_changed: | $(BUILD)
	rm -f $(BUILD)/replay_extract_changed.result
	sed 's/(phase_q == 2.d2)/(phase_q == 2'"'"'d1)/' $(BANK_RTL) > $(BUILD)/replay_extract_changed.rtl.sv
	$(call replay_block,replay.sv) > $(BUILD)/replay_extract_changed.miter.sv
	$(call replay_block,$(BUILD)/replay_extract_changed.rtl.sv) > $(BUILD)/replay_extract_changed.bank.sv
	changed=$$(diff $(BUILD)/replay_extract_changed.miter.sv $(BUILD)/replay_extract_changed.bank.sv | grep -c '^>'); \
	if [ $$changed -eq 1 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict replay_extract_changed: $$changed changed line seen, expected 1" > $(BUILD)/replay_extract_changed.result; \
	cat $(BUILD)/replay_extract_changed.result

# a run expected to fail must fail on the ports assertion with a counterexample
define replay_template
replay.replay_$(1): | $(BUILD)
	rm -f $(BUILD)/replay_$(1).result
	start=$$$$(date +%s); \
	timeout $(SECONDS_LIMIT) $(SBY) -f -d $(BUILD)/replay_$(1) replay.sby $(1) > $(BUILD)/replay_$(1).log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	result=$$$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(BUILD)/replay_$(1).log); \
	detail=$$$$(grep -o -e 'successful proof by k-induction' -e 'failed assertion replay_miter.ports .* step [0-9]*' \
	  $(BUILD)/replay_$(1).log | head -1 | sed 's/ at replay.sv:[0-9.-]*//'); \
	if [ "$$$$result" = "$($(1).expect)" ] && [ -n "$$$$detail" ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$$$verdict replay_$(1): sby $$$${result:-no result}, exit $$$$status, $$$${detail:-no proof or port counterexample}, $$$$seconds s, expected $($(1).expect)" \
	  > $(BUILD)/replay_$(1).result; \
	cat $(BUILD)/replay_$(1).result
endef

$(foreach t,$(replay_tasks),$(eval $(call replay_template,$(t))))
