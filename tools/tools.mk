# commands for each step, included by the top Makefile

THREADS ?= 8

SYNTH_CMD = gatesyn tools/synth.tcl
# the synthesis message that a clock was relaxed for a path far from meeting it
SYNTH_RELAXED = FLOW-040
LAYOUT_CMD = laypnr -threads $(THREADS) -no_splash -no_init -exit
VIEW_CMD = openroad -threads $(THREADS) -no_splash -no_init -exit
STREAM_CMD = klayout -zz
SIM_CMD = poppy sim
EQUIV_CMD = tools/equiv
REF_CMD = gatesyn ref --threads $(THREADS)

export THREADS

# the project's own checks: four threads a job, and a time limit in seconds on each run
CHECK_THREADS ?= 4
CHECK_LIMIT ?= 1800
CHECK_LAYOUT_CMD = laypnr -threads $(CHECK_THREADS) -no_splash -no_init -exit
SIMULATE = tools/simulate
SIM_THREADS = $(CHECK_THREADS)
SIM_LIMIT = $(CHECK_LIMIT)

export SIM_THREADS SIM_LIMIT

# many runs of one testbench from a single compile
SIMULATE_ROWS = tools/simulate_rows

# netlist runs with SDF delays: Icarus Verilog, because the simulator above runs netlists with specify blocks off.
# Without -compute_unused_arcs laypnr writes 0 for the arcs that case analysis or the clock gating check leave
# unused, such as the enable pins of the clock root and the clears of the reset synchronizers
ANNOTATED_SIMULATE = tools/simulate_annotated
ANNOTATED_LIMIT ?= 5400
SDF_OPTIONS = -compute_unused_arcs

export ANNOTATED_LIMIT SDF_OPTIONS

# proof of the RTL that a build reads against a reference RTL, through synthesis of both
RTL_EQUIV_CMD = tools/rtl_equiv

# the layout tool's own commands and options, as procedures for the flow and check scripts, which flow/setup.tcl
# sources in every layout session
LAYOUT_STEPS_HOOK = tools/layout_steps.tcl

export LAYOUT_STEPS_HOOK

# proof of one unit of the RTL against its reference form, with library clock gates taken as enables
UNIT_EQUIV_CMD = tools/unit_equiv
