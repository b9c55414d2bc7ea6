#!/usr/bin/env python3
"""Clock tree report of txs, and the clock, gate and Vt targets of its layout."""

import argparse
import pathlib
import re
import sys

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
GATE_SHARE_MIN = 0.85
SLVT_SHARE_MAX = 0.32
# Routed cells, taps and macros over the core. The floorplan starts at 53%, and the tree, repair
# and hold buffers add to it; above this share the router has been seen to leave violations.
UTILIZATION_MAX = 0.70

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]


class Unreadable(Exception):
    pass


def number(text):
    return None if text == "-" else float(text)


def read_run(path):
    """Records of one run: leaves, gates, enables, clock cells, cells and area."""
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("run\t") or lines[-1] != "end":
        raise Unreadable(f"{path} does not run from a 'run' line to 'end'")
    run = {"leaves": [], "gates": [], "enables": {}, "cells": [], "counts": None, "area": None}
    run["corner"], run["mode"], run["parasitics"] = lines[0].split("\t")[1:4]
    for number_of_line, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "leaf" and len(fields) == 8:
                domain, region, pin, macro = fields[1:5]
                early, late, slew = (number(value) for value in fields[5:8])
                run["leaves"].append(dict(domain=domain, region=region, pin=pin, macro=macro == "1",
                                          early=early, late=late, slew=slew))
            elif kind == "gate" and len(fields) == 9:
                name, region, master = fields[1:4]
                x, y = float(fields[4]), float(fields[5])
                early, late, slew = (number(value) for value in fields[6:9])
                run["gates"].append(dict(name=name, region=region, master=master, x=x, y=y,
                                         early=early, late=late, slew=slew))
            elif kind == "enable" and len(fields) == 4:
                run["enables"][fields[1]] = (number(fields[2]), number(fields[3]))
            elif kind == "clockcell" and len(fields) == 9:
                part, name, master = fields[1:4]
                x, y = float(fields[4]), float(fields[5])
                early, late, slew = (number(value) for value in fields[6:9])
                run["cells"].append(dict(part=part, name=name, master=master, x=x, y=y,
                                         early=early, late=late, slew=slew))
            elif kind == "cells" and len(fields) == 3:
                run["counts"] = (int(fields[1]), int(fields[2]))
            elif kind == "area" and len(fields) == 5:
                run["area"] = tuple(float(value) for value in fields[1:5])
            else:
                raise ValueError(kind)
        except ValueError as error:
            raise Unreadable(f"{path}:{number_of_line}: cannot read '{line[:80]}' ({error})")
    for key in ("counts", "area"):
        if run[key] is None:
            raise Unreadable(f"{path} has no '{key}' record")
    if not run["gates"] or not run["leaves"]:
        raise Unreadable(f"{path} has no clock gates or no clock leaves")
    return run


def arrival(record):
    """Insertion as sign-off takes it, midway between the early and late arrival."""
    if record["early"] is None or record["late"] is None:
        return None
    return (record["early"] + record["late"]) / 2


def core_leaves(run):
    return [leaf for leaf in run["leaves"] if leaf["domain"] == "core"]


def insertion_table(run):
    """Per region and for the whole domain: leaves, min, mean, max and skew in ps."""
    regions = {}
    for leaf in core_leaves(run):
        regions.setdefault(leaf["region"], []).append(leaf)
    regions["core_clk"] = core_leaves(run)
    table = {}
    for region, leaves in regions.items():
        times = [arrival(leaf) for leaf in leaves]
        if None in times:
            missing = [leaf["pin"] for leaf in leaves if arrival(leaf) is None]
            raise Unreadable(f"{len(missing)} clock leaves of {region} have no arrival, such as {missing[0]}")
        table[region] = dict(count=len(times), macros=sum(leaf["macro"] for leaf in leaves),
                             low=min(times), mean=sum(times) / len(times), high=max(times),
                             skew=max(times) - min(times))
    return table


