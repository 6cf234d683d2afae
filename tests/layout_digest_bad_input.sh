#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/rosefinch_pfs/base
placed=${1:-$results/3_place.odb}
routed=${2:-$results/5_route.odb}
work=${LAYOUT_DIGEST_WORK:-$root/build/layout_digest}
mkdir -p "$work"
status=0

digest() {
  DIGEST_DB=$2 DIGEST_OUT=$work/$1.digest \
    openroad -exit -no_init -no_splash "$root/scripts/layout_digest.tcl" > "$work/$1.log" 2>&1
}

check() {
  "$root/scripts/layout_digest_check.sh" "$1" "$2" > "$work/$3.check" 2>&1
}

# make_case NAME INPUT: builds $work/NAME.odb from a copy
make_case() {
  rm -f "$work/$1.odb"
  CASE_INPUT=$2 CASE_OUTPUT=$work/$1.odb \
    openroad -exit -no_init -no_splash "$root/tests/cases/digest_$1.tcl" > "$work/$1.make.log" 2>&1
  if [ ! -f "$work/$1.odb" ]; then
    echo "FAIL: case $1 not built, see $work/$1.make.log"
    status=1
    return 1
  fi
}

# A case passes when the check fails on exactly the parts given, or passes
# when none are given.
check_case() {
  name=$1
  reference=$2
  expected=$3
  if ! digest "$name" "$work/$name.odb"; then
    echo "FAIL: no digest of case $name, see $work/$name.log"
    status=1
    return
  fi
  check "$reference" "$work/$name.digest" "$name"
  result=$?
  found=$(sed -n 's/^FAIL part \([a-z_]*\) differs.*/\1/p' "$work/$name.check" | sort | paste -sd' ' -)
  if [ -z "$expected" ] && [ $result -eq 0 ]; then
    echo "pass: case $name accepted: $(tail -1 "$work/$name.check")"
  elif [ -z "$expected" ]; then
    echo "FAIL: case $name rejected, see $work/$name.check"
    status=1
  elif [ $result -eq 0 ]; then
    echo "FAIL: case $name accepted"
    status=1
  elif [ "$found" = "$expected" ] && [ $(grep -c '^FAIL' "$work/$name.check") -eq $(echo "$expected" | wc -w) ]; then
    echo "pass: case $name rejected: $(grep '^FAIL' "$work/$name.check" | paste -sd';' -)"
  else
    echo "FAIL: case $name rejected on '$found', expected '$expected', see $work/$name.check"
    status=1
  fi
  rm -f "$work/$name.odb"
}

# PLACED DATABASE
# Two digests of the same database agree.
if [ ! -f "$placed" ]; then
  echo "FAIL: database $placed not found"
  exit 1
fi
for run in placed placed_again; do
  if ! digest $run "$placed"; then
    echo "FAIL: no digest of $placed, see $work/$run.log"
    exit 1
  fi
done
if check "$work/placed.digest" "$work/placed_again.digest" placed_again; then
  echo "pass: two digests of the placed database agree: $(tail -1 "$work/placed_again.check")"
else
  echo "FAIL: two digests of the placed database differ, see $work/placed_again.check"
  status=1
fi

# DIGEST FILES
reference=$work/placed.digest
: > "$work/empty.digest"
sed '5s/ [0-9a-f]*/ 0123/' "$reference" > "$work/short_hash.digest"
grep -v '^routing ' "$reference" > "$work/no_routing.digest"
sed 's/^core /die /' "$reference" > "$work/repeated.digest"
for case in missing:'not found' empty:'is empty' short_hash:'line 5 not understood' \
            no_routing:'has no part routing' repeated:'has part die twice'; do
  name=${case%%:*}
  expected=${case#*:}
  check "$reference" "$work/$name.digest" "$name"
  if [ $? -ne 0 ] && grep -q "^FAIL .*$expected" "$work/$name.check"; then
    echo "pass: digest file $name rejected: $(grep -m1 '^FAIL' "$work/$name.check")"
  else
    echo "FAIL: digest file $name not rejected for '$expected', see $work/$name.check"
    status=1
  fi
done
if "$root/scripts/layout_digest_check.sh" "$reference" > "$work/one_file.check" 2>&1; then
  echo "FAIL: check with one file passed"
  status=1
else
  echo "pass: check with one file rejected"
fi
if digest missing_database "$work/missing.odb" || ! grep -q '^FAIL database .* not found' "$work/missing_database.log"; then
  echo "FAIL: digest of a missing database not rejected, see $work/missing_database.log"
  status=1
else
  echo "pass: digest of a missing database rejected: $(grep -m1 '^FAIL' "$work/missing_database.log")"
fi

# PLACED CASES
for case in moved_cell:instances lost_strap:special reencoded:; do
  name=${case%%:*}
  if make_case "$name" "$placed"; then
    check_case "$name" "$reference" "${case#*:}"
  fi
done

# ROUTED DATABASE
if [ ! -f "$routed" ]; then
  echo "FAIL: database $routed not found, routed cases not run"
  exit 1
fi
if ! digest routed "$routed"; then
  echo "FAIL: no digest of $routed, see $work/routed.log"
  exit 1
fi
for case in lost_wire:routing reencoded:; do
  name=${case%%:*}
  if make_case "$name" "$routed"; then
    mv "$work/$name.odb" "$work/routed_$name.odb"
    check_case "routed_$name" "$work/routed.digest" "${case#*:}"
  fi
done
exit $status
