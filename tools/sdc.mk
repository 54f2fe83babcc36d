# ============================================================================
# sdc.mk : standalone constraints of both levels, written and checked
# ============================================================================

SDC_STA      ?= $(FLAT_STA)
SDC_JOBS     ?= 4
SDC_THREADS  ?= 1
SDC_TIMEOUT  ?= 1800
SDC_BUILD    ?= $(abspath $(BUILD))/standalone_sdc
SDC_VIEWS    ?= $(VIEWS_BUILT)/constraints
SDC_LEVELS   ?= ohp_lane hochtor_ohp
SDC_MODES    ?= func shift
SDC_CORNERS  ?= slow fast
SDC_LIMIT_PS ?= 0.1

# ============================================================================
# Inputs
# ============================================================================

# Each level's own final layout, which stands before its sign-off run. The
# flow extracts once, so both corners read the same parasitics.
SDC_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
SDC_LANE_SPEF    ?= $(LANE_RESULTS)/6_final.spef
SDC_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
SDC_TOP_SPEF     ?= $(TOP_RESULTS)/6_final.spef

# The top is timed with the lane's Liberty views, as its layout was
SDC_LANE_VIEWS ?= $(TOP_LANE_VIEWS)

# ============================================================================
# Levels
# ============================================================================

# One run is LEVEL-MODE-CORNER
sdc_runs = $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(1)-$(mode)-$(corner)))
SDC_RUNS = $(foreach level,$(SDC_LEVELS),$(call sdc_runs,$(level)))

sdc_level  = $(word 1,$(subst -, ,$(1)))
sdc_mode   = $(word 2,$(subst -, ,$(1)))
sdc_corner = $(word 3,$(subst -, ,$(1)))

sdc_target_ohp_lane     = standalone-sdc-lane
sdc_target_hochtor_ohp  = standalone-sdc-top
sdc_netlist_ohp_lane    = $(SDC_LANE_NETLIST)
sdc_netlist_hochtor_ohp = $(SDC_TOP_NETLIST)
sdc_spef_ohp_lane       = $(SDC_LANE_SPEF)
sdc_spef_hochtor_ohp    = $(SDC_TOP_SPEF)

sdc_netlist    = $(sdc_netlist_$(call sdc_level,$(1)))
sdc_spef       = $(sdc_spef_$(call sdc_level,$(1)))
sdc_libs       = $(FLAT_LIBS_$(call sdc_corner,$(1)))
sdc_macro_libs = $(FLAT_MACRO_LIBS) $(if $(filter hochtor_ohp,$(call sdc_level,$(1))),$(SDC_LANE_VIEWS)/ohp_lane_$(call sdc_corner,$(1)).lib)
sdc_source     = constraints/$(call sdc_level,$(1))_$(call sdc_mode,$(1)).sdc
sdc_name       = $(call sdc_level,$(1))_$(call sdc_mode,$(1))_$(call sdc_corner,$(1))

sdc_written    = $(firstword $(wildcard $(SDC_VIEWS)/$(call sdc_name,$(1)).sdc) \
                             $(SDC_VIEWS)/$(call sdc_level,$(1))_$(call sdc_mode,$(1)).sdc)

.PHONY: standalone-sdc standalone-sdc-lane standalone-sdc-top standalone-sdc-check

# ============================================================================
# Writing
# ============================================================================

# One session for each mode and corner of a level, at most SDC_JOBS side by
# side, then the level's files into SDC_VIEWS
define sdc_write_level
rm -rf $(SDC_BUILD)/write/$(1)
mkdir -p $(SDC_BUILD)/write/$(1) $(SDC_VIEWS)
$(MAKE) --no-print-directory -j $(SDC_JOBS) $(addprefix sdc-write-,$(call sdc_runs,$(1)))
$(foreach mode,$(SDC_MODES),$(call sdc_install,$(1),$(mode)))
endef

standalone-sdc:
	@$(MAKE) --no-print-directory standalone-sdc-lane
	@$(MAKE) --no-print-directory standalone-sdc-top

standalone-sdc-lane:
	@$(call sdc_write_level,ohp_lane)

