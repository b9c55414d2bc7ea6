#!/usr/bin/env python3
"""Feed points of the supply nets: where each net's M9 straps cross its own M8 straps."""

import argparse
import re
from pathlib import Path


def stripes(def_text):
    """Centre lines of the M8 and M9 straps of each special net, in microns."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = def_text.split("\nSPECIALNETS", 1)[1].split("\nEND SPECIALNETS", 1)[0]
    found = {}
    for statement in section.split(" ;"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for layer, x0, y0, x1, y1 in re.findall(
                r"(M8|M9) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            entry = found.setdefault(net, {"M8": set(), "M9": set()})
            if layer == "M9":
                entry["M9"].add(int(x0) / units)
            else:
                entry["M8"].add(int(y0) / units)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    nets = stripes(Path(args.def_file).read_text())
    if not nets or any(not entry["M8"] or not entry["M9"] for entry in nets.values()):
        raise SystemExit("the DEF has no M8 and M9 straps for every supply net")
    lines = ["# Written by flow/power_sources.py from the layout's grid; do not edit."]
    for net in sorted(nets):
        points = [f'["M9", {x:.3f}, {y:.3f}]' for x in sorted(nets[net]["M9"]) for y in sorted(nets[net]["M8"])]
        lines.append(f"sources.{net} = [{', '.join(points)}]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: " + ", ".join(f"{net} {len(nets[net]['M9']) * len(nets[net]['M8'])} points"
                                       for net in sorted(nets)))


if __name__ == "__main__":
    main()
