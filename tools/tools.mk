# Tools of the flow's steps, their options and command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 8

# An SDC sources the sign-off helper from the installed signoff's own folder.
SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v signoff)))/..)

# Versions go into the stage stamps, so a new tool reruns its stages.
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null)

# Synthesis of one level: $(call synthesise,TOP,FOLDER,FILE_LIST,SDC,BLACK_BOXES)
synthesise = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) $(SIGNOFF_HOME) $(SYNTH_THREADS) "$(5)" > $(2)/synth.log 2>&1

# Files of the synthesis step, hashed into its stamp
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk flow/common.tcl

# Place and route of one stage: $(call place_and_route,SCRIPT,LOG)
# The thread count is the same in every run, so that runs repeat.
PNR_THREADS := 8
PNR_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)
place_and_route = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Both benches at another width, each run in Verilator and in poppy:
# $(call bench_at_lanes,LANES,FOLDER,SLICE_RUNS,TOP_RUNS), a run its test and plusargs joined by commas
BENCH_THREADS := 4
bench_at_lanes = BENCH_LANES=$(1) BENCH_BUILD=$(2) SLICE_RUNS="$(3)" TOP_RUNS="$(4)" BENCH_THREADS=$(BENCH_THREADS) \
  bash tools/run_bench.sh
