# ============================================================================
# hold.mk : hold buffers of both levels by class
# ============================================================================

# laypnr refuses the sign-off databases (odb schema 0.129 against its 0.139),
# so the classes are timed in openroad, which sign-off times them in too
HOLD_STA         ?= $(shell command -v openroad)
HOLD_THREADS     ?= 2
HOLD_TIMEOUT     ?= 5400
HOLD_BUILD       ?= $(abspath $(BUILD))/hold
HOLD_LEVELS      ?= ohp_lane hochtor_ohp
HOLD_CORNER      ?= fast
HOLD_MAIN_MODE   ?= func
HOLD_SCAN_MODE   ?= shift
HOLD_RECORD      ?= runs/hold_classes.txt
HOLD_LAYOUT      ?= lane run 19 and top run 57 sign-off layouts

# Repair names each buffer hold<number>. Paths to each endpoint are searched
# up to HOLD_PATHS deep for one through the chain.
HOLD_PREFIX      ?= hold
HOLD_PATHS       ?= 4
HOLD_OTHER_LIMIT ?= 5

# ============================================================================
# Levels
# ============================================================================

HOLD_DB_ohp_lane       ?= build/signoff/ohp_lane/layout/final.odb
HOLD_SPEF_ohp_lane     ?= build/signoff/ohp_lane/parasitics/$(FLAT_RC_$(HOLD_CORNER)).spef
HOLD_DB_hochtor_ohp    ?= build/signoff/hochtor_ohp/layout/final.odb
HOLD_SPEF_hochtor_ohp  ?= build/signoff/hochtor_ohp/parasitics/$(FLAT_RC_$(HOLD_CORNER)).spef
HOLD_LANE_VIEW         ?= build/flow_lane/views/ohp_lane_$(HOLD_CORNER).lib

# Sign-off times with its own copy of the sequential libraries, in which the
# clock gates' first falling arc has no condition. With the platform's copy,
# shift mode leaves most registers behind a clock gate without a rising clock
# and their scan paths untimed.
HOLD_SEQ_DIR_ohp_lane    ?= build/signoff/ohp_lane/liberty$(FLAT_LIB_DIR)
HOLD_SEQ_DIR_hochtor_ohp ?= build/signoff/hochtor_ohp/liberty$(FLAT_LIB_DIR)
hold_libs = $(foreach lib,$(FLAT_LIBS_$(HOLD_CORNER)),$(if $(findstring _SEQ_,$(lib)),$(HOLD_SEQ_DIR_$(1))/$(notdir $(lib)),$(lib)))

