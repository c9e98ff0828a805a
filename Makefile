include flow/flow.mk
include flow/synth.mk
include flow/lec.mk
include model/model.mk
include scripts/checks.mk

LEVELS_ALL := ocm_slice ocm_top
SIGNOFF_OUT := $(BUILD)/signoff

# how far CI takes each level's layout: the slice to its final database, the
# top through detailed routing and the stage after it
LAYOUT_CI := ocm_slice-final ocm_top-eco

.PHONY: all ci lock bench layout-ci early signoff signoff-run handoff pictures clean

all: layout-gds

lock:
	signoff lock

# the sources at both levels, with coverage and mutants
bench:
	for level in $(LEVELS_ALL); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$$level.bench || exit 1; \
	done

layout-ci: $(LAYOUT_CI)

# constraints and taps of each placed level
early: $(foreach level,$(LEVELS_ALL),$(BUILD)/$(level)/layout/place.odb)
	for level in $(LEVELS_ALL); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/layout/place.def --out $(SIGNOFF_OUT)/$$level.early || exit 1; \
	done

ci: bench layout-ci early flow-gate checks check-faults lec-layout

# every level to GDS, the whole sign-off of each (the slice first, since the
# top's run reads the slice's), recorded in runs/signoff.csv; 8 workers keep
# the top's run within the machine's 47 GB
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?= --record -j $(SIGNOFF_JOBS)

signoff-run: layout-gds
	for level in $(LEVELS_ALL); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	exit $${status:-0}

# the sign-off, the project's own checks and the hand-off views; a failed
# sign-off still runs the checks and builds the views, and fails the target
signoff:
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# views of both levels, the grade and its timing reports
handoff: $(foreach level,$(LEVELS_ALL),$(level)-handoff) $(HANDOFF)/grade.tcl grade-reports

$(HANDOFF)/grade.tcl: flow/grade.tcl
	@mkdir -p $(@D)
	cp $< $@

# the layout picture in the README, the routed top, scaled down from the
# layout tool's image of the final database
pictures: $(BUILD)/ocm_top/layout/final.png
	mkdir -p doc/images
	convert $< -resize 800x doc/images/ocm_top_routed.png

clean:
	rm -rf $(BUILD)/*
