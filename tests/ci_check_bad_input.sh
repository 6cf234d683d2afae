#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
placed=${1:-$root/build/flow/results/asap7/rosefinch_pfs/base/3_3_place_gp.odb}
variant=citest
work=$root/build/flow/results/asap7/rosefinch_pfs/$variant
mkdir -p "$work"
cp "$placed" "$work/3_3_place_gp.odb"

# Constraints with one name that matches nothing and no budget on lmem_wr_data
sed -e '/lmem_outputs \[get_ports/s/ lmem_wr_data\*//' \
  -e 's/noc_rsp_tag\* noc_rsp_data\*/noc_rsp_tag* noc_rsp_stall noc_rsp_data*/' \
  "$root/flow/constraints/rosefinch_pfs_func.sdc" > "$work/bad.sdc"

make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$root/build/flow" FLOW_VARIANT=$variant NUM_CORES=1 FLOW_SDC="$work/bad.sdc" \
  run RUN_SCRIPT="$root/flow/ci_check.tcl" RUN_LOG_NAME_STEM=ci_check > "$work/ci_check.log" 2>&1
result=$?
status=0
if [ $result -eq 0 ]; then
  echo "FAIL: bad constraints accepted"
  status=1
fi
for expected in 'get_ports noc_rsp_stall matches nothing' 'check_setup reports unconstrained endpoints'; do
  if grep -q "FAIL $expected" "$work/ci_check.log"; then
    echo "pass: $(grep -m1 "FAIL $expected" "$work/ci_check.log")"
  else
    echo "FAIL: no '$expected' in $work/ci_check.log"
    status=1
  fi
done
rm -f "$work/3_3_place_gp.odb"
exit $status
