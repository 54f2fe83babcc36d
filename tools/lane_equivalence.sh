#!/usr/bin/env bash
# ============================================================================
# lane_equivalence.sh : eqcheck of a lane layout netlist against the RTL
# ============================================================================
set -euo pipefail

build=$1
results=$2
sources=$3
threads=${4:-4}
defines=${5:-}
stage=${LANE_STAGE:-3_3_place_gp}
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$build")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

libs=()
for flavour in RVT LVT SLVT; do
  for release in AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz; do
    libs+=($platform/asap7sc7p5t_${release%%_*}_${flavour}_SS_nldm_${release#*_})
  done
done

# ---------------------------------------------------------------- candidate
# The stage's netlist, with the scan outputs taken off a copy
ODB=$(realpath "$results/$stage.odb") NETLIST=$work/in/layout_full.v \
  laypnr -exit "$OLDPWD/flow/lane/write_netlist.tcl" > netlist.log 2>&1
python3 - "$work/in/layout_full.v" "$work/in/layout.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'(module\s+ohp_lane\s*\()([^;]*?)\);',
              lambda m: m.group(1) + ','.join(p for p in m.group(2).split(',') if p.strip() != 'scan_out') + ');',
              text, count=1, flags=re.S)
text, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', text, count=1)
if count != 1:
    sys.exit("lane_equivalence.sh: no scan_out port in the layout netlist")
open(sys.argv[2], 'w').write(text)
PY

# ---------------------------------------------------------------- reference
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
for define in $defines; do
  lib_args+=(-D "$define")
done
gatesyn ref --top ohp_lane "${lib_args[@]}" --remove-port scan_out \
  --findings in/reference.findings -o in/reference.v $sources > reference.log 2>&1

cp -r "$(realpath "$build")/synth/stages" in/stages

# An x in the RTL lets the netlist take any value there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/reference.findings; then
  golden_x=dont_care
fi

# ---------------------------------------------------------------- job
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/layout.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: 'ohp_lane'"
  echo "verilog_design2_top: 'ohp_lane'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: reset"
  echo "reset: {core_srst_n: 0, rx_rst_n: 0, tx_srst_n: 0}"
  echo "reset_cycles: 4"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'rx_clk', 'tx_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

status=0
eqcheck --config job.yaml || status=$?
echo "lane_equivalence.sh: $stage against the RTL, exit $status"
exit $status
