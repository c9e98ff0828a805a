ifndef PNR
include tools/tools.mk
endif

# tool-specific hooks may add to the clock tree and routing steps
CTS_HOOK ?=
ROUTE_HOOK ?=

BUILD ?= build
FLOW := flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LEVELS := ocm_slice ocm_top

NETLIST_ocm_slice ?= $(BUILD)/ocm_slice/synth/netlist.v
NETLIST_ocm_top ?= $(BUILD)/ocm_top/synth/netlist.v
SDC_ocm_slice := constraints/ocm_slice_func.sdc
SDC_ocm_top := constraints/ocm_top_func.sdc
MACROS_ocm_slice := fakeram_256x128 fakeram7_256x32
MACROS_ocm_top := fakeram_256x64

# the top reads the slice as a block
BLOCK_VIEWS := $(BUILD)/ocm_slice/layout/abstract
BLOCKS_ocm_top := ocm_slice
SLICE_VIEWS := $(addprefix $(BLOCK_VIEWS)/,ocm_slice.lef ocm_slice_ss.lib ocm_slice_ff.lib ocm_slice_tt.lib)
VIEW_STAGE ?= final
IMAGE_STAGE ?= final

# the grade is sourced by the constraints, so its content is an input of every stage
COMMON_SCRIPTS := $(FLOW)/setup.tcl $(FLOW)/grade.tcl tools/tools.mk
FLOORPLAN_SCRIPTS := $(FLOW)/tracks.tcl $(FLOW)/m6_bands.tcl $(FLOW)/scan_swap.tcl
PLACE_SCRIPTS := $(FLOW)/clock_gate_split.tcl $(FLOW)/scan_stitch.tcl $(FLOW)/reports.tcl

# content stamps
# a stamp holds the sums of its inputs and is rewritten only when they change,
# so that a stage reruns on new content and not on a newer date
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run_stage level script log settings
define run_stage
	cd $(CURDIR) && LEVEL=$(1) OUT=$(BUILD)/$(1)/layout FLOW_DIR=$(FLOW) \
	  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
	  MACROS="$(MACROS_$(1))" BLOCKS="$(BLOCKS_$(1))" BLOCK_VIEWS=$(BLOCK_VIEWS) $(4) \
	  $(PNR) $(2) > $(BUILD)/$(1)/layout/$(3).log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/layout/$(3).log; exit 1)
endef

define level_rules
$(1)_dir := $(BUILD)/$(1)/layout

$$($(1)_dir)/floorplan.sums: $(NETLIST_$(1)) $(SDC_$(1)) $(FLOW)/$(1)/floorplan.tcl $(FLOW)/$(1)/settings.tcl \
    $(FLOORPLAN_SCRIPTS) $(COMMON_SCRIPTS) $(if $(BLOCKS_$(1)),$(SLICE_VIEWS)) FORCE
	$$(stamp)
$$($(1)_dir)/floorplan.odb: $$($(1)_dir)/floorplan.sums
	$$(call run_stage,$(1),$(FLOW)/$(1)/floorplan.tcl,floorplan)

$$($(1)_dir)/pdn.sums: $$($(1)_dir)/floorplan.odb $(FLOW)/$(1)/pdn.tcl $(FLOW)/m6_bands.tcl \
    $(COMMON_SCRIPTS) FORCE
	$$(stamp)
$$($(1)_dir)/pdn.odb: $$($(1)_dir)/pdn.sums
	$$(call run_stage,$(1),$(FLOW)/$(1)/pdn.tcl,pdn)

$$($(1)_dir)/place.sums: $$($(1)_dir)/pdn.odb $(SDC_$(1)) $(FLOW)/place.tcl $(FLOW)/$(1)/settings.tcl \
    $(PLACE_SCRIPTS) $(COMMON_SCRIPTS) FORCE
	$$(stamp)
$$($(1)_dir)/place.odb: $$($(1)_dir)/place.sums
	$$(call run_stage,$(1),$(FLOW)/place.tcl,place)

$$($(1)_dir)/cts.sums: $$($(1)_dir)/place.odb $(SDC_$(1)) $(FLOW)/cts.tcl $(FLOW)/$(1)/settings.tcl \
    $(FLOW)/scan_leaf_order.tcl $(FLOW)/scan_port_delay.tcl $(FLOW)/port_clock.tcl $(FLOW)/clock_gate_split.tcl $(FLOW)/clock_cell_rows.tcl \
    $(FLOW)/reports.tcl $(COMMON_SCRIPTS) $(CTS_HOOK) FORCE
	$$(stamp)
