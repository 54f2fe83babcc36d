# ============================================================================
# xcheck.mk : unknown control outputs after reset, in poppy
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow

XCHECK_BUILD   ?= $(abspath $(BUILD))/xcheck
XCHECK_THREADS ?= 4
XCHECK_SEED    ?= 1
XCHECK_CYCLES  ?=
XCHECK_TIMEOUT ?= 1800

XCHECK_SIM = timeout $(XCHECK_TIMEOUT) poppy sim --threads $(XCHECK_THREADS) --seed $(XCHECK_SEED) -nospecify

# Netlists under test, from the lane and top layout runs
XCHECK_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
XCHECK_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v

# ============================================================================
# Cell models
# ============================================================================

# The platform models only the RVT flavour. Netlists also hold LVT and SLVT
# cells, whose function is the same, so each gets a renamed copy of the RVT
# models in the build folder, without the primitives the RVT files define.
XCHECK_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_RVT      = $(addprefix $(XCHECK_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
XCHECK_ICG      = $(XCHECK_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_CELLS    = $(XCHECK_RVT) $(XCHECK_BUILD)/cells/asap7_L.v $(XCHECK_BUILD)/cells/asap7_SL.v

$(XCHECK_BUILD)/cells/asap7_%.v: $(XCHECK_RVT)
	mkdir -p $(dir $@)
	for model in $(XCHECK_RVT); do \
	  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$model || exit 1; \
	done > $@.tmp
	mv $@.tmp $@

# ============================================================================
# Runs
# ============================================================================

# One run: name, bench top, file lists, files. Every file named, also inside
# a list, must exist. The run passes only on exit 0 with the bench's PASS line.
define xcheck_run
	@mkdir -p $(XCHECK_BUILD)/$(1)
	@missing=0; \
	for file in $(3) $$(cat $(3) /dev/null 2>/dev/null) $(4); do \
	  if [ ! -f $$file ]; then echo "xcheck $(1): missing $$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "xcheck $(1): FAIL"; exit 1; fi
	@log=$(XCHECK_BUILD)/$(1)/sim.log; start=$$(date +%s.%N); \
	$(XCHECK_SIM) --cache $(XCHECK_BUILD)/$(1)/cache --top $(2) $(addprefix -f ,$(3)) $(4) \
	  $(if $(XCHECK_CYCLES),+check_cycles=$(XCHECK_CYCLES)) > $$log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	grep -E '^(XCHECK|ERROR)' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS$$' $$log; then \
	  grep -q '^XCHECK' $$log || tail -20 $$log; \
	  echo "xcheck $(1): FAIL, exit $$status ($$log)"; exit 1; \
	fi; \
	awk -v a=$$start -v b=$$end 'BEGIN { printf "xcheck $(1): PASS in %.1f s\n", b - a }'
endef

.PHONY: xcheck-rtl xcheck-top-rtl xcheck-lane-rtl lane-xcheck top-xcheck xcheck-case

# Top RTL with lane RTL, then the lane RTL alone
xcheck-rtl: xcheck-top-rtl xcheck-lane-rtl

xcheck-top-rtl:
	$(call xcheck_run,top_rtl,xcheck_top_tb,tb/xcheck/top_rtl.f tb/xcheck/macro_models.f tb/xcheck/top_bench.f,$(XCHECK_ICG))

xcheck-lane-rtl:
	$(call xcheck_run,lane_rtl,xcheck_lane_tb,tb/xcheck/lane_rtl.f tb/xcheck/lane_bench.f,$(XCHECK_ICG))

# Routed lane, flops from X, alone and as all eight lanes of the top RTL.
# Only the top drives the lanes' transmit buffers, with fill words.
XCHECK_TOP_CORE = $(filter-out rtl/lane/%,$(shell cat tb/xcheck/top_rtl.f))

lane-xcheck: $(XCHECK_BUILD)/cells/asap7_L.v $(XCHECK_BUILD)/cells/asap7_SL.v
	$(call xcheck_run,lane_netlist,xcheck_lane_tb,tb/xcheck/lane_bench.f,$(XCHECK_LANE_NETLIST) $(XCHECK_CELLS))
	$(call xcheck_run,lane_netlist_in_top,xcheck_top_tb,tb/xcheck/macro_models.f tb/xcheck/top_bench.f,\
	  $(XCHECK_TOP_CORE) $(XCHECK_LANE_NETLIST) $(XCHECK_CELLS))

# Routed top with the routed lane and the memory models
top-xcheck: $(XCHECK_BUILD)/cells/asap7_L.v $(XCHECK_BUILD)/cells/asap7_SL.v
	$(call xcheck_run,top_netlist,xcheck_top_tb,tb/xcheck/macro_models.f tb/xcheck/top_bench.f,\
	  $(XCHECK_TOP_NETLIST) $(XCHECK_LANE_NETLIST) $(XCHECK_CELLS))

# One-clock test case, a file that defines module xcheck_case
xcheck-case:
	$(call xcheck_run,case_$(basename $(notdir $(XCHECK_CASE))),xcheck_case_tb,tb/xcheck/case_bench.f,$(XCHECK_CASE))
