#!/usr/bin/env bash
# Translate, compile and run one Murphi model, and judge its result
#
# usage: check_model.sh NAME MODEL SETTINGS EXPECT OUT THREADS TIME_LIMIT
#   SETTINGS  comma-separated CONSTANT=VALUE pairs, or - for none
#   EXPECT    pass, or a piece of the error message that the run must report
set -euo pipefail

name=$1
model=$2
settings=$3
expect=$4
out=$5
threads=$6
time_limit=$7

mkdir -p "$out"
source="$out/$name.m"
cp "$model" "$source"

# constants
if [ "$settings" != "-" ]; then
  IFS=',' read -ra pairs <<< "$settings"
  for pair in "${pairs[@]}"; do
    key=${pair%%=*}
    value=${pair#*=}
    if ! grep -q "^  $key: .*;" "$source"; then
      echo "$name: $model has no constant $key" >&2
      exit 1
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
  done
fi

rumur --quiet --threads "$threads" --output "$out/$name.c" "$source"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$time_limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | cut -d' ' -f1 || true)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within $time_limit s" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS $name: ${states:-?} states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: exit $status, see $out/$name.log" >&2
  grep -A2 "error trace for" "$out/$name.log" >&2 || true
  exit 1
fi

# a broken rule must be caught, by the named property
if [ "$status" -eq 1 ] && grep -qF -- "$expect" "$out/$name.log"; then
  echo "CAUGHT $name: '$expect' after ${states:-?} states in $seconds s"
  exit 0
fi
echo "FAIL $name: expected '$expect', got exit $status, see $out/$name.log" >&2
exit 1
