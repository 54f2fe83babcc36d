# ============================================================================
# eco.mk : ECO rounds on the released lane and top databases
# ============================================================================

# An ECO is a folder eco/NAME with rtl.patch and one edit list a level, run
# as a metal-only round on spare cells (ECO_ROUND=metal) or as a functional
# round with new cells. The released databases, RTL and flow scripts are
# only read: every result of an ECO goes to $(BUILD)/eco/NAME.
ECO       ?= none
ECO_ROOT  ?= eco
ECO_ROUND ?= metal

ECO_SOURCE := $(ECO_ROOT)/$(ECO)
ECO_HOME   := $(abspath $(BUILD))/eco/$(ECO)

# Released results of the lane and top flows
ECO_LANE_RELEASE := $(abspath $(BUILD))/flow_lane/results/asap7/ohp_lane/base
ECO_TOP_RELEASE  := $(abspath $(BUILD))/flow_top/results/asap7/hochtor_ohp/base

ECO_LANE_START   := $(ECO_HOME)/release/ohp_lane
ECO_LANE_BUILD   := $(ECO_HOME)/flow_lane
ECO_LANE_RESULTS := $(ECO_LANE_BUILD)/results/asap7/ohp_lane/base
ECO_LANE_LOGS    := $(ECO_LANE_BUILD)/logs/asap7/ohp_lane/base

ECO_TOP_START   := $(ECO_HOME)/release/hochtor_ohp
ECO_TOP_BUILD   := $(ECO_HOME)/flow_top
ECO_TOP_RESULTS := $(ECO_TOP_BUILD)/results/asap7/hochtor_ohp/base
ECO_TOP_LOGS    := $(ECO_TOP_BUILD)/logs/asap7/hochtor_ohp/base

# The top merges the released lane unless the ECO brings its own lane
ECO_LANE_GDS    ?= $(ECO_LANE_RELEASE)/6_final.gds
ECO_LANE_REPORT ?= $(abspath $(BUILD))/signoff/ohp_lane/report.json
ECO_SIGNOFF     ?= $(ECO_HOME)/signoff
SIGNOFF_ARGS    ?=

ECO_RELEASE_FILES = 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.sdc 6_final.spef

.PHONY: eco-rtl eco-lane eco-top eco-lane-diff eco-top-diff eco-diff eco-signoff eco-signoff-lane eco-signoff-top eco-clean

# ============================================================================
# Copies
# ============================================================================

# RTL and benches with the ECO's patch, for synthesis and simulation of a
# functional change; an empty patch leaves a plain copy
eco-rtl: $(ECO_HOME)/rtl/.patched

ECO_RTL_SOURCES := $(shell find rtl tb designs -type f) design.json

$(ECO_HOME)/rtl/.patched: $(ECO_SOURCE)/rtl.patch $(ECO_RTL_SOURCES)
	rm -rf $(ECO_HOME)/rtl
	mkdir -p $(ECO_HOME)/rtl
	cp -r rtl tb designs design.json $(ECO_HOME)/rtl/
	patch -p1 -F 0 --no-backup-if-mismatch -d $(ECO_HOME)/rtl -i $(abspath $<)
	touch $@

$(ECO_LANE_START)/6_final.odb: $(addprefix $(ECO_LANE_RELEASE)/,$(ECO_RELEASE_FILES))
	mkdir -p $(ECO_LANE_START)
	cp $^ $(ECO_LANE_START)/

$(ECO_TOP_START)/6_final.odb: $(addprefix $(ECO_TOP_RELEASE)/,$(ECO_RELEASE_FILES))
	mkdir -p $(ECO_TOP_START)
	cp $^ $(ECO_TOP_START)/

# ============================================================================
# Rounds
# ============================================================================

# The round takes the level's libraries, routing layers, fill cells and
# extraction rules from the flow's own settings
ECO_SETTINGS = SLOW_LIB_FILES FAST_LIB_FILES SET_RC_TCL FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
               MIN_CLK_ROUTING_LAYER FILL_CELLS RCX_RULES

ECO_LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(LANE_CONFIG) \
                WORK_HOME=$(ECO_LANE_BUILD) \
                OPENROAD_EXE=$(PNR) \
                NUM_CORES=$(THREADS)

ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(TOP_CONFIG) \
               WORK_HOME=$(ECO_TOP_BUILD) \
               LANE_VIEWS=$(TOP_LANE_VIEWS) \
               LANE_GDS=$(ECO_LANE_GDS) \
               OPENROAD_EXE=$(PNR) \
               NUM_CORES=$(THREADS)

