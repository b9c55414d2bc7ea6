#!/usr/bin/env python3
"""Chain file of the ECO's layout: the released chains with the ECO's new registers appended."""

import argparse
import csv
import re
import sys
from pathlib import Path


class ChainError(Exception):
    pass


def read_released(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0][:3] != ["chain", "position", "instance"]:
        raise ChainError(f"{path}: the first line must name the columns chain, position, instance")
    header, rows = rows[0], [row for row in rows[1:] if row]
    chains = {}
    for row in rows:
        if len(row) != len(header):
            raise ChainError(f"{path}: unreadable line {row!r}")
        chains.setdefault(int(row[0]), []).append(row)
    for chain, members in chains.items():
        members.sort(key=lambda row: int(row[1]))
        if [int(row[1]) for row in members] != list(range(1, len(members) + 1)):
            raise ChainError(f"{path}: chain {chain} has gaps in its positions")
    return header, chains


def read_new(path):
    """(register, chain, previous register, gate) of every new register, in the order the ECO
    stitched them."""
    added = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle, delimiter="\t"), start=1):
            if not row:
                continue
            match = re.fullmatch(r"scan_out\[(\d+)\]", row[1]) if len(row) == 4 else None
            if not match:
                raise ChainError(f"{path}:{number}: unreadable line {row!r}")
            added.append((row[0], int(match.group(1)), row[2], row[3]))
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain file of the released layout")
    parser.add_argument("--new", required=True, help="the ECO's new registers (register, scan output, previous, gate)")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--case", type=Path,
                        help="also write a broken-chain case that swaps the last two places of a lengthened chain")
    args = parser.parse_args()

    try:
        header, chains = read_released(args.chains)
        added = read_new(args.new)
        names = {row[2] for members in chains.values() for row in members}
        for register, chain, previous, _ in added:
            if chain not in chains:
                raise ChainError(f"{register}: the released layout has no chain {chain}")
            if register in names:
                raise ChainError(f"{register} is already in a chain")
            members = chains[chain]
            last = members[-1]
            if last[2] != previous:
                raise ChainError(f"{register} follows {previous}, but chain {chain} ends on {last[2]}")
            # The released file gives each register's place at stitching, which a new one never had.
            row = [str(chain), str(len(members) + 1), register] + last[3:]
            for column in ("x_um", "y_um"):
                row[header.index(column)] = "-"
            members.append(row)
            names.add(register)
    except (ChainError, OSError, ValueError, IndexError) as error:
        print(f"chains: {error}", file=sys.stderr)
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        for chain in chains:
            writer.writerows(chains[chain])
    lengthened = sorted({chain for _, chain, _, _ in added})
    print(f"chains: {len(added)} new registers appended to chain {', '.join(map(str, lengthened)) or 'none'}; "
          f"{args.out}")

    if args.case:
        chain = lengthened[0] if lengthened else next(iter(chains))
        last = len(chains[chain])
        args.case.parent.mkdir(parents=True, exist_ok=True)
        args.case.write_text(
            f"# Written by eco/flush/chains.py: the last two registers of chain {chain}"
            f"{', which the ECO lengthened,' if lengthened else ''} change places in the chain file;\n"
            "# the netlist is untouched.\n"
            f"swap {chain} {last - 1} {last}\n"
            f"expect SCAN ERROR chain {chain} position {last - 1} (\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
