#!/usr/bin/env python3
"""The release before's RTL under a release's bench: the named run must fail with its message, every
other run pass."""
import json
import os
import sys

design_path, log_dir, run_name, message = sys.argv[1:5]
base = sys.argv[5] if len(sys.argv) > 5 else "release 1.0's RTL"
with open(design_path) as handle:
    runs = json.load(handle)["bench"]["plusargs"]

failures = 0
seen = False
for plusargs in runs:
    name = plusargs.lstrip("+").replace(" +", ",")
    log = os.path.join(log_dir, name + ".log")
    if not os.path.exists(log):
        print(f"base-expect: no log for {name}")
        failures += 1
        continue
    with open(log, errors="replace") as handle:
        text = handle.read()
    lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    if name.startswith(run_name):
        seen = True
        if passed or message not in text:
            print(f"base-expect: {name} must fail with '{message}' on {base}")
            failures += 1
        else:
            print(f"base-expect: {name} fails on {base}, as it must")
    elif not passed:
        print(f"base-expect: {name} fails on {base}")
        failures += 1
if not seen:
    print(f"base-expect: the design file has no run {run_name}")
    failures += 1
sys.exit(1 if failures else 0)
