BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_OUT := $(BUILD)/checks
CHECK_STAGE ?= place

# the router's own database by default; a run in plain openroad, which cannot
# read it, takes CHECK_FORMAT=def
CHECK_FORMAT ?= odb
PYTHON ?= python3

# levels with a placed database, in build order
CHECK_LEVELS = $(foreach level,ocm_slice ocm_top,$(if $(wildcard $(BUILD)/$(level)/layout/$(CHECK_STAGE).$(CHECK_FORMAT)),$(level)))

# the LEF files that a DEF needs when it is read without its database
CHECK_LEFS_CELLS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS_ocm_slice := $(CHECK_LEFS_CELLS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CHECK_LEFS_ocm_top := $(CHECK_LEFS_CELLS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BUILD)/ocm_slice/layout/abstract/ocm_slice.lef

# latest database of a level before fill, which would count in the utilization;
# an earlier CHECK_STAGE (floorplan, pdn) is taken when nothing later exists
check_stages = $(filter-out place cts route eco,$(CHECK_STAGE)) place cts route eco
last_database = $(lastword $(wildcard $(addprefix $(BUILD)/$(1)/layout/,$(addsuffix .$(CHECK_FORMAT),$(check_stages)))))

# every check runs, and the target fails at the end if one of them failed
# on a target that signoff/pending does not list
define run_check
	$(3) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL|INFO) ' $(2); \
	[ $$status -eq 0 ] || scripts/check_pending.sh $(1) $(2) || failed="$$failed $(2)";
endef

