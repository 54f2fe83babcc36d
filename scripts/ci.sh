#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous integration steps and their tally
# ============================================================================

set -u

cd "$(dirname "$0")/.."

CI_DIR=build/ci
rm -rf "$CI_DIR"
mkdir -p "$CI_DIR"

STEP_DIR=$CI_DIR
source scripts/steps.sh

# A partial sign-off run passes on its own exit status and verdict line
signoff_partial() {
  signoff run "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
  return 0
}

# Steps in order, each group stopping at its first failure
lane_signoff() {
  step lane_signoff signoff_partial signoff/ohp_lane.toml --only lock,design,bench,mutants,coverage --out "$CI_DIR/signoff_lane"
}

top_signoff() {
  step top_signoff signoff_partial signoff/hochtor_ohp.toml --only lock,design,bench,mutants,coverage,faults --out "$CI_DIR/signoff_top"
}

lane_flow() {
  step lane_flow_gp make --no-print-directory lane-ci &&
  step lane_early signoff_partial signoff/ohp_lane.toml \
       --early build/flow_lane/results/asap7/ohp_lane/base/3_3_place_gp.def &&
  step lane_floorplan make --no-print-directory lane-check-floorplan &&
  step lane_views make --no-print-directory lane-ci-views
}

# Every run of the bench at depths 12, 6 and 8, outside sign-off. Its mutant
# check reads the RTL without an extra bench's macro definitions, and its
# bench takes twelve runs at most, so it holds the first twelve at depth 12.
depth_benches() {
  step bench_depth12 tb/run_bench.sh &&
  step bench_depth6 tb/run_bench.sh -D OHP_EB_DEPTH=6 &&
  step bench_depth8 tb/run_bench.sh -D OHP_EB_DEPTH=8
}

top_flow() {
  step top_synth make --no-print-directory top-synth TOP_LANE_VIEWS="$PWD/build/flow_lane/ci_views" &&
  step top_early signoff_partial signoff/hochtor_ohp.toml --early build/flow_top/synth/hochtor_ohp.v \
       -D lane_views=build/flow_lane/ci_views
}

# ---------------------------------------------------------------- model and own checks
step model_tests python3 -m pytest -q -p no:cacheprovider model/test_model.py
step model_vectors python3 model/gen_vectors.py --check tests/cases/otuc_vectors.hex
step floorplan_check_tests python3 -m pytest -q -p no:cacheprovider tests/test_check_floorplan.py
step scan_shift_tests python3 -m pytest -q -p no:cacheprovider tests/test_scan_shift.py
step xcheck_tests python3 -m pytest -q -p no:cacheprovider tests/test_xcheck.py
step xcheck_rtl make --no-print-directory xcheck-rtl
step flat_tests make --no-print-directory flat-tests
step handoff_tests make --no-print-directory handoff-tests
step buffer_unit tb/unit/run_unit.sh

# ---------------------------------------------------------------- sign-off groups and flows side by side
lane_signoff &
top_signoff &
lane_flow &
depth_benches &
wait
top_flow

# ---------------------------------------------------------------- tally
expected="model_tests model_vectors floorplan_check_tests scan_shift_tests xcheck_tests xcheck_rtl flat_tests handoff_tests buffer_unit lane_signoff top_signoff bench_depth12 bench_depth6 bench_depth8
          lane_flow_gp lane_early lane_floorplan lane_views top_synth top_early"
tally "$expected"
