# ============================================================================
# Makefile : build, check and sign-off targets of hochtor-ohp
# ============================================================================

BUILD   ?= build
THREADS ?= 4

export BUILD THREADS

.PHONY: all help ci bench signoff
all: help

help:
	@echo "targets: ci bench signoff lane-synth lane-place lane-final lane-abstract top-synth top-place top-final top-picture"

# Every check that continuous integration runs, with a tally
ci:
	scripts/ci.sh

# The testbench alone, every run in the simulator
bench:
	tb/run_bench.sh

# Every level from a clean checkout to GDS, the sign-off command on each and
# the project's own checks, with a tally
signoff:
	scripts/signoff.sh

# Tool-specific rules
-include tools/*.mk
