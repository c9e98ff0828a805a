BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_OUT := $(BUILD)/checks
CHECK_STAGE ?= place

# the router's own database by default; a run in plain openroad, which cannot
# read it, takes CHECK_FORMAT=def
CHECK_FORMAT ?= odb
PYTHON ?= python3

# levels with a placed database, in build order
CHECK_LEVELS := $(foreach level,ocm_slice ocm_top,$(if $(wildcard $(BUILD)/$(level)/layout/$(CHECK_STAGE).$(CHECK_FORMAT)),$(level)))

# the LEF files that a DEF needs when it is read without its database
CHECK_LEFS_CELLS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS_ocm_slice := $(CHECK_LEFS_CELLS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CHECK_LEFS_ocm_top := $(CHECK_LEFS_CELLS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BUILD)/ocm_slice/layout/abstract/ocm_slice.lef

# latest database of a level, for the threshold mix
last_database = $(lastword $(wildcard $(addprefix $(BUILD)/$(1)/layout/,$(addsuffix .$(CHECK_FORMAT),place cts route final))))

# every check runs, and the target fails at the end if one of them failed
# on a target that signoff/pending does not list
define run_check
	$(3) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL|INFO) ' $(2); \
	[ $$status -eq 0 ] || scripts/check_pending.sh $(1) $(2) || failed="$$failed $(2)";
endef

define level_checks
	$(call run_check,$(1),$(CHECK_OUT)/$(1)_floorplan.log,\
	  CHECK_DB=$(BUILD)/$(1)/layout/$(CHECK_STAGE).$(CHECK_FORMAT) CHECK_SETTINGS=flow/$(1)/settings.tcl \
	  CHECK_LEFS="$(CHECK_LEFS_$(1))" $(CHECK_RUN) scripts/check_floorplan.tcl) \
	$(call run_check,$(1),$(CHECK_OUT)/$(1)_vt.log,\
	  CHECK_DB=$(call last_database,$(1)) CHECK_LEFS="$(CHECK_LEFS_$(1))" $(CHECK_RUN) scripts/check_vt.tcl) \
	$(foreach netlist,$(BUILD)/$(1)/synth/netlist.v $(wildcard $(BUILD)/$(1)/layout/*.def),\
	  $(call run_check,$(1),$(CHECK_OUT)/$(1)_copies_$(notdir $(netlist)).log,\
	    $(PYTHON) scripts/check_copies.py $(netlist)))
endef

.PHONY: checks check-faults

checks:
	@mkdir -p $(CHECK_OUT)
	@test -n "$(CHECK_LEVELS)" || { echo "FAIL checks: no level has a $(CHECK_STAGE) database"; exit 1; }
	@failed=""; \
	$(foreach level,$(CHECK_LEVELS),$(call level_checks,$(level))) \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks on $(CHECK_LEVELS)"

# planted faults
# each check must fail on its bad input, and for the planted reason
FAULT_SOURCE := $(BUILD)/ocm_slice/layout/place.$(CHECK_FORMAT)
CHECK_FAULTS := macro_r90 m6_band pin_side scan_break
fault_check_macro_r90 := macro_orient
fault_check_m6_band := m6_bands
fault_check_pin_side := pin_sides
fault_check_scan_break := scan_chains

define expect_failure
	if $(2) > $(CHECK_OUT)/fault_$(1).log 2>&1; then \
	  echo "FAIL fault $(1): the check passed"; failed="$$failed $(1)"; \
	elif grep -q '^FAIL $(3) ' $(CHECK_OUT)/fault_$(1).log; then \
	  echo "PASS fault $(1): $$(grep '^FAIL $(3) ' $(CHECK_OUT)/fault_$(1).log | cut -c1-160)"; \
	else \
	  echo "FAIL fault $(1): no '$(3)' failure in $(CHECK_OUT)/fault_$(1).log"; failed="$$failed $(1)"; \
	fi;
endef

define floorplan_fault
	FAULT=$(1) CHECK_DB=$(FAULT_SOURCE) CHECK_LEFS="$(CHECK_LEFS_ocm_slice)" \
	  FAULT_DB=$(CHECK_OUT)/fault_$(1).$(CHECK_FORMAT) $(CHECK_RUN) tests/cases/checks_floorplan_faults.tcl \
	  > $(CHECK_OUT)/plant_$(1).log 2>&1 || { echo "FAIL fault $(1): not planted"; failed="$$failed $(1)"; }; \
	$(call expect_failure,$(1),\
	  CHECK_DB=$(CHECK_OUT)/fault_$(1).$(CHECK_FORMAT) CHECK_LEFS="$(CHECK_LEFS_ocm_slice)" \
	  CHECK_SETTINGS=flow/ocm_slice/settings.tcl $(CHECK_RUN) scripts/check_floorplan.tcl,$(fault_check_$(1)))
endef

check-faults:
	@mkdir -p $(CHECK_OUT)
	@failed=""; \
	$(foreach fault,$(CHECK_FAULTS),$(call floorplan_fault,$(fault))) \
	$(call expect_failure,slvt_heavy,\
	  CHECK_DB=tests/cases/checks_vt_slvt_heavy.def CHECK_LEFS="$(CHECK_LEFS_CELLS)" $(CHECK_RUN) scripts/check_vt.tcl,vt_mix) \
	$(call expect_failure,copies_folded,\
	  $(PYTHON) scripts/check_copies.py tests/cases/checks_copies_folded.v,copies) \
	if [ -n "$$failed" ]; then echo "FAIL check-faults:$$failed"; exit 1; fi; \
	echo "PASS check-faults: every planted fault was caught"
