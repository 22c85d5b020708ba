#!/bin/sh
# The flow's constraint and supply checks must each stop on a broken input.
set -u
cd "$(dirname "$0")/.."
build=${CDM_BUILD:-build/cdm}
if [ ! -f "$build/3_pdn.odb" ]; then
  echo "FAIL $build/3_pdn.odb is missing, run make pdn"
  exit 1
fi
mkdir -p "$build/logs"
log=$build/logs/test_flow_checks.log
openroad -exit -no_splash tests/test_flow_checks.tcl > "$log" 2>&1
status=$?
grep "^PASS\|^FAIL" "$log"
if [ $status -ne 0 ] || grep -q "^FAIL" "$log"; then
  exit 1
fi
exit 0
