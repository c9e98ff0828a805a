# command names of the tools that run each step

THREADS ?= 4

SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy sim
LEC = eqcheck
