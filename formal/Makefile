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