def check_insertion(runs, report):
    slow, fast = runs[("func", "SS")], runs[("func", "FF")]
    tables = {"SS": insertion_table(slow), "FF": insertion_table(fast)}
    failures = []
    whole = tables["SS"]["core_clk"]
    if whole["high"] > INSERTION_LIMIT_PS:
        worst = max(core_leaves(slow), key=arrival)
        failures.append(f"insertion {whole['high']:.1f} ps at {worst['pin']} exceeds {INSERTION_LIMIT_PS:.0f} ps at SS")
    if whole["skew"] > SKEW_LIMIT_PS:
        failures.append(f"skew {whole['skew']:.1f} ps exceeds {SKEW_LIMIT_PS:.0f} ps at SS")
    report.extend(tree_report(runs, tables))
    return failures


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def tree_report(runs, tables):
    slow = runs[("func", "SS")]
    fast = runs[("func", "FF")]
    lines = ["Clock tree of txs", "=================", "",
             f"Parasitics: {slow['parasitics']}. Insertion is the rising arrival at each register or SRAM "
             "clock pin, midway between the early and the late arrival with the 5% derates, and skew is "
             "the spread of insertion over the pins named.", ""]

    lines += ["Trunk", "-----", "",
              "The core_clk trunk from the test mux to the regional gates and the ungated taps, with the "
              "branch pads and the SRAM drivers. Arrival and slew are at the cell's clock input, at SS.", ""]
    rows = []
    for cell in slow["cells"]:
        if cell["part"] in ("mux", "root", "trunk", "branch", "tap", "pad", "sram_driver", "gate") and \
                not cell["name"].startswith("u_ring"):
            time = arrival(cell)
            rows.append([cell["part"], cell["name"], cell["master"], f"{cell['x']:.1f}", f"{cell['y']:.1f}",
                         "-" if time is None else f"{time:.1f}",
                         "-" if cell["slew"] is None else f"{cell['slew']:.1f}"])
    order = ["mux", "root", "trunk", "branch", "tap", "gate", "pad", "sram_driver"]
    rows.sort(key=lambda row: (order.index(row[0]), float(row[3])))
    lines += rst_table(["part", "cell", "master", "x (um)", "y (um)", "arrival (ps)", "slew (ps)"], rows)
    tree_cells = sum(1 for cell in slow["cells"] if cell["part"] == "tree")
    lines += ["", f"The tree builder added {tree_cells} buffers below the gates and taps.", ""]

    lines += ["Insertion and skew", "------------------", ""]
    rows = []
    regions = sorted(region for region in tables["SS"] if region != "core_clk") + ["core_clk"]
    for region in regions:
        row = [region, tables["SS"][region]["count"], tables["SS"][region]["macros"]]
        for corner in ("SS", "FF"):
            entry = tables[corner][region]
            row += [f"{entry['low']:.1f}", f"{entry['mean']:.1f}", f"{entry['high']:.1f}", f"{entry['skew']:.1f}"]
        rows.append(row)
    lines += rst_table(["region", "pins", "SRAM pins", "SS min", "SS mean", "SS max", "SS skew",
                        "FF min", "FF mean", "FF max", "FF skew"], rows)
    lines += ["", f"Limits at SS: insertion at most {INSERTION_LIMIT_PS:.0f} ps at every pin and skew at most "
              f"{SKEW_LIMIT_PS:.0f} ps over the whole domain, SRAM pins included. Times in ps.", ""]

    ring = [arrival(leaf) for leaf in slow["leaves"] if leaf["domain"] == "ring"]
    ring_fast = [arrival(leaf) for leaf in fast["leaves"] if leaf["domain"] == "ring"]
    if ring and None not in ring + ring_fast:
        lines += [f"ring_clk reaches {len(ring)} registers at {min(ring):.1f} to {max(ring):.1f} ps at SS and "
                  f"{min(ring_fast):.1f} to {max(ring_fast):.1f} ps at FF.", ""]

    lines += ["Regional gates", "--------------", ""]
    rows = []
    for gate in sorted(slow["gates"], key=lambda gate: gate["region"]):
        fast_gate = next(entry for entry in fast["gates"] if entry["name"] == gate["name"])
        rows.append([gate["region"], gate["name"], gate["master"], f"{gate['x']:.1f}", f"{gate['y']:.1f}",
                     f"{arrival(gate):.1f}", f"{arrival(fast_gate):.1f}"])
    lines += rst_table(["region", "gate", "master", "x (um)", "y (um)", "clock at SS", "clock at FF"], rows)
    lines.append("")
    return lines


def check_gate_share(runs, report):
    leaves = [leaf for leaf in core_leaves(runs[("func", "SS")]) if not leaf["macro"]]
    gated = sum(1 for leaf in leaves if leaf["region"] != "ungated")
    share = gated / len(leaves)
    report += [f"Gate share: {gated} of {len(leaves)} core_clk registers sit behind a regional gate "
               f"({100 * share:.1f}%, at least {100 * GATE_SHARE_MIN:.0f}%).", ""]
    return [] if share >= GATE_SHARE_MIN else [f"gate share {100 * share:.1f}% is under {100 * GATE_SHARE_MIN:.0f}%"]


