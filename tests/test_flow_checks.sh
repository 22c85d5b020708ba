#!/bin/sh
# The flow's constraint and supply checks must each stop on a broken input.
set -u
cd "$(dirname "$0")/.."
if [ ! -f build/cdm/3_pdn.odb ]; then
  echo "FAIL build/cdm/3_pdn.odb is missing, run make pdn"
  exit 1
fi
mkdir -p build/cdm/logs
openroad -exit -no_splash tests/test_flow_checks.tcl > build/cdm/logs/test_flow_checks.log 2>&1
status=$?
grep "^PASS\|^FAIL" build/cdm/logs/test_flow_checks.log
if [ $status -ne 0 ] || grep -q "^FAIL" build/cdm/logs/test_flow_checks.log; then
  exit 1
fi
exit 0
