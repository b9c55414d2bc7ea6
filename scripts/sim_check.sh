#!/usr/bin/env bash
# Runs one self-checking simulation and judges its verdict line.
# usage: scripts/sim_check.sh NAME WORD LOG [--expect-fail TEXT] -- COMMAND...
# The run passes when COMMAND exits 0 and its last verdict line is "WORD PASS". With
# --expect-fail it passes only when the simulation reached "WORD FAIL" and its log holds TEXT.
set -u

name=$1
word=$2
log=$3
shift 3
expect=""
if [ "${1:-}" = "--expect-fail" ]; then
  expect=$2
  shift 2
fi
if [ "${1:-}" != "--" ]; then
  echo "$name: usage: sim_check.sh NAME WORD LOG [--expect-fail TEXT] -- COMMAND..."
  exit 2
fi
shift

mkdir -p "$(dirname "$log")"
start=$(date +%s%N)
"$@" > "$log" 2>&1
status=$?
seconds=$(bc <<< "scale=1; ($(date +%s%N) - $start) / 1000000000")
verdict=$(grep -E "^$word (PASS|FAIL)$" "$log" | tail -n 1)
summary=$(grep -E "^$word RESULT " "$log" | tail -n 1 | cut -d' ' -f3-)

if [ -z "$expect" ]; then
  if [ $status -eq 0 ] && [ "$verdict" = "$word PASS" ]; then
    echo "$name: PASS in $seconds s ($summary)"
    exit 0
  fi
  echo "$name: FAIL in $seconds s, exit $status, ${verdict:-no verdict} ($summary); log $log"
  grep -m 12 -E "^$word ERROR|[Ee]rror" "$log" | sed 's/^/  /'
  exit 1
fi

# a bad input must fail for the stated reason, not for want of a run
if [ $status -ne 0 ] && [ "$verdict" = "$word FAIL" ] && grep -qF -- "$expect" "$log"; then
  echo "$name: fails as it must, in $seconds s ($summary)"
  grep -m 2 -F -- "$expect" "$log" | sed 's/^/  /'
  exit 0
fi
echo "$name: the bad input did not fail as expected (exit $status, ${verdict:-no verdict}, '$expect' $(grep -qF -- "$expect" "$log" && echo found || echo 'not found')); log $log"
grep -m 8 -E "^$word ERROR|[Ee]rror" "$log" | sed 's/^/  /'
exit 1
