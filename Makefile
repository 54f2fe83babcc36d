# ============================================================================
# Makefile : build, check and sign-off targets of hochtor-ohp
# ============================================================================

BUILD   ?= build
THREADS ?= 4

export BUILD THREADS

.PHONY: all help ci bench
all: help

help:
	@echo "targets: ci bench lane-synth lane-place lane-final lane-abstract top-synth top-place top-picture"

# Every check that continuous integration runs, with a tally
ci:
	scripts/ci.sh

# The testbench alone, every run in the simulator
bench:
	tb/run_bench.sh

# Tool-specific rules
-include tools/*.mk
