#!/usr/bin/env bash
# Usage: lef_compare_bad_input.sh LEF
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
lef=${1:?usage: $0 LEF}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
[ -f "$lef" ] || { echo "missing file: $lef"; exit 1; }

"$root/scripts/lef_compare.sh" "$lef" "$lef" > "$work/same.log" || { cat "$work/same.log"; echo "FAIL: a LEF differs from itself"; exit 1; }

# One pin shape widened by 1 nm
awk '/^ *PIN /{pins++} pins==3 && /RECT/ && !done {sub(/RECT/, "RECT 0.001 +"); done=1} {print}' "$lef" > "$work/moved_pin.lef"
# One obstruction line dropped
awk '/^ *OBS/{obs=1} obs && /RECT/ && !done {done=1; next} {print}' "$lef" > "$work/lost_obstruction.lef"

status=0
for case in moved_pin lost_obstruction; do
  if "$root/scripts/lef_compare.sh" "$lef" "$work/$case.lef" > "$work/$case.log"; then
    echo "FAIL: $case passed"
    status=1
  else
    echo "rejected: $case ($(grep -m1 differs "$work/$case.log"))"
  fi
done
exit $status
