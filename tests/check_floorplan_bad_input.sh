#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
placed=${1:-$root/build/flow/results/asap7/rosefinch_pfs/base/3_3_place_gp.odb}
floorplan=$(dirname "$placed")/2_1_floorplan.odb
work=$root/build/flow/tests
mkdir -p "$work"
status=0

check() {
  CHECK_DB=$1 CHECK_FLOORPLAN_DB=$floorplan \
    openroad -exit -no_init -no_splash "$root/scripts/check_floorplan.tcl" > "$2" 2>&1
}

# The placed database passes, and two copies of it made here fail
if check "$placed" "$work/good.log"; then
  echo "pass: placed database accepted"
else
  echo "FAIL: placed database rejected, see $work/good.log"
  status=1
fi

for case in moved_pin:'pin noc_rsp_data\[100\] on the west edge' \
            turned_macro:'bank 3 has its pins on the east edge' \
            row_in_halo:'row halo_case reaches into the halo of'; do
  name=${case%%:*}
  expected=${case#*:}
  CASE_INPUT=$placed CASE_OUTPUT=$work/$name.odb \
    openroad -exit -no_init -no_splash "$root/tests/cases/floorplan_$name.tcl" > "$work/$name.make.log" 2>&1
  if [ ! -f "$work/$name.odb" ]; then
    echo "FAIL: case $name not built, see $work/$name.make.log"
    status=1
  elif check "$work/$name.odb" "$work/$name.log"; then
    echo "FAIL: case $name accepted"
    status=1
  elif grep -q "FAIL $expected" "$work/$name.log"; then
    echo "pass: case $name rejected: $(grep -m1 "FAIL $expected" "$work/$name.log")"
  else
    echo "FAIL: case $name rejected for another reason, see $work/$name.log"
    status=1
  fi
  rm -f "$work/$name.odb"
done
exit $status
