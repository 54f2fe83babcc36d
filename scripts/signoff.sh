#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level to GDS, sign-off and own checks, with a tally
# ============================================================================

set -u

cd "$(dirname "$0")/.."

LOG_DIR=build/signoff_steps
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

# Thread counts of the recorded runs (lane run 15, top run 36). Detailed
# routing and placement are repeated exactly only with the same counts.
LANE_THREADS=6
TOP_THREADS=8

# Jobs of each ECO sign-off run, which goes beside the next level's work. At
# four, the top's took 2.5 h of the release 1.0 run.
ECO_SIGNOFF_THREADS=6

# Options of both sign-off runs, such as --release
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}

STEP_DIR=$LOG_DIR
source scripts/steps.sh

# ---------------------------------------------------------------- lane
lane_layout() {
  step lane_layout make --no-print-directory lane-final THREADS=$LANE_THREADS &&
  step lane_views make --no-print-directory lane-views &&
  step lane_sdc make --no-print-directory standalone-sdc-lane
}

lane_checks() {
  step lane_scan make --no-print-directory lane-scan-shift
  step lane_xcheck make --no-print-directory lane-xcheck
  step lane_floorplan make --no-print-directory lane-check-floorplan
}

# ---------------------------------------------------------------- top
top_layout() {
  step top_layout make --no-print-directory top-final THREADS=$TOP_THREADS &&
  step top_views make --no-print-directory top-views &&
  step top_sdc make --no-print-directory standalone-sdc-top
}

top_checks() {
  step top_scan make --no-print-directory top-scan-shift
  step top_xcheck make --no-print-directory top-xcheck
  step rtl_xcheck make --no-print-directory xcheck-rtl
}

# ---------------------------------------------------------------- ECOs
# Each ECO under eco/ is applied to a copy of the released layouts and
# compared with them; the null ECO must give them back unchanged
ECOS=$(cd eco && ls -d */ | tr -d /)

eco_level() {
  local level=$1
  local name
  for name in $ECOS; do
    step eco_${name}_$level make --no-print-directory eco-$level ECO=$name
  done
}

eco_diff() {
  local level=$1
  [ -d eco/none ] && step eco_none_${level}_diff make --no-print-directory eco-$level-diff ECO=none
}

eco_signoff() {
  local level=$1
  local name
  for name in $ECOS; do
    step eco_${name}_${level}_signoff make --no-print-directory eco-signoff-$level ECO=$name THREADS=$ECO_SIGNOFF_THREADS
  done
}

# ---------------------------------------------------------------- both levels
flat_checks() {
  step gray_report make --no-print-directory gray-report
  step flat_timing make --no-print-directory flat-timing
  step clock_report make --no-print-directory clock-report
  step vt_share make --no-print-directory vt-share
}

# The lane's layout comes first, since the top reads its views and GDS. The
# lane's sign-off run and the top's layout then go side by side, and the top
# is signed off once the lane's run stands, which its check 'levels' reads.
# Each level's views and standalone constraints are built before its own
# sign-off run, whose check 'rebuilt' compares them with views/.
# The ECOs' sign-off runs go beside the next level's work, since the top's
# ECO reads the lane's sign-off report.
if lane_layout; then
  step lane_signoff signoff run signoff/ohp_lane.toml $SIGNOFF_ARGS &
  lane_signoff_job=$!
  eco_level lane && eco_diff lane
  top_layout
  top_layout_status=$?
  wait $lane_signoff_job
  eco_signoff lane &
  eco_lane_job=$!
  lane_checks
  if [ $top_layout_status -eq 0 ]; then
    eco_level top && eco_diff top
    eco_signoff top &
    eco_top_job=$!
    step top_signoff signoff run signoff/hochtor_ohp.toml $SIGNOFF_ARGS
    top_checks
    flat_checks
    wait $eco_top_job
  fi
  wait $eco_lane_job
fi

# ---------------------------------------------------------------- tally
eco_steps=""
eco_runs=""
for name in $ECOS; do
  eco_steps="$eco_steps eco_${name}_lane eco_${name}_top eco_${name}_lane_signoff eco_${name}_top_signoff"
  eco_runs="$eco_runs eco_${name}_lane_signoff eco_${name}_top_signoff"
done
[ -d eco/none ] && eco_steps="$eco_steps eco_none_lane_diff eco_none_top_diff"
expected="lane_layout lane_views lane_sdc lane_signoff lane_scan lane_xcheck lane_floorplan
          top_layout top_views top_sdc top_signoff top_scan top_xcheck rtl_xcheck gray_report flat_timing clock_report vt_share
          $eco_steps"
tally "$expected" "lane_signoff top_signoff $eco_runs"