$$($(1)_dir)/cts.odb: $$($(1)_dir)/cts.sums
	$$(call run_stage,$(1),$(FLOW)/cts.tcl,cts,CORNERS="SS FF" CTS_HOOK=$(CTS_HOOK))

$$($(1)_dir)/route.sums: $$($(1)_dir)/cts.odb $(SDC_$(1)) $(FLOW)/route.tcl $(FLOW)/$(1)/settings.tcl \
    $(FLOW)/reports.tcl $(COMMON_SCRIPTS) $(ROUTE_HOOK) FORCE
	$$(stamp)
$$($(1)_dir)/route.odb: $$($(1)_dir)/route.sums
	$$(call run_stage,$(1),$(FLOW)/route.tcl,route,CORNERS="SS FF" ROUTE_HOOK=$(ROUTE_HOOK))

$$($(1)_dir)/%.png: $$($(1)_dir)/%.odb $(FLOW)/image.tcl
	$$(call draw,$(1),$$*)

$$($(1)_dir)/eco.sums: $$($(1)_dir)/route.odb $(SDC_$(1)) $(FLOW)/eco.tcl $(FLOW)/$(1)/settings.tcl \
    $(FLOW)/reports.tcl $(COMMON_SCRIPTS) $(ROUTE_HOOK) FORCE
	$$(stamp)
$$($(1)_dir)/eco.odb: $$($(1)_dir)/eco.sums
	$$(call run_stage,$(1),$(FLOW)/eco.tcl,eco,CORNERS="SS FF" ROUTE_HOOK=$(ROUTE_HOOK))

$$($(1)_dir)/fill.sums: $$($(1)_dir)/eco.odb $(FLOW)/fill.tcl $(COMMON_SCRIPTS) FORCE
	$$(stamp)
$$($(1)_dir)/fill.odb: $$($(1)_dir)/fill.sums
	$$(call run_stage,$(1),$(FLOW)/fill.tcl,fill)

$$($(1)_dir)/final.sums: $$($(1)_dir)/fill.odb $(SDC_$(1)) $(FLOW)/final.tcl $(FLOW)/$(1)/settings.tcl $(FLOW)/reports.tcl \
    $(COMMON_SCRIPTS) FORCE
	$$(stamp)
$$($(1)_dir)/final.odb $$($(1)_dir)/final.def $$($(1)_dir)/final.v $$($(1)_dir)/final.spef &: $$($(1)_dir)/final.sums
	$$(call run_stage,$(1),$(FLOW)/final.tcl,final,CORNERS="SS FF")

$$($(1)_dir)/final.gds: $$($(1)_dir)/final.def $(FLOW)/gds.py $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/layout/final.gds)
	$$(call merge_gds,$(1))

# views of the level seen from outside
# Each corner's timing view is written by a run of its own, because with
# several corners loaded the fast view takes the slow corner's delays and
# hides hold misses in the level above.
$(1)_views := $$($(1)_dir)/abstract
$(1)_view_files := $$(addprefix $$($(1)_views)/,$(1).lef $(1)_ss.lib $(1)_ff.lib $(1)_tt.lib)
$(1)_spef_files := $$(addprefix $$($(1)_views)/,$(1)_ss.spef $(1)_tt.spef $(1)_ff.spef)

$$($(1)_views)/abstract.sums: $$($(1)_dir)/$(VIEW_STAGE).odb $$(wildcard $$($(1)_dir)/$(VIEW_STAGE).spef) \
    $(SDC_$(1)) $(FLOW)/abstract.tcl $(FLOW)/m6_bands.tcl \
    $(COMMON_SCRIPTS) $(if $(BLOCKS_$(1)),$(SLICE_VIEWS)) FORCE
	$$(stamp)
$$($(1)_view_files) &: $$($(1)_views)/abstract.sums
	$$(call run_stage,$(1),$(FLOW)/abstract.tcl,abstract_ss,CORNERS=SS STAGE=$(VIEW_STAGE) VIEWS=$$($(1)_views) $(VIEW_SETTINGS_$(1)))
	$$(call run_stage,$(1),$(FLOW)/abstract.tcl,abstract_ff,CORNERS=FF STAGE=$(VIEW_STAGE) VIEWS=$$($(1)_views) $(VIEW_SETTINGS_$(1)))
	$$(call run_stage,$(1),$(FLOW)/abstract.tcl,abstract_tt,CORNERS=TT STAGE=$(VIEW_STAGE) VIEWS=$$($(1)_views) $(VIEW_SETTINGS_$(1)))

