# ============================================================================
# flow.mk : lane partition synthesis, layout and checks
# ============================================================================

BUILD   ?= build
THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow

LANE_BUILD   := $(abspath $(BUILD))/flow_lane
LANE_SYNTH   := $(LANE_BUILD)/synth
LANE_RESULTS := $(LANE_BUILD)/results/asap7/ohp_lane/base
LANE_LOGS    := $(LANE_BUILD)/logs/asap7/ohp_lane/base
LANE_VIEWS   := $(LANE_BUILD)/views
LANE_CHECKS  := $(LANE_BUILD)/checks
LANE_CONFIG  := $(abspath flow/lane/config.mk)

LANE_SOURCES  = rtl/common/ohp_pkg.sv \
                $(filter-out rtl/common/ohp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                $(sort $(wildcard rtl/lane/*.sv)) \
                $(sort $(wildcard rtl/lane/tx/*.sv))
LANE_DEFINES ?=
LANE_RESETS   = core_srst_n rx_rst_n tx_srst_n

PNR   := $(shell command -v laypnr)
SYNTH := $(shell command -v gatesyn)

# Layout bars the kit's list and DFFHQx4. The platform would overwrite a
# value set in the design's configuration, so make sets it here.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# laypnr's repair_timing -hold pads endpoints that already meet the aim,
# unless -hold_missed_only is given. On the routed lane of run 14 that
# padding took the repair from 614 to 873 cells and left the receive inputs
# at a median of 76 ps instead of 24 ps.
ROUTED_HOLD_ARGS = -hold_missed_only

LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(LANE_CONFIG) \
            WORK_HOME=$(LANE_BUILD) \
            OPENROAD_EXE=$(PNR) \
            SYNTH_NETLIST_FILES=$(LANE_SYNTH)/ohp_lane.v \
            DONT_USE_CELLS='$(LANE_DONT_USE)' \
            ROUTED_HOLD_ARGS='$(ROUTED_HOLD_ARGS)' \
            NUM_CORES=$(THREADS) \
            -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

.PHONY: lane-ci-views lane-synth lane-units lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-abstract lane-views lane-ci lane-gray lane-eqcheck lane-clean

# ============================================================================
# Synthesis
# ============================================================================

lane-synth: $(LANE_SYNTH)/ohp_lane.v

# The defines of the last synthesis, rewritten only when they change
LANE_DEFINES_FILE := $(LANE_SYNTH)/defines.txt
$(shell mkdir -p $(LANE_SYNTH); echo "$(LANE_DEFINES)" | cmp -s - $(LANE_DEFINES_FILE) || echo "$(LANE_DEFINES)" > $(LANE_DEFINES_FILE))

$(LANE_SYNTH)/ohp_lane.v: $(LANE_SOURCES) $(LANE_DEFINES_FILE) constraints/ohp_lane.sdc tools/synth.tcl
	mkdir -p $(LANE_SYNTH)
	SYNTH_TOP=ohp_lane SYNTH_SOURCES="$(abspath $(LANE_SOURCES))" SYNTH_DEFINES="$(LANE_DEFINES)" \
	SYNTH_RESETS="$(LANE_RESETS)" SYNTH_SDC=$(abspath constraints/ohp_lane.sdc) \
	SYNTH_OUT=$(LANE_SYNTH) SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(LANE_SYNTH)/synth.log 2>&1 || (tail -20 $(LANE_SYNTH)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(LANE_SYNTH)/synth.log
	@if grep -E 'SV-003/later|WIR-001' $(LANE_SYNTH)/synth.log; then \
	  echo "synthesis took a net that nothing declares or drives"; rm -f $@; exit 1; fi

# Cell counts per unit, from a run that keeps the hierarchy
lane-units:
	mkdir -p $(LANE_SYNTH)/units
	SYNTH_TOP=ohp_lane SYNTH_SOURCES="$(abspath $(LANE_SOURCES))" SYNTH_DEFINES="$(LANE_DEFINES)" \
	SYNTH_RESETS="$(LANE_RESETS)" SYNTH_SDC=$(abspath constraints/ohp_lane.sdc) \
	SYNTH_OUT=$(LANE_SYNTH)/units SYNTH_THREADS=$(THREADS) SYNTH_UNITS=1 \
	$(SYNTH) tools/synth.tcl > $(LANE_SYNTH)/units/synth.log 2>&1
	python3 tools/unit_counts.py $(LANE_SYNTH)/units/reports/units.txt ohp_lane

# ============================================================================
# Layout
# ============================================================================

# The flow is told to take this netlist as it stands and would not notice a
# new one or a new layout script, so either clears every stage after it
LANE_LAYOUT_SCRIPTS = $(filter-out flow/lane/ci_checks.tcl flow/lane/gray_report.tcl flow/lane/report_timing.tcl \
                        flow/lane/abstract.tcl flow/lane/write_def.tcl flow/lane/write_netlist.tcl, \
                        $(wildcard flow/lane/*.tcl)) flow/lane/config.mk flow/common/spares.tcl \
                      flow/common/routed_hold.tcl

$(LANE_RESULTS)/1_2_yosys.v: $(LANE_SYNTH)/ohp_lane.v constraints/ohp_lane.sdc $(LANE_LAYOUT_SCRIPTS)
	rm -rf $(LANE_RESULTS)
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_SYNTH)/ohp_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cp constraints/ohp_lane.sdc $(LANE_RESULTS)/1_2_yosys.sdc

# Each stage's database is also written as DEF
define lane_def
	ODB=$(LANE_RESULTS)/$(1).odb DEF=$(LANE_RESULTS)/$(1).def $(PNR) -exit flow/lane/write_def.tcl > $(LANE_LOGS)/$(1)_def.log 2>&1
endef

lane-floorplan: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_ORFS) floorplan
	$(call lane_def,2_floorplan)

lane-place: lane-floorplan
	$(LANE_ORFS) place
	$(call lane_def,3_3_place_gp)
	$(call lane_def,3_place)
	LANE_RESULTS=$(LANE_RESULTS) LANE_STAGE=3_place LANE_OUT=$(LANE_CHECKS) $(PNR) -exit flow/lane/report_timing.tcl \
	  > $(LANE_LOGS)/3_place_timing.log 2>&1 || (tail -20 $(LANE_LOGS)/3_place_timing.log; exit 1)
	sed -n '/^group/,/^cells/p' $(LANE_LOGS)/3_place_timing.log

lane-cts: lane-place
	$(LANE_ORFS) cts
	$(call lane_def,4_cts)
	LANE_RESULTS=$(LANE_RESULTS) LANE_STAGE=4_cts LANE_OUT=$(LANE_CHECKS) $(PNR) -exit flow/lane/report_timing.tcl \
	  > $(LANE_LOGS)/4_cts_timing.log 2>&1 || (tail -20 $(LANE_LOGS)/4_cts_timing.log; exit 1)
	sed -n '/^group/,/^cells/p' $(LANE_LOGS)/4_cts_timing.log

lane-grt: lane-cts
	$(LANE_ORFS) grt
	$(call lane_def,5_1_grt)

lane-route: lane-grt
	$(LANE_ORFS) route
	$(call lane_def,5_route)

lane-final: lane-route
	$(LANE_ORFS) finish
	LANE_RESULTS=$(LANE_RESULTS) LANE_STAGE=6_final LANE_OUT=$(LANE_CHECKS) $(PNR) -exit flow/lane/report_timing.tcl \
	  > $(LANE_LOGS)/6_final_timing.log 2>&1 || (tail -20 $(LANE_LOGS)/6_final_timing.log; exit 1)
	sed -n '/^group/,/^cells/p' $(LANE_LOGS)/6_final_timing.log

# Views for the top, one corner a session, from the extracted layout
lane-abstract: lane-final
	$(MAKE) --no-print-directory lane-views

# The views alone, from a stage already laid out, corners side by side
define lane_views
	mkdir -p $(2)
	pids=""; \
	for corner in slow typical fast; do \
	  LANE_RESULTS=$(LANE_RESULTS) LANE_STAGE=$(1) LANE_CORNER=$$corner LANE_OUT=$(2) \
	  $(PNR) -exit flow/lane/abstract.tcl > $(2)/abstract_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -3 $(2)/abstract_*.log; exit 1; fi
	python3 flow/lane/obstruction_coverage.py --plan $(2)/ohp_lane.lef
endef

lane-views:
	$(call lane_views,$${LANE_STAGE:-6_final},$(LANE_VIEWS))
	@$(call view_stamp,$(VIEWS_BUILT)/ohp_lane,lane partition,lane-views,$${LANE_STAGE:-6_final},$(addprefix $(LANE_VIEWS)/,$(call view_files,ohp_lane)))
	ls -l $(LANE_VIEWS)

# ============================================================================
# Checks
# ============================================================================

# Through global placement, then the checks on that database
lane-ci: lane-floorplan
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call lane_def,3_3_place_gp)
	mkdir -p $(LANE_CHECKS)
	for mode in layout func shift; do \
	  LANE_RESULTS=$(LANE_RESULTS) LANE_STAGE=3_3_place_gp LANE_MODE=$$mode \
	  $(PNR) -exit flow/lane/ci_checks.tcl > $(LANE_CHECKS)/ci_$$mode.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS|supply|chain)' $(LANE_CHECKS)/ci_$$mode.log; \
	  if grep -E '^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|does nothing)' $(LANE_CHECKS)/ci_$$mode.log; then \
	    echo "lane-ci: a constraint matches nothing in mode $$mode"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -5 $(LANE_CHECKS)/ci_$$mode.log; exit 1; fi; \
	done
	$(MAKE) --no-print-directory lane-eqcheck

# Delay and spread of every Gray pointer bus, both corners
lane-gray:
	mkdir -p $(LANE_CHECKS)
	for corner in slow fast; do \
	  LANE_RESULTS=$(LANE_RESULTS) LANE_STAGE=$${LANE_STAGE:-6_final} LANE_CORNER=$$corner \
	  $(PNR) -exit flow/lane/gray_report.tcl > $(LANE_CHECKS)/gray_$$corner.log 2>&1; status=$$?; \
	  sed -n '/^bank/,$$p' $(LANE_CHECKS)/gray_$$corner.log; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	done

# Views of the globally placed lane, for the top's synthesis and early
# checks where the lane has not been routed
lane-ci-views:
	$(call lane_views,3_3_place_gp,$(LANE_BUILD)/ci_views)

# The netlist of the last stage against the RTL
lane-eqcheck:
	LANE_STAGE=$${LANE_STAGE:-3_3_place_gp} tools/lane_equivalence.sh $(LANE_BUILD) $(LANE_RESULTS) "$(abspath $(LANE_SOURCES))" $(THREADS) "$(LANE_DEFINES)"

lane-clean:
	rm -rf $(LANE_BUILD)