define level_checks
	$(call run_check,$(1),$(CHECK_OUT)/$(1)_floorplan.log,\
	  CHECK_DB=$(call last_database,$(1)) CHECK_SETTINGS=flow/$(1)/settings.tcl \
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
# each check must fail on its bad input, and for the planted reason; the
# slice's are planted in its placed database and the top's in its last one
FAULT_SOURCE_ocm_slice := $(BUILD)/ocm_slice/layout/place.$(CHECK_FORMAT)
FAULT_SOURCE_ocm_top = $(call last_database,ocm_top)
CHECK_FAULTS_ocm_slice := macro_r90 m6_band pin_side scan_break
CHECK_FAULTS_ocm_top := noc_pin_out lane_swap clk_aside apb_pin_high m6_column margin_wide \
  outline_tall die_grown port_stage_full log_macro_south log_macro_mx
fault_check_macro_r90 := macro_orient
fault_check_m6_band := m6_bands
fault_check_pin_side := pin_sides
fault_check_scan_break := scan_chains
fault_check_noc_pin_out := pin_sides
fault_check_lane_swap := pin_sides
fault_check_clk_aside := pin_sides
fault_check_apb_pin_high := pin_sides
fault_check_m6_column := m6_bands
fault_check_margin_wide := channels
fault_check_outline_tall := outline
fault_check_die_grown := die_area
fault_check_port_stage_full := port_stage
fault_check_log_macro_south := log_macros
fault_check_log_macro_mx := log_macros

define expect_failure
	if $(2) > $(CHECK_OUT)/fault_$(1).log 2>&1; then \
	  echo "FAIL fault $(1): the check passed"; failed="$$failed $(1)"; \
	elif grep -q '^FAIL $(3) ' $(CHECK_OUT)/fault_$(1).log; then \
	  echo "PASS fault $(1): $$(grep '^FAIL $(3) ' $(CHECK_OUT)/fault_$(1).log | cut -c1-160)"; \
	else \
	  echo "FAIL fault $(1): no '$(3)' failure in $(CHECK_OUT)/fault_$(1).log"; failed="$$failed $(1)"; \
	fi;
endef

# floorplan_fault fault level
define floorplan_fault
	if [ ! -f "$(FAULT_SOURCE_$(2))" ]; then \
	  echo "FAIL fault $(1): no $(2) database to plant it in"; failed="$$failed $(1)"; \
	else \
	  FAULT=$(1) CHECK_DB=$(FAULT_SOURCE_$(2)) CHECK_LEFS="$(CHECK_LEFS_$(2))" \
	    FAULT_DB=$(CHECK_OUT)/fault_$(1).$(CHECK_FORMAT) $(CHECK_RUN) tests/cases/checks_floorplan_faults.tcl \
	    > $(CHECK_OUT)/plant_$(1).log 2>&1 || { echo "FAIL fault $(1): not planted"; failed="$$failed $(1)"; }; \
	  $(call expect_failure,$(1),\
	    CHECK_DB=$(CHECK_OUT)/fault_$(1).$(CHECK_FORMAT) CHECK_LEFS="$(CHECK_LEFS_$(2))" \
	    CHECK_SETTINGS=flow/$(2)/settings.tcl $(CHECK_RUN) scripts/check_floorplan.tcl,$(fault_check_$(1))) \
	fi;
endef

check-faults:
	@mkdir -p $(CHECK_OUT)
	@failed=""; \
	$(foreach level,ocm_slice ocm_top,$(foreach fault,$(CHECK_FAULTS_$(level)),$(call floorplan_fault,$(fault),$(level)))) \
	$(call expect_failure,slvt_heavy,\
	  CHECK_DB=tests/cases/checks_vt_slvt_heavy.def CHECK_LEFS="$(CHECK_LEFS_CELLS)" $(CHECK_RUN) scripts/check_vt.tcl,vt_mix) \
	$(call expect_failure,copies_folded,\
	  $(PYTHON) scripts/check_copies.py tests/cases/checks_copies_folded.v,copies) \
	$(call expect_failure,flow_negative_slack,\
	  scripts/flow_gate.sh ocm_fault tests/cases/flow_gate,ocm_fault.flow_setup) \
	$(call expect_failure,flow_unrouted_net,\
	  scripts/flow_gate.sh ocm_unrouted tests/cases/flow_gate,ocm_unrouted.flow_unrouted) \
	$(call expect_failure,flow_eco_unrouted_net,\
	  scripts/flow_gate.sh ocm_eco_unrouted tests/cases/flow_gate,ocm_eco_unrouted.flow_unrouted) \
	$(routed_faults) \
	if [ -n "$$failed" ]; then echo "FAIL check-faults:$$failed"; exit 1; fi; \
	echo "PASS check-faults: every planted fault was caught"

# routed layouts
# clock trunks and reserved M6 tracks, clock slew at every corner and mode,
# skew and insertion delay, the IR budget of each level, scan shift through
# every chain and unknown outputs after reset; a level that is not routed yet
# fails
CLOCK_LEVELS ?= ocm_slice ocm_top
CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func shift
routed_database = $(or $(ROUTED_DB_$(1)),$(lastword $(wildcard $(addprefix $(BUILD)/$(1)/layout/,$(addsuffix .$(CHECK_FORMAT),route eco final)))))
CLOCK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_WORK=$(CHECK_OUT)/parasitics
CHECK_VIEWS_ocm_top := $(BUILD)/ocm_slice/layout/abstract/ocm_slice_CORNER.lib
SLICES := u_slice0 u_slice1 u_slice2 u_slice3

define routed_check
	if [ -z "$(call routed_database,$(1))" ]; then \
	  echo "FAIL routed        $(1) has no routed database"; failed="$$failed $(1)"; \
	else $(call run_check,$(1),$(2),$(3)) fi;
endef

define finish
	if [ -n "$$failed" ]; then echo "FAIL $(1):$$failed"; exit 1; fi; echo "PASS $(1) on $(CLOCK_LEVELS)"
endef

.PHONY: clock-routing clock-slew clock-tree ir-split scan-shift reset-x

clock-routing:
	@mkdir -p $(CHECK_OUT)
	@failed=""; \
	$(foreach level,$(CLOCK_LEVELS),$(call routed_check,$(level),$(CHECK_OUT)/$(level)_clock_routing.log,\
	  CHECK_DB=$(call routed_database,$(level)) CHECK_LEFS="$(CHECK_LEFS_$(level))" $(CHECK_RUN) scripts/check_clock_routing.tcl)) \
	$(call finish,clock-routing)

# one session for each corner and mode
clock-slew:
	@mkdir -p $(CHECK_OUT)
	@failed=""; \
	$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),\
	  $(call routed_check,$(level),$(CHECK_OUT)/$(level)_clock_slew_$(corner)_$(mode).log,\
	    CHECK_DB=$(call routed_database,$(level)) CHECK_LEFS="$(CHECK_LEFS_$(level))" CHECK_CORNER=$(corner) \
	    CHECK_MODE=$(mode) CHECK_VIEWS="$(CHECK_VIEWS_$(level))" $(CLOCK_ENV) $(CHECK_RUN) scripts/check_clock_slew.tcl)))) \
	$(call finish,clock-slew)

# the slice from its own database, the top flat with the slices' netlists
# and parasitics once both are final
TREE_ocm_slice = CHECK_DB=$(call routed_database,ocm_slice) CHECK_LEFS="$(CHECK_LEFS_ocm_slice)"
TREE_ocm_top = CHECK_FLAT=ocm_top \
  CHECK_NETLISTS="$(BUILD)/ocm_top/layout/final.v $(BUILD)/ocm_slice/layout/final.v" \
  CHECK_SPEFS="- $(BUILD)/ocm_top/layout/final.spef $(foreach slice,$(SLICES),$(slice) $(BUILD)/ocm_slice/layout/final.spef)"

