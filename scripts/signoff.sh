#!/bin/sh
# Sign-off of the built cdm: the signoff tool's whole run, then the project's
# own checks on the same build. Each step passes or fails as a whole.
set -u
cd "$(dirname "$0")/.."
build=${CDM_BUILD:-build/cdm}
logs=$build/logs/signoff
mkdir -p "$logs"
passed=0
failed=0

step() {
  name=$1
  shift
  echo "== $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    tail -30 "$logs/$name.log"
    echo "FAIL $name ($logs/$name.log)"
    failed=$((failed + 1))
  fi
}

# SIGNOFF_RECORD=1 renews runs/signoff.csv with this run's figures, and
# SIGNOFF_RELEASE=1 applies the release bars, under which an open item fails.
step signoff signoff run signoff/cdm.toml -j "${SIGNOFF_JOBS:-4}" ${SIGNOFF_RECORD:+--record} ${SIGNOFF_RELEASE:+--release}
tail -1 "$logs/signoff.log"
step scan_shift scripts/scan_shift_check.sh "$build/6_final.v"
step four_state scripts/four_state_check.sh
step floorplan env CHECK_SETTINGS=flow/settings.tcl CHECK_ODB="$build/2_floorplan.odb" CHECK_LEVEL=floorplan \
  openroad -exit -no_splash scripts/check_floorplan.tcl
step final env CHECK_SETTINGS=flow/settings.tcl CHECK_ODB="$build/6_final.odb" CHECK_LEVEL=final \
  openroad -exit -no_splash scripts/check_floorplan.tcl

step copies env CHECK_VIEWS="$build/views" openroad -exit -no_splash scripts/check_copies.tcl
step views_model env CDM_BUILD="$build" tests/test_views_model.sh

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