# $(1) flow call, $(2) start, $(3) results, $(4) logs, $(5) edit list
define eco_round
	test -f $(5) || (echo "no edit list $(5)"; exit 1)
	rm -rf $(3) $(4)
	mkdir -p $(3) $(4)
	$(1) -s $(addprefix print-,$(ECO_SETTINGS)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' > $(4)/settings.sh
	test $$(grep -c . $(4)/settings.sh) -eq $(words $(ECO_SETTINGS))
	. $(4)/settings.sh && ECO_START=$(2) ECO_RESULTS=$(3) ECO_REPORTS=$(4) ECO_EDITS=$(abspath $(5)) \
	  $(PNR) -threads $(THREADS) -exit flow/eco/$(ECO_ROUND).tcl > $(4)/eco_$(ECO_ROUND).log 2>&1 \
	  || (tail -5 $(4)/eco_$(ECO_ROUND).log; exit 1)
	cp $(2)/6_final.sdc $(3)/
	grep -E 'FLW-008[1-6]' $(4)/eco_$(ECO_ROUND).log
	$(1) do-gds > $(4)/eco_gds.log 2>&1 || (tail -5 $(4)/eco_gds.log; exit 1)
	ls -l $(3)/6_final.*
endef

eco-lane: $(ECO_HOME)/rtl/.patched $(ECO_LANE_START)/6_final.odb
	$(call eco_round,$(ECO_LANE_ORFS),$(ECO_LANE_START),$(ECO_LANE_RESULTS),$(ECO_LANE_LOGS),$(ECO_SOURCE)/ohp_lane.edits)

eco-top: $(ECO_HOME)/rtl/.patched $(ECO_TOP_START)/6_final.odb
	$(call eco_round,$(ECO_TOP_ORFS),$(ECO_TOP_START),$(ECO_TOP_RESULTS),$(ECO_TOP_LOGS),$(ECO_SOURCE)/hochtor_ohp.edits)

# ============================================================================
# Comparison with the release
# ============================================================================

# Netlist, DEF and parasitics without their tool and date lines, the DEF
# section by section, and the GDS by shapes. Any difference fails, which is
# the test of the null ECO; a real ECO shows here what it changed.
define eco_diff
	@status=0; \
	for file in 6_final.v 6_final.def 6_final.spef; do \
	  grep -vE '^(// generated-by|# generated-by|\*DATE|\*VERSION|\*PROGRAM|\*VENDOR)' $(1)/$$file > $(2)/release.$$file.txt; \
	  grep -vE '^(// generated-by|# generated-by|\*DATE|\*VERSION|\*PROGRAM|\*VENDOR)' $(2)/$$file > $(2)/eco.$$file.txt; \
	  if cmp -s $(2)/release.$$file.txt $(2)/eco.$$file.txt; then result=same; else result=differs; status=1; fi; \
	  echo "$$file $$(sha256sum < $(2)/eco.$$file.txt | cut -c1-16) $$result"; \
	done; \
	for section in COMPONENTS PINS SPECIALNETS NETS BLOCKAGES; do \
	  release=$$(sed -n "/^$$section /,/^END $$section/p" $(2)/release.6_final.def.txt | sha256sum | cut -c1-16); \
	  eco=$$(sed -n "/^$$section /,/^END $$section/p" $(2)/eco.6_final.def.txt | sha256sum | cut -c1-16); \
	  echo "6_final.def $$section $$release $$eco $$([ $$release = $$eco ] && echo same || echo differs)"; \
	done; \
	if strmcmp $(1)/6_final.gds $(2)/6_final.gds > $(2)/eco_gds_compare.txt 2>&1; then \
	  echo "6_final.gds same"; else echo "6_final.gds differs"; head -5 $(2)/eco_gds_compare.txt; status=1; fi; \
	rm -f $(2)/release.*.txt $(2)/eco.*.txt; \
	exit $$status
endef

eco-lane-diff:
	$(call eco_diff,$(ECO_LANE_START),$(ECO_LANE_RESULTS))

eco-top-diff:
	$(call eco_diff,$(ECO_TOP_START),$(ECO_TOP_RESULTS))

eco-diff: eco-lane-diff eco-top-diff

# ============================================================================
# Sign-off
# ============================================================================

eco-signoff-lane:
	signoff run signoff/ohp_lane_eco.toml -D build=$(BUILD) -D eco=$(ECO) -j $(THREADS) \
	  --out $(ECO_SIGNOFF)/ohp_lane $(SIGNOFF_ARGS)

eco-signoff-top:
	signoff run signoff/hochtor_ohp_eco.toml -D build=$(BUILD) -D eco=$(ECO) -D lane_views=$(TOP_LANE_VIEWS) \
	  -D lane_gds=$(ECO_LANE_GDS) -D lane_report=$(ECO_LANE_REPORT) -j $(THREADS) \
	  --out $(ECO_SIGNOFF)/hochtor_ohp $(SIGNOFF_ARGS)

eco-signoff: eco-signoff-lane eco-signoff-top

eco-clean:
	rm -rf $(ECO_HOME)