standalone-sdc-top:
	@$(call sdc_write_level,hochtor_ohp)

sdc-write-%:
	@$(call sdc_write_session,$*,$(call sdc_source,$*),$(SDC_BUILD)/write/$(call sdc_level,$*)/$(call sdc_name,$*).sdc,)

# One writing session: run, constraints read, file written, timer dump
define sdc_write_session
	start=$$(date +%s); log=$(basename $(3)).log; \
	SDC_DESIGN=$(call sdc_level,$(1)) SDC_MODE=$(call sdc_mode,$(1)) SDC_CORNER=$(call sdc_corner,$(1)) \
	SDC_LIBS="$(call sdc_libs,$(1))" SDC_MACRO_LIBS="$(call sdc_macro_libs,$(1))" \
	SDC_NETLIST=$(call sdc_netlist,$(1)) SDC_SPEF=$(call sdc_spef,$(1)) SDC_SOURCE=$(2) \
	SDC_OUT=$(3) SDC_DUMP=$(4) SDC_TARGET=$(sdc_target_$(call sdc_level,$(1))) \
	SDC_BUILD_ROOT=$(abspath $(BUILD)) \
	timeout $(SDC_TIMEOUT) $(SDC_STA) -exit -threads $(SDC_THREADS) scripts/write_standalone_sdc.tcl > $$log 2>&1; \
	code=$$?; \
	echo "---- $(1) write from $(2): exit $$code after $$(( $$(date +%s) - start )) s, log $$log"; \
	grep -E '^FAIL' $$log || [ $$code -eq 0 ] || tail -5 $$log; \
	[ $$code -eq 0 ] && [ -s $(3) ]
endef

# The corners of one level and mode share a file where everything below the
# banner is the same. The banner then names the parasitics of each corner.
define sdc_install
	write=$(SDC_BUILD)/write/$(1); \
	files="$(foreach corner,$(SDC_CORNERS),$(SDC_BUILD)/write/$(1)/$(1)_$(2)_$(corner).sdc)"; \
	rm -f $(SDC_VIEWS)/$(1)_$(2).sdc $(foreach corner,$(SDC_CORNERS),$(SDC_VIEWS)/$(1)_$(2)_$(corner).sdc); \
	first=$$(echo $$files | cut -d' ' -f1); alike=1; \
	sed '1,/^$$/d' $$first > $$write/body.first; \
	for file in $$files; do \
	  sed '1,/^$$/d' $$file > $$write/body.other; \
	  cmp -s $$write/body.first $$write/body.other || alike=0; \
	done; \
	if [ $$alike -eq 1 ] && [ $(words $(SDC_CORNERS)) -gt 1 ]; then \
	  { sed '/^$$/q' $$first | sed -e '$$d' -e '/^# Parasitics, /d' \
	      -e '2s/_$(firstword $(SDC_CORNERS))\.sdc :/.sdc :/' -e '2s/, [a-z]* corner$$/, every corner/'; \
	    for file in $$files; do grep '^# Parasitics, ' $$file; done; \
	    echo; cat $$write/body.first; } > $(SDC_VIEWS)/$(1)_$(2).sdc; \
	  echo "installed $(SDC_VIEWS)/$(1)_$(2).sdc for $(SDC_CORNERS)"; \
	else \
	  for file in $$files; do cp $$file $(SDC_VIEWS)/; echo "installed $(SDC_VIEWS)/$$(basename $$file)"; done; \
	fi;
endef

# ============================================================================
# Check against the source constraints
# ============================================================================

# For each level, mode and corner the flat timing script runs once with the
# source constraints and once with the written ones, on the netlist,
# parasitics and libraries that the writing sessions read. Worst slack and
# total negative slack of every path group, setup and hold, must agree
# within SDC_LIMIT_PS (the script prints them to 0.1 ps), and the worst-path
# reports must be the same. Both constraint sets are also read by the
# writing script, and the constraints that the timer then holds must be the
# same, which covers the ports and paths that no worst path shows.
standalone-sdc-check:
	@rm -rf $(SDC_BUILD)/check
	@mkdir -p $(SDC_BUILD)/check
	@$(MAKE) --no-print-directory -k -j $(SDC_JOBS) \
	  $(foreach run,$(SDC_RUNS),$(foreach kind,source written,sdc-time-$(run)-$(kind) sdc-dump-$(run)-$(kind))); \
	status=0; passed=0; failed=0; \
	$(foreach run,$(SDC_RUNS),$(call sdc_compare,$(run))) \
	echo "standalone sdc: $$passed passed, $$failed failed"; \
	exit $$status

