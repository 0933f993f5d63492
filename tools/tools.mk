# ==============================================================================
# tools.mk  Tool commands of the flow
# ==============================================================================

export THREADS ?= 8

SYNTHESIS       := gatesyn
SYNTH_SCRIPT    := tools/synth.tcl
LAYOUT          := laypnr -threads $(THREADS) -no_init -exit
EQUIVALENCE_JOB := python3 tools/eqcheck.py