clock-tree:
	@mkdir -p $(CHECK_OUT)
	@failed=""; \
	$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),\
	  $(call routed_check,$(level),$(CHECK_OUT)/$(level)_clock_tree_$(corner).log,\
	    $(TREE_$(level)) CHECK_CORNER=$(corner) $(CLOCK_ENV) $(CHECK_RUN) scripts/check_clock_tree.tcl))) \
	$(call finish,clock-tree)

# setup and hold of the top flat, with each slice's netlist and parasitics,
# at the slow and fast corners in both modes
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(CHECK_OUT)
	@failed=""; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call routed_check,ocm_top,$(CHECK_OUT)/ocm_top_flat_$(corner)_$(mode).log,\
	    $(TREE_ocm_top) CHECK_CORNER=$(corner) CHECK_MODE=$(mode) CHECK_REPORTS=$(CHECK_OUT)/flat \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_RUN) scripts/flat_timing.tcl))) \
	if [ -n "$$failed" ]; then echo "FAIL flat-timing:$$failed"; exit 1; fi; echo "PASS flat-timing"

# Timing under the grade at the slow and fast corners in both modes, for the
# hand-off: each level from its final database with its own parasitics of
# that corner, then the flat reports above. A report that could not be made
# fails the target; a slack miss is only reported.
GRADE_OUT = $(HANDOFF)/timing
GRADE_LEVELS := ocm_slice ocm_top
GRADE_CORNERS := SS FF
GRADE_MODES := func shift
lower = $(subst F,f,$(subst S,s,$(subst T,t,$(1))))
grade_spef = $(BUILD)/$(1)/layout/abstract/$(1)_$(call lower,$(2)).spef

define grade_level
	CHECK_DB=$(BUILD)/$(1)/layout/final.odb CHECK_CORNER=$(2) CHECK_MODE=$(3) \
	  CHECK_VIEWS="$(CHECK_VIEWS_$(1))" CHECK_SPEF=$(call grade_spef,$(1),$(2)) \
	  GRADE_REPORTS=$(GRADE_OUT) PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_RUN) scripts/grade_report.tcl \
	  > $(GRADE_OUT)/$(1)_$(2)_$(3).log 2>&1 || failed="$$failed $(1)_$(2)_$(3)"; \
	grep -h '^INFO grade' $(GRADE_OUT)/$(1)_$(2)_$(3).log | cut -c20- >> $(GRADE_OUT)/summary.txt; \
	echo >> $(GRADE_OUT)/summary.txt;
endef

# the flat check's report under a header like the levels'
define grade_flat
	if [ -s $(CHECK_OUT)/flat/ocm_top_flat_$(1)_$(2)_$(3).rpt ]; then \
	  { echo "flat timing of ocm_top at $(1) in $(2): ocm_top_$(2).sdc with the grade, across the levels"; \
	    echo "  the top's and the slices' final netlists and parasitics (scripts/flat_timing.tcl)"; \
	    echo "estimate: the SRAM macros are timed from their typical view at every corner, under the grade's macro derate"; \
	    grep -h ' flat_$(3)_$(call lower,$(1))_$(2) ' $(CHECK_OUT)/ocm_top_flat_$(1)_$(2).log; \
	    echo; cat $(CHECK_OUT)/flat/ocm_top_flat_$(1)_$(2)_$(3).rpt; } > $(GRADE_OUT)/ocm_top_flat_$(1)_$(2)_$(3).rpt; \
	  sed -n '1,4p' $(GRADE_OUT)/ocm_top_flat_$(1)_$(2)_$(3).rpt >> $(GRADE_OUT)/summary.txt; echo >> $(GRADE_OUT)/summary.txt; \
	else failed="$$failed ocm_top_flat_$(1)_$(2)_$(3)"; fi;
endef