def check_enables(runs, report):
    failures = []
    rows = []
    names = sorted(runs[("func", "SS")]["enables"])
    for name in names:
        row = [name]
        for mode in ("func", "shift"):
            setup = runs[(mode, "SS")]["enables"].get(name, (None, None))[0]
            hold = runs[(mode, "FF")]["enables"].get(name, (None, None))[1]
            for label, slack in (("setup at SS", setup), ("hold at FF", hold)):
                if slack is None:
                    failures.append(f"{name}: no {label} slack in {mode}")
                    row.append("untimed")
                else:
                    row.append(f"{slack:.1f}")
                    if slack < 0:
                        failures.append(f"{name}: {label} slack {slack:.1f} ps in {mode}")
        rows.append(row)
    report += ["Gate enables", "------------", "",
               "Slack in ps at the enable pin of every regional gate.", ""]
    report += rst_table(["gate", "func setup SS", "func hold FF", "shift setup SS", "shift hold FF"], rows)
    report.append("")
    return failures


def check_utilization(runs, report):
    core, cells, taps, macros = runs[("func", "SS")]["area"]
    share = (cells + taps + macros) / core
    report += [f"Utilization: cells {cells:.0f} um2, taps {taps:.0f} um2 and macros {macros:.0f} um2 over a "
               f"core of {core:.0f} um2 is {100 * share:.1f}% (at most {100 * UTILIZATION_MAX:.0f}%).", ""]
    return [] if share <= UTILIZATION_MAX else [f"utilization {100 * share:.1f}% exceeds {100 * UTILIZATION_MAX:.0f}%"]


def check_vt_share(runs, report):
    cells, slvt = runs[("func", "SS")]["counts"]
    share = slvt / cells
    report += [f"SLVT share: {slvt} of {cells} instances ({100 * share:.1f}%, at most "
               f"{100 * SLVT_SHARE_MAX:.0f}%); fill and tap cells and macros are not counted.", ""]
    return [] if share <= SLVT_SHARE_MAX else [f"SLVT share {100 * share:.1f}% exceeds {100 * SLVT_SHARE_MAX:.0f}%"]


def clock_path_slew_limit(sdc_files):
    """The SDC's set_max_transition on clock paths, in ps, or None where it sets none."""
    limits = []
    for path in sdc_files:
        for line in pathlib.Path(path).read_text().splitlines():
            line = line.split("#")[0]
            if line.strip().startswith("set_max_transition") and "-clock_path" in line:
                values = [word for word in line.split()[1:] if re.fullmatch(r"[0-9.]+", word)]
                if not values:
                    raise Unreadable(f"{path}: no value in '{line.strip()}'")
                limits.append(float(values[0]))
    return min(limits) if limits else None


def check_clock_slew(runs, report, sdc_files):
    limit = clock_path_slew_limit(sdc_files)
    if limit is None:
        report += ["Clock-path slew: the constraints set no clock-path transition limit, so there is "
                   "nothing to judge.", ""]
        return []
    failures = []
    for (mode, corner), run in sorted(runs.items()):
        pins = [(cell["slew"], cell["name"]) for cell in run["cells"]] + \
               [(leaf["slew"], leaf["pin"]) for leaf in run["leaves"]]
        timed = [(slew, name) for slew, name in pins if slew is not None]
        worst = max(timed)
        report.append(f"Clock-path slew in {mode} at {corner}: worst {worst[0]:.1f} ps at {worst[1]}, "
                      f"limit {limit:.1f} ps.")
        failures += [f"slew {slew:.1f} ps at {name} in {mode} at {corner}" for slew, name in timed if slew > limit]
    report.append("")
    return failures


CHECKS = {
    "insertion": (check_insertion, [("func", "SS"), ("func", "FF")]),
    "gate-share": (check_gate_share, [("func", "SS")]),
    "enables": (check_enables, RUNS),
    "utilization": (check_utilization, [("func", "SS")]),
    "vt-share": (check_vt_share, [("func", "SS")]),
    "clock-slew": (check_clock_slew, RUNS),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("check", choices=sorted(CHECKS) + ["all"])
    parser.add_argument("--runs", required=True, type=pathlib.Path,
                        help="folder with MODE_CORNER.tsv from clock_measure.tcl")
    parser.add_argument("--sdc", nargs="*", default=[], help="constraints of both modes, for clock-slew")
    parser.add_argument("--out", type=pathlib.Path, help="report to write (reStructuredText)")
    args = parser.parse_args()

    names = sorted(CHECKS) if args.check == "all" else [args.check]
    report = []
    failures = []
    try:
        needed = sorted({run for name in names for run in CHECKS[name][1]})
        runs = {run: read_run(args.runs / f"{run[0]}_{run[1]}.tsv") for run in needed}
        for name in names:
            function = CHECKS[name][0]
            found = function(runs, report, args.sdc) if name == "clock-slew" else function(runs, report)
            failures += [f"{name}: {failure}" for failure in found]
    except (Unreadable, OSError, StopIteration, ZeroDivisionError) as error:
        # Figures that are missing or unreadable fail apart from a missed target, never as a pass.
        print(f"{args.check}: cannot judge: {error}")
        return 2
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(report) + "\n")
    else:
        print("\n".join(report))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{args.check}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