$$($(1)_views)/parasitics.sums: $$($(1)_dir)/$(VIEW_STAGE).odb $(FLOW)/parasitics.tcl $(COMMON_SCRIPTS) FORCE
	$$(stamp)
$$($(1)_spef_files) &: $$($(1)_views)/parasitics.sums
	$$(call run_stage,$(1),$(FLOW)/parasitics.tcl,parasitics,STAGE=$(VIEW_STAGE) VIEWS=$$($(1)_views))

# hand-off views under the level's name
$(1)_handoff_files := $$(addprefix $(HANDOFF)/$(1)/$(1),.gds .def .v .lef _ss.lib _tt.lib _ff.lib \
  _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc)

$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).def $(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/$(1).%: $$($(1)_dir)/final.%
	@mkdir -p $$(@D)
	cp $$< $$@
$$(filter %.lef %.lib %.spef,$$($(1)_handoff_files)): $(HANDOFF)/$(1)/%: $$($(1)_views)/%
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_func.sdc $(HANDOFF)/$(1)/$(1)_shift.sdc: $(HANDOFF)/$(1)/%.sdc: constraints/%.sdc $(FLOW)/grade.tcl
	$$(call handoff_sdc)

$(1)-floorplan: $$($(1)_dir)/floorplan.odb
$(1)-pdn: $$($(1)_dir)/pdn.odb
$(1)-place: $$($(1)_dir)/place.odb
$(1)-cts: $$($(1)_dir)/cts.odb
$(1)-route: $$($(1)_dir)/route.odb
$(1)-eco: $$($(1)_dir)/eco.odb
$(1)-fill: $$($(1)_dir)/fill.odb
$(1)-final: $$($(1)_dir)/final.odb
$(1)-gds: $$($(1)_dir)/final.gds
$(1)-abstract: $$($(1)_view_files)
$(1)-parasitics: $$($(1)_spef_files)
$(1)-handoff: $$($(1)_handoff_files)
$(1)-image: $$($(1)_dir)/$(IMAGE_STAGE).png
.PHONY: $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-fill $(1)-final $(1)-gds \
  $(1)-abstract $(1)-parasitics $(1)-handoff $(1)-image
endef

# GDS
# the open tools merge the kit's cell layouts and any hardened block's GDS into
# the routed DEF; the SRAM macros have no layout and stay empty cells
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_BLACK_BOXES := fakeram*

# hand-off
HANDOFF ?= $(BUILD)/handoff

# the slice's supply straps reach the top's drop analysis in pieces of one
# band period, and the top's abstract leaves the reserved M6 bands open for
# the SoC's links
VIEW_SETTINGS_ocm_slice := SPLIT_SUPPLY_PINS=1
VIEW_SETTINGS_ocm_top := OPEN_M6_BANDS=1

# The constraints source the grade from the flow folder, which the hand-off
# has not, so the grade is written into the SDC in place of that line.
define handoff_sdc
	@mkdir -p $(@D)
	grep -q '^source .*flow grade\.tcl\]$$' $< || { echo "$<: no grade line"; exit 1; }
	sed -e '/^source .*flow grade\.tcl\]$$/{r $(FLOW)/grade.tcl' -e 'd' -e '}' $< > $@
endef

define merge_gds
	cd $(CURDIR) && klayout -zz -rd lyt=$(GDS_TECH) -rd layout_def=$(BUILD)/$(1)/layout/final.def -rd gds=$(BUILD)/$(1)/layout/final.gds \
	  -rd lefs="$(GDS_LEFS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) $(foreach block,$(BLOCKS_$(1)),$(BLOCK_VIEWS)/$(block).lef)" \
	  -rd cell_gds="$(GDS_CELLS) $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/layout/final.gds)" \
	  -rd empty="$(GDS_BLACK_BOXES)" -r $(FLOW)/gds.py > $(BUILD)/$(1)/layout/gds.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/layout/gds.log; exit 1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# every level through detailed routing, and to its GDS
layout-route: $(foreach level,$(LEVELS),$(level)-route)
layout-gds: $(foreach level,$(LEVELS),$(level)-gds)
.PHONY: layout-route layout-gds

# pictures come from the open tools, which read the layout as DEF
define draw
	cd $(CURDIR) && LEVEL=$(1) OUT=$(BUILD)/$(1)/layout PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACROS="$(MACROS_$(1))" BLOCKS="$(BLOCKS_$(1))" BLOCK_VIEWS=$(BLOCK_VIEWS) STAGE=$(2) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW)/image.tcl > $(BUILD)/$(1)/layout/$(2)_image.log 2>&1
endef

FORCE:
.PHONY: FORCE
