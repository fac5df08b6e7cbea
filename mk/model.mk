# protocol models, checked with rumur

MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS ?= 4
MODEL_NAMES := $(basename $(notdir $(wildcard $(MODEL_DIR)/*.m)))

# the rules before the models' findings, switched back by their constant
MODEL_BEFORE := -e 's/SCRUB_NOT_AT_OR_AFTER: true;/SCRUB_NOT_AT_OR_AFTER: false;/' \
                -e 's/OUTPUTS_HELD_IN_FIRST_RESET_CYCLE: true;/OUTPUTS_HELD_IN_FIRST_RESET_CYCLE: false;/' \
                -e 's/READ_BYTES_CHECKED: true;/READ_BYTES_CHECKED: false;/' \
                -e 's/CROSSING_SETS_FAR: true;/CROSSING_SETS_FAR: false;/'

.PHONY: model model-before
.SECONDARY:

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))

model-before: $(addprefix $(MODEL_BUILD)/before_,$(addsuffix .log,$(MODEL_NAMES)))

$(MODEL_BUILD)/before_%.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	sed $(MODEL_BEFORE) $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/before_%.c: $(MODEL_BUILD)/before_%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# the log is kept on failure so that the trace can be read
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	./$< > $@.part 2>&1; status=$$?; mv $@.part $@.out; \
	grep -A8 '^Status' $@.out; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $@.out; then mv $@.out $@; else exit 1; fi
