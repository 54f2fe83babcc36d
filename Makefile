# ============================================================================
# Makefile : build, check and sign-off targets of hochtor-ohp
# ============================================================================

BUILD   ?= build
THREADS ?= 4

export BUILD THREADS SIGNOFF_ARGS

.PHONY: all help ci bench signoff
all: help

help:
	@echo "targets: ci bench signoff handoff views lane-final lane-views top-final top-views top-picture gray-report hold-classes standalone-sdc eco-lane eco-top"

# Every check that continuous integration runs, with a tally
ci:
	scripts/ci.sh

# The testbench alone, every run in the simulator
bench:
	tb/run_bench.sh

# Every level from a clean checkout to GDS, the sign-off command on each and
# the project's own checks, with a tally. SIGNOFF_ARGS=--release runs both
# levels' sign-off with the release bars.
signoff:
	scripts/signoff.sh

# Tool-specific rules
-include tools/*.mk
