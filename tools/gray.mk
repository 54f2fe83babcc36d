# ============================================================================
# gray.mk : Gray pointer bus report of both levels
# ============================================================================

GRAY_STA     ?= $(shell command -v laypnr)
GRAY_BUILD   ?= $(abspath $(BUILD))/gray
GRAY_THREADS ?= 1
GRAY_TIMEOUT ?= 1200
GRAY_CORNERS ?= slow fast
GRAY_RECORD  ?= runs/gray_report.txt
GRAY_LAYOUT  ?= lane run 19 and top run 57 sign-off layouts

# Sign-off netlists and parasitics, the same that flat timing reads
GRAY_LANE_NETLIST ?= $(FLAT_LANE_NETLIST)
GRAY_TOP_NETLIST  ?= $(FLAT_TOP_NETLIST)

# Clock ports and bank count of each level: three banks in each lane copy
# and the tx_pace count at the top
gray_clocks_ohp_lane    = core_clk rx_clk tx_clk
gray_clocks_hochtor_ohp = core_clk tx_clk apb_clk $(addprefix rx_clk,0 1 2 3 4 5 6 7)
gray_banks_ohp_lane     = 3
gray_banks_hochtor_ohp  = $(shell echo $$(( 3 * $(words $(FLAT_LANE_INSTANCES)) + 1 )))

gray_netlists_ohp_lane    = $(GRAY_LANE_NETLIST)
gray_netlists_hochtor_ohp = $(GRAY_LANE_NETLIST) $(GRAY_TOP_NETLIST)
gray_spef_ohp_lane        = $(FLAT_LANE_SPEF)
gray_spef_hochtor_ohp     = $(FLAT_TOP_SPEF)
gray_lane_spef_ohp_lane   =
gray_lane_spef_hochtor_ohp = $(FLAT_LANE_SPEF)
gray_instances_ohp_lane   =
gray_instances_hochtor_ohp = $(FLAT_LANE_INSTANCES)

# ============================================================================
# Sessions
# ============================================================================

# One session in the background: level, corner, run folder, test case
define gray_start
	run=$(3); rm -rf $$run; mkdir -p $$run; \
	( start=$$(date +%s); \
	  FLAT_DESIGN=$(1) FLAT_MODE=gray FLAT_CORNER=$(FLAT_RC_$(2)) FLAT_OUT=$$run \
	  FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" FLAT_NETLISTS="$(gray_netlists_$(1))" \
	  FLAT_SPEF="$(subst CORNER,$(FLAT_RC_$(2)),$(gray_spef_$(1)))" \
	  FLAT_LANE_SPEF="$(subst CORNER,$(FLAT_RC_$(2)),$(gray_lane_spef_$(1)))" \
	  FLAT_LANE_INSTANCES="$(gray_instances_$(1))" \
	  GRAY_CLOCKS="$(gray_clocks_$(1))" GRAY_BANKS=$(gray_banks_$(1)) GRAY_EXTRA=$(4) \
	  timeout $(GRAY_TIMEOUT) $(GRAY_STA) -exit -threads $(GRAY_THREADS) scripts/gray_report.tcl > $$run/session.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $$run/exit ) &
endef

# Result of one session, after all have ended. It passes only on exit 0
# with its PASS line.
define gray_result
	run=$(3); code=1; seconds=-; [ -s $$run/exit ] && read code seconds < $$run/exit; \
	echo "---- $(1) $(FLAT_RC_$(2)): exit $$code after $$seconds s, log $(patsubst $(CURDIR)/%,%,$(3))/session.log"; \
	if [ -s $$run/summary.txt ]; then cat $$run/summary.txt; else tail -5 $$run/session.log; fi; \
	if [ $$code -eq 0 ] && grep -q '^PASS gray ' $$run/summary.txt; then \
	  passed=$$((passed + 1)); \
	  buses=$$((buses + $$(sed -n 's/^PASS gray .*: \([0-9]*\) buses .*/\1/p' $$run/summary.txt))); \
	else failed=$$((failed + 1)); fi;
endef

GRAY_SESSIONS = $(foreach level,ohp_lane hochtor_ohp,$(foreach corner,$(GRAY_CORNERS),$(level):$(corner)))
gray_level    = $(word 1,$(subst :, ,$(1)))
gray_corner   = $(word 2,$(subst :, ,$(1)))

.PHONY: gray-report gray-report-bad

# Both levels at both corners side by side, four sessions of GRAY_THREADS
# each, then one report, which is also kept as the run record
gray-report:
	@mkdir -p $(GRAY_BUILD); \
	$(foreach session,$(GRAY_SESSIONS),$(call gray_start,$(call gray_level,$(session)),$(call gray_corner,$(session)),$(GRAY_BUILD)/$(call gray_level,$(session))_$(call gray_corner,$(session)),)) \
	wait; \
	passed=0; failed=0; buses=0; \
	{ echo "# Gray pointer bus report ($(GRAY_LAYOUT)), written by make gray-report"; \
	  echo "# (scripts/gray_report.tcl) on both levels' sign-off netlists and extracted parasitics, one session a level and corner."; \
	  echo "# Delay: source flop to first synchronizer flop, worst bit, without the source clock latency."; \
	  echo "# Spread: latest arrival of any bit less the earliest of any other bit of the bus, source clock latency in."; \
	  echo "# All clocks share one period and launch edge, with 5% late and early derates, scan_en and test_mode at 0."; \
	  $(foreach session,$(GRAY_SESSIONS),$(call gray_result,$(call gray_level,$(session)),$(call gray_corner,$(session)),$(GRAY_BUILD)/$(call gray_level,$(session))_$(call gray_corner,$(session)))) \
	  if [ $$failed -eq 0 ]; then \
	    echo "PASS gray-report: $$buses buses in $$passed sessions within 600 ps delay and 150 ps spread"; \
	  else \
	    echo "FAIL gray-report: $$failed of $$((passed + failed)) sessions failed"; \
	  fi; \
	} > $(GRAY_BUILD)/gray_report.txt; \
	cat $(GRAY_BUILD)/gray_report.txt; \
	if [ -n "$(GRAY_RECORD)" ]; then cp $(GRAY_BUILD)/gray_report.txt $(GRAY_RECORD); fi; \
	grep -q '^PASS gray-report' $(GRAY_BUILD)/gray_report.txt

# ============================================================================
# Bad input
# ============================================================================

# The top at the slow corner with one bit of lane 5 made late. The target
# passes only when the report fails on that bank and on nothing else.
GRAY_BAD_CASE ?= tests/cases/gray/late_bit.tcl
GRAY_BAD_BANK ?= u_lane5/u_rx_buffer.u_write_gray_sync

gray-report-bad:
	@mkdir -p $(GRAY_BUILD); \
	$(call gray_start,hochtor_ohp,slow,$(GRAY_BUILD)/bad_case,$(GRAY_BAD_CASE)) \
	wait; \
	passed=0; failed=0; buses=0; \
	$(call gray_result,hochtor_ohp,slow,$(GRAY_BUILD)/bad_case) \
	summary=$(GRAY_BUILD)/bad_case/summary.txt; \
	if [ $$failed -eq 1 ] && grep -q '^changed by ' $$summary && \
	   [ "$$(grep -c '^FAIL ' $$summary)" -eq 1 ] && grep -q '^FAIL $(GRAY_BAD_BANK): ' $$summary; then \
	  echo "PASS gray-report-bad: the report failed on $(GRAY_BAD_BANK) alone"; \
	else \
	  echo "FAIL gray-report-bad: the report did not fail on $(GRAY_BAD_BANK) alone"; exit 1; \
	fi
