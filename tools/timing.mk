# ============================================================================
# timing.mk : flat timing, clock trees and SLVT share of the hierarchy
# ============================================================================

FLAT_STA     ?= $(shell command -v laypnr)
FLAT_THREADS ?= 4
FLAT_BUILD   ?= $(abspath $(BUILD))/flat
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast

# hochtor_ohp for the whole hierarchy, ohp_lane for the lane alone
FLAT_DESIGN ?= hochtor_ohp

# ============================================================================
# Inputs
# ============================================================================

# Sign-off results of each level. CORNER in a parasitics path stands for the
# extraction corner of the run, which sign-off names after the kit's corner.
FLAT_LANE_NETLIST ?= build/signoff/ohp_lane/layout/final.v
FLAT_LANE_SPEF    ?= build/signoff/ohp_lane/parasitics/CORNER.spef
FLAT_TOP_NETLIST  ?= build/signoff/hochtor_ohp/layout/final.v
FLAT_TOP_SPEF     ?= build/signoff/hochtor_ohp/parasitics/CORNER.spef
FLAT_RC_slow      ?= SS
FLAT_RC_fast      ?= FF

FLAT_LANE_INSTANCES ?= u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7

# The platform's WC and BC lists, in all three flavours, and the memories'
# typical views. The fast SIMPLE group also ships a later release, which the
# platform leaves out.
FLAT_LIB_DIR   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_FLAVOURS  ?= RVT LVT SLVT
flat_cell_libs  = $(foreach flavour,$(FLAT_FLAVOURS), \
                    $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
                    $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
                    $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
                    $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
                    $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz)
FLAT_LIBS_slow  ?= $(strip $(call flat_cell_libs,SS))
FLAT_LIBS_fast  ?= $(strip $(call flat_cell_libs,FF))
FLAT_MACRO_LIBS ?= $(FLAT_LIB_DIR)/fakeregfile_128x64.lib \
                   $(FLAT_LIB_DIR)/fakeram7_64x256.lib \
                   $(FLAT_LIB_DIR)/fakeram7_256x32.lib

# ============================================================================
# Limits of the specification
# ============================================================================

# Least setup slack from these input ports, in functional mode at SS
FLAT_PORT_SLACK     ?= $(if $(filter hochtor_ohp,$(FLAT_DESIGN)),oduc_rx_ready 100)

FLAT_TREE_CLOCKS    ?= core_clk tx_clk
FLAT_TREE_SKEW      ?= 100
FLAT_TREE_INSERTION ?= 595
FLAT_RX_SKEW        ?= 80
FLAT_RX_INSERTION   ?= 350
FLAT_SLVT_SHARE     ?= 28

# ============================================================================
# Levels
# ============================================================================

ifeq ($(FLAT_DESIGN),ohp_lane)
flat_netlists   = $(FLAT_LANE_NETLIST)
flat_spef       = $(subst CORNER,$(FLAT_RC_$(1)),$(FLAT_LANE_SPEF))
flat_lane_spef  =
flat_instances  =
flat_sdc        = constraints/ohp_lane_$(1).sdc
flat_rx_clocks  = rx_clk rx_clk
else
flat_netlists   = $(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST)
flat_spef       = $(subst CORNER,$(FLAT_RC_$(1)),$(FLAT_TOP_SPEF))
flat_lane_spef  = $(subst CORNER,$(FLAT_RC_$(1)),$(FLAT_LANE_SPEF))
flat_instances  = $(FLAT_LANE_INSTANCES)
flat_sdc        = constraints/hochtor_ohp_$(1).sdc constraints/hochtor_ohp_flat.sdc
flat_rx_clocks  = $(foreach instance,$(FLAT_LANE_INSTANCES),$(instance)/rx_clk rx_clk$(subst u_lane,,$(instance)))
endif

# ============================================================================
# Sessions
# ============================================================================

# One session for each script, mode and corner ($(1), $(2), $(3)), each
# reported, then a failure of any one fails the target
define flat_session
	run=$(FLAT_BUILD)/$(FLAT_DESIGN)/$(basename $(notdir $(1)))_$(2)_$(3); mkdir -p $$run; rm -f $$run/summary.txt; start=$$(date +%s); \
	FLAT_DESIGN=$(FLAT_DESIGN) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$$run \
	FLAT_LIBS="$(FLAT_LIBS_$(3))" FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" FLAT_NETLISTS="$(flat_netlists)" \
	FLAT_SPEF="$(call flat_spef,$(3))" FLAT_LANE_SPEF="$(call flat_lane_spef,$(3))" \
	FLAT_LANE_INSTANCES="$(flat_instances)" FLAT_SDC="$(abspath $(call flat_sdc,$(2)))" \
	FLAT_TREE_CLOCKS="$(FLAT_TREE_CLOCKS)" FLAT_TREE_SKEW=$(FLAT_TREE_SKEW) FLAT_TREE_INSERTION=$(FLAT_TREE_INSERTION) \
	FLAT_RX_CLOCKS="$(flat_rx_clocks)" FLAT_RX_SKEW=$(FLAT_RX_SKEW) FLAT_RX_INSERTION=$(FLAT_RX_INSERTION) \
	FLAT_PORT_SLACK="$(FLAT_PORT_SLACK)" \
	$(FLAT_STA) -exit -threads $(FLAT_THREADS) $(1) > $$run/session.log 2>&1; code=$$?; \
	echo "---- $(FLAT_DESIGN) $(2) $(3): exit $$code after $$(( $$(date +%s) - start )) s, log $$run/session.log"; \
	if [ -s $$run/summary.txt ]; then cat $$run/summary.txt; else tail -5 $$run/session.log; fi; \
	[ $$code -eq 0 ] || status=1;
endef

.PHONY: flat-timing clock-report vt-share flat-tests

flat-timing:
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,scripts/flat_timing.tcl,$(mode),$(corner)))) \
	exit $$status

# The trees are those of functional mode
clock-report:
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_session,scripts/clock_report.tcl,func,$(corner))) \
	exit $$status

vt-share:
	python3 scripts/vt_share.py --top $(FLAT_DESIGN) --limit $(FLAT_SLVT_SHARE) $(flat_netlists)

# The scripts' own tests on small cases, with this timer
flat-tests:
	FLAT_STA=$(FLAT_STA) python3 -m pytest -q -p no:cacheprovider tests/test_flat_timing.py
