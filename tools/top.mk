# ============================================================================
# top.mk : top synthesis, floorplan, placement and checks
# ============================================================================

TOP_BUILD   := $(abspath $(BUILD))/flow_top
TOP_SYNTH   := $(TOP_BUILD)/synth
TOP_RESULTS := $(TOP_BUILD)/results/asap7/hochtor_ohp/base
TOP_LOGS    := $(TOP_BUILD)/logs/asap7/hochtor_ohp/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/hochtor_ohp/base
TOP_CHECKS  := $(TOP_BUILD)/checks
TOP_CONFIG  := $(abspath flow/top/config.mk)

# Lane views of the lane flow; a caller may point at other views
TOP_LANE_VIEWS ?= $(abspath $(BUILD))/flow_lane/views

TOP_SOURCES = rtl/common/ohp_pkg.sv \
              $(filter-out rtl/common/ohp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
              $(sort $(wildcard rtl/top/*.sv)) \
              $(sort $(wildcard rtl/top/tx/*.sv)) \
              $(sort $(wildcard rtl/lane/*.sv)) \
              $(sort $(wildcard rtl/lane/tx/*.sv))
TOP_RESETS  = core_rst_n tx_rst_n apb_rst_n

PLATFORM_LIBS    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_MACRO_LIBS   = $(PLATFORM_LIBS)/fakeregfile_128x64.lib \
                   $(PLATFORM_LIBS)/fakeram7_64x256.lib \
                   $(PLATFORM_LIBS)/fakeram7_256x32.lib \
                   $(TOP_LANE_VIEWS)/ohp_lane_slow.lib

TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Floorplan check: the placed top, the placed lane and both settings
TOP_LANE_PLACED = $(abspath $(BUILD))/flow_lane/results/asap7/ohp_lane/base
PLATFORM_LEFS   = $(FLOW_HOME)/platforms/asap7/lef
top_check_floorplan = python3 scripts/check_floorplan.py $(1) \
  --config flow/top/config.mk --lane-config flow/lane/config.mk --lane-def $(2) \
  --lef $(PLATFORM_LEFS)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEFS)/asap7sc7p5t_28_*_1x_220121a.lef) \
        $(PLATFORM_LEFS)/fakeregfile_128x64.lef $(PLATFORM_LEFS)/fakeram7_64x256.lef \
        $(PLATFORM_LEFS)/fakeram7_256x32.lef $(TOP_LANE_VIEWS)/ohp_lane.lef

# The tree builder spends skew on timing unless a limit bounds it. The
# stock tree gave 242 ps of core_clk skew and 351 ps of tx_clk skew, and
# the hold repair behind it thousands of buffers. The floorplan allows
# 100 ps over all sinks. At 100 ps the ODUCn transmit input registers of
# lane 1 were clocked 72 ps after the port budgets' reference at FF (top
# run 38), which closed the window between their hold and setup; at 60 ps
# they were not among the worst paths and the tree's estimate fell from
# 110 to 89 ps before its evening-out (top run 39).
TOP_CTS_ARGS = -max_skew 60

# The routed hold repair keeps the 30 ps of setup that the routed repair
# before it aimed at. At its default of 0, delay cells on the ODUCn port
# paths took the top from +33.4 ps to -14.4 ps of setup (top run 45).
TOP_HOLD_SETUP_ARGS = -setup_margin 30

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) \
           CTS_ARGS='$(TOP_CTS_ARGS)' \
           WORK_HOME=$(TOP_BUILD) \
           LANE_VIEWS=$(TOP_LANE_VIEWS) \
           OPENROAD_EXE=$(PNR) \
           SYNTH_NETLIST_FILES=$(TOP_SYNTH)/hochtor_ohp.v \
           DONT_USE_CELLS='$(TOP_DONT_USE)' \
           ROUTED_HOLD_ARGS='$(ROUTED_HOLD_ARGS) $(TOP_HOLD_SETUP_ARGS)' \
           PRE_DETAIL_ROUTE_TCL=$(abspath tools/route_memory_nets.tcl) \
           TREE_BALANCE_TCL=$(abspath tools/tree_balance.tcl) \
           ROUTED_REPAIR_TCL=$(abspath tools/routed_repair.tcl) \
           NUM_CORES=$(THREADS) \
           -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-picture top-grt top-route top-final top-views top-ci lane-check-floorplan top-clean

# ============================================================================
# Synthesis
# ============================================================================

# The lanes stay black boxes, timed by their Liberty view
top-synth: $(TOP_SYNTH)/hochtor_ohp.v

# The lane's slow view times the lane boundary in synthesis, so a new lane
# view means a new top netlist
$(TOP_SYNTH)/hochtor_ohp.v: $(TOP_SOURCES) constraints/hochtor_ohp_func.sdc tools/synth.tcl $(TOP_LANE_VIEWS)/ohp_lane_slow.lib
	mkdir -p $(TOP_SYNTH)
	SYNTH_TOP=hochtor_ohp SYNTH_SOURCES="$(abspath $(TOP_SOURCES))" SYNTH_RESETS="$(TOP_RESETS)" \
	SYNTH_BLACKBOXES=ohp_lane SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SYNTH_SDC=$(abspath constraints/hochtor_ohp_func.sdc) \
	SYNTH_OUT=$(TOP_SYNTH) SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(TOP_SYNTH)/synth.log 2>&1 || (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(TOP_SYNTH)/synth.log
	@if grep -E 'SV-003/later|WIR-001' $(TOP_SYNTH)/synth.log; then \
	  echo "synthesis took a net that nothing declares or drives"; rm -f $@; exit 1; fi

# ============================================================================
# Layout
# ============================================================================

TOP_LAYOUT_SCRIPTS = $(addprefix flow/top/,config.mk floorplan.tcl outline.tcl macros.tcl pins.tcl rows.tcl scan_swap.tcl \
                       pdn.tcl pdn_lanes.tcl memory_pin_edges.tcl post_global_place.tcl scan_stitch.tcl cts_memory_clocks.tcl cts_repair.tcl \
                       route_repair.tcl) flow/common/spares.tcl flow/common/routed_hold.tcl \
                     tools/route_memory_nets.tcl tools/tree_balance.tcl tools/routed_repair.tcl

# The flow takes this netlist as it stands and would not notice a new one,
# a new lane view or a new floorplan script, so any of them clears every
# stage after it
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH)/hochtor_ohp.v constraints/hochtor_ohp_func.sdc constraints/hochtor_ohp_flow.sdc \
                            $(TOP_LANE_VIEWS)/ohp_lane.lef $(TOP_LANE_VIEWS)/ohp_lane_slow.lib \
                            $(TOP_LAYOUT_SCRIPTS)
	rm -rf $(TOP_RESULTS) $(TOP_LOGS) $(TOP_BUILD)/objects $(TOP_BUILD)/reports
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	cp $(TOP_SYNTH)/hochtor_ohp.v $(TOP_RESULTS)/1_2_yosys.v
	cat constraints/hochtor_ohp_func.sdc constraints/hochtor_ohp_flow.sdc > $(TOP_RESULTS)/1_2_yosys.sdc

# Each stage's database is also written as DEF
define top_def
	ODB=$(TOP_RESULTS)/$(1).odb DEF=$(TOP_RESULTS)/$(1).def $(PNR) -exit flow/top/write_def.tcl > $(TOP_LOGS)/$(1)_def.log 2>&1
endef

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) floorplan
	$(call top_def,2_floorplan)

# Placement ends with the flow's timing repair on the placed database
top-place: top-floorplan
	$(TOP_ORFS) place
	$(TOP_ORFS) $(TOP_RESULTS)/3_6_place_repair_timing.odb
	$(call top_def,3_3_place_gp)
	$(call top_def,3_place)
	$(call top_def,3_6_place_repair_timing)
	mkdir -p $(TOP_CHECKS)
	TOP_RESULTS=$(TOP_RESULTS) TOP_STAGE=3_6_place_repair_timing TOP_OUT=$(TOP_CHECKS) LANE_VIEWS=$(TOP_LANE_VIEWS) \
	  $(PNR) -exit flow/top/report_timing.tcl 2>&1 | tee $(TOP_LOGS)/3_6_timing.log
	TOP_RESULTS=$(TOP_RESULTS) TOP_STAGE=3_6_place_repair_timing LANE_VIEWS=$(TOP_LANE_VIEWS) \
	  $(PNR) -exit flow/top/gray_report.tcl > $(TOP_LOGS)/3_6_gray.log 2>&1; status=$$?; \
	  tail -3 $(TOP_LOGS)/3_6_gray.log; exit $$status
	$(call top_check_floorplan,$(TOP_RESULTS)/3_6_place_repair_timing.def,$(TOP_LANE_PLACED)/3_place.def)

# Pictures of the placed top and the finished lane for the documents, drawn
# by OpenROAD's viewer without a window and reduced to a palette
TOP_CELL_LEFS  = $(PLATFORM_LEFS)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEFS)/asap7sc7p5t_28_*_1x_220121a.lef)
TOP_BLOCK_LEFS = $(PLATFORM_LEFS)/fakeregfile_128x64.lef $(PLATFORM_LEFS)/fakeram7_64x256.lef \
                 $(PLATFORM_LEFS)/fakeram7_256x32.lef $(TOP_LANE_VIEWS)/ohp_lane.lef
define top_picture
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_IMAGE=$(TOP_BUILD)/$(notdir $(3:.png=.bmp)) \
	  PICTURE_WIDTH=900 PICTURE_WIRES=$(4) openroad -exit flow/top/picture.tcl > $(TOP_BUILD)/$(notdir $(3:.png=.log)) 2>&1 \
	  || (tail -5 $(TOP_BUILD)/$(notdir $(3:.png=.log)); exit 1)
	python3 flow/top/palette_png.py $(TOP_BUILD)/$(notdir $(3:.png=.bmp)) $(3)
endef

top-picture: $(TOP_RESULTS)/6_final.def $(TOP_LANE_PLACED)/6_final.def
	mkdir -p doc/images $(TOP_BUILD)
	$(call top_picture,$(TOP_CELL_LEFS) $(TOP_BLOCK_LEFS),$(TOP_RESULTS)/6_final.def,doc/images/hochtor_ohp_final.png,0)
	$(call top_picture,$(TOP_CELL_LEFS),$(TOP_LANE_PLACED)/6_final.def,doc/images/ohp_lane_final.png,1)

# Clock tree and global route on the placed database, for the overflow
top-grt: top-place
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb
	$(call top_def,4_cts)
	$(call top_def,5_1_grt)
	sed -n '/GRT-0096/,/GRT-9011/p' $(TOP_LOGS)/5_1_grt.log
	python3 flow/top/congestion_map.py $(TOP_RESULTS)/5_1_grt.def $(TOP_REPORTS)/congestion.rpt \
	  $(TOP_REPORTS)/congestion.png --lef $(TOP_BLOCK_LEFS)

# Detailed route, fill and the final database with the lane's GDS merged
TOP_LANE_GDS ?= $(abspath $(BUILD))/flow_lane/results/asap7/ohp_lane/base/6_final.gds

top-route: top-grt
	$(TOP_ORFS) LANE_GDS=$(TOP_LANE_GDS) route
	$(call top_def,5_route)
	grep -E 'DRT-0199|Number of violations' $(TOP_LOGS)/5_2_route.log | tail -3

top-final: top-route
	$(TOP_ORFS) LANE_GDS=$(TOP_LANE_GDS) finish
	TOP_RESULTS=$(TOP_RESULTS) TOP_STAGE=6_final TOP_OUT=$(TOP_CHECKS) LANE_VIEWS=$(TOP_LANE_VIEWS) \
	  $(PNR) -exit flow/top/report_timing.tcl 2>&1 | tee $(TOP_LOGS)/6_final_timing.log
	ls -l $(TOP_RESULTS)/6_final.gds

# Views of the final top, one corner a session
TOP_VIEWS := $(TOP_BUILD)/views

top-views:
	mkdir -p $(TOP_VIEWS)
	pids=""; \
	for corner in slow typical fast; do \
	  TOP_RESULTS=$(TOP_RESULTS) TOP_CORNER=$$corner TOP_OUT=$(TOP_VIEWS) LANE_VIEWS=$(TOP_LANE_VIEWS) \
	  $(PNR) -exit flow/top/abstract.tcl > $(TOP_VIEWS)/abstract_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -3 $(TOP_VIEWS)/abstract_*.log; exit 1; fi
	@$(call view_stamp,$(VIEWS_BUILT)/hochtor_ohp,top level,top-views,6_final,$(addprefix $(TOP_VIEWS)/,$(call view_files,hochtor_ohp)))
	ls -l $(TOP_VIEWS)

# ============================================================================
# Checks
# ============================================================================

# Through detailed placement, since the keep-out items need legal cells, then
# the floorplan check on that database
top-ci: top-floorplan
	$(TOP_ORFS) place
	$(call top_def,3_place)
	$(call top_check_floorplan,$(TOP_RESULTS)/3_place.def,$(TOP_LANE_PLACED)/3_place.def)

# The lane alone on the database that CI places. Its chains are stitched at
# the end of global placement, so 3_3_place_gp is the first stage that has
# them, and an earlier one fails the chain item.
lane-check-floorplan:
	python3 scripts/check_floorplan.py -v --lane-def $(TOP_LANE_PLACED)/3_3_place_gp.def \
	  --lane-config flow/lane/config.mk \
	  --lef $(PLATFORM_LEFS)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEFS)/asap7sc7p5t_28_*_1x_220121a.lef)

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports $(TOP_SYNTH)