.PHONY: grade-reports
grade-reports: $(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/layout/final.odb \
    $(foreach corner,$(GRADE_CORNERS),$(call grade_spef,$(level),$(corner)))) $(SLICE_VIEWS)
	@rm -rf $(GRADE_OUT) $(CHECK_OUT)/flat
	@mkdir -p $(GRADE_OUT)
	@failed=""; \
	$(foreach level,$(GRADE_LEVELS),$(foreach corner,$(GRADE_CORNERS),$(foreach mode,$(GRADE_MODES),\
	  $(call grade_level,$(level),$(corner),$(mode))))) \
	echo "$$failed" > $(GRADE_OUT)/failed
	-$(MAKE) --no-print-directory flat-timing
	@failed="$$(cat $(GRADE_OUT)/failed)"; rm $(GRADE_OUT)/failed; \
	$(foreach corner,$(GRADE_CORNERS),$(foreach mode,$(GRADE_MODES),$(foreach check,setup hold,\
	  $(call grade_flat,$(corner),$(mode),$(check))))) \
	cat $(GRADE_OUT)/summary.txt; \
	if [ -n "$$failed" ]; then echo "FAIL grade-reports:$$failed"; exit 1; fi; \
	echo "PASS grade-reports: $(GRADE_OUT)"

# reads the sign-off reports, so it runs after the sign-off command
IR_REPORTS ?= $(BUILD)/signoff
ir-split:
	@$(PYTHON) scripts/check_ir_split.py $(IR_REPORTS)

# simulations
SCAN_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_NETLISTS_ocm_slice ?= $(BUILD)/ocm_slice/layout/final.v
SCAN_NETLISTS_ocm_top ?= $(BUILD)/ocm_top/layout/final.v $(BUILD)/ocm_slice/layout/final.v
SIM_MACROS := tb/macros/fakeram_256x128.sv tb/macros/fakeram7_256x32.sv tb/macros/fakeram_256x64.sv

# scan_shift level folder netlists
define scan_shift
	( mkdir -p $(2) && \
	  $(PYTHON) scripts/scan_netlist.py --models $(SCAN_MODELS) --out $(2) --top $(1) $(3) && \
	  { echo +incdir+$(2); ls $(SCAN_MODELS)/asap7sc7p5t_*_RVT_*.v; \
	    printf '%s\n' $(2)/cells.v $(SIM_MACROS) $(3) tests/scan_shift_tb.sv; } > $(2)/files.f && \
	  $(call SCAN_SIM,$(2)/files.f,scan_shift_tb) )
endef

scan-shift:
	@mkdir -p $(CHECK_OUT)
	@failed=""; \
	$(foreach level,$(CLOCK_LEVELS),$(call run_check,$(level),$(CHECK_OUT)/$(level)_scan_shift.log,\
	  $(call scan_shift,$(level),$(CHECK_OUT)/scan_$(level),$(SCAN_NETLISTS_$(level))))) \
	$(call finish,scan-shift)

# reset_x level folder rtl
define reset_x
	( mkdir -p $(2) && \
	  printf '%s\n' $(3) tb/macros/ICGx1_ASAP7_75t_R.sv $(SIM_MACROS) tests/reset_x_$(subst ocm_,,$(1))_tb.sv > $(2)/files.f && \
	  $(call RESET_SIM,$(2)/files.f,reset_x_$(subst ocm_,,$(1))_tb) )
endef
rtl_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

reset-x:
	@mkdir -p $(CHECK_OUT)
	@failed=""; \
	$(foreach level,ocm_slice ocm_top,$(call run_check,$(level),$(CHECK_OUT)/$(level)_reset_x.log,\
	  $(call reset_x,$(level),$(CHECK_OUT)/reset_$(level),$(call rtl_files,$(level))))) \
	$(call finish,reset-x)

# the project's own checks on the final layouts, which the signoff target runs
# after the sign-off command (a prerequisite of that target would run before
# the layouts exist)
OWN_CHECKS := clock-routing clock-slew clock-tree flat-timing scan-shift reset-x ir-split checks lec-layout check-faults

# planted faults of the routed checks, on scratch copies of the slice
ROUTED_FAULT_SOURCE = $(call routed_database,ocm_slice)
FAULT_SPEF := $(CHECK_OUT)/fault_parasitics/ocm_slice_SS_func.spef
FAULT_ENV = CHECK_LEFS="$(CHECK_LEFS_ocm_slice)" PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=SS CHECK_MODE=func

define layout_fault
	FAULT=$(1) CHECK_DB=$(ROUTED_FAULT_SOURCE) CHECK_LEFS="$(CHECK_LEFS_ocm_slice)" \
	  FAULT_DB=$(CHECK_OUT)/fault_$(1).$(CHECK_FORMAT) $(CHECK_RUN) tests/cases/clock_faults.tcl \
	  > $(CHECK_OUT)/plant_$(1).log 2>&1 || { echo "FAIL fault $(1): not planted"; failed="$$failed $(1)"; }; \
	$(call expect_failure,$(1),\
	  CHECK_DB=$(CHECK_OUT)/fault_$(1).$(CHECK_FORMAT) CHECK_LEFS="$(CHECK_LEFS_ocm_slice)" \
	  $(CHECK_RUN) scripts/check_clock_routing.tcl,$(2))
