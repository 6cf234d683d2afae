#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/results/asap7/rosefinch_pfs/base/6_final.v}
work=$root/build/scan_shift/bad_input
mkdir -p "$work"
status=0

shift_check() {
  SCAN_SHIFT_WORK=$work/$1 "$root/scripts/scan_shift.sh" "$2" > "$work/$1.log" 2>&1
}

# UNBROKEN NETLIST
if shift_check good "$netlist" && [ "$(tail -1 "$work/good.log")" = "SCAN SHIFT PASS" ]; then
  echo "pass: unbroken netlist accepted"
else
  echo "FAIL: unbroken netlist rejected, see $work/good.log"
  status=1
fi

# BROKEN COPIES
# A scan input on a functional port must stop the trace. A clock gate whose
# test enable is held low keeps every chain connected, so only the shift
# itself can find it.
for case in scan_input gate_enable; do
  copy=$work/$case.v
  if ! name=$(python3 "$root/tests/cases/scan_break.py" "$case" "$netlist" "$copy"); then
    echo "FAIL: case $case not built"
    status=1
    continue
  fi
  if [ "$case" = scan_input ]; then
    reasons=("trace: scan input of $name (" "comes from port net apb_pwrite" "broken after" "chain trace failed")
  else
    reasons=("bits wrong (FAIL)" "scan_out differs from the shifted pattern")
  fi

  if shift_check "$case" "$copy"; then
    echo "FAIL: case $case ($name) accepted"
    status=1
  elif [ "$(tail -1 "$work/$case.log")" != "SCAN SHIFT FAIL" ]; then
    echo "FAIL: case $case did not end with SCAN SHIFT FAIL, see $work/$case.log"
    status=1
  else
    missing=0
    for reason in "${reasons[@]}"; do
      grep -qF -- "$reason" "$work/$case.log" || missing=1
    done
    if [ $missing -eq 0 ]; then
      echo "pass: case $case ($name) rejected:"
      grep -E '^trace: scan input|broken|\(FAIL\)' "$work/$case.log" | head -4 | sed 's/^/  /'
    else
      echo "FAIL: case $case rejected for another reason, see $work/$case.log"
      status=1
    fi
  fi
  rm -f "$copy"
done
exit $status
