# ============================================================================
# synth.tcl : gatesyn synthesis of a lane or the top
# ============================================================================

# The settings come from the environment and are listed in tools/README.rst

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top        [setting SYNTH_TOP]
set sources    [setting SYNTH_SOURCES]
set defines    [setting SYNTH_DEFINES]
set sdc        [setting SYNTH_SDC]
set out        [setting SYNTH_OUT]
set resets     [setting SYNTH_RESETS]
set blackboxes [setting SYNTH_BLACKBOXES]
set macro_libs [setting SYNTH_MACRO_LIBS]
set units      [setting SYNTH_UNITS 0]
set platform   $::env(FLOW_HOME)/platforms/asap7

foreach name {top sources sdc out} {
  if {[set $name] eq ""} {
    error "synth.tcl: SYNTH_[string toupper $name] is not set"
  }
}
file mkdir $out $out/reports

# ============================================================================
# Libraries
# ============================================================================

# Slow corner, all three flavours. The first library read sets the time
# unit, so the cell libraries go ahead of any macro.
set lib_dir  $platform/lib/NLDM
set releases {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}

# Hardened blocks and macros
foreach lib $macro_libs {
  read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Kit list, then DFFHQx4, which has no scan twin, and the scan flops and clock
# gates, which only layout and the RTL wrappers place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R
set_thread_count [setting SYNTH_THREADS 4]

# ============================================================================
# Design
# ============================================================================

# Registers pair by name and polarity with the RTL, for eqcheck and for the
# sign-off comparison that reads the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$resets ne ""} {
  set_reset_inputs $resets
}

if {$units} {
  set_keep_hierarchy -all
}

set rtl_options [list -top $top]
foreach define $defines {
  lappend rtl_options -define $define
}
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources

link_design
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated through the RTL wrapper
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# ============================================================================
# Synthesis
# ============================================================================

if {$units} {
  synthesize
  report_cell_usage > $out/reports/units.txt
  exit 0
}

synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/reports/registers.tsv

report_results                  > $out/reports/results.txt
report_cell_usage -flat         > $out/reports/cells.txt
report_estimate -path_count 4   > $out/reports/estimate.txt
report_checks -path_count 20    > $out/reports/paths.txt