endef

define spef_fault
	$(PYTHON) tests/cases/spef_fault.py $(FAULT_SPEF) $(CHECK_OUT)/fault_$(1).spef $(2) \
	  > $(CHECK_OUT)/plant_$(1).log 2>&1 || { echo "FAIL fault $(1): not planted"; failed="$$failed $(1)"; }; \
	$(call expect_failure,$(1),\
	  CHECK_DB=$(ROUTED_FAULT_SOURCE) CHECK_SPEF=$(CHECK_OUT)/fault_$(1).spef $(FAULT_ENV) $(CHECK_RUN) $(3),$(4))
endef

define routed_faults
	$(call layout_fault,trunk_m3,trunk_layers .*worst net fault_trunk) \
	$(call layout_fault,m6_wire,m6_tracks) \
	CHECK_DB=$(ROUTED_FAULT_SOURCE) $(FAULT_ENV) CHECK_WORK=$(CHECK_OUT)/fault_parasitics \
	  $(CHECK_RUN) scripts/check_clock_slew.tcl > $(CHECK_OUT)/plant_parasitics.log 2>&1; \
	$(call spef_fault,heavy_leaf,'clknet_leaf_*' 40 1,scripts/check_clock_slew.tcl,clock_slew) \
	$(call spef_fault,slow_leaf,'clknet_leaf_*' 1 200,scripts/check_clock_tree.tcl,skew_clk) \
	$(PYTHON) tests/cases/spef_fault.py $(BUILD)/ocm_slice/layout/final.spef $(CHECK_OUT)/fault_slow_data.spef \
	  '*rsp_data*' 40 200 > $(CHECK_OUT)/plant_slow_data.log 2>&1 || { echo "FAIL fault slow_data: not planted"; failed="$$failed slow_data"; }; \
	$(call expect_failure,slow_data,\
	  CHECK_FLAT=ocm_slice CHECK_NETLISTS=$(BUILD)/ocm_slice/layout/final.v CHECK_SPEFS="- $(CHECK_OUT)/fault_slow_data.spef" \
	  CHECK_CORNER=SS CHECK_MODE=func CHECK_REPORTS=$(CHECK_OUT)/fault_flat PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_RUN) scripts/flat_timing.tcl,flat_setup_ss_func) \
	sed '/flow grade\.tcl\]$$/d' constraints/ocm_slice_func.sdc > $(CHECK_OUT)/fault_grade_missing.sdc; \
	$(call expect_failure,grade_missing,\
	  CHECK_DB=$(ROUTED_FAULT_SOURCE) CHECK_SDC=$(CHECK_OUT)/fault_grade_missing.sdc \
	  CHECK_SPEF=$(BUILD)/ocm_slice/layout/final.spef GRADE_REPORTS=$(CHECK_OUT)/fault_grade $(FAULT_ENV) \
	  $(CHECK_RUN) scripts/grade_report.tcl,grade) \
	$(call expect_failure,ir_over,$(PYTHON) scripts/check_ir_split.py tests/cases/ir_split_over,ir_split) \
	$(call expect_failure,ir_missing,$(PYTHON) scripts/check_ir_split.py tests/cases/ir_split_missing,ir_split) \
	mkdir -p $(CHECK_OUT)/fault_scan && \
	  sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(firstword $(SCAN_NETLISTS_ocm_slice)) > $(CHECK_OUT)/fault_scan/ocm_slice.v; \
	$(call expect_failure,scan_enable,\
	  $(call scan_shift,ocm_slice,$(CHECK_OUT)/fault_scan/sim,$(CHECK_OUT)/fault_scan/ocm_slice.v),scan_shift) \
	mkdir -p $(CHECK_OUT)/fault_reset && sed '/rsp_port <= .0;/d' rtl/ocm_slice.sv > $(CHECK_OUT)/fault_reset/ocm_slice.sv; \
	$(call expect_failure,reset_port,\
	  $(call reset_x,ocm_slice,$(CHECK_OUT)/fault_reset/sim,$(subst rtl/ocm_slice.sv,$(CHECK_OUT)/fault_reset/ocm_slice.sv,$(call rtl_files,ocm_slice))),reset_x)
endef

# the layout flow's own bars in CI: router violations and slack of each level's last stage
.PHONY: flow-gate
flow-gate:
	@failed=""; \
	for level in ocm_slice ocm_top; do \
	  scripts/flow_gate.sh $$level $(BUILD) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL flow-gate:$$failed"; exit 1; fi