# Cell views for a netlist given in place of a database
HOLD_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
HOLD_LEFS    ?= $(HOLD_LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach flavour,R L SL,$(HOLD_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

HOLD_MACROS_ohp_lane    = $(FLAT_MACRO_LIBS)
HOLD_MACROS_hochtor_ohp = $(FLAT_MACRO_LIBS) $(HOLD_LANE_VIEW)
HOLD_MEMORY_CELLS      ?= fakeram* fakeregfile*

# The deskew memories and the lane macros exist at the top only
HOLD_DESKEW_hochtor_ohp = u_deskew.*
HOLD_LANE_hochtor_ohp   = ohp_lane
HOLD_RECEIVE_ohp_lane   = line_rx*
HOLD_RECEIVE_hochtor_ohp = line_rx*

# ============================================================================
# Sessions
# ============================================================================

# One session: level, mode, run folder and, for a test case, a database in
# place of the level's
define hold_session
	FLOW_HOME=$(FLOW_HOME) HOLD_LEVEL=$(1) HOLD_MODE=$(2) HOLD_CORNER=$(HOLD_CORNER) HOLD_MAIN_MODE=$(HOLD_MAIN_MODE) HOLD_SCAN_MODE=$(HOLD_SCAN_MODE) \
	HOLD_DB=$(if $(4),$(4),$(HOLD_DB_$(1))) HOLD_SPEF=$(HOLD_SPEF_$(1)) HOLD_SDC=$(abspath constraints/$(1)_$(2).sdc) \
	HOLD_LIBS="$(call hold_libs,$(1))" HOLD_MACRO_LIBS="$(HOLD_MACROS_$(1))" HOLD_PREFIX=$(HOLD_PREFIX) \
	HOLD_OTHER_LIMIT=$(HOLD_OTHER_LIMIT) HOLD_PATHS=$(HOLD_PATHS) HOLD_LANE_CELL="$(HOLD_LANE_$(1))" \
	HOLD_MEMORY_CELLS="$(HOLD_MEMORY_CELLS)" HOLD_DESKEW="$(HOLD_DESKEW_$(1))" HOLD_RECEIVE_PORTS="$(HOLD_RECEIVE_$(1))" \
	HOLD_LEFS="$(HOLD_LEFS)" HOLD_OUT=$(3) \
	timeout $(HOLD_TIMEOUT) $(HOLD_STA) -no_splash -no_init -threads $(HOLD_THREADS) -exit scripts/hold_classes.tcl \
	  > $(3)/$(2).log 2>&1
endef

# One level in the background: the scan mode first, whose pairs the main
# mode's session reads, then the main mode
define hold_start
	run=$(2); rm -rf $$run; mkdir -p $$run; \
	( for mode in $(HOLD_SCAN_MODE) $(HOLD_MAIN_MODE); do \
	    start=$$(date +%s); \
	    $(call hold_session,$(1),$$mode,$$run); \
	    echo "$$? $$(( $$(date +%s) - start ))" > $$run/exit_$$mode; \
	  done ) &
endef

# Result of one level's sessions, after all have ended. A level passes only
# when both exit 0 with their PASS lines.
define hold_result
	run=$(2); \
	for mode in $(HOLD_SCAN_MODE) $(HOLD_MAIN_MODE); do \
	  code=1; seconds=-; [ -s $$run/exit_$$mode ] && read code seconds < $$run/exit_$$mode; \
	  echo "---- $(1) $$mode: exit $$code after $$seconds s, log $(patsubst $(CURDIR)/%,%,$(2))/$$mode.log"; \
	  if [ -s $$run/summary_$$mode.txt ]; then cat $$run/summary_$$mode.txt; else tail -5 $$run/$$mode.log; fi; \
	  if [ $$code -eq 0 ] && grep -q "^PASS hold classes $(1)" $$run/summary_$$mode.txt; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done;
endef

.PHONY: hold-classes hold-classes-bad

# Both levels side by side, one session at a time in each, then one report,
# which is also kept as the run record
hold-classes:
	@mkdir -p $(HOLD_BUILD); \
	$(foreach level,$(HOLD_LEVELS),$(call hold_start,$(level),$(HOLD_BUILD)/$(level))) \
	wait; \
	passed=0; failed=0; \
	{ echo "# Hold buffers by class at the $(HOLD_CORNER) corner ($(HOLD_LAYOUT)), written by make hold-classes"; \
	  echo "# (scripts/hold_classes.tcl), one session a level and mode on the sign-off database and parasitics, with the"; \
	  echo "# constraints' derates and hold uncertainty. A chain is a tree of hold buffers, each driving the next; its class is"; \
	  echo "# that of its path to the endpoint that needs the most delay. Figures are in ps over the endpoints of each class."; \
	  echo "# worst, typical: least and median hold slack with the buffers. worst_wo, typ_wo: the same less the delay of the"; \
	  echo "# hold buffers on the path (from the output of the cell before them to the last buffer's output), an estimate"; \
	  echo "# of the slack without them. added: median of that delay. launch, capture: clock arrival at the launching"; \
	  echo "# register or reference pin (early) and at the capturing one (late), as the check takes them. ocv: derate on the"; \
	  echo "# clock paths past the common pin of launch and capture, launch part x (1/early - 1) plus capture part x"; \
	  echo "# (1 - 1/late), which is the pessimism that reconvergence credit does not remove."; \
	  $(foreach level,$(HOLD_LEVELS),$(call hold_result,$(level),$(HOLD_BUILD)/$(level))) \
	  if [ $$failed -eq 0 ]; then \
	    echo "PASS hold-classes: $$passed sessions"; \
	  else \
	    echo "FAIL hold-classes: $$failed of $$((passed + failed)) sessions failed"; \
	  fi; \
	} > $(HOLD_BUILD)/hold_classes.txt; \
	cat $(HOLD_BUILD)/hold_classes.txt; \
	if [ -n "$(HOLD_RECORD)" ]; then cp $(HOLD_BUILD)/hold_classes.txt $(HOLD_RECORD); fi; \
	grep -q '^PASS hold-classes' $(HOLD_BUILD)/hold_classes.txt

# ============================================================================
# Bad input
# ============================================================================

# A lane netlist from before hold repair. The target passes only when the
# session fails for want of hold buffers.
HOLD_BAD_CASE ?= tests/cases/hold/lane_unrepaired.v

hold-classes-bad:
	@run=$(HOLD_BUILD)/bad_case; rm -rf $$run; mkdir -p $$run; \
	$(call hold_session,ohp_lane,$(HOLD_SCAN_MODE),$$run,$(HOLD_BAD_CASE)); \
	code=$$?; \
	echo "---- ohp_lane $(HOLD_SCAN_MODE) on $(HOLD_BAD_CASE): exit $$code"; \
	cat $$run/summary_$(HOLD_SCAN_MODE).txt; \
	if [ $$code -ne 0 ] && grep -q '^FAIL buffers: no buffer named' $$run/summary_$(HOLD_SCAN_MODE).txt; then \
	  echo "PASS hold-classes-bad: the report failed on a netlist without hold buffers"; \
	else \
	  echo "FAIL hold-classes-bad: the report did not fail for want of hold buffers"; exit 1; \
	fi
