#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/rosefinch_pfs/base
placed=${1:-$results/3_place.odb}
tree=${2:-$results/4_cts.odb}
work=$root/build/layout_reports
mkdir -p "$work"
status=0

layout() {
  REPORT_DB=$2 REPORT_SDC=$3 REPORT_OUT=$work/$1.rpt \
    openroad -exit -no_init -no_splash "$root/scripts/layout_report.tcl" > "$work/$1.log" 2>&1
}

rules() {
  REPORT_DB=$2 REPORT_OUT=$work/$1.rpt \
    openroad -exit -no_init -no_splash "$root/scripts/rule_report.tcl" > "$work/$1.log" 2>&1
}

# Violation counts of rules a, b and c in the summary of a rule report
counts() {
  for rule in a b c; do
    grep "^($rule) " "$work/$1.rpt" 2>/dev/null | tail -1 | cut -c46-57 | tr -d ' '
  done | paste -sd' ' -
}

# A layout report passes when no pattern is given, else fails on exactly
# the FAIL lines that match it.
check_layout() {
  report=$1
  pattern=$2
  layout "$report" "$3" "$4"
  result=$?
  if [ -z "$pattern" ]; then
    if [ $result -eq 0 ] && grep -q '^LAYOUT REPORT PASS' "$work/$report.log"; then
      echo "pass: layout $report accepted"
    else
      echo "FAIL: layout $report rejected, see $work/$report.log"
      status=1
    fi
  elif [ $result -eq 0 ]; then
    echo "FAIL: layout $report accepted"
    status=1
  elif grep -q "^FAIL $pattern" "$work/$report.log" && ! grep '^FAIL' "$work/$report.log" | grep -qv "^FAIL $pattern"; then
    echo "pass: layout $report rejected: $(grep -m1 "^FAIL" "$work/$report.log")"
  else
    echo "FAIL: layout $report rejected for another reason, see $work/$report.log"
    status=1
  fi
}

# A rule report must give exactly the expected counts of rules a, b and c,
# and pass only when all three are zero.
check_rules() {
  report=$1
  expected=$2
  rules "$report" "$3"
  result=$?
  found=$(counts "$report")
  if [ "$found" != "$expected" ]; then
    echo "FAIL: rules $report gave '$found', expected '$expected', see $work/$report.log"
    status=1
  elif [ "$expected" = "0 0 0" ] && [ $result -ne 0 ]; then
    echo "FAIL: rules $report failed with no violation, see $work/$report.log"
    status=1
  elif [ "$expected" != "0 0 0" ] && [ $result -eq 0 ]; then
    echo "FAIL: rules $report passed with '$found'"
    status=1
  else
    echo "pass: rules $report gave '$found' and $(tail -1 "$work/$report.log")"
  fi
}

# make_case NAME INPUT [VARIABLE=VALUE]: builds $work/NAME.odb from a copy
make_case() {
  case_name=$1
  input=$2
  shift 2
  rm -f "$work/$case_name.odb"
  env CASE_INPUT="$input" CASE_OUTPUT="$work/$case_name.odb" "$@" \
    openroad -exit -no_init -no_splash "$root/tests/cases/$case_name.tcl" > "$work/$case_name.make.log" 2>&1
  if [ ! -f "$work/$case_name.odb" ]; then
    echo "FAIL: case $case_name not built, see $work/$case_name.make.log"
    status=1
    return 1
  fi
}

# GIVEN DATABASES
# Both are unrouted, so rule (c) cannot be judged and the rule report fails
# on it alone. The placed database has no clock tree.
if [ ! -f "$placed" ]; then
  echo "FAIL: database $placed not found"
  exit 1
fi
check_layout placed_layout "" "$placed" "${placed%.odb}.sdc"
if ! grep -q '^clk: clock tree not built' "$work/placed_layout.log"; then
  echo "FAIL: the placed database is not reported without a clock tree"
  status=1
fi
check_rules placed_rules "0 0 notjudged" "$placed"

# LAYOUT REPORT CASES
check_layout missing_sdc "input .* not found" "$placed" "$work/missing.sdc"
for case in slvt_swap:'SLVT share' lost_cells:'utilization'; do
  name=layout_${case%%:*}
  if make_case "$name" "$placed"; then
    check_layout "$name" "${case#*:}" "$work/$name.odb" "${placed%.odb}.sdc"
  fi
  rm -f "$work/$name.odb"
done

# RULE REPORT CASES
rules missing_database "$work/missing.odb"
if [ $? -ne 0 ] && grep -q "^FAIL database .* not found" "$work/missing_database.log"; then
  echo "pass: rules missing_database rejected: $(grep -m1 '^FAIL' "$work/missing_database.log")"
else
  echo "FAIL: rules missing_database not rejected for the missing file"
  status=1
fi
for case in abutted_scan_flop:'1 0 notjudged' signal_on_reserved:'0 1 notjudged' \
            supply_on_reserved:'0 1 notjudged' via_on_reserved:'0 1 notjudged'; do
  name=rule_${case%%:*}
  if make_case "$name" "$placed"; then
    check_rules "$name" "${case#*:}" "$work/$name.odb"
  fi
  rm -f "$work/$name.odb"
done

# CLOCK TREE DATABASE
# Trunk wires are added to a copy, with and without a piece on M3.
if [ ! -f "$tree" ]; then
  echo "FAIL: database $tree not found, clock tree cases not run"
  exit 1
fi
check_layout tree_layout "" "$tree" "${tree%.odb}.sdc"
if ! grep -Eq '^clk +BC +[0-9,]+ +[0-9.]+' "$work/tree_layout.log"; then
  echo "FAIL: no clock latencies reported on $tree"
  status=1
fi
check_rules tree_rules "0 0 notjudged" "$tree"

name=rule_trunk_routes
if make_case $name "$tree"; then
  check_rules $name "0 0 0" "$work/$name.odb"
fi
rm -f "$work/$name.odb"
if make_case $name "$tree" CASE_OFF_LAYER=1; then
  check_rules ${name}_off_layer "0 0 1" "$work/$name.odb"
fi
rm -f "$work/$name.odb"
exit $status
