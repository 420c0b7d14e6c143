# PROTOCOL MODELS
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_RUMUR := rumur
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_NAMES := link_protocol release_pipeline

# Each switch puts back one fault, and its run must stop on the named check.
MODEL_FAULTS := CREDIT_START_WAITS PARTNERS_CLEAR_CREDITS MEMORY_DROPS_STALE \
  RGS_READ_IN_COMPARE_CYCLE RGS_CLEAR_ON_HIT BYPASS_WAITS_FOR_READ

MODEL_SOURCE_CREDIT_START_WAITS := link_protocol
MODEL_EXPECT_CREDIT_START_WAITS := credit pulse reached a partner in reset
MODEL_SOURCE_PARTNERS_CLEAR_CREDITS := link_protocol
MODEL_EXPECT_PARTNERS_CLEAR_CREDITS := partner credits never exceed the free skid entries
MODEL_SOURCE_MEMORY_DROPS_STALE := link_protocol
MODEL_EXPECT_MEMORY_DROPS_STALE := beat for a free slot
MODEL_SOURCE_RGS_READ_IN_COMPARE_CYCLE := release_pipeline
MODEL_EXPECT_RGS_READ_IN_COMPARE_CYCLE := lane carries the data of another group
MODEL_SOURCE_RGS_CLEAR_ON_HIT := release_pipeline
MODEL_EXPECT_RGS_CLEAR_ON_HIT := no two valid RGS entries carry one tag
MODEL_SOURCE_BYPASS_WAITS_FOR_READ := release_pipeline
MODEL_EXPECT_BYPASS_WAITS_FOR_READ := link output stage loaded twice in one cycle

.PHONY: model model-faults $(MODEL_NAMES:%=model-%) $(MODEL_FAULTS:%=model-fault-%)

model: $(MODEL_NAMES:%=model-%)

model-faults: $(MODEL_FAULTS:%=model-fault-%)

# BUILD
$(MODEL_BUILD):
	mkdir -p $@
	command -v $(MODEL_RUMUR) > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $@.tmp $<
	mv $@.tmp $@

# A fault run uses one thread, so that its trace is the same on every run.
$(MODEL_BUILD)/fault-%.c: $(MODEL_BUILD)/fault-%.m
	$(MODEL_RUMUR) --threads 1 --output $@.tmp $<
	mv $@.tmp $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_FAULTS:%=$(MODEL_BUILD)/fault-%.c)

define MODEL_FAULT_SOURCE
$(MODEL_BUILD)/fault-$(1).m: $(MODEL_DIR)/$(MODEL_SOURCE_$(1)).m | $(MODEL_BUILD)
	sed 's/^\(  $(1): \)true;/\1false;/' $$< > $$@.tmp
	grep -q '^  $(1): false;' $$@.tmp || { echo "model: switch $(1) not found in $$<"; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach fault,$(MODEL_FAULTS),$(eval $(call MODEL_FAULT_SOURCE,$(fault))))

# RUNS
# Runs take a lock, so that make -j never runs two verifiers at once.
define MODEL_CHECK
model-$(1): $(MODEL_BUILD)/$(1).verifier
	flock $(MODEL_BUILD)/run.lock timeout $(MODEL_TIME_LIMIT) $$< > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$(1).log; echo "model $(1): failed, see $(MODEL_BUILD)/$(1).log"; exit 1; }
	grep -qxE '[[:space:]]*No error found\.' $(MODEL_BUILD)/$(1).log \
	  || { echo "model $(1): no success line in $(MODEL_BUILD)/$(1).log"; exit 1; }
	tail -n 1 $(MODEL_BUILD)/$(1).log | grep -xE '[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' \
	  || { echo "model $(1): no state count at the end of $(MODEL_BUILD)/$(1).log"; exit 1; }
endef
$(foreach name,$(MODEL_NAMES),$(eval $(call MODEL_CHECK,$(name))))

define MODEL_FAULT_CHECK
model-fault-$(1): $(MODEL_BUILD)/fault-$(1).verifier
	flock $(MODEL_BUILD)/run.lock timeout $(MODEL_TIME_LIMIT) $$< > $(MODEL_BUILD)/fault-$(1).log 2>&1; \
	  test $$$$? -eq 1 || { echo "model fault $(1): no counterexample, see $(MODEL_BUILD)/fault-$(1).log"; exit 1; }
	grep -qxE '[[:space:]]*1 error\(s\) found\.' $(MODEL_BUILD)/fault-$(1).log \
	  || { echo "model fault $(1): no error count in $(MODEL_BUILD)/fault-$(1).log"; exit 1; }
	grep -A 2 'error trace for the error' $(MODEL_BUILD)/fault-$(1).log | grep -F '$(MODEL_EXPECT_$(1))' \
	  || { echo "model fault $(1): stopped on another check, see $(MODEL_BUILD)/fault-$(1).log"; exit 1; }
endef
$(foreach fault,$(MODEL_FAULTS),$(eval $(call MODEL_FAULT_CHECK,$(fault))))

# Leave the including Makefile's default goal as it was.
.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
