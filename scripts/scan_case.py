#!/usr/bin/env python3
"""Applies a broken-chain case to copies of a netlist and its chain file."""

import argparse
import csv
import re
import shutil
import sys
from pathlib import Path


class CaseError(Exception):
    pass


def read_case(path):
    steps = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("swap", "bypass") and len(words) == 4 and all(word.isdigit() for word in words[1:]):
            steps.append((words[0], *map(int, words[1:])))
        elif words[0] == "expect" and len(words) > 1:
            continue
        else:
            raise CaseError(f"{path}:{number}: unreadable line {line!r}")
    if not steps:
        raise CaseError(f"{path} holds no swap or bypass")
    return steps


def instance_at(rows, chain, position):
    for row in rows:
        if row[0] == str(chain) and row[1] == str(position):
            return row
    raise CaseError(f"the chain file has no position {position} in chain {chain}")


def pin_net(text, instance, pin):
    match = re.search(r"\s\\?" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise CaseError(f"no instance {instance} in the netlist")
    net = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(1))
    if not net:
        raise CaseError(f"{instance} has no pin {pin} connected")
    return match, net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        steps = read_case(args.case)
        with open(args.chains, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
        header, rows = rows[0], rows[1:]
        text = Path(args.netlist).read_text()

        for kind, chain, first, second in steps:
            if kind == "swap":
                # the chain file names the two flops the other way round
                row_a = instance_at(rows, chain, first)
                row_b = instance_at(rows, chain, second)
                row_a[2], row_b[2] = row_b[2], row_a[2]
                print(f"scan case: chain {chain}, positions {first} and {second} swapped in the chain file")
            else:
                # the netlist skips flops first to second: the flop after them takes the scan input
                # of the first
                start = instance_at(rows, chain, first)[2].replace("\\", "")
                after = instance_at(rows, chain, second + 1)[2].replace("\\", "")
                _, feed = pin_net(text, start, "SI")
                statement, old = pin_net(text, after, "SI")
                begin = statement.start(1) + old.start(1)
                end = statement.start(1) + old.end(1)
                text = text[:begin] + feed.group(1) + text[end:]
                print(f"scan case: chain {chain}, positions {first} to {second} bypassed in the netlist")

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "netlist.v").write_text(text)
        with open(out / "scan_chains.tsv", "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(header)
            writer.writerows(rows)
        shutil.copy(args.case, out / "case.txt")
    except (CaseError, OSError, IndexError) as error:
        print(f"scan case: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
