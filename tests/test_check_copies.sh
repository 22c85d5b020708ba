#!/bin/sh
# The copy check must pass on the integration plan and fail on each broken
# plan in tests/cases/copies with the expected complaint.
set -u
cd "$(dirname "$0")/.."
views=${CHECK_VIEWS:-views}
work=${CHECK_WORK:-build/check_copies}
mkdir -p "$work"

run_check() {
  CHECK_VIEWS="$views" CHECK_WORK="$work/$2" CHECK_PLAN="$1" \
    openroad -exit -no_splash -threads 4 scripts/check_copies.tcl > "$work/$2.log" 2>&1
}

status=0
if CHECK_VIEWS="$views" CHECK_WORK="$work/good" \
    openroad -exit -no_splash -threads 4 scripts/check_copies.tcl > "$work/good.log" 2>&1 \
    && grep -q "^check_copies: all passed" "$work/good.log"; then
  echo "PASS plan accepted"
else
  echo "FAIL plan rejected, see $work/good.log"
  status=1
fi

expect_failure() {
  if run_check "tests/cases/copies/$1.tcl" "$1"; then
    echo "FAIL $1 accepted"
    status=1
  elif grep -q "^FAIL .*$2" "$work/$1.log"; then
    echo "PASS $1 rejected"
  else
    echo "FAIL $1 rejected without '$2', see $work/$1.log"
    status=1
  fi
}

expect_failure pitch_off_grid "do not see the block's 42 bump sites"
expect_failure pitch_off_grid "signal pins off track"
expect_failure odd_pitch "copies 1, 3, 5, 7 do not see"
expect_failure upper_row_mx "signal pins off track"
expect_failure overlap "copies overlap"
exit $status
