#!/bin/sh
# The four-state check must pass on the RTL and fail on a copy in which the
# result valid flop of the collector has lost its reset.
set -u
cd "$(dirname "$0")/.."
log=build/four_state_test
copy=$log/rtl_no_reset
rm -rf "$log"
mkdir -p "$log"
cp -r rtl "$copy"
sed -i "/^      res_valid <= 1'b0;$/d" "$copy/cdm_collect.sv"
if cmp -s rtl/cdm_collect.sv "$copy/cdm_collect.sv"; then
  echo "FAIL the reset of res_valid was not removed from the copy"
  exit 1
fi

# Both runs take half a minute, so they go side by side.
scripts/four_state_check.sh > "$log/good.log" 2>&1 &
good=$!
scripts/four_state_check.sh "$copy" > "$log/no_reset.log" 2>&1 &
bad=$!

status=0
if wait $good; then
  echo "PASS RTL accepted"
else
  echo "FAIL RTL rejected, see $log/good.log"
  status=1
fi
if wait $bad; then
  echo "FAIL copy without the reset of res_valid accepted"
  status=1
elif grep -q "^FAIL res_valid unknown" "$log/no_reset.log"; then
  echo "PASS copy without the reset of res_valid rejected"
else
  echo "FAIL copy rejected without naming res_valid, see $log/no_reset.log"
  status=1
fi
exit $status
