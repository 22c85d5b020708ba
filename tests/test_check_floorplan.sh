#!/bin/sh
# The floorplan check must pass on the flow's own settings and fail on each
# broken copy in tests/cases/flow with the expected complaint, at the floorplan
# level and, on the scan database, at the scan level.
set -u
cd "$(dirname "$0")/.."
build=${CDM_BUILD:-build/cdm}
log=$build/logs/test_check_floorplan
cases=tests/cases/flow
mkdir -p "$log"
floorplan_odb=$build/2_floorplan.odb
scan_odb=$build/5_scan.odb
for odb in "$floorplan_odb" "$scan_odb"; do
  if [ ! -f "$odb" ]; then
    echo "FAIL $odb is missing, run make floorplan scan"
    exit 1
  fi
done

run_check() {
  CHECK_SETTINGS="$1" CHECK_ODB="$2" CHECK_LEVEL="$3" \
    openroad -exit -no_splash scripts/check_floorplan.tcl > "$4" 2>&1
}

status=0
expect_pass() {
  if run_check flow/settings.tcl "$1" "$2" "$log/good_$2.log"; then
    echo "PASS good settings accepted at level $2"
  else
    echo "FAIL good settings rejected at level $2, see $log/good_$2.log"
    status=1
  fi
}

expect_failure() {
  case_name=$1
  settings=$2
  odb=$3
  level=$4
  complaint=$5
  case_log=$log/${case_name}_$level.log
  if run_check "$settings" "$odb" "$level" "$case_log"; then
    echo "FAIL $case_name accepted at level $level"
    status=1
  elif grep -q "^FAIL .*$complaint" "$case_log"; then
    echo "PASS $case_name rejected at level $level"
  else
    echo "FAIL $case_name rejected at level $level without '$complaint', see $case_log"
    status=1
  fi
}

expect_pass "$floorplan_odb" floorplan
expect_failure floorplan_sides_swapped "$cases/floorplan_sides_swapped.tcl" "$floorplan_odb" floorplan "pin pix_data.* is not on the east edge"
expect_failure floorplan_wide_halo "$cases/floorplan_wide_halo.tcl" "$floorplan_odb" floorplan "halo .* below 4.32"
expect_failure floorplan_west_banks_r0 "$cases/floorplan_west_banks_r0.tcl" "$floorplan_odb" floorplan "bank 12 (west) is MY, planned R0"
expect_failure floorplan_start_utilization "$cases/floorplan_start_utilization.tcl" "$floorplan_odb" floorplan "start utilization .*, planned 0.70"
expect_failure scan_ring_chain_14 "$cases/scan_ring_chain_14.tcl" "$floorplan_odb" floorplan "ring_chain is 14, planned 15"
expect_failure scan_chains_15 "$cases/scan_chains_15.tcl" "$floorplan_odb" floorplan "scan_chains is 15, planned 16"

expect_pass "$scan_odb" scan
expect_failure scan_ring_chain_14 "$cases/scan_ring_chain_14.tcl" "$scan_odb" scan "chain 14 is clocked by clk, planned ring_clk"
expect_failure scan_chains_15 "$cases/scan_chains_15.tcl" "$scan_odb" scan "flops in chains, .* scan flops placed"

# a chain that mixes clk and ring_clk flops
if SCAN_ODB="$scan_odb" BROKEN_ODB="$log/scan_mixed_clocks.odb" \
    openroad -exit -no_splash "$cases/scan_mixed_clocks.tcl" > "$log/scan_mixed_clocks_write.log" 2>&1; then
  expect_failure scan_mixed_clocks flow/settings.tcl "$log/scan_mixed_clocks.odb" scan "chain 0 is clocked by \(clk ring_clk\|ring_clk clk\), planned clk"
else
  echo "FAIL scan_mixed_clocks could not be written, see $log/scan_mixed_clocks_write.log"
  status=1
fi
exit $status
