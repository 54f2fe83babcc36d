# ============================================================================
# scan.mk : scan shift simulation of the routed lane and top
# ============================================================================

SCAN_BUILD   ?= $(abspath $(BUILD))/scan
SCAN_THREADS ?= 4
SCAN_SEED    ?= 1
SCAN_SIM     := $(shell command -v poppy)

SCAN_CELLS    = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_MEMORIES = $(abspath $(wildcard rtl/macro_models/*.sv))
SCAN_BENCH    = $(abspath tb/scan/scan_shift_tb.sv)
SCAN_TRACER   = $(abspath scripts/scan_chains.py)

SCAN_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
SCAN_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v

# Clock port of each chain in chain order: three per lane, then the top's own
SCAN_LANE_CLOCKS = core_clk rx_clk tx_clk
SCAN_TOP_CLOCKS  = $(foreach lane,0 1 2 3 4 5 6 7,core_clk rx_clk$(lane) tx_clk) core_clk tx_clk apb_clk

.PHONY: lane-scan-shift top-scan-shift scan-shift

lane-scan-shift top-scan-shift scan-shift: SHELL := /bin/bash

# ============================================================================
# Trace and shift
# ============================================================================

# Arguments: run folder, netlists (blocks first), top module, chain clocks,
# extra models. The netlists are copied into the run folder first, so a
# layout run that rewrites them meanwhile does not change what is checked.
define scan_shift
	@run=$(SCAN_BUILD)/$(1); rm -rf $$run; mkdir -p $$run; \
	netlists=(); arguments=(); \
	for source in $(2); do \
	  copy=$$run/netlist$$(( $${#netlists[@]} + 1 )).v; \
	  cp $$source $$copy || exit 1; \
	  echo "$$(sha256sum < $$copy | cut -c1-16)  $$source" >> $$run/netlists.txt; \
	  netlists+=($$copy); arguments+=(--netlist $$copy); \
	done; \
	start=$$EPOCHREALTIME; \
	python3 $(SCAN_TRACER) $${arguments[@]} --top $(3) --clocks "$(4)" \
	  --models $(SCAN_CELLS) $(5) --out $$run --seed $(SCAN_SEED) > $$run/trace.log 2>&1; status=$$?; \
	cat $$run/trace.log; \
	printf 'trace time %.1f s\n' $$(echo "$$EPOCHREALTIME - $$start" | bc); \
	[ $$status -eq 0 ] || exit 1; \
	printf '%s\n' $(SCAN_CELLS) $(5) $$run/cell_variants.v $${netlists[@]} $(SCAN_BENCH) > $$run/files.f; \
	start=$$EPOCHREALTIME; \
	$(SCAN_SIM) sim -f $$run/files.f +incdir+$$run --top scan_shift_tb -nospecify --timescale 1ns/1ps \
	  --seed $(SCAN_SEED) --threads $(SCAN_THREADS) > $$run/sim.log 2>&1; status=$$?; \
	grep -E '^(chain|MISS|SCAN)' $$run/sim.log; \
	printf 'simulation time %.1f s\n' $$(echo "$$EPOCHREALTIME - $$start" | bc); \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $$run/sim.log; then \
	  grep -q '^SCAN SHIFT' $$run/sim.log || tail -5 $$run/sim.log; \
	  echo "scan shift failed ($$run/sim.log)"; exit 1; fi
endef

# The routed lane alone
lane-scan-shift:
	$(call scan_shift,lane,$(SCAN_LANE_NETLIST),ohp_lane,$(SCAN_LANE_CLOCKS),)

# The routed top, its lanes taken from the routed lane netlist
top-scan-shift:
	$(call scan_shift,top,$(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST),hochtor_ohp,$(SCAN_TOP_CLOCKS),$(SCAN_MEMORIES))

# Any netlist, for the tests: SCAN_NAME, SCAN_NETLISTS, SCAN_TOP and SCAN_CLOCKS
scan-shift:
	$(call scan_shift,$(SCAN_NAME),$(SCAN_NETLISTS),$(SCAN_TOP),$(SCAN_CLOCKS),$(SCAN_EXTRA_MODELS))
