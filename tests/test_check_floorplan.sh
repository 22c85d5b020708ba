#!/bin/sh
# The floorplan check must pass on the flow's own settings and fail on each
# broken copy in tests/cases/flow with the expected complaint.
set -u
cd "$(dirname "$0")/.."
build=${CDM_BUILD:-build/cdm}
odb=$build/2_floorplan.odb
log=$build/logs/test_check_floorplan
mkdir -p "$log"
if [ ! -f "$odb" ]; then
  echo "FAIL $odb is missing, run make floorplan"
  exit 1
fi

run_check() {
  CHECK_SETTINGS="$1" CHECK_ODB="$odb" CHECK_LEVEL=floorplan \
    openroad -exit -no_splash scripts/check_floorplan.tcl > "$2" 2>&1
}

status=0
if run_check flow/settings.tcl "$log/good.log"; then
  echo "PASS good settings accepted"
else
  echo "FAIL good settings rejected, see $log/good.log"
  status=1
fi

expect_failure() {
  case_file=tests/cases/flow/$1.tcl
  if run_check "$case_file" "$log/$1.log"; then
    echo "FAIL $1 accepted"
    status=1
  elif grep -q "^FAIL .*$2" "$log/$1.log"; then
    echo "PASS $1 rejected"
  else
    echo "FAIL $1 rejected without '$2', see $log/$1.log"
    status=1
  fi
}

expect_failure floorplan_sides_swapped "pin pix_data.* is not on the east edge"
expect_failure floorplan_wide_halo "halo .* below 4.32"
expect_failure floorplan_west_banks_r0 "bank 12 (west) is MY, planned R0"
expect_failure floorplan_start_utilization "start utilization .*, planned 0.70"
exit $status
