BUILD ?= ../build/model
THREADS := 2
TIMEOUT := 300
CC := cc
CFLAGS := -O2 -mcx16 -std=c11
RUMUR := rumur

# the message model has no cycle once its request budget is spent, so a state with no rule left is a deadlock
DEADLOCK_llc_messages := stuck
DEADLOCK_llc_pipeline := stuttering

MESSAGE_RULES := RESET_GENERATION RETIRE_VICTIM_AT_LINE_WRITE WRITEBACK_COMPARE WRITE_GRANT \
                 DROP_CUT_WRITE CUT_WRITE_TIMEOUT
PIPELINE_RULES := ENQUEUE_AFTER_UPDATE COPY_AT_LOAD MERGE_UNTIL_FILL WRITEBACK_COMPARE_LIVE RETIRE_VICTIM_AT_LINE_WRITE \
                  RESET_GENERATION CREDIT_STALE LOOKUP_SEES_RETIRE MISS_RESERVATION

.PHONY: all faults fault clean
.SECONDARY:

all: $(BUILD)/llc_messages.pass $(BUILD)/llc_pipeline.pass

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a time-out, a crash or any error fails the target
$(BUILD)/%.pass: $(BUILD)/%.exe
	rm -f $@
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log || { tail -60 $(BUILD)/$*.log; exit 1; }
	grep -E "cover|states, .* rules fired" $(BUILD)/$*.log
	touch $@

# each plan rule switched off in turn must give a counterexample
faults: | $(BUILD)
	@for rule in $(MESSAGE_RULES); do \
	  $(MAKE) --no-print-directory fault MODEL=llc_messages RULE=$$rule || exit 1; \
	done
	@for rule in $(PIPELINE_RULES); do \
	  $(MAKE) --no-print-directory fault MODEL=llc_pipeline RULE=$$rule || exit 1; \
	done

fault: | $(BUILD)
	@sed 's/^  $(RULE): true;/  $(RULE): false;/' $(MODEL).m > $(BUILD)/$(MODEL)-$(RULE).m
	@grep -q '^  $(RULE): false;' $(BUILD)/$(MODEL)-$(RULE).m
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK_$(MODEL)) \
	  --output $(BUILD)/$(MODEL)-$(RULE).c $(BUILD)/$(MODEL)-$(RULE).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(MODEL)-$(RULE).exe $(BUILD)/$(MODEL)-$(RULE).c -lpthread
	@timeout $(TIMEOUT) $(BUILD)/$(MODEL)-$(RULE).exe > $(BUILD)/$(MODEL)-$(RULE).log 2>&1; \
	  test $$? -ne 124 || { echo "$(MODEL) without $(RULE): timed out"; exit 1; }
	@grep -q "error(s) found" $(BUILD)/$(MODEL)-$(RULE).log || { echo "$(MODEL) without $(RULE): no error"; exit 1; }
	@echo "$(MODEL) without $(RULE):" $$(grep -m1 -A2 "error trace for" $(BUILD)/$(MODEL)-$(RULE).log | tail -1)

clean:
	rm -rf $(BUILD)
