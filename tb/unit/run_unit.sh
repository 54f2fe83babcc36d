#!/usr/bin/env bash
# ============================================================================
# run_unit.sh : build and run the elastic buffer unit testbench
# ============================================================================

set -u

cd "$(dirname "$0")/../.."

# ---------------------------------------------------------------- settings
CONFIGS="rx12 rx6 tx12 tx6"
CASES="reset_alone reset_after_write reset_after_read reset_after_write_stop stop_slow stop_nominal
       stop_read_reset_slow stop_read_reset_nominal"
THREADS=4
RTL_DIR=${RTL_DIR:-rtl/common}
ICG_MODEL=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

total=$(( $(echo $CONFIGS | wc -w) * $(echo $CASES | wc -w) ))

# A copy of the buffer's RTL elsewhere builds apart from the repository's
TAG=$(printf '%s' "$(cd "$RTL_DIR" && pwd)" | md5sum | cut -c1-8)
[ "$RTL_DIR" = rtl/common ] && TAG=rtl
BUILD_DIR=build/unit/verilator_$TAG
LOG_DIR=build/unit/logs_$TAG
mkdir -p "$BUILD_DIR" "$LOG_DIR"

# ---------------------------------------------------------------- build
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$ICG_MODEL" ]; then
  echo "clock gate model not found, FLOW_HOME must point at the flow"
  echo "0 passed, $total failed"
  exit 1
fi

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
       -j "$THREADS" --top-module ohp_elastic_buffer_tb -Mdir "$BUILD_DIR" \
       "$RTL_DIR/ohp_sync.sv" "$RTL_DIR/ohp_gray_sync.sv" "$RTL_DIR/ohp_clock_gate.sv" \
       "$RTL_DIR/ohp_elastic_buffer.sv" tb/unit/ohp_unit_clock.sv tb/unit/ohp_elastic_buffer_tb.sv \
       "$ICG_MODEL" > "$LOG_DIR/build.log" 2>&1; then
  tail -20 "$LOG_DIR/build.log"
  echo "build failed"
  echo "0 passed, $total failed"
  exit 1
fi

# ---------------------------------------------------------------- cases
# Each case is a single-threaded simulation, and THREADS of them run at once
export BINARY=$BUILD_DIR/Vohp_elastic_buffer_tb LOG_DIR
rm -f "$LOG_DIR"/*_*.log "$LOG_DIR"/*.status
start=$(date +%s.%N)
for config in $CONFIGS; do
  for case in $CASES; do
    echo "$config $case"
  done
done | xargs -P "$THREADS" -n 2 sh -c \
  '"$BINARY" "+config=$0" "+case=$1" > "$LOG_DIR/$0_$1.log" 2>&1; echo $? > "$LOG_DIR/$0_$1.status"'
end=$(date +%s.%N)

passed=0
failed=0
for config in $CONFIGS; do
  for case in $CASES; do
    name=${config}_$case
    log=$LOG_DIR/$name.log
    if [ "$(cat "$LOG_DIR/$name.status" 2>/dev/null)" = 0 ] \
       && [ "$(grep -v '^- ' "$log" | tail -1)" = "CASE PASS" ]; then
      passed=$((passed + 1))
      echo "PASS $name"
    else
      failed=$((failed + 1))
      echo "FAIL $name ($log)"
      grep -E '^(map|  scenario)' "$log" | grep -v ': [. ]*$' | head -12 | sed 's/^/     /'
    fi
  done
done

awk -v a="$start" -v b="$end" 'BEGIN { printf "cases took %.1f s\n", b - a }'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
