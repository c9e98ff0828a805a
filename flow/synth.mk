SYNTH_TOPS = ocm_slice ocm_top
SYNTH_KIT = $(FLOW_HOME)/platforms/asap7
SYNTH_MACROS = fakeram_256x128 fakeram7_256x32 fakeram_256x64
SYNTH_VIEWS = $(wildcard $(SYNTH_KIT)/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*) \
              $(foreach macro,$(SYNTH_MACROS),$(SYNTH_KIT)/lib/NLDM/$(macro).lib $(SYNTH_KIT)/lef/$(macro).lef) \
              $(SYNTH_KIT)/lef/asap7_tech_1x_201209.lef $(SYNTH_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(SYNTH_KIT)/setRC.tcl

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: synth lec FORCE
.PRECIOUS: build/%/synth/inputs.sha256

synth: $(foreach top,$(SYNTH_TOPS),build/$(top)/synth/netlist.v)

lec: $(foreach top,$(SYNTH_TOPS),build/$(top)/synth/lec.log)

# The stamp changes only with the content of what synthesis reads, so an edit that is
# undone or a fresh checkout does not start it again.
build/%/synth/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_VERSION); sha256sum designs/$*.json $(call design_files,$*) $(SYNTH_SCRIPTS) constraints/$*_func.sdc flow/grade.tcl /opt/signoff/sdc.tcl $(SYNTH_VIEWS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/synth/netlist.v: build/%/synth/inputs.sha256
	rm -rf $@ $(@D)/stages $(@D)/run.json
	printf '%s\n' $(call design_files,$*) > $(@D)/files.f
	$(call SYNTH_LEVEL,$*,$(@D)/files.f,$(@D)) > $(@D)/synth.log 2>&1

build/%/synth/lec.log: build/%/synth/netlist.v
	cd $$(realpath build/$*) && $(LEC_JOB) > synth/lec.run 2>&1
	mv $(@D)/lec.run $@
