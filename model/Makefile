# ----------------------------------------------------------------------------
# Makefile  Protocol model checks with rumur
# ----------------------------------------------------------------------------

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD     := $(abspath $(MODEL_DIR)/../build/model)

THREADS   := 3
LIMIT     := 300
RUMUR     := rumur --pack-state off
CC        := gcc
CFLAGS    := -O2 -mcx16
LDLIBS    := -lpthread

.PHONY: all message pipeline race starve scrub scrub-model stale rehold tools clean

all: message pipeline scrub

tools:
	@command -v rumur > /dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }
	@mkdir -p $(BUILD)

# Build and run one verifier. A run fails on any error, deadlock, coverage
# point not reached, or on reaching the time limit.
define verify
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c $(LDLIBS)
	@timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1): $$(grep -A2 '^State Space Explored' $(BUILD)/$(1).log | tail -1 | sed 's/^\s*//')"; \
	if [ $$status -eq 124 ]; then echo "$(1): did not finish within $(LIMIT) s"; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$(1).log && [ $$status -eq 0 ] || { grep -A3 'error trace for' $(BUILD)/$(1).log; echo "$(1): FAILED, see $(BUILD)/$(1).log"; exit 1; }
endef

message: tools
	cp $(MODEL_DIR)/message.m $(BUILD)/message.m
	$(call verify,message)

# Full-size tables for safety, then a smaller pending table for liveness
pipeline: tools
	cp $(MODEL_DIR)/pipeline.m $(BUILD)/pipeline.m
	$(call verify,pipeline)
	sed -e 's/^  MACRO_DEPTH  : 2;/  MACRO_DEPTH  : 1;/' \
	    -e 's/^  CHECK_LIVENESS : false;/  CHECK_LIVENESS : true;/' \
	    $(MODEL_DIR)/pipeline.m > $(BUILD)/pipeline_liveness.m
	[ $$(grep -c -e '^  MACRO_DEPTH  : 1;' -e '^  CHECK_LIVENESS : true;' $(BUILD)/pipeline_liveness.m) -eq 2 ]
	$(call verify,pipeline_liveness)

# The grant may be overtaken by a later probe. This run passes only when the
# checker finds the ownership error that the ordering rule prevents.
race: tools
	sed 's/^  GRANT_ORDERED : true;/  GRANT_ORDERED : false;/' $(MODEL_DIR)/message.m > $(BUILD)/message_race.m
	grep -q '^  GRANT_ORDERED : false;' $(BUILD)/message_race.m
	$(RUMUR) --threads 1 --output $(BUILD)/message_race.c $(BUILD)/message_race.m
	$(CC) $(CFLAGS) -o $(BUILD)/message_race $(BUILD)/message_race.c $(LDLIBS)
	timeout $(LIMIT) $(BUILD)/message_race > $(BUILD)/message_race.log 2>&1; [ $$? -eq 1 ]
	grep -E -A2 'error trace for' $(BUILD)/message_race.log
	grep -q -E 'invariant "(single writer|exclusive holder recorded|inclusion)" failed' $(BUILD)/message_race.log
	grep '^Rule' $(BUILD)/message_race.log

# A read that waits for a way does not close its set. This run passes only
# when the checker finds a later request granted ahead of the waiting read.
starve: tools
	sed 's/^  SET_CLOSE : true;/  SET_CLOSE : false;/' $(MODEL_DIR)/pipeline.m > $(BUILD)/pipeline_starve.m
	grep -q '^  SET_CLOSE : false;' $(BUILD)/pipeline_starve.m
	$(RUMUR) --threads 1 --output $(BUILD)/pipeline_starve.c $(BUILD)/pipeline_starve.m
	$(CC) $(CFLAGS) -o $(BUILD)/pipeline_starve $(BUILD)/pipeline_starve.c $(LDLIBS)
	timeout $(LIMIT) $(BUILD)/pipeline_starve > $(BUILD)/pipeline_starve.log 2>&1; [ $$? -eq 1 ]
	grep -E -A2 'error trace for' $(BUILD)/pipeline_starve.log
	grep -q 'request accepted after the close granted before the waiting read' $(BUILD)/pipeline_starve.log
	grep '^Rule' $(BUILD)/pipeline_starve.log

# ----------------------------------------------------------------------------
# Rev B scrubber
# ----------------------------------------------------------------------------

# The scrub model is pipeline.m with a patch. A hunk that no longer applies
# exactly fails the build, so a change of pipeline.m is carried over by hand.
scrub-model: tools
	patch --quiet --no-backup-if-mismatch -F 0 -o $(BUILD)/pipeline_scrub.m \
	    $(MODEL_DIR)/pipeline.m $(MODEL_DIR)/pipeline_scrub.patch

# One way with liveness, then two ways with correctable errors only
scrub: scrub-model
	$(call verify,pipeline_scrub)
	sed -e 's/^  WAYS         : 1;/  WAYS         : 2;/' \
	    -e 's/^  UNCORRECTABLE : true;/  UNCORRECTABLE : false;/' \
	    -e 's/^  CHECK_LIVENESS : true;/  CHECK_LIVENESS : false;/' \
	    $(BUILD)/pipeline_scrub.m > $(BUILD)/pipeline_scrub_ways.m
	[ $$(grep -c -e '^  WAYS         : 2;' -e '^  UNCORRECTABLE : false;' \
	    -e '^  CHECK_LIVENESS : false;' $(BUILD)/pipeline_scrub_ways.m) -eq 3 ]
	$(call verify,pipeline_scrub_ways)

# Build a variant with one rule switched off, run it on one thread, and
# pass only when the checker fails on the expected assertion.
define refute
	sed 's/^  $(2) : true;/  $(2) : false;/' $(BUILD)/pipeline_scrub.m > $(BUILD)/$(1).m
	grep -q '^  $(2) : false;' $(BUILD)/$(1).m
	$(RUMUR) --threads 1 --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c $(LDLIBS)
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; [ $$? -eq 1 ]
	grep -E -A2 'error trace for' $(BUILD)/$(1).log
	grep -q 'Assertion failed: .*$(3)' $(BUILD)/$(1).log
	grep '^Rule' $(BUILD)/$(1).log
endef

# The scrub decides without DECIDE's forwarding of the item ahead
stale: scrub-model
	$(call refute,pipeline_scrub_stale,SCRUB_FORWARD,scrub rewrite is not the newest entry)

# The scrub skips only a set whose hold it matched at MATCH
rehold: scrub-model
	$(call refute,pipeline_scrub_rehold,SCRUB_SKIP_LATE,second set hold of one set)

clean:
	rm -rf $(BUILD)
