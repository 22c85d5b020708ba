#!/bin/sh
# The pin timing table of the views must accept the figures of a build and
# refuse a model that is too far from the database or optimistic.
set -u
cd "$(dirname "$0")/.."
build=${CDM_BUILD:-build/cdm}
work=build/views_model_test
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$work"
mkdir -p "$work"

for corner in SS TT FF; do
  for source in database model; do
    if [ ! -f "$build/views/timing/pins_${source}_$corner.txt" ]; then
      echo "FAIL $build/views/timing/pins_${source}_$corner.txt is missing, run make views"
      exit 1
    fi
  done
done

run_table() {
  CDM_BUILD=$work/$1 CDM_VIEW=table openroad -exit -no_splash -threads 1 flow/views.tcl > "$work/$1.log" 2>&1
}

status=0
mkdir -p "$work/build/views/timing"
cp "$build"/views/timing/pins_*.txt "$work/build/views/timing/"
if run_table build && [ -f "$work/build/views/pin_timing.rst" ]; then
  echo "PASS figures of $build accepted"
else
  echo "FAIL figures of $build rejected, see $work/build.log"
  status=1
fi

# Each broken case starts from a model equal to the database and moves one
# figure (field 5 is late, field 6 early) by the given offset in ps.
expect_failure() {
  name=$1
  timing=$work/$name/views/timing
  mkdir -p "$timing"
  for corner in SS TT FF; do
    cp "$build/views/timing/pins_database_$corner.txt" "$timing/"
    sed 's/^database /model /' "$build/views/timing/pins_database_$corner.txt" > "$timing/pins_model_$corner.txt"
  done
  awk -v group="$3" -v field="$4" -v offset="$5" \
    '$3 == group { $field = sprintf("%.1f", $field + offset) } { print }' \
    "$timing/pins_model_$2.txt" > "$timing/model.txt"
  mv "$timing/model.txt" "$timing/pins_model_$2.txt"
  if run_table "$name"; then
    echo "FAIL $name accepted"
    status=1
  elif grep -q "$6" "$work/$name.log" && [ ! -f "$work/$name/views/pin_timing.rst" ]; then
    echo "PASS $name rejected"
  else
    echo "FAIL $name rejected without '$6', see $work/$name.log"
    status=1
  fi
}

expect_failure input_early SS pix_in 6 -3.0 "pix_in SS early: .* 3.0 ps optimistic"
expect_failure input_late TT site_in 5 2.5 "site_in TT late: .* 2.5 ps optimistic"
expect_failure output_early FF site_ready 6 2.5 "site_ready FF early: .* 2.5 ps optimistic"
expect_failure output_late SS scan_out 5 -2.5 "scan_out SS late: .* 2.5 ps optimistic"
expect_failure far_apart TT res_out 5 6.0 "res_out TT late: .* 6.0 ps apart"
exit $status
