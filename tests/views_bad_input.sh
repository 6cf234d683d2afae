#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
views=${1:-$root/build/views}
if [ ! -d "$views" ]; then
  echo "FAIL: views folder $views not found"
  exit 1
fi
views=$(cd "$views" && pwd)
database=${2:-$root/build/flow/results/asap7/rosefinch_pfs/base/6_final.odb}
timing=${3:-$root/build/signoff/rosefinch_pfs/timing/func/SS/sta.tsv}
work=${VIEWS_FAULTS_DIR:-$root/build/views_faults}
rm -rf "$work"
mkdir -p "$work"
status=0

check() {
  VIEWS_DIR=$2 VIEWS_DB=$database VIEWS_PORT_TIMING=$3 \
    openroad -python -exit -no_init -no_splash "$root/scripts/check_views.py" > "$work/$1.log" 2>&1
}

# A case passes when the check fails with a FAIL line that matches the
# pattern, and with no other but the missing sign-off report and those that
# match the optional third pattern.
judge() {
  name=$1
  pattern=$2
  also=${3:-$2}
  if [ $result -eq 0 ]; then
    echo "FAIL: case $name accepted"
    status=1
  elif ! grep -q "^FAIL $pattern" "$work/$name.log"; then
    echo "FAIL: case $name rejected for another reason, see $work/$name.log"
    status=1
  elif grep '^FAIL' "$work/$name.log" | grep -v "^FAIL $pattern" | grep -v "^FAIL $also" |
       grep -qv '^FAIL sign-off port timing missing'; then
    echo "FAIL: case $name rejected for more than its fault, see $work/$name.log"
    status=1
  else
    echo "pass: case $name rejected: $(grep -m1 "^FAIL $pattern" "$work/$name.log" | cut -c1-160)"
  fi
}

# make_case NAME MODE FILE [SOURCE]: a copy of the views with FILE made
# from SOURCE, by default itself, by an edit
make_case() {
  mkdir -p "$work/$1"
  for file in "$views"/*; do
    ln -s "$file" "$work/$1/"
  done
  rm "$work/$1/$3"
  if ! python3 "$root/tests/cases/views_edit.py" "$2" "$views/${4:-$3}" "$work/$1/$3" > "$work/$1.make.log" 2>&1; then
    echo "FAIL: case $1 not built, see $work/$1.make.log"
    status=1
    return 1
  fi
}

# GIVEN VIEWS
for file in "$views/rosefinch_pfs.lef" "$database"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file not found"
    exit 1
  fi
done
check good "$views" "$timing"
result=$?
if [ $result -eq 0 ] && grep -q '^VIEWS CHECK PASS' "$work/good.log"; then
  echo "pass: views accepted"
else
  echo "FAIL: views rejected, see $work/good.log"
  status=1
fi
if [ ! -f "$timing" ]; then
  echo "FAIL: no sign-off port timing at $timing, so the arcs and insertion delay are not judged"
  status=1
fi

# EDITED VIEWS
# A Liberty without a pin also lacks that pin's arcs
for case in moved_pin:rosefinch_pfs.lef:'lef pins: 1 of .* pin noc_rsp_data\[100\] on the west edge' \
            closed_track:rosefinch_pfs.lef:'lef M7: [0-9]* of [0-9]* reserved tracks obstructed' \
            low_outline:rosefinch_pfs.lef:'lef size' \
            missing_pin:rosefinch_pfs_SS.lib:'liberty SS pins: 1 differ .* lmem_wr_ready missing' \
            turned_pin:rosefinch_pfs_FF.lib:'liberty FF pins: 1 differ .* apb_pready is input' \
            garbled:rosefinch_pfs_SS.lib:'liberty SS: .*unparsed statement' \
            sourcing_sdc:rosefinch_pfs_func.sdc:'sdc func: depends on another file'; do
  name=${case%%:*}
  rest=${case#*:}
  file=${rest%%:*}
  if make_case "$name" "$name" "$file"; then
    check "$name" "$work/$name" "$timing"
    result=$?
    judge "$name" "${rest#*:}" 'liberty SS arcs: no arc for .* lmem_wr_ready'
  fi
done

# The fast model under the slow name is caught only by its timing
name=fast_as_slow
if [ ! -f "$timing" ]; then
  echo "FAIL: case $name not judged without sign-off port timing"
  status=1
elif make_case $name $name rosefinch_pfs_SS.lib rosefinch_pfs_FF.lib; then
  check $name "$work/$name" "$timing"
  result=$?
  judge $name 'liberty SS \(arcs\|insertion\)'
fi

# MISSING SIGN-OFF REPORT
check missing_timing "$views" "$work/missing.tsv"
result=$?
judge missing_timing 'sign-off port timing missing'
exit $status
