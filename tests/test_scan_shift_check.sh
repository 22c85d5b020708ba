#!/bin/sh
# The scan shift check must pass on a stitched netlist and fail on a copy in
# which the first flop of chain 3 has lost its SI connection.
# Usage: tests/test_scan_shift_check.sh [NETLIST], by default $CDM_BUILD/5_scan.v
set -u
cd "$(dirname "$0")/.."
netlist=${1:-${CDM_BUILD:-build/cdm}/5_scan.v}
log=${SCAN_SHIFT_TEST:-build/scan_shift_test}
rm -rf "$log"
mkdir -p "$log/cut"
status=0

if [ ! -f "$netlist" ]; then
  echo "FAIL netlist $netlist not found"
  exit 1
fi
chains=$(dirname "$netlist")/reports/scan_chains.txt

# broken copy
sed 's/\.SI(scan_head_3)/.SI(scan_cut)/' "$netlist" > "$log/cut/5_scan.v"
if cmp -s "$netlist" "$log/cut/5_scan.v"; then
  echo "FAIL the SI of chain 3 was not cut in the copy"
  exit 1
fi

# Both runs use three threads, so they go one after the other.
if SCAN_SHIFT_WORK=$log/good_work scripts/scan_shift_check.sh "$netlist" "$chains" > "$log/good.log" 2>&1; then
  echo "PASS stitched netlist accepted"
else
  echo "FAIL stitched netlist rejected, see $log/good.log"
  status=1
fi
if SCAN_SHIFT_WORK=$log/cut_work scripts/scan_shift_check.sh "$log/cut/5_scan.v" "$chains" > "$log/cut.log" 2>&1; then
  echo "FAIL copy with a cut SI accepted"
  status=1
elif grep -q "^chain 3 FAIL" "$log/cut.log" && grep -q "^scan_shift: 15 of 16 chains pass" "$log/cut.log"; then
  echo "PASS copy with a cut SI rejected on chain 3 alone"
else
  echo "FAIL copy rejected for another reason, see $log/cut.log"
  status=1
fi
exit $status
