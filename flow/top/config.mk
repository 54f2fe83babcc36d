# ============================================================================
# config.mk : layout flow settings of the top hochtor_ohp
# ============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = hochtor_ohp
export DESIGN_NICKNAME = hochtor_ohp
export PLATFORM        = asap7

# ============================================================================
# Design inputs
# ============================================================================

# Lane views come from the lane flow unless a caller points elsewhere
export LANE_VIEWS ?= $(PROJECT_DIR)/build/flow_lane/views

export SDC_FILE = $(PROJECT_DIR)/constraints/hochtor_ohp_func.sdc

# The flow drops SDC_FILE after synthesis; the clock tree hook reads these,
# the functional constraints and the flow's own additions
export TOP_SDC = $(SDC_FILE) $(PROJECT_DIR)/constraints/hochtor_ohp_flow.sdc

MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(LANE_VIEWS)/ohp_lane.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(LANE_VIEWS)/ohp_lane_slow.lib

# ============================================================================
# Libraries and corners
# ============================================================================

export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS)/ohp_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS)/ohp_lane_fast.lib

# ============================================================================
# Floorplan
# ============================================================================

# L outline with the notch at the northeast, derived by outline.tcl from the
# lane view and the memory sizes. Its vertices lie on the site and row grid,
# so the core takes the same outline.
OUTLINE_LEFS = $(LANE_VIEWS)/ohp_lane.lef \
               $(foreach memory,fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)
TOP_OUTLINE := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl die $(OUTLINE_LEFS))
ifneq ($(words $(TOP_OUTLINE)),12)
  $(error no outline from $(OUTLINE_LEFS): $(TOP_OUTLINE))
endif

export DIE_AREA  = $(TOP_OUTLINE)
export CORE_AREA = $(TOP_OUTLINE)

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Lanes and memories are placed before the pins, which line up with the lane
# pins. The flow then skips its own pin placement.
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl

# Rows stop 0.6 um from the memories so that their pin channels keep rows
export MACRO_ROWS_HALO_X = 0.6
export MACRO_ROWS_HALO_Y = 0.6
export MACRO_PLACE_HALO  = 0.6 0.6

export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_lanes.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/post_global_place.tcl

export TNS_END_PERCENT = 100

# ============================================================================
# Clock tree and repair
# ============================================================================

# Memory clock pins leave the clock net before the tree is built and join the
# register tree after it. Port budgets follow the built tree, so repair runs
# in the hook after the constraints are read again.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_memory_clocks.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair aims at 40 ps of setup before routing. The deskew skid clock-gate
# enables from oduc_rx_ready bind; aimed at 0 they kept -18.2 ps after the
# routed repair in top run 29, against +25.7 ps in run 27.
export SETUP_SLACK_MARGIN     = 40

# Hold is repaired once, on the routed and extracted design. The global
# route step's repair gets a hold margin far below any slack, so it repairs
# setup alone.
export HOLD_SLACK_MARGIN      = -1000

# Repair aims at 80% of the slew and capacitance limits. Nets that repair
# met on estimated wires broke the 320 ps slew limit on extracted ones (130
# scan enable pins behind one inverter in run 18).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ============================================================================
# Routing and GDS
# ============================================================================

export SKIP_REPORT_METRICS = 1

# Limits and setup are repaired once more on the extracted detailed route,
# then hold (route_repair.tcl ends with routed_hold.tcl)
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_repair.tcl

# The hold aim covers the flow's extraction against sign-off's at the fast
# corner (up to 6.2 ps worse there on ends under 40 ps), the ODUCn transmit
# inputs, which sign-off read 13.8 ps worse than the flow in top run 30, and
# the top's loss in flat timing (2 ps). The port budgets' reference register
# differs between this flow's two-corner sessions and sign-off's, so the aim
# holds for every path (6,678 cells in top run 31). The delay cells serve
# this repair alone.
export ROUTED_HOLD_MARGIN = 25

# Paths between the top's own registers and memories have no port budget,
# so their aim covers the extraction (6.2 ps) and flat timing (2 ps) alone.
# At 25 ps, 3,507 scan shift paths took a delay cell in top run 36 with a
# median 19.3 ps of slack without it, and in top run 39 the data inputs of
# the trace memory took three delay cells each and lost 38.5 ps of setup.
export INTERNAL_HOLD_MARGIN = 10
# A path from a port straight into a lane pin is judged in flat timing from
# the mean tx_clk or core_clk arrival over the lanes' registers as well as
# the top's. The top's own registers are clocked later, so in top run 42
# flat timing read -1.3 ps on scan_in[14] into lane 4's transmit chain, where
# the top had met the 25 ps port aim: a gap of at least 26.3 ps. These paths
# take the port aim plus that gap, rounded up. The receive ports count from
# their rx_clk pin at both levels and keep the port aim: given this one, they
# took 1,038 delay cells in top run 44 and 34 ps of setup.
export PARTITION_PORT_HOLD_MARGIN = 55
export PARTITION_PORT_HOLD_CLOCKS = core_clk tx_clk apb_clk

# The drivers of nets that span more than 40 um keep their size through the
# hold repair. In top run 46 it sized the BUFx5 on 190 um of wire from a
# deskew slice's input register to its memory into an HB1xp67, and that
# path went from +358 ps to -37.9 ps of setup.
export HOLD_KEEP_DRIVERS_OVER = 40
export HOLD_DELAY_CELLS   = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# The lane's GDS is merged into the top's. The memories are abstracts with
# no layout of their own.
export LANE_GDS        ?= $(PROJECT_DIR)/build/flow_lane/results/asap7/ohp_lane/base/6_final.gds
export ADDITIONAL_GDS   = $(LANE_GDS)
export GDS_ALLOW_EMPTY  = fake.*
