# command names of the tools that run each step

THREADS ?= 4

SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy sim
LEC = eqcheck

# synthesis of a level: $(call SYNTH_LEVEL,top,file list,output folder)
SYNTH_LEVEL = $(SYNTH) --run-record $(3)/run.json tools/synth.tcl $(1) $(2) $(3) $(THREADS)
SYNTH_SCRIPTS = tools/synth.tcl tools/eqcheck.yaml
SYNTH_VERSION = $(SYNTH) --version

# equivalence of a level's netlist with its rtl, from the level's build folder
LEC_JOB = $(LEC) --config synth/lec.yaml

# the layout tool's own options for the clock tree and routing steps
CTS_HOOK = tools/cts_hook.tcl
ROUTE_HOOK = tools/route_hook.tcl

# the project's own checks on a layout database
CHECK_RUN = $(PNR)

# gate-level scan shift and four-state reset runs: $(call NAME,file list,bench)
SCAN_SIM = $(SIM) -nospecify --threads $(THREADS) --seed 1 -f $(1) --top $(2)
RESET_SIM = $(SIM) --threads $(THREADS) --seed 1 -f $(1) --top $(2)

# equivalence of a layout netlist with the rtl, from build/LEVEL/lec_layout
# reference without some outputs: $(call LEC_LAYOUT_REF,top,black boxes,outputs,liberty files,sources,folder)
LEC_LAYOUT_REF = $(SYNTH) ref --top $(1) $(addprefix --blackbox ,$(2)) $(addprefix --remove-port ,$(3)) \
  $(addprefix --lib ,$(4)) --findings $(6)/ref.findings -o $(6)/ref.v $(5)

# job file from lec_layout.yaml: $(call LEC_LAYOUT_JOB,top,clocks,liberty files,findings,job)
# several clocks take control_rule off, and an x that the rtl leaves open may take any value
lec_comma := ,
lec_space := $(subst ,, )
LEC_LAYOUT_JOB = sed -e "s|@TOP@|$(1)|" \
  -e "s|@CLOCKS@|$(subst $(lec_space),$(lec_comma) ,$(patsubst %,'%',$(2)))|" \
  -e "s|@CONTROL_RULE@|$(if $(word 2,$(2)),off,on)|" \
  -e "s|@LIBERTY@|$(subst $(lec_space),$(lec_comma) ,$(patsubst %,'%',$(3)))|" \
  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(4) && echo dont_care || echo free)|" \
  tools/lec_layout.yaml > $(5)
# against the level's synthesized netlist, register by register (no mode named):
# $(call LEC_LAYOUT_GATES_JOB,top,clocks,liberty files,job)
LEC_LAYOUT_GATES_JOB = sed -e "s|@TOP@|$(1)|" \
  -e "s|@CLOCKS@|$(subst $(lec_space),$(lec_comma) ,$(patsubst %,'%',$(2)))|" \
  -e "s|@CONTROL_RULE@|$(if $(word 2,$(2)),off,on)|" \
  -e "s|@LIBERTY@|$(subst $(lec_space),$(lec_comma) ,$(patsubst %,'%',$(3)))|" \
  tools/lec_layout_gates.yaml > $(4)
LEC_LAYOUT_RUN = $(LEC) --config job.yaml
LEC_VERSION = $(LEC) --version
LEC_LAYOUT_SCRIPTS = tools/lec_layout.yaml tools/lec_layout_gates.yaml tools/tools.mk
