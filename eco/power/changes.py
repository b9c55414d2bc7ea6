#!/usr/bin/env python3
"""Cells that release 1.3's ECO added, removed, resized or moved against release 1.2's DEF.

Writes the report in the sections of the functional ECOs' reports, so that the frozen table and
the census read it alike. Exits 1 when a DEF can't be read or a step report lacks its count.
"""

import argparse
import collections
import re
import sys

FILL = re.compile(r"(FILLER|DECAP|TAPCELL)")


def components(path):
    """name -> (master, x, y) of every component of a DEF."""
    cells = {}
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if not place:
                    sys.exit(f"changes: {path}: {fields[1]} has no place on its line")
                cells[fields[1]] = (fields[2], int(place.group(1)), int(place.group(2)))
    if declared is None or declared != len(cells):
        sys.exit(f"changes: {path} declares {declared} components and lists {len(cells)}")
    return cells


def clock_wiring(path):
    """name -> routing text of every net of a DEF that is used as a clock."""
    nets = {}
    inside = False
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                lines = [text]
            else:
                lines.append(text)
            if text.endswith(";"):
                net = " ".join(lines)
                if "+ USE CLOCK" in net:
                    routed = net.find("+ ROUTED")
                    nets[net.split()[1]] = net[routed:] if routed >= 0 else ""
    if not nets:
        sys.exit(f"changes: {path} has no clock nets")
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="release 1.2's DEF")
parser.add_argument("--final", required=True, help="the ECO's DEF")
parser.add_argument("--steps", nargs="+", required=True, help="the step reports, in order")
parser.add_argument("--out", required=True)
args = parser.parse_args()

start = components(args.start)
final = components(args.final)

added = sorted(name for name, cell in final.items() if name not in start and not FILL.match(cell[0]))
removed = sorted(name for name, cell in start.items() if name not in final and not FILL.match(cell[0]))
fill_removed = sorted(name for name, cell in start.items() if name not in final and FILL.match(cell[0]))
resized = sorted(name for name, cell in start.items() if name in final and final[name][0] != cell[0])
moved = sorted(name for name, cell in start.items() if name in final and final[name][1:] != cell[1:])
footprint = lambda master: re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
swapped = [name for name in resized if footprint(final[name][0]) == footprint(start[name][0])]

rerouted = 0
for path in args.steps:
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^nets without wires before detailed routing: (\d+)$", text, re.M)
    if not found:
        sys.exit(f"changes: {path} gives no count of nets routed again")
    rerouted += int(found.group(1))
pads = sum(1 for name in removed if re.fullmatch(r"(hold|eco_func_hold|eco_shift_hold)\d+", name))
kept = sum(1 for name in final if re.fullmatch(r"(hold|eco_func_hold|eco_shift_hold)\d+", name))

start_clocks = clock_wiring(args.start)
final_clocks = clock_wiring(args.final)
redrawn = sorted(name for name, wiring in final_clocks.items() if start_clocks.get(name) != wiring)

kinds = collections.Counter(final[name][0] for name in added)
with open(args.out, "w") as out:
    out.write(f"hold pads taken out: {pads}\n")
    out.write(f"hold pads kept: {kept}\n")
    out.write(f"cells added: {len(added)}\n")
    for kind, count in sorted(kinds.items()):
        out.write(f"  {kind} {count}\n")
    for title, names in [("cells removed", removed), ("cells resized", resized), ("cells moved", moved),
                         ("fill and decap cells removed under new cells", fill_removed)]:
        out.write(f"{title}: {len(names)}\n")
        out.writelines(f"  {name}\n" for name in names)
    out.write(f"threshold swaps among the resized cells: {len(swapped)}\n")
    out.write(f"nets without wires before detailed routing: {rerouted}\n")
    out.write(f"clock nets: {len(final_clocks)}\n")
    out.write(f"clock nets drawn again: {len(redrawn)}\n")
    out.writelines(f"  {name}\n" for name in redrawn)
print(f"changes: {len(added)} added, {len(removed)} removed, {len(resized)} resized "
      f"({len(swapped)} threshold swaps), {len(moved)} moved, {len(fill_removed)} fill removed, "
      f"{rerouted} nets routed again, {len(redrawn)} of {len(final_clocks)} clock nets drawn again")
