#!/usr/bin/env bash
set -u
logs=$1
shift
mkdir -p "$logs"

# START
declare -A names
declare -A starts
for target in "$@"; do
  ${MAKE:-make} --no-print-directory "$target" > "$logs/$target.log" 2>&1 &
  names[$!]=$target
  starts[$!]=$SECONDS
done

# WAIT FOR EVERY JOB
# A job that fails is reported at once, and the stage fails only after the
# others have ended, so that each log is complete.
status=0
while [ ${#names[@]} -gt 0 ]; do
  wait -n -p pid
  result=$?
  target=${names[$pid]}
  seconds=$((SECONDS - starts[$pid]))
  unset "names[$pid]"
  if [ $result -eq 0 ]; then
    echo "pass  $target  $seconds s"
    grep '^SIGNOFF ' "$logs/$target.log" | sed 's/^/      /'
  else
    echo "FAIL  $target  $seconds s, exit $result, log $logs/$target.log"
    tail -40 "$logs/$target.log" | sed 's/^/      /'
    status=1
  fi
done
exit $status
