# ============================================================================
# Makefile : build, check and sign-off targets of hochtor-ohp
# ============================================================================

BUILD   ?= build
THREADS ?= 4

export BUILD THREADS

.PHONY: all help
all: help

help:
	@echo "targets: lane-synth lane-place lane-abstract top-synth top-place ci signoff"

# Tool-specific rules
-include tools/*.mk
