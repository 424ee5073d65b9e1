# commands for each step, included by the top Makefile

THREADS ?= 8

SYNTH_CMD = gatesyn tools/synth.tcl
LAYOUT_CMD = laypnr -threads $(THREADS) -no_splash -no_init -exit
VIEW_CMD = openroad -threads $(THREADS) -no_splash -no_init -exit
STREAM_CMD = klayout -zz
SIM_CMD = poppy sim
EQUIV_CMD = tools/equiv
REF_CMD = gatesyn ref --threads $(THREADS)

export THREADS
