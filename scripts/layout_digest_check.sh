#!/usr/bin/env bash
set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 COMMITTED_DIGEST FRESH_DIGEST"
  echo "LAYOUT DIGEST FAIL"
  exit 2
fi
committed=$1
fresh=$2
parts="die core rows tracks vias pins instances connections routing special blockages guides totals"
status=0

fail() {
  echo "FAIL $1"
  status=1
}

# FILES
# Each line holds a part, its SHA-256 and its line count. Parts beyond the
# fixed list come from other DEF sections and are compared alike.
declare -A digests
for label in committed fresh; do
  file=${!label}
  if [ ! -f "$file" ]; then
    fail "$label digest $file not found"
    continue
  fi
  if [ ! -s "$file" ]; then
    fail "$label digest $file is empty"
    continue
  fi
  number=0
  while IFS= read -r line || [ -n "$line" ]; do
    number=$((number + 1))
    if [[ ! $line =~ ^([a-z_]+)\ ([0-9a-f]{64})\ ([0-9]+)$ ]]; then
      fail "$label digest $file line $number not understood: $line"
      continue
    fi
    part=${BASH_REMATCH[1]}
    if [ -n "${digests[$label,$part]:-}" ]; then
      fail "$label digest $file has part $part twice"
    fi
    digests[$label,$part]="${BASH_REMATCH[2]} ${BASH_REMATCH[3]}"
    digests[$label,list]="${digests[$label,list]:-} $part"
  done < "$file"
  for part in $parts; do
    if [ -z "${digests[$label,$part]:-}" ]; then
      fail "$label digest $file has no part $part"
    fi
  done
done
if [ $status -ne 0 ]; then
  echo "LAYOUT DIGEST FAIL"
  exit 1
fi

# PARTS
compared=0
for part in $(echo "${digests[committed,list]} ${digests[fresh,list]}" | tr ' ' '\n' | sort -u); do
  old=${digests[committed,$part]:-}
  new=${digests[fresh,$part]:-}
  if [ -z "$old" ]; then
    fail "part $part is only in the fresh digest"
  elif [ -z "$new" ]; then
    fail "part $part is only in the committed digest"
  elif [ "$old" != "$new" ]; then
    fail "part $part differs: ${old#* } lines committed, ${new#* } lines fresh"
    compared=$((compared + 1))
  else
    compared=$((compared + 1))
  fi
done

if [ $status -ne 0 ] || [ $compared -eq 0 ]; then
  echo "LAYOUT DIGEST FAIL"
  exit 1
fi
echo "LAYOUT DIGEST PASS ($compared parts equal)"