sdc-time-%-source:
	@$(call sdc_flat_session,$*,source,$(call sdc_source,$*))

sdc-time-%-written:
	@$(call sdc_flat_session,$*,written,$(call sdc_written,$*))

sdc-dump-%-source:
	@mkdir -p $(SDC_BUILD)/check/$(call sdc_name,$*)/source
	@$(call sdc_write_session,$*,$(call sdc_source,$*),$(SDC_BUILD)/check/$(call sdc_name,$*)/source/standalone.sdc,$(SDC_BUILD)/check/$(call sdc_name,$*)/source/timer.sdc)

sdc-dump-%-written:
	@mkdir -p $(SDC_BUILD)/check/$(call sdc_name,$*)/written
	@$(call sdc_write_session,$*,$(call sdc_written,$*),$(SDC_BUILD)/check/$(call sdc_name,$*)/written/standalone.sdc,$(SDC_BUILD)/check/$(call sdc_name,$*)/written/timer.sdc)

# One session of the flat timing script: run, kind, constraints
define sdc_flat_session
	run=$(SDC_BUILD)/check/$(call sdc_name,$(1))/$(2); mkdir -p $$run; start=$$(date +%s); \
	FLAT_DESIGN=$(call sdc_level,$(1)) FLAT_MODE=$(call sdc_mode,$(1)) FLAT_CORNER=$(call sdc_corner,$(1)) \
	FLAT_OUT=$$run FLAT_LIBS="$(call sdc_libs,$(1))" FLAT_MACRO_LIBS="$(call sdc_macro_libs,$(1))" \
	FLAT_NETLISTS="$(call sdc_netlist,$(1))" FLAT_SPEF="$(call sdc_spef,$(1))" FLAT_LANE_SPEF= FLAT_LANE_INSTANCES= \
	FLAT_SDC="$(abspath $(3))" \
	timeout $(SDC_TIMEOUT) $(FLAT_STA) -exit -threads $(SDC_THREADS) scripts/flat_timing.tcl > $$run/session.log 2>&1; \
	code=$$?; echo $$code > $$run/exit_code; \
	echo "---- $(1) flat timing with $(3): exit $$code after $$(( $$(date +%s) - start )) s"
endef

# A run compares only once both timing sessions reached the end of their
# slack table, whatever the slack, since negative slack alone makes the
# script exit 1
define sdc_compare
	run=$(SDC_BUILD)/check/$(call sdc_name,$(1)); \
	echo "==== $(call sdc_level,$(1)) $(call sdc_mode,$(1)) $(call sdc_corner,$(1)):" \
	     "$(call sdc_source,$(1)) against $(call sdc_written,$(1))"; \
	good=1; \
	for kind in source written; do \
	  code=$$(cat $$run/$$kind/exit_code 2>/dev/null); \
	  if { [ "$$code" != 0 ] && [ "$$code" != 1 ]; } || ! grep -q '^paths in ' $$run/$$kind/summary.txt 2>/dev/null; then \
	    echo "FAIL $$kind timing session did not finish (exit $${code:-none}), log $$run/$$kind/session.log"; \
	    tail -3 $$run/$$kind/session.log 2>/dev/null; good=0; \
	  fi; \
	  if [ ! -s $$run/$$kind/timer.sdc ]; then \
	    echo "FAIL $$kind constraints not read back, log $$run/$$kind/standalone.log"; good=0; \
	  fi; \
	done; \
	if [ $$good -eq 1 ]; then \
	  awk -v limit=$(SDC_LIMIT_PS) '$(sdc_compare_awk)' \
	    $$run/source/summary.txt $$run/written/summary.txt > $$run/compare.txt || good=0; \
	  cat $$run/compare.txt; \
	  for report in setup_paths.rpt hold_paths.rpt timer.sdc; do \
	    if [ -s $$run/source/$$report ] && cmp -s $$run/source/$$report $$run/written/$$report; then \
	      echo "same $$report ($$(wc -l < $$run/source/$$report) lines)"; \
	    else \
	      echo "FAIL $$report differs: $$(diff $$run/source/$$report $$run/written/$$report 2>&1 | grep -c '^[<>]') lines"; \
	      diff $$run/source/$$report $$run/written/$$report 2>&1 | grep '^[<>]' | head -4 | cut -c1-160; good=0; \
	    fi; \
	  done; \
	fi; \
	if [ $$good -eq 1 ]; then \
	  echo "PASS $(call sdc_name,$(1))"; passed=$$((passed + 1)); \
	else \
	  echo "FAIL $(call sdc_name,$(1))"; failed=$$((failed + 1)); status=1; \
	fi;
