#!/bin/sh
# Scan shift simulation of a stitched netlist in Icarus Verilog.
# Usage: scripts/scan_shift_check.sh [--full] NETLIST [CHAIN_LIST]
# CHAIN_LIST defaults to reports/scan_chains.txt beside the netlist when that exists.
set -u
cd "$(dirname "$0")/.."

full=""
if [ "${1:-}" = "--full" ]; then
  full=--full
  shift
fi
netlist=${1:-}
expected=${2:-}
work=${SCAN_SHIFT_WORK:-build/scan_shift/$(basename "$(dirname "${netlist:-none}")")_$(basename "${netlist:-none}" .v)}
jobs=${SCAN_SHIFT_JOBS:-3}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

give_up() {
  echo "FAIL $1"
  count=$(cat "$work/chain_count" 2>/dev/null || echo 0)
  echo "scan_shift: 0 of $count chains pass"
  exit 1
}

[ -n "$netlist" ] || give_up "no netlist given"
[ -f "$netlist" ] || give_up "netlist $netlist not found"
if [ -z "$expected" ] && [ -f "$(dirname "$netlist")/reports/scan_chains.txt" ]; then
  expected=$(dirname "$netlist")/reports/scan_chains.txt
fi
if [ -n "$expected" ]; then
  [ -f "$expected" ] || give_up "chain list $expected not found"
  echo "NOTE expected lengths from $expected"
  expected_option="--expected $expected"
else
  echo "NOTE no expected lengths, chain lengths are reported only"
  expected_option=""
fi
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || give_up "$tool is not on PATH"
done
[ -d "$models" ] || give_up "cell models not found in $models"

start=$(date +%s)
rm -rf "$work"
mkdir -p "$work"

# testbench, wrappers and netlist copies
# shellcheck disable=SC2086
python3 scripts/scan_shift/prepare.py "$netlist" --models "$models" --work "$work" \
  --shift-constraints constraints/cdm_shift.sdc --clock clk --clock ring_clk \
  --hold rst_n=1 --hold ring_rst_n=1 --groups "$jobs" $full $expected_option || give_up "preparation"

# one simulation a group, side by side
pids=""
for folder in "$work"/group_*; do
  (
    iverilog -g2005 -o "$folder/shift.vvp" -s scan_shift_tb "$work/scan_shift_tb.v" "$work/cells.v" \
      $(cat "$work/model_files.txt") "$folder/netlist.v" > "$folder/compile.log" 2>&1 \
      || { echo "FAIL compile of $folder, see $folder/compile.log"; exit 1; }
    cd "$folder" && timeout 3600 vvp -n shift.vvp > sim.log 2>&1 \
      || { echo "FAIL simulation of $folder, see $folder/sim.log"; exit 1; }
  ) &
  pids="$pids $!"
done
for pid in $pids; do
  wait "$pid"
done

# shellcheck disable=SC2086
python3 scripts/scan_shift/judge.py --work "$work" $expected_option > "$work/result.txt" 2>&1
status=$?
cat "$work/result.txt"
echo "NOTE $(($(date +%s) - start)) s"
grep -q "^scan_shift: " "$work/result.txt" || give_up "no result from the comparison"
exit $status
