#!/usr/bin/env python3
"""Fails unless every named mode, corner and check has a slack of at least zero."""

import argparse
import csv
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", type=Path)
    parser.add_argument("--expect", nargs="+", required=True, help="MODE/CORNER/CHECK entries that must be there")
    args = parser.parse_args()

    found = {}
    for path in args.tables:
        try:
            with open(path, newline="") as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    key = f"{row['mode']}/{row['corner']}/{row['check']}"
                    found[key] = (float(row["slack_ps"]), int(row["endpoints_missed"]))
        except (OSError, KeyError, ValueError, TypeError) as error:
            print(f"slack-check: {path}: {error}")
            sys.exit(2)

    failed = False
    for key in args.expect:
        if key not in found:
            print(f"slack-check: {key} is missing")
            failed = True
            continue
        slack, missed = found[key]
        verdict = "meets" if slack >= 0 and missed == 0 else "misses"
        failed |= verdict == "misses"
        print(f"slack-check: {key} {verdict}: worst {slack:+.1f} ps, {missed} endpoints below zero")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
