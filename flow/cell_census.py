#!/usr/bin/env python3
"""Instances of each layout stage by cause, from the stages' DEF files.

Writes one TSV per stage (cause, cells) and a table of every stage side by side. Exits 1 on an
instance whose name and cell fit no cause, and 2 when a DEF can't be read.
"""

import argparse
import re
import sys
from pathlib import Path

# (cause, instance name pattern, cell pattern), first match wins
CAUSES = [
    ("macro", r".*", r"fakeram_.*|fakeregfile_.*"),
    ("tap", r"TAP_.*|PHY_EDGE_ROW_.*", r"TAPCELL_.*"),
    ("fill and decap", r"FILLER_.*", r"FILLER.*|DECAP.*"),
    ("clock: trunk, taps and branches", r"clk_(root|trunk_\w+|tap_\w+|branch_(?!sram)\w+)\d+", r"BUF.*"),
    ("clock: branch pads", r"clk_pad\d+", r"BUF.*"),
    ("clock: SRAM drivers", r"clk_(sram|branch_sram)\d+", r"BUF.*"),
    ("clock: ring pads", r"(clk|eco)_ring_pad\d+", r"BUF.*"),
    ("clock: tree builder buffers", r"clkbuf_.*", r"BUF.*"),
    ("clock: tree builder dummy loads", r"clkload\d+", r".*"),
    ("clock: gate clones", r"u_icg_\w+_far\.u_icg", r"ICG.*"),
    ("hold: ECO, functional mode", r"eco_func_hold\d+", r".*"),
    ("hold: ECO, shift mode", r"eco_shift_hold\d+", r".*"),
    ("setup: ECO", r"eco_setup\d+", r".*"),
    ("hold: flow repair", r"hold\d+", r".*"),
    ("port buffers", r"(input|output)\d+", r"BUF.*"),
    ("design-rule buffers", r"(wire|max_\w+|split|load_slew|fanout)\d+", r"BUF.*|INV.*"),
    ("setup: rebuffering", r"rebuffer\d+", r"BUF.*|INV.*|CKINV.*"),
    ("setup: rebuilt logic", r"remap\d+|clone\d+", r".*"),
    ("scan: output inverters", r"scan_out_driver_\d+", r"INV.*"),
    ("tie cells", r"txs_\d+", r"TIE(LO|HI).*"),
    ("functional ECO: new registers", None, r"SDF.*"),
    ("functional ECO: cells", r"flush_eco\d+", r".*"),
    ("functional ECO: fill and decap", r"flush_fill_\d+_\d+", r"FILLER.*|DECAP.*"),
    ("netlist", r"_\d+_|.*[.$\\].*", r".*"),
]
APART = {"macro", "tap", "fill and decap", "functional ECO: fill and decap"}

STAGES = ["floorplan", "place", "cts", "route", "final", "eco", "flush"]


def components(path):
    """(name, cell) of every component of a DEF."""
    found = []
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                found.append((fields[1], fields[2]))
    if declared is None or declared != len(found):
        raise ValueError(f"{path}: COMPONENTS declares {declared}, {len(found)} read")
    return found


