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
