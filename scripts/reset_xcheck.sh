#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_WORK:-build/xcheck}
mkdir -p "$out"
fault_define=()
if [ "${1:-}" = "--fault" ]; then
  fault_define=(-DXCHECK_NO_RESET)
fi

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "XCHECK FAIL: $tool not found"; exit 1; }
done

# Kit clock-gate model, renamed to the LVT cell, as a run-time copy
kit_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$kit_models" ] || { echo "XCHECK FAIL: $kit_models missing"; exit 1; }
python3 scripts/extract_cell_model.py "$kit_models" ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L > "$out/cells.v"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$out/xcheck.vvp" -s reset_xcheck_tb "${fault_define[@]}" \
  "$out/cells.v" rtl/models/*.sv "${rtl[@]}" tests/cases/reset_xcheck_tb.v \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log" | tail -15
grep -q '^XCHECK PASS$' "$out/sim.log"
