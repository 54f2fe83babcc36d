# ============================================================================
# config.mk : layout settings of the lane partition ohp_lane
# ============================================================================

LANE_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LANE_DIR)/../..)

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME      = ohp_lane
export DESIGN_NICKNAME  = ohp_lane
export PLATFORM         = asap7

export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv)) \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/tx/*.sv))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/ohp_lane.sdc

# The flow drops SDC_FILE after synthesis, so the hooks read this one
export LANE_SDC         = $(SDC_FILE)

# ============================================================================
# Libraries and corners
# ============================================================================

export ASAP7_USE_VT     = RVT LVT SLVT
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES)

# ============================================================================
# Floorplan
# ============================================================================

# Core of LANE_ROWS rows of 0.270 um and LANE_SITES sites of 0.054 um, with
# one row and ten sites of margin on every side. At EB_DEPTH 12 the swapped
# netlist and its taps took 2,714 um2 in the placeholder outline, which fills
# 58% of 4,681 um2 (65.178 by 71.820 um, the placeholder's aspect of 10 to 11).
export LANE_ROWS        ?= 266
export LANE_SITES       ?= 1207
export LANE_CORE_WIDTH  := $(shell echo "$(LANE_SITES) * 0.054" | bc)
export LANE_CORE_HEIGHT := $(shell echo "$(LANE_ROWS) * 0.270" | bc)
export DIE_AREA         = 0 0 $(shell echo "$(LANE_CORE_WIDTH) + 1.080" | bc) $(shell echo "$(LANE_CORE_HEIGHT) + 0.540" | bc)
export CORE_AREA        = 0.540 0.270 $(shell echo "$(LANE_CORE_WIDTH) + 0.540" | bc) $(shell echo "$(LANE_CORE_HEIGHT) + 0.270" | bc)

export PRE_FLOORPLAN_TCL  = $(LANE_DIR)/cell_limits.tcl
export FOOTPRINT_TCL      = $(LANE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_DIR)/scan_swap.tcl
export PDN_TCL            = $(LANE_DIR)/pdn.tcl
export POST_PDN_TCL       = $(LANE_DIR)/top_band.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(LANE_DIR)/post_global_place.tcl

# ============================================================================
# Repair and clock tree
# ============================================================================

export TNS_END_PERCENT        = 100

# Repair aims at 60 ps of setup slack. The binding paths run from the
# core_srst_n input, whose budget counts from the mean clock arrival, through
# its fanout tree to the synchronous resets; aimed at 0 they kept +38.5 ps at
# sign-off in lane run 13.
export SETUP_SLACK_MARGIN     = 60

# Hold is repaired once, on the routed and extracted design. The global
# route step's repair gets a hold margin far below any slack, so it repairs
# setup alone.
export HOLD_SLACK_MARGIN      = -1000

# The clock trees are built from LVT buffers. With the RVT ones of lane run
# 11 the receive tree took 218 to 225 ps of insertion for 2,212 sinks at the
# tree builder's estimate, against 179 to 188 ps, and every receive input
# needs as much hold delay as the tree has insertion.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 40

# Port budgets follow the built tree, so the constraints are read again
# after it and repair runs there
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LANE_DIR)/cts_repair.tcl

# ============================================================================
# Routing
# ============================================================================

# Signals stay on M2 to M6, clocks on M4 to M6
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export MIN_CLK_ROUTING_LAYER  = M4
export FASTROUTE_TCL          = $(LANE_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(LANE_DIR)/cell_limits.tcl

export SKIP_REPORT_METRICS    = 1

# ============================================================================
# Hold repair on the routed design
# ============================================================================

# The aim covers the flow's extraction against sign-off's at the fast corner
# (up to 4.3 ps worse there) and the loss inside a lane in flat timing (4 to
# 6 ps). The delay cells serve this repair alone.
export ROUTED_HOLD_MARGIN     = 12
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export POST_DETAIL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/common/routed_hold.tcl
