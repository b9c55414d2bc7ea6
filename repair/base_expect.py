#!/usr/bin/env python3
"""An earlier release's RTL under a later release's bench: every run that the table names must fail
with each of its messages, and every other run must pass.

usage: base_expect.py DESIGN_JSON LOG_DIR TABLE [BASE]
TABLE has one line a message: the run's name (its plusargs, as the bench's logs name it), a tab,
the defect, a tab, and a text that the run's log must hold. Lines starting with # are comments.
BASE names the release whose RTL ran, for the messages ("release 1.2" unless given).
"""
import json
import os
import sys

design_path, log_dir, table_path = sys.argv[1:4]
base = sys.argv[4] if len(sys.argv) > 4 else "release 1.2"
with open(design_path) as handle:
    runs = [plusargs.lstrip("+").replace(" +", ",") for plusargs in json.load(handle)["bench"]["plusargs"]]

expected = {}
with open(table_path) as handle:
    for number, line in enumerate(handle, 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            sys.exit(f"base-expect: {table_path}:{number}: not 'run<TAB>defect<TAB>message'")
        run, defect, message = fields
        if run not in runs:
            sys.exit(f"base-expect: {table_path}:{number}: the design file has no run {run}")
        expected.setdefault(run, []).append((defect, message))
if not expected:
    sys.exit(f"base-expect: {table_path} names no failing run")

failures = 0
for run in runs:
    log = os.path.join(log_dir, run + ".log")
    if not os.path.exists(log):
        print(f"base-expect: no log for {run}")
        failures += 1
        continue
    with open(log, errors="replace") as handle:
        text = handle.read()
    lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    if run not in expected:
        if not passed:
            print(f"base-expect: {run} fails on {base}'s RTL")
            failures += 1
        continue
    if passed:
        print(f"base-expect: {run} passes on {base}'s RTL, but must fail")
        failures += 1
    for defect, message in expected[run]:
        if message in text:
            print(f"base-expect: {run} fails on {base}'s RTL with the {defect} message, as it must")
        else:
            print(f"base-expect: {run} lacks the {defect} message '{message}'")
            failures += 1
sys.exit(1 if failures else 0)
