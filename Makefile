include flow/flow.mk
include flow/synth.mk
include flow/lec.mk
include model/model.mk
include scripts/checks.mk

LEVELS_ALL := ocm_slice ocm_top
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all ci lock bench early signoff checks handoff clean

all: $(foreach level,$(LEVELS_ALL),$(level)-place)

lock:
	signoff lock

# sign-off of the sources at both levels
bench:
	for level in $(LEVELS_ALL); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.bench || exit 1; \
	done

# constraints and taps of each placed level
early: $(foreach level,$(LEVELS_ALL),$(BUILD)/$(level)/layout/place.def)
	for level in $(LEVELS_ALL); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/layout/place.def --out $(SIGNOFF_OUT)/$$level.early || exit 1; \
	done

ci: bench all early checks check-faults lec-layout

clean:
	rm -rf $(BUILD)/*
