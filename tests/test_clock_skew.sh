#!/bin/sh
# The skew script must measure the clock tree and final databases at both
# corners, and fail on a missing database and on a copy without its tree.
set -u
cd "$(dirname "$0")/.."
build=${CDM_BUILD:-build/cdm}
cts_odb=${SKEW_CTS_ODB:-$build/6_1_cts.odb}
final_odb=${SKEW_FINAL_ODB:-$build/6_final.odb}
final_spef=${SKEW_FINAL_SPEF:-}
log=${SKEW_TEST_DIR:-build/clock_skew_test}
rm -rf "$log"
mkdir -p "$log"

# inputs
if ! command -v openroad > /dev/null; then
  echo "FAIL openroad is not installed"
  exit 1
fi
for file in "$cts_odb" "$final_odb"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file is missing, set SKEW_CTS_ODB and SKEW_FINAL_ODB"
    exit 1
  fi
done
case "$final_spef" in
  *%s*) ;;
  *)
    echo "FAIL SKEW_FINAL_SPEF must name the SPEF of the final database, with %s for the corner"
    exit 1
    ;;
esac
for corner in SS FF; do
  spef=$(printf "%s" "$final_spef" | sed "s/%s/$corner/")
  if [ ! -f "$spef" ]; then
    echo "FAIL $spef is missing"
    exit 1
  fi
done

# Two runs go side by side on two threads each.
run_skew() {
  name=$1
  SKEW_ODB=$2 SKEW_CORNER=$3 SKEW_SPEF=$4 SKEW_REPORT=$log/$name.rpt \
    timeout 1800 openroad -exit -no_splash -threads 2 scripts/clock_skew.tcl > "$log/$name.log" 2>&1
}

status=0
expect_pass() {
  name=$1
  if [ "$2" -ne 0 ]; then
    echo "FAIL $name rejected (exit $2), see $log/$name.log"
    status=1
    return
  fi
  for section in "^arrival at sink clock pins" "^all registers " "^skew of connected pairs" \
    "^all  *[0-9]" "^histogram of all pairs" "^pairs by branch" "^worst 20 pairs, capture late" \
    "^worst 20 pairs, capture early" "^hold buffers [0-9][0-9]*$"; do
    if ! grep -q "$section" "$log/$name.rpt" 2> /dev/null; then
      echo "FAIL $name report lacks '$section', see $log/$name.rpt"
      status=1
      return
    fi
  done
  if grep -q "^PASS skew of [0-9]* pairs" "$log/$name.log"; then
    echo "PASS $name measured, $(grep '^all  *[0-9]' "$log/$name.rpt")"
  else
    echo "FAIL $name ended without its PASS line, see $log/$name.log"
    status=1
  fi
}

expect_failure() {
  name=$1
  if [ "$2" -eq 0 ]; then
    echo "FAIL $name accepted"
    status=1
  elif grep -q "^FAIL .*$3" "$log/$name.log"; then
    echo "PASS $name rejected"
  else
    echo "FAIL $name rejected without '$3', see $log/$name.log"
    status=1
  fi
}

# missing database
run_skew missing "$log/missing.odb" SS ""
expect_failure missing $? "no database $log/missing.odb"

# database without a clock tree
# Every sink goes back onto the root net of its branch (the port or a lane
# clock gate) and the buffers of the tree are removed, as before the tree was
# built.
cat > "$log/untree.tcl" << 'EOF'
read_db $::env(SKEW_CTS_ODB)
set block [ord::get_db_block]
set removed {}
proc untree {root} {
  global removed
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend removed $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        if {$net ne $root} {
          $iterm disconnect
          $iterm connect $root
        }
        if {[string match ICG* $master]} {
          untree [[$inst findITerm GCLK] getNet]
        }
      }
    }
  }
}
untree [[$block findBTerm clk] getNet]
foreach inst $removed {
  odb::dbInst_destroy $inst
}
puts "removed [llength $removed] clock buffers"
write_db $::env(UNTREE_ODB)
EOF
SKEW_CTS_ODB=$cts_odb UNTREE_ODB=$log/no_tree.odb \
  timeout 600 openroad -exit -no_splash -threads 2 "$log/untree.tcl" > "$log/untree.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$log/no_tree.odb" ]; then
  echo "FAIL no copy without the clock tree, see $log/untree.log"
  status=1
else
  run_skew no_tree "$log/no_tree.odb" SS ""
  expect_failure no_tree $? "has no built clock tree"
fi

# clock tree and final databases
run_skew cts_SS "$cts_odb" SS "" &
first=$!
run_skew cts_FF "$cts_odb" FF "" &
second=$!
wait $first
expect_pass cts_SS $?
wait $second
expect_pass cts_FF $?

run_skew final_SS "$final_odb" SS "$final_spef" &
first=$!
run_skew final_FF "$final_odb" FF "$final_spef" &
second=$!
wait $first
expect_pass final_SS $?
wait $second
expect_pass final_FF $?
exit $status
