#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/results/asap7/rosefinch_pfs/base/6_final.v}
work=${SCAN_SHIFT_WORK:-$root/build/scan_shift}

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# TOOLS AND INPUTS
for tool in iverilog vvp python3 timeout sed; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_files=("$kit"/asap7sc7p5t_*.v "$kit/empty.v")
for file in "$netlist" "${kit_files[@]}" "$root"/rtl/models/*.sv; do
  [ -f "$file" ] || fail "missing file: $file"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/chains.json "$work"/pattern.txt "$work"/samples.txt "$work"/scan_shift_tb.v "$work"/scan_shift.vvp
echo "netlist: $netlist"

# CHAIN TRACE
timeout 600 python3 "$root/scripts/scan_chains.py" trace "$netlist" "$work" \
  "${kit_files[@]}" "$root"/rtl/models/*.sv
status=$?
[ $status -eq 124 ] && fail "chain trace timed out"
[ $status -eq 0 ] || fail "chain trace failed"

# CELL MODELS
# Each kit model is renamed to the three flavours in a run-time copy, with two
# edits. The copy drops the timing section, because Icarus ignores the timing
# checks yet evaluates the gates that feed them on every input change. The flop
# output gets 20 ps, because with a zero clock-to-output delay a flop behind a
# deeper clock buffer chain would take its neighbour's new value.
for flavour in R L SL; do
  for file in "${kit_files[@]}"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e '/\/\/ Timing/,/endspecify/d' \
        -e 's/\bdelayed_\([A-Z]\+\)/\1/g' \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.02 (\2, /' "$file"
  done > "$work/cells_$flavour.v" || fail "cannot write the $flavour cell models"
done
grep -q 'buf #0.02 (QN, ' "$work/cells_L.v" || fail "flop output delay not applied to the cell models"
! grep -q 'specify\|delayed_' "$work/cells_L.v" || fail "timing section left in the cell models"

# COMPILE
start=$SECONDS
timeout 900 iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$work/scan_shift_tb.v" "$root"/rtl/models/*.sv \
  "$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v" "$netlist" \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$work/compile.log"
  [ $status -eq 124 ] && fail "compile timed out"
  fail "compile failed, see $work/compile.log"
fi
echo "compile: $((SECONDS - start)) s"

# SHIFT
start=$SECONDS
(cd "$work" && timeout 900 vvp -n scan_shift.vvp > simulation.log 2>&1)
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || { tail -5 "$work/simulation.log"; fail "simulation failed, see $work/simulation.log"; }
echo "simulation: $(grep -m1 'shift done' "$work/simulation.log"), $((SECONDS - start)) s"

# COMPARE
python3 "$root/scripts/scan_chains.py" check "$work" || fail "scan_out differs from the shifted pattern"
echo "SCAN SHIFT PASS"
