# ============================================================================
# Makefile : protocol model runs
# ============================================================================

BUILD   ?= $(abspath $(MODEL_DIR)/../build/murphi)
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16 -pthread
THREADS ?= 4
LIMIT   ?= 300

MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

RUNS := messages_fetch messages_stack pipeline

.PHONY: model clean
model: $(addprefix $(BUILD)/,$(addsuffix .log,$(RUNS)))

# ----------------------------------------------------------------------------
# Model sources by run
# ----------------------------------------------------------------------------

$(BUILD)/messages_fetch.m: $(MODEL_DIR)messages.m
	mkdir -p $(BUILD)
	cp $< $@

# The stack run swaps the traffic mix and uses two rays, one spill line.
$(BUILD)/messages_stack.m: $(MODEL_DIR)messages.m
	mkdir -p $(BUILD)
	sed -e 's/^  FETCH_TRAFFIC : true;/  FETCH_TRAFFIC : false;/' \
	    -e 's/^  STACK_TRAFFIC : false;/  STACK_TRAFFIC : true;/' \
	    -e 's/^  RAY_COUNT     : 3;/  RAY_COUNT     : 2;/' $< > $@
	grep -q '^  STACK_TRAFFIC : true;' $@
	grep -q '^  RAY_COUNT     : 2;' $@

$(BUILD)/pipeline.m: $(MODEL_DIR)pipeline.m
	mkdir -p $(BUILD)
	cp $< $@

# ----------------------------------------------------------------------------
# Verifier build and run
# ----------------------------------------------------------------------------

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A timeout or any error fails the run, and the log is kept for reading.
$(BUILD)/%.log: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $@.tmp 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "run time $$((end - start)) s" >> $@.tmp; \
	if [ $$status -eq 124 ]; then echo "$*: over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	  echo "$*: failed, see $@.tmp"; exit 1; fi; \
	mv $@.tmp $@; \
	grep -h 'states,' $@; tail -1 $@

clean:
	rm -f $(addprefix $(BUILD)/,$(foreach r,$(RUNS),$(r).m $(r).c $(r).bin $(r).log $(r).log.tmp))
