#!/usr/bin/env python3
"""Clock arrival error of the estimates against an extraction, from clock_estimate.tcl's tables."""

import argparse
import csv
import statistics
import sys
from pathlib import Path


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"clock-estimate: {path} has no pins")
    return {row["pin"]: row for row in rows}


def group_of(row):
    if row["kind"] == "sram":
        return "sram " + row["pin"].split(".")[0] + " " + row["pin"].rsplit("/", 1)[-1]
    if row["kind"] == "register":
        return "registers " + row["branch"].split(".")[0]
    return row["kind"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, type=Path)
    parser.add_argument("--sources", nargs="+", default=["placement", "global_routing"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--reference", default="extract", help="source of the tables taken as true")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    lines = ["corner\tsource\tgroup\tpins\tmean_error_ps\tmin_error_ps\tmax_error_ps\tmean_extracted_ps"]
    for corner in args.corners:
        extracted = read_table(args.runs / f"{args.reference}_{corner}.tsv")
        for source in args.sources:
            estimate = read_table(args.runs / f"{source}_{corner}.tsv")
            if estimate.keys() != extracted.keys():
                sys.exit(f"clock-estimate: {source} and {args.reference} at {corner} name different pins")
            groups = {}
            for pin, row in extracted.items():
                error = float(estimate[pin]["late"]) - float(row["late"])
                groups.setdefault(group_of(row), []).append((error, float(row["late"])))
            for group in sorted(groups):
                errors = [error for error, _ in groups[group]]
                arrivals = [late for _, late in groups[group]]
                lines.append(
                    f"{corner}\t{source}\t{group}\t{len(errors)}\t{statistics.mean(errors):.1f}\t"
                    f"{min(errors):.1f}\t{max(errors):.1f}\t{statistics.mean(arrivals):.1f}"
                )
    # How much better the estimate makes hold look than extraction does: the launch clock's
    # error less the capture clock's, at its worst, for SRAM inputs launched from registers of
    # the same gate, for registers of one gate, and for any two registers
    lines.append("")
    lines.append("corner\tsource\tcase\toptimistic_ps")
    for corner in args.corners:
        extracted = read_table(args.runs / f"{args.reference}_{corner}.tsv")
        for source in args.sources:
            estimate = read_table(args.runs / f"{source}_{corner}.tsv")
            error = {pin: float(estimate[pin]["late"]) - float(row["late"]) for pin, row in extracted.items()}
            registers = {}
            for pin, row in extracted.items():
                if row["kind"] == "register":
                    registers.setdefault(row["branch"], []).append(error[pin])
            sram = [error_launch - error[pin]
                    for pin, row in extracted.items() if row["kind"] == "sram"
                    for error_launch in [max(registers.get(row["branch"], [error[pin]]))]]
            within = max(max(values) - min(values) for values in registers.values())
            everything = [value for values in registers.values() for value in values]
            cases = [("SRAM input, launch under the same gate", max(sram)),
                     ("registers under one gate", within),
                     ("any two registers", max(everything) - min(everything))]
            for case, value in cases:
                lines.append(f"{corner}\t{source}\t{case}\t{value:.1f}")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
