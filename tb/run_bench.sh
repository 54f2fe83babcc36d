#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench in Verilator and run every run
# ============================================================================

set -u

cd "$(dirname "$0")/.."

# ---------------------------------------------------------------- settings
RUNS_ALL="workload lane_reset_lead bring_up tx_reset_phase tx_idle reset_each line_silent mfas_takeover ais_lck
          bip_fas_errors trace_tim gcc0_apb apb_core_reset_replay apb_core_reset_access apb_short_reset
          bip_short_frame tx_alarm_short_reset apb_reset_read_once"
PERIOD_NS=0.8889
THREADS=${THREADS:-3}
ICG_MODEL=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

DEFINES=()
RUNS=()
while [ $# -gt 0 ]; do
  case "$1" in
    -D) DEFINES+=("+define+$2"); shift 2 ;;
    *)  RUNS+=("$1"); shift ;;
  esac
done
[ ${#RUNS[@]} -eq 0 ] && read -r -a RUNS <<< "$(echo $RUNS_ALL)"

TAG=$(printf '%s' "${DEFINES[@]:-default}" | tr -c 'A-Za-z0-9' '_')
BUILD_DIR=build/bench/verilator_${TAG}
LOG_DIR=build/bench/logs_${TAG}
mkdir -p "$BUILD_DIR" "$LOG_DIR"

# ---------------------------------------------------------------- build
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
       -j "$THREADS" --top-module hochtor_ohp_tb -Mdir "$BUILD_DIR" \
       "${DEFINES[@]}" -f tb/files.f "$ICG_MODEL" > "$LOG_DIR/build.log" 2>&1; then
  tail -20 "$LOG_DIR/build.log"
  echo "build failed"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi

# ---------------------------------------------------------------- runs
passed=0
failed=0
start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  log="$LOG_DIR/$run.log"
  "$BUILD_DIR/Vhochtor_ohp_tb" "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS $run"
  else
    failed=$((failed + 1))
    echo "FAIL $run ($log)"
  fi
  grep '^FIGURE' "$log" | sed 's/^/     /'
done
end=$(date +%s.%N)

awk -v a="$start" -v b="$end" 'BEGIN { printf "runs took %.1f s\n", b - a }'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
