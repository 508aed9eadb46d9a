MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# The slot model runs without and with refresh windows, the psum model once
# for each adder depth under consideration
MODEL_RUNS := slot slot_refresh psum_depth2 psum_depth3

.PHONY: model model-unit model-cases

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).log)

$(MODEL_BUILD)/slot.m: $(MODEL_DIR)/slot.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/slot_refresh.m: $(MODEL_DIR)/slot.m
	mkdir -p $(@D)
	sed 's/^  REFRESH_WINDOWS: false;/  REFRESH_WINDOWS: true;/' $< > $@
	grep -q '^  REFRESH_WINDOWS: true;' $@

$(MODEL_BUILD)/psum_depth%.m: $(MODEL_DIR)/psum.m
	mkdir -p $(@D)
	sed 's/^  DEPTH: [0-9]*;/  DEPTH: $*;/' $< > $@
	grep -q '^  DEPTH: $*;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier that finds an error, or runs past the time limit, fails the target
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || { grep -v 'states explored' $@.part | tail -60; exit 1; }
	grep -q 'No error found' $@.part
	grep -v 'states explored' $@.part | tail -6
	mv $@.part $@

model-unit:
	python3 -m unittest discover -s $(MODEL_DIR) -p 'test_*.py'

model-cases:
	python3 $(MODEL_DIR)/ndp_model.py cases
