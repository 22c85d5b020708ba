#!/bin/sh
# ECO passes on the routed layout of cdm, until its extracted timing holds the acceptance margins
set -eu
build=$CDM_BUILD
passes=$(sed -n 's/^set eco_passes \([0-9]*\)$/\1/p' flow/settings_route.tcl)
test -n "$passes"
work=$build/eco
logs=$build/logs
rm -rf "$work"
mkdir -p "$work" "$build/reports"

# Each session appends its wall time and peak memory to the stage's usage file.
usage="/usr/bin/time -a -o $USAGE_FILE -f"

input=$build/6_3_route.odb
pass=1
while :; do
  last=$([ "$pass" -gt "$passes" ] && echo 1 || echo 0)
  EXTRACT_ODB=$input EXTRACT_SPEF=$work/pass_$pass.spef \
    $usage "eco extract $pass %e s %M kB" $OPENROAD -exit -no_splash -threads "$THREADS" flow/extract.tcl > "$logs/eco_extract_$pass.log" 2>&1 \
    || { tail -20 "$logs/eco_extract_$pass.log"; exit 1; }
  ECO_INPUT=$input ECO_SPEF=$work/pass_$pass.spef ECO_REPORT=$build/reports/eco_pass_$pass \
    ECO_STATUS=$work/pass_$pass.status ECO_REPAIRED=$work/pass_${pass}_repaired.odb ECO_LAST=$last \
    $usage "eco timing $pass %e s %M kB" $OPENROAD -exit -no_splash -threads "$THREADS" flow/eco.tcl > "$logs/eco_pass_$pass.log" 2>&1 \
    || { tail -20 "$logs/eco_pass_$pass.log"; exit 1; }
  grep '^ECO check' "$logs/eco_pass_$pass.log"
  if [ "$(cat "$work/pass_$pass.status")" = met ]; then
    break
  fi

  # A route that stops on a pin without access (DRT-1231) runs again with
  # that pin's net ripped up, a few times at most.
  pins=
  try=1
  until ECO_REPAIRED=$work/pass_${pass}_repaired.odb ECO_ROUTED=$work/pass_${pass}_routed.odb ECO_RIPUP_PINS=$pins \
    $usage "eco route $pass.$try %e s %M kB" $OPENROAD -exit -no_splash -threads "$ROUTE_THREADS" flow/eco_route.tcl \
    > "$logs/eco_route_$pass.$try.log" 2>&1; do
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$logs/eco_route_$pass.$try.log" | head -1)
    if [ -z "$pin" ] || [ "$try" -ge 4 ]; then
      tail -20 "$logs/eco_route_$pass.$try.log"
      exit 1
    fi
    echo "ECO route $pass.$try: no access point at $pin, routing again"
    pins="$pins $pin"
    try=$((try + 1))
  done
  input=$work/pass_${pass}_routed.odb
  pass=$((pass + 1))
done

# The accepted database and its extraction are the stage's results.
cp "$work/pass_$pass.spef" "$build/6_4_eco.spef"
cp "$input" "$build/6_4_eco.odb"
echo "ECO accepted after $((pass - 1)) repair passes"