def hold_endpoints(path, prefixes=("hold", "eco_func_hold", "eco_shift_hold")):
    """Hold buffers of a DEF by the pin at the end of their chain: SRAM input, scan input,
    register data input or other."""
    cells = dict(components(path))
    loads = {}
    inside = False
    pins = []
    listing = False
    pattern = re.compile(r"\( (\S+) (\S+) \)")
    hold = re.compile(r"(%s)\d+" % "|".join(prefixes))
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                pins = []
                listing = True
            if listing:
                pins += pattern.findall(line.split("+")[0])
                listing = "+" not in line and ";" not in line
            if ";" in line and pins:
                for inst, pin in pins:
                    if pin == "Y" and hold.fullmatch(inst):
                        loads[inst] = [(other, name) for other, name in pins if other != inst]
                pins = []
    def kind_of(inst, pin):
        cell = cells.get(inst, "")
        if cell.startswith(("fakeram", "fakeregfile")):
            return "SRAM input"
        if cell.startswith("SDF") and pin == "SI":
            return "scan input (SI)"
        if cell.startswith("SDF") and pin == "D":
            return "register data input (D)"
        return "other"

    # each buffer counts for the pins at the end of its chain, or as "mixed" where they differ
    def ends(driver, seen):
        found = set()
        for inst, pin in loads[driver]:
            if inst in loads and inst not in seen:
                seen.add(inst)
                found |= ends(inst, seen)
            elif inst not in loads:
                found.add(kind_of(inst, pin))
        return found

    kinds = {}
    for driver in loads:
        found = ends(driver, {driver})
        kind = found.pop() if len(found) == 1 else "mixed"
        kinds[kind] = kinds.get(kind, 0) + 1
    return kinds


def census(path, new_registers=frozenset()):
    counts = {cause: 0 for cause, _, _ in CAUSES}
    unknown = []
    for name, cell in components(path):
        for cause, name_pattern, cell_pattern in CAUSES:
            # the ECO's new registers are named by the RTL, so they are listed rather than matched
            known = name in new_registers if name_pattern is None else re.fullmatch(name_pattern, name)
            if known and re.fullmatch(cell_pattern, cell):
                counts[cause] += 1
                break
        else:
            unknown.append((name, cell))
    return counts, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--defs", nargs="+", required=True, type=Path,
                        help="DEF files named txs_STAGE.def")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--hold-endpoints", action="store_true",
                        help="also count the pins at the end of each stage's hold buffer chains")
    parser.add_argument("--new-registers", type=Path,
                        help="a functional ECO's new registers, one a line in the first column")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    new_registers = set()
    if args.new_registers:
        try:
            new_registers = {line.split("\t")[0] for line in args.new_registers.read_text().splitlines() if line}
        except OSError as error:
            print(f"cell-census: {error}")
            sys.exit(2)

    table = {}
    failed = False
    for path in args.defs:
        stage = path.stem.removeprefix("txs_")
        try:
            counts, unknown = census(path, new_registers)
        except (OSError, ValueError, IndexError) as error:
            print(f"cell-census: {error}")
            sys.exit(2)
        for name, cell in unknown[:20]:
            print(f"cell-census: {stage}: {name} ({cell}) fits no cause")
        if unknown:
            print(f"cell-census: {stage}: {len(unknown)} instances fit no cause")
            failed = True
        lines = ["cause\tcells"] + [f"{cause}\t{count}" for cause, count in counts.items()]
        lines.append(f"unclassified\t{len(unknown)}")
        (args.out / f"{stage}.tsv").write_text("\n".join(lines) + "\n")
        table[stage] = dict(counts, unclassified=len(unknown))

    stages = sorted(table, key=lambda stage: STAGES.index(stage) if stage in STAGES else len(STAGES))
    rows = ["cause\t" + "\t".join(stages)]
    causes = [cause for cause, _, _ in CAUSES] + ["unclassified"]
    for cause in causes:
        rows.append(cause + "\t" + "\t".join(str(table[stage][cause]) for stage in stages))
    rows.append("standard cells, taps and fill apart\t" + "\t".join(
        str(sum(count for cause, count in table[stage].items() if cause not in APART)) for stage in stages))
    (args.out / "census.tsv").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))

    if args.hold_endpoints:
        ends = {stage: hold_endpoints(path) for stage, path in
                ((path.stem.removeprefix("txs_"), path) for path in args.defs)}
        kinds = sorted({kind for counts in ends.values() for kind in counts})
        rows = ["hold buffers by the pin they pad\t" + "\t".join(stages)]
        for kind in kinds:
            rows.append(kind + "\t" + "\t".join(str(ends[stage].get(kind, 0)) for stage in stages))
        (args.out / "hold_endpoints.tsv").write_text("\n".join(rows) + "\n")
        print("\n".join(rows))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
