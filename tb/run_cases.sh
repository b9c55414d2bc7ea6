#!/usr/bin/env bash
# Bench cases that must fail: each patch changes a copy of rtl/, and the run named on its
# "run:" line must fail in Verilator with the message on its "expect:" line.
# usage: tb/run_cases.sh DESIGN_JSON OUT_DIR PATCH...
set -u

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

  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/"
  if ! patch -s -p1 -d "$dir" < "$patch"; then
    echo "$name: FAIL, the patch does not apply to rtl/"
    failed=$((failed + 1))
    continue
  fi

  # the design file of the copy, with the one run
  python3 - "$design" "$dir" "$run" > "$dir/design.json" <<'EOF' || exit 1
import json, sys
design, folder, run = sys.argv[1:]
d = json.load(open(design))
d["files"] = [folder + "/" + f if f.startswith("rtl/") else f for f in d["files"]]
for macro in d["macros"]:
    if macro.get("model", "").startswith("rtl/"):
        macro["model"] = folder + "/" + macro["model"]
d["bench"]["plusargs"] = [run]
json.dump(d, sys.stdout, indent=2)
EOF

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
