#!/usr/bin/env bash
# Bench cases that must fail: each patch changes a copy of rtl/, and the run named on its
# "run:" line must fail in Verilator with the message on its "expect:" line.
# With CASE_MODE=assert the copy is built without the clock gate probe, and every run of the
# design file must fail on the RTL assertion named on the patch's "assert:" line.
# usage: [CASE_MODE=assert] tb/run_cases.sh DESIGN_JSON OUT_DIR PATCH...
set -u
mode=${CASE_MODE:-probe}

design=$1
out=$2
shift 2
if [ $# -eq 0 ]; then
  echo "bench cases: no patch given"
  exit 1
fi

failed=0
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  dir=$out/$name
  run=$(sed -n 's/^run: //p' "$patch")
  expect=$(sed -n 's/^expect: //p' "$patch")
  if [ -z "$run" ] || [ -z "$expect" ]; then
    echo "$name: FAIL, the patch has no run: or expect: line"
    failed=$((failed + 1))
    continue
  fi
  label=$(sed -n 's/^assert: //p' "$patch")
  if [ "$mode" = assert ] && [ -z "$label" ]; then
    echo "$name: FAIL, the patch has no assert: line"
    failed=$((failed + 1))
    continue
  fi

  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/"
  if ! patch -s -p1 -d "$dir" < "$patch"; then
    echo "$name: FAIL, the patch does not apply to rtl/"
    failed=$((failed + 1))
    continue
  fi

  # the design file of the copy, with the one run or with all of them
  python3 - "$design" "$dir" "$run" "$mode" > "$dir/design.json" <<'EOF' || exit 1
import json, sys
design, folder, run, mode = sys.argv[1:]
d = json.load(open(design))
d["files"] = [folder + "/" + f if f.startswith("rtl/") else f for f in d["files"]]
for macro in d["macros"]:
    if macro.get("model", "").startswith("rtl/"):
        macro["model"] = folder + "/" + macro["model"]
if mode != "assert":
    d["bench"]["plusargs"] = [run]
json.dump(d, sys.stdout, indent=2)
EOF

  if [ "$mode" = assert ]; then
    make -f tb/bench.mk verilator DESIGN="$dir/design.json" BENCH_OUT="$dir" GATE_PROBE= > "$dir/make.log" 2>&1
    pattern="Assertion failed in [^ ]*\\.$label:"
    runs=0
    missed=0
    for log in "$dir"/verilator/*.log; do
      [ "$(basename "$log")" = build.log ] && continue
      runs=$((runs + 1))
      if ! grep -q -E "$pattern" "$log"; then
        echo "    $(basename "$log" .log) did not fail on $label"
        missed=$((missed + 1))
      fi
    done
    if [ $runs -gt 0 ] && [ $missed -eq 0 ]; then
      echo "$name: caught, all $runs runs fail on $label"
      grep -h -m 1 -E "$pattern" "$dir"/verilator/*.log | head -n 1 | sed 's/^/    /'
    else
      echo "$name: FAIL, $missed of $runs runs did not fail on $label (see $dir/make.log)"
      failed=$((failed + 1))
    fi
    continue
  fi

  make -f tb/bench.mk verilator DESIGN="$dir/design.json" BENCH_OUT="$dir" > "$dir/make.log" 2>&1
  status=$?
  log=$dir/verilator/$(sed 's/^+//; s/ +/,/g' <<< "$run").log
  if [ $status -ne 0 ] && [ -f "$log" ] && grep -q -- "$expect" "$log"; then
    echo "$name: caught, $run fails with \"$expect\""
    grep -m 1 -- "$expect" "$log" | sed 's/^/    /'
  else
    echo "$name: FAIL, $run did not fail with \"$expect\" (see $dir/make.log)"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ]
