#!/usr/bin/env bash
# Run every bench entry of the design file in one simulator and list results and figures.
# usage: tb/run_bench.sh NAME DESIGN_JSON COMMAND...
# Each run appends its plusargs, BENCH_PLUSARGS and +period_ns of the first clock to COMMAND.
set -u

name=$1
design=$2
shift 2
out=${BENCH_OUT:-build/tb}/$name
mkdir -p "$out"

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || exit 1
# BENCH_RUNS, one run a line, stands in for the design file's list
if [ -n "${BENCH_RUNS:-}" ]; then
  mapfile -t runs <<< "$BENCH_RUNS"
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "bench: $design lists no runs"
  exit 1
fi

failed=0
total_ms=0
printf '%-28s %-6s %9s  %s\n' run result seconds figures
for plusargs in "${runs[@]}"; do
  run=$(sed 's/^+//; s/ +/,/g' <<< "$plusargs")
  log=$out/$run.log
  start=$(date +%s%N)
  # plusargs split into words on purpose
  "$@" $plusargs ${BENCH_PLUSARGS:-} "+period_ns=$period" > "$log" 2>&1
  status=$?
  elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + elapsed_ms))

  # the simulator's own closing notes start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | paste -sd' ' -)
  printf '%-28s %-6s %9.2f  %s\n' "$run" "$result" "$(bc <<< "scale=2; $elapsed_ms / 1000")" "$figures"
  if [ $result = FAIL ]; then
    grep -m 3 -E 'ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/    /'
  fi
done

printf '%s: %d runs, %d failed, %.2f s in all, logs in %s\n' "$name" ${#runs[@]} $failed \
  "$(bc <<< "scale=2; $total_ms / 1000")" "$out"
[ $failed -eq 0 ]