endef

# Rows of the slack table: group name (which may hold a space), then setup
# WNS, TNS and failing count, then the same for hold
sdc_compare_awk = \
  function differ(name, what, a, b) { \
    if (a == "-" && b == "-") return 0; \
    if (a == "-" || b == "-") { print "FAIL " name " " what ": " a " against " b; return 1 }; \
    gap = a - b; if (gap < 0) gap = -gap; if (gap > largest) largest = gap; \
    if (gap > limit + 1e-9) { print "FAIL " name " " what ": " a " against " b " ps"; return 1 }; \
    return 0 }; \
  FNR == 1 { file++; if (FILENAME == ARGV[2] && ARGV[1] != ARGV[2]) file = 2; table = 0 }; \
  /^group +setup_wns +setup_tns/ { table = 1; header[file] = 1; next }; \
  table && NF == 0 { table = 0; next }; \
  table && NF >= 7 { \
    name = $$1; for (i = 2; i <= NF - 6; i++) name = name " " $$i; \
    if (!(name in known)) { known[name] = 1; order[count++] = name }; \
    wns_setup[file, name] = $$(NF - 5); tns_setup[file, name] = $$(NF - 4); \
    wns_hold[file, name] = $$(NF - 2); tns_hold[file, name] = $$(NF - 1); next }; \
  table { print "FAIL unparsed line in file " file ": " $$0; bad = 1 }; \
  END { \
    for (f = 1; f <= 2; f++) if (!(f in header)) { print "FAIL no slack table in file " f; bad = 1 }; \
    if (count == 0) { print "FAIL no path group"; bad = 1 }; \
    printf "%-14s %19s %19s %19s %19s\n", "", "setup_wns", "setup_tns", "hold_wns", "hold_tns"; \
    printf "%-14s %9s %9s %9s %9s %9s %9s %9s %9s\n", "group", "source", "written", "source", "written", "source", "written", "source", "written"; \
    for (n = 0; n < count; n++) { name = order[n]; \
      for (f = 1; f <= 2; f++) if (!((f, name) in wns_setup)) { print "FAIL group " name " missing from " (f == 1 ? "source" : "written") " run"; bad = 1; continue }; \
      if (!((1, name) in wns_setup) || !((2, name) in wns_setup)) continue; \
      printf "%-14s %9s %9s %9s %9s %9s %9s %9s %9s\n", name, wns_setup[1, name], wns_setup[2, name], tns_setup[1, name], tns_setup[2, name], wns_hold[1, name], wns_hold[2, name], tns_hold[1, name], tns_hold[2, name]; \
      bad += differ(name, "setup WNS", wns_setup[1, name], wns_setup[2, name]); \
      bad += differ(name, "setup TNS", tns_setup[1, name], tns_setup[2, name]); \
      bad += differ(name, "hold WNS", wns_hold[1, name], wns_hold[2, name]); \
      bad += differ(name, "hold TNS", tns_hold[1, name], tns_hold[2, name]) }; \
    printf "%s %d groups, largest difference %.1f ps, limit %s ps\n", (bad ? "FAIL" : "PASS"), count, largest, limit; \
    exit (bad ? 1 : 0) }
