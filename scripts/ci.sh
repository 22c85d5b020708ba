#!/bin/sh
# Checks run on every landing. Each step passes or fails as a whole, and the
# last line counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    tail -40 "build/ci/$name.log"
    echo "FAIL $name (build/ci/$name.log)"
    failed=$((failed + 1))
  fi
}

# The flow runs beside the function checks, because each takes several
# minutes and together they use about 12 of the machine's cores.
make ci-flow BUILD=build/ci/cdm CDM_GPL_TIMING=0 > build/ci/flow_make.log 2>&1 &
flow_job=$!
flow_result() {
  wait "$flow_job"
  result=$?
  cat build/ci/flow_make.log
  return $result
}

# model and vectors
step model python3 -m pytest -q tests/test_model.py
step feed_points python3 -m pytest -q tests/test_feed_points.py

# RTL, testbench, coverage and mutants
step function signoff run signoff/cdm.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function
step four_state scripts/four_state_check.sh
step four_state_fails tests/test_four_state_check.sh

# flow through scan, then the early sign-off on the global placement
step flow flow_result
step early signoff run signoff/cdm.toml --early build/ci/cdm/4_1_global.odb --out build/signoff/ci_early
step floorplan_check_fails env CDM_BUILD=build/ci/cdm tests/test_check_floorplan.sh
step flow_checks_fail env CDM_BUILD=build/ci/cdm tests/test_flow_checks.sh

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
