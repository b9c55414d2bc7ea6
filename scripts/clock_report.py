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
PARASITICS = {"extract": "parasitics extracted from the routed wires",
              "placement": "wire parasitics estimated from the placement"}
TRUNK_PARTS = ["mux", "root", "trunk", "branch", "tap", "gate", "pad", "sram_driver"]


class Unreadable(Exception):
    pass


def number(text):
    return None if text == "-" else float(text)


def timing(fields):
    early, late, slew = (number(value) for value in fields)
    return dict(early=early, late=late, slew=slew)


def read_run(path):
    """Records of one run: leaves, gates, enables, clock cells, cells and area."""
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("run\t") or lines[-1] != "end":
        raise Unreadable(f"{path} does not run from a 'run' line to 'end'")
    head = lines[0].split("\t")
    if len(head) != 5:
        raise Unreadable(f"{path}:1: cannot read '{lines[0][:80]}'")
    run = {"leaves": [], "gates": [], "enables": {}, "cells": [], "counts": None, "area": None,
           "corner": head[1], "mode": head[2], "parasitics": head[3], "layout": head[4]}
    for number_of_line, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "leaf" and len(fields) == 9:
                domain, region, gate, pin, macro = fields[1:6]
                run["leaves"].append(dict(domain=domain, region=region, gate=gate, pin=pin, macro=macro == "1",
                                          **timing(fields[6:9])))
            elif kind == "gate" and len(fields) == 9:
                name, region, master = fields[1:4]
                run["gates"].append(dict(name=name, region=region, master=master, x=float(fields[4]),
                                         y=float(fields[5]), **timing(fields[6:9])))
            elif kind == "enable" and len(fields) == 4:
                run["enables"][fields[1]] = (number(fields[2]), number(fields[3]))
            elif kind == "clockcell" and len(fields) == 10:
                domain, part, name, master = fields[1:5]
                run["cells"].append(dict(domain=domain, part=part, name=name, master=master, x=float(fields[5]),
                                         y=float(fields[6]), **timing(fields[7:10])))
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


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def domain_leaves(run, domains=("core",)):
    return [leaf for leaf in run["leaves"] if leaf["domain"] in domains]


def spread(leaves, label):
    """Pins, SRAM pins, min, mean, max and skew of the insertion at a group of leaves."""
    times = [arrival(leaf) for leaf in leaves]
    if not times:
        raise Unreadable(f"no clock leaves in {label}")
    if None in times:
        missing = [leaf["pin"] for leaf in leaves if arrival(leaf) is None]
        raise Unreadable(f"{len(missing)} clock leaves of {label} have no arrival, such as {missing[0]}")
    return dict(count=len(times), macros=sum(leaf["macro"] for leaf in leaves), low=min(times),
                mean=sum(times) / len(times), high=max(times), skew=max(times) - min(times))


def late_spread(leaves, label):
    """Pins, pins over the limit, and the latest pin of the late arrival at a group of leaves."""
    if not leaves:
        raise Unreadable(f"no clock leaves in {label}")
    missing = [leaf["pin"] for leaf in leaves if leaf["late"] is None]
    if missing:
        raise Unreadable(f"{len(missing)} clock leaves of {label} have no late arrival, such as {missing[0]}")
    latest = max(leaves, key=lambda leaf: leaf["late"])
    return dict(count=len(leaves), over=sum(1 for leaf in leaves if leaf["late"] > INSERTION_LIMIT_PS),
                high=latest["late"], pin=latest["pin"])


def region_table(run, domains, summary):
    """Per region and for the whole clock: a summary of the leaves."""
    leaves = domain_leaves(run, domains)
    regions = {}
    for leaf in leaves:
        regions.setdefault(leaf["region"], []).append(leaf)
    table = {region: summary(regions[region], region) for region in sorted(regions)}
    table["all"] = summary(leaves, "the clock")
    return table


def late_table(run, domains):
    """Per region and for the whole clock: the late arrival."""
    return region_table(run, domains, late_spread)


def insertion_table(run, domains):
    """Per region and for the whole clock: spread of the insertion."""
    return region_table(run, domains, spread)


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


# checks
# Each returns the lines of its report section and its failures, and adds its figures to a dict.

def check_insertion(runs, figures):
    failures = []
    lines = []
    for corner in ("SS", "FF"):
        run = runs[("func", corner)]
        whole = insertion_table(run, ("core",))["all"]
        worst = max(domain_leaves(run), key=arrival)
        figures[f"insertion func {corner}"] = (whole["low"], whole["high"])
        lines.append(f"core_clk insertion in func at {corner}: {whole['low']:.1f} to {whole['high']:.1f} ps over "
                     f"{whole['count']} pins, latest {worst['pin']} (at most {INSERTION_LIMIT_PS:.0f} ps).")
        if whole["high"] > INSERTION_LIMIT_PS:
            failures.append(f"insertion {whole['high']:.1f} ps at {worst['pin']} exceeds "
                            f"{INSERTION_LIMIT_PS:.0f} ps in func at {corner}")
    return lines, failures


def check_skew(runs, figures):
    failures = []
    lines = []
    for corner in ("SS", "FF"):
        whole = insertion_table(runs[("func", corner)], ("core",))["all"]
        figures[f"skew func {corner}"] = whole["skew"]
        lines.append(f"core_clk skew in func at {corner}: {whole['skew']:.1f} ps over {whole['count']} pins, "
                     f"{whole['macros']} of them SRAM pins (at most {SKEW_LIMIT_PS:.0f} ps).")
        if whole["skew"] > SKEW_LIMIT_PS:
            failures.append(f"skew {whole['skew']:.1f} ps exceeds {SKEW_LIMIT_PS:.0f} ps in func at {corner}")
    return lines, failures


def check_late(runs, figures):
    func = late_table(runs[("func", "SS")], ("core",))
    shift = late_table(runs[("shift", "SS")], ("core",))
    pins = {run: {leaf["pin"] for leaf in domain_leaves(runs[run])} for run in (("func", "SS"), ("shift", "SS"))}
    if pins[("func", "SS")] != pins[("shift", "SS")]:
        raise Unreadable("the core_clk pins in shift at SS are not those in func at SS")
    figures["late func SS"] = func
    figures["late shift SS"] = shift

    limit = f"{INSERTION_LIMIT_PS:.0f} ps"
    whole = func["all"]
    lines = [f"core_clk late arrival in func at SS: at most {whole['high']:.1f} ps at {whole['pin']}, "
             f"{whole['over']} of {whole['count']} pins over {limit}."]
    rows = [["core_clk" if region == "all" else region, entry["count"], entry["over"], f"{entry['high']:.1f}",
             entry["pin"], shift[region]["over"], f"{shift[region]['high']:.1f}"] for region, entry in func.items()]
    lines += rst_table(["region", "pins", f"over {limit}", "latest (ps)", "latest pin", f"shift over {limit}",
                        "shift latest (ps)"], rows)
    lines.append(f"scan_clk late arrival in shift at SS at the same pins: at most {shift['all']['high']:.1f} ps at "
                 f"{shift['all']['pin']}, {shift['all']['over']} pins over {limit}. Reported only: in shift the "
                 "root mux passes scan_clk, so core_clk reaches no register and its limit does not apply.")

    failures = [f"late arrival {entry['high']:.1f} ps at {entry['pin']} exceeds {limit} in func at SS "
                f"({entry['over']} of {entry['count']} pins of {region} over)"
                for region, entry in func.items() if region != "all" and entry["over"]]
    return lines, failures


def check_gate_share(runs, figures):
    leaves = [leaf for leaf in domain_leaves(runs[("func", "SS")]) if not leaf["macro"]]
    if not leaves:
        raise Unreadable("no core_clk registers")
    gated = sum(1 for leaf in leaves if leaf["region"] != "ungated")
    share = gated / len(leaves)
    figures["gate share"] = (gated, len(leaves), share)
    lines = [f"Gate share: {gated} of {len(leaves)} core_clk registers sit behind a regional gate or its clone "
             f"({100 * share:.1f}%, at least {100 * GATE_SHARE_MIN:.0f}%)."]
    return lines, [] if share >= GATE_SHARE_MIN else [f"gate share {100 * share:.1f}% is under {100 * GATE_SHARE_MIN:.0f}%"]


def enable_slacks(runs):
    """Worst setup and hold slack at every gate's enable, per mode, over both corners."""
    names = sorted(set().union(*(run["enables"] for run in runs.values())))
    table = {}
    for name in names:
        for mode in ("func", "shift"):
            for index, check in enumerate(("setup", "hold")):
                found = [(runs[(mode, corner)]["enables"].get(name, (None, None))[index], corner)
                         for corner in ("SS", "FF")]
                timed = [entry for entry in found if entry[0] is not None]
                table[(name, mode, check)] = min(timed) if len(timed) == 2 else None
    return names, table


def check_enables(runs, figures):
    names, table = enable_slacks(runs)
    failures = []
    for (name, mode, check), worst in table.items():
        if worst is None:
            failures.append(f"{name}: {check} in {mode} is untimed at a corner")
        elif worst[0] < 0:
            failures.append(f"{name}: {check} slack {worst[0]:.1f} ps in {mode} at {worst[1]}")
    figures["enables"] = (names, table)
    rows = []
    for name in names:
        rows.append([name] + [("untimed" if table[(name, mode, check)] is None else
                               f"{table[(name, mode, check)][0]:.1f} ({table[(name, mode, check)][1]})")
                              for mode in ("func", "shift") for check in ("setup", "hold")])
    lines = rst_table(["gate", "func setup", "func hold", "shift setup", "shift hold"], rows)
    return lines, failures


def check_utilization(runs, figures):
    core, cells, taps, macros = runs[("func", "SS")]["area"]
    share = (cells + taps + macros) / core
    figures["utilization"] = share
    lines = [f"Utilization: cells {cells:.0f} um2, taps {taps:.0f} um2 and macros {macros:.0f} um2 over a core of "
             f"{core:.0f} um2 is {100 * share:.1f}% (at most {100 * UTILIZATION_MAX:.0f}%)."]
    return lines, [] if share <= UTILIZATION_MAX else [f"utilization {100 * share:.1f}% exceeds {100 * UTILIZATION_MAX:.0f}%"]


def check_vt_share(runs, figures):
    cells, slvt = runs[("func", "SS")]["counts"]
    share = slvt / cells
    figures["slvt share"] = (slvt, cells, share)
    lines = [f"SLVT share: {slvt} of {cells} instances ({100 * share:.1f}%, at most {100 * SLVT_SHARE_MAX:.0f}%). "
             "Fill and tap cells and macros are not counted."]
    return lines, [] if share <= SLVT_SHARE_MAX else [f"SLVT share {100 * share:.1f}% exceeds {100 * SLVT_SHARE_MAX:.0f}%"]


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


def clock_pins(run):
    """Slew at the clock input of every tree cell and at every clock leaf."""
    pins = [(cell["slew"], cell["name"]) for cell in run["cells"]] + \
           [(leaf["slew"], leaf["pin"]) for leaf in run["leaves"]]
    untimed = [name for slew, name in pins if slew is None]
    if untimed:
        raise Unreadable(f"{len(untimed)} clock pins have no slew in {run['mode']} at {run['corner']}, "
                         f"such as {untimed[0]}")
    return pins


def check_clock_slew(runs, figures, sdc_files):
    limit = clock_path_slew_limit(sdc_files)
    failures = []
    lines = []
    for mode, corner in RUNS:
        pins = clock_pins(runs[(mode, corner)])
        worst = max(pins)
        figures[f"slew {mode} {corner}"] = worst
        lines.append(f"Clock-path slew in {mode} at {corner}: worst {worst[0]:.1f} ps at {worst[1]} over "
                     f"{len(pins)} pins.")
        if limit is not None:
            failures += [f"slew {slew:.1f} ps at {name} in {mode} at {corner}" for slew, name in pins if slew > limit]
    figures["slew limit"] = limit
    if limit is None:
        lines.append("The constraints set no clock-path transition limit (set_max_transition -clock_path), so "
                     "these figures are not judged here.")
    else:
        lines.append(f"The constraints limit clock-path transitions to {limit:.1f} ps.")
    return lines, failures


CHECKS = {
    "insertion": (check_insertion, [("func", "SS"), ("func", "FF")]),
    "skew": (check_skew, [("func", "SS"), ("func", "FF")]),
    "late": (check_late, [("func", "SS"), ("shift", "SS")]),
    "gate-share": (check_gate_share, [("func", "SS")]),
    "enables": (check_enables, RUNS),
    "utilization": (check_utilization, [("func", "SS")]),
    "vt-share": (check_vt_share, [("func", "SS")]),
    "clock-slew": (check_clock_slew, RUNS),
}


def listed_reason(pending, key):
    """Reason of the own:KEY:late-arrival row of a pending list, or None where it has none."""
    name = f"own:{key}:late-arrival"
    try:
        rows = [line.split(None, 1) for line in pending.read_text().splitlines()]
    except UnicodeDecodeError as error:
        raise Unreadable(f"{pending}: {error}")
    reasons = [row[1].strip() if len(row) > 1 else "" for row in rows if row and row[0] == name]
    if len(reasons) > 1:
        raise Unreadable(f"{pending} lists {name} {len(reasons)} times")
    if reasons and not reasons[0]:
        raise Unreadable(f"{pending}: {name} gives no reason")
    return reasons[0] if reasons else None


def run_check(name, runs, figures, sdc_files):
    function = CHECKS[name][0]
    if name == "clock-slew":
        return function(runs, figures, sdc_files)
    return function(runs, figures)


# document

def trunk_nets(layout, cells):
    """Routed length per layer of each net of the core_clk trunk, from the mux to the gates."""
    names = {cell["name"] for cell in cells if cell["domain"] == "core" and
             cell["part"] in ("mux", "root", "trunk", "branch")}
    rows = []
    for net, terms in layout.nets.items():
        drivers = [component for component, pin in terms if pin == "Y" and component in names]
        if not drivers or net not in layout.routes:
            continue
        lengths = {}
        for layer, x1, y1, x2, y2 in layout.routes[net]:
            lengths[layer] = lengths.get(layer, 0.0) + abs(x2 - x1) + abs(y2 - y1)
        loads = [component for component, pin in terms if component != drivers[0]]
        rows.append(dict(net=net, driver=drivers[0], loads=loads, lengths=lengths,
                         total=sum(lengths.values())))
    return rows


def macro_row(layout, masters):
    """Lower edge and x spans of the placed macros."""
    spans = []
    for name, (master, x, y, orient) in layout.components.items():
        if master in masters and masters[master][2].startswith("BLOCK"):
            width, height = masters[master][:2]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            spans.append((x, x + width, y, name))
    return sorted(spans)


def describe_trunk(layout, masters, slow, fast):
    lines = []
    cells = slow["cells"]
    nets = trunk_nets(layout, cells)
    spans = macro_row(layout, masters)
    by_driver = {cell["name"]: cell for cell in cells}
    fast_by_name = {cell["name"]: cell for cell in fast["cells"]}

    # main line of the trunk: the horizontal runs of the nets of the two trunk buffers
    runs = []
    for net in nets:
        if by_driver[net["driver"]]["part"] != "trunk":
            continue
        for layer, x1, y1, x2, y2 in layout.routes[net["net"]]:
            if y1 == y2 and abs(x2 - x1) > 5.0:
                runs.append((min(x1, x2), max(x1, x2), y1, layer))
    if spans and runs:
        bottom = min(span[2] for span in spans)
        low = min(run[2] for run in runs)
        high = max(run[2] for run in runs)
        west = min(run[0] for run in runs)
        east = max(run[1] for run in runs)
        under = sum(1 for span in spans if span[1] > west and span[0] < east)
        passed = f"all {under}" if under == len(spans) else f"{under} of the {len(spans)}"
        lines += [f"The two trunk buffers drive horizontal runs from x = {west:.1f} to {east:.1f} um at heights "
                  f"of {low:.1f} to {high:.1f} um, below the macro row, whose lower edge is at y = {bottom:.1f} um "
                  f"({bottom - high:.1f} um above the highest run). The runs pass under {passed} "
                  "macros, and the gates and SRAM drivers stand in the strip between them and the row.", ""]

    order = {part: index for index, part in enumerate(TRUNK_PARTS)}
    rows = []
    for net in sorted(nets, key=lambda net: (order[by_driver[net["driver"]]["part"]], by_driver[net["driver"]]["x"])):
        driver = by_driver[net["driver"]]
        layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(net["lengths"].items())
                           if length >= 0.05)
        rows.append([driver["part"], net["driver"], ", ".join(net["loads"]), layers, f"{net['total']:.1f}"])
    lines += rst_table(["part", "driver", "loads", "wire per layer (um)", "total (um)"], rows)
    lines += ["", "Every cell of the trunk with the arrival and slew at its clock input in func (ps):", ""]

    rows = []
    for cell in cells:
        if cell["domain"] == "core" and cell["part"] in TRUNK_PARTS:
            other = fast_by_name.get(cell["name"])
            rows.append([cell["part"], cell["name"], cell["master"], f"{cell['x']:.1f}", f"{cell['y']:.1f}",
                         ps(arrival(cell)), ps(cell["slew"]), ps(arrival(other) if other else None)])
    rows.sort(key=lambda row: (order[row[0]], float(row[3])))
    lines += rst_table(["part", "cell", "master", "x (um)", "y (um)", "SS arrival", "SS slew", "FF arrival"], rows)
    tree = sum(1 for cell in cells if cell["domain"] == "core" and cell["part"] == "tree")
    lines += ["", f"The tree builder added {tree} buffers below the gates and taps of core_clk.", ""]
    return lines


def region_rows(tables, late, clock):
    rows = []
    for region in [name for name in tables["SS"] if name != "all"] + ["all"]:
        row = [clock if region == "all" else region, tables["SS"][region]["count"], tables["SS"][region]["macros"]]
        for corner in ("SS", "FF"):
            entry = tables[corner][region]
            row += [f"{entry['low']:.1f}", f"{entry['mean']:.1f}", f"{entry['high']:.1f}", f"{entry['skew']:.1f}"]
        row += [f"{late[region]['high']:.1f}", late[region]["over"]]
        rows.append(row)
    return rows


REGION_HEADER = ["region", "pins", "SRAM", "SS min", "SS mean", "SS max", "SS skew",
                 "FF min", "FF mean", "FF max", "FF skew", "SS late max", f"late over {INSERTION_LIMIT_PS:.0f}"]


def verdict(failures, name):
    return "fail" if any(failure.startswith(f"{name}:") for failure in failures) else "pass"


def layout_identity(def_file, signoff_report):
    """The DEF's hash, and the sign-off record that judged the same DEF, if there is one."""
    import hashlib
    import json
    digest = hashlib.sha256()
    with open(def_file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    value = digest.hexdigest()
    if signoff_report and pathlib.Path(signoff_report).exists():
        record = json.loads(pathlib.Path(signoff_report).read_text())
        for name, recorded in record.get("inputs", {}).items():
            if recorded == value and name.endswith(".def"):
                return value, (f"which the sign-off record {signoff_report} (verdict {record.get('verdict')}) lists for "
                               f"{name}")
    return value, None


def document(runs, results, failures, figures, layout, masters, image, generator, identity, layout_name):
    slow, fast = runs[("func", "SS")], runs[("func", "FF")]
    digest, judged = identity
    lines = [f".. Generated by {generator}; edit the generator, not this file.", "",
             "Clock tree of txs", "=================", "",
             "core_clk enters at the middle of the south edge and passes the test mux (``txs_clk_mux``) and a "
             "root buffer. A riser takes it to two trunk buffers in the strip under the macro row, which drive "
             "the trunk east and west on M6 and M7 to the five regional clock gates (``txs_icg``), their clones "
             "and two ungated taps. A branch buffer stands in front of every gate and tap, with pads behind it "
             "that bring every region to one mean arrival. The tree builder made only the subtrees below the "
             "gates and taps. Each SRAM clock pin hangs on its own driver at the mouth of its pin channel.", "",
             f"Every figure here was measured on the layout ``{layout_name or slow['layout']}``. Its DEF has the "
             f"SHA-256 ``{digest[:16]}``" + (f", {judged}" if judged else "") + ". The runs took "
             f"{PARASITICS.get(slow['parasitics'], slow['parasitics'])} and the corners' libraries with the 5% "
             "derates of the constraints. Insertion "
             "is the rising arrival at a register or SRAM clock pin, midway between the early and the late "
             "arrival. The 350 ps limit applies to the late arrival, which carries the 5% late derate, at every "
             "core_clk register and SRAM clock pin in func at SS. The SRAM views are typical only, so the "
             "figures at their clock pins are estimates.", ""]
    if image:
        lines += [f".. image:: {image}", "   :width: 100%", "",
                  "The trunk as routed (M6 red, M7 dark blue, lower layers grey) over the placed cells. Registers "
                  "take the color of their gate (ingress orange, bank group 0 green, bank group 1 teal, scheduler "
                  "purple, framer blue, ungated dark grey, ring_clk brown), other cells are light grey and the "
                  "macros are outlined. A cross marks each gate and its clone, a square each trunk, branch or "
                  "tap buffer. The picture is drawn by ``scripts/floorplan_image.py`` from the layout's DEF.", ""]

    lines += ["Targets", "-------", ""]
    share = figures["gate share"]
    slvt = figures["slvt share"]
    names, table = figures["enables"]
    worst_setup = min((table[(name, mode, "setup")] for name in names for mode in ("func", "shift")
                       if table[(name, mode, "setup")]), default=None)
    worst_hold = min((table[(name, mode, "hold")] for name in names for mode in ("func", "shift")
                      if table[(name, mode, "hold")]), default=None)
    insertion = figures["insertion func SS"]
    late, shift = figures["late func SS"]["all"], figures["late shift SS"]["all"]
    rows = [
        ["core_clk insertion, func, SS", f"<= {INSERTION_LIMIT_PS:.0f} ps",
         f"{insertion[0]:.1f} to {insertion[1]:.1f} ps", verdict(failures, "insertion")],
        ["core_clk late arrival, func, SS", f"<= {INSERTION_LIMIT_PS:.0f} ps",
         f"{late['high']:.1f} ps, {late['over']} of {late['count']} pins over", verdict(failures, "late")],
        ["scan_clk late arrival at the same pins, shift, SS", "none",
         f"{shift['high']:.1f} ps, {shift['over']} pins over {INSERTION_LIMIT_PS:.0f} ps", "not judged"],
        ["core_clk skew, SRAM pins included, SS / FF", f"<= {SKEW_LIMIT_PS:.0f} ps",
         f"{figures['skew func SS']:.1f} / {figures['skew func FF']:.1f} ps", verdict(failures, "skew")],
        ["registers behind the regional gates", f">= {100 * GATE_SHARE_MIN:.0f}%",
         f"{share[0]} of {share[1]} ({100 * share[2]:.1f}%)", verdict(failures, "gate-share")],
        ["enable setup, worst gate, both modes", ">= 0 ps",
         "-" if worst_setup is None else f"{worst_setup[0]:.1f} ps", verdict(failures, "enables")],
        ["enable hold, worst gate, both modes", ">= 0 ps",
         "-" if worst_hold is None else f"{worst_hold[0]:.1f} ps", verdict(failures, "enables")],
        ["SLVT share of instances", f"<= {100 * SLVT_SHARE_MAX:.0f}%",
         f"{slvt[0]} of {slvt[1]} ({100 * slvt[2]:.1f}%)", verdict(failures, "vt-share")],
        ["utilization after routing", f"<= {100 * UTILIZATION_MAX:.0f}%",
         f"{100 * figures['utilization']:.1f}%", verdict(failures, "utilization")],
    ]
    worst_slew = max(figures[f"slew {mode} {corner}"] for mode, corner in RUNS)
    limit = figures["slew limit"]
    rows.append(["clock-path slew, worst of both modes and corners",
                 "none set" if limit is None else f"<= {limit:.0f} ps", f"{worst_slew[0]:.1f} ps",
                 "not judged" if limit is None else verdict(failures, "clock-slew")])
    lines += rst_table(["target", "limit", "measured", "result"], rows)
    lines.append("")
    if failures:
        lines += ["The layout misses these targets:", ""]
        lines += [f"* {failure}" for failure in failures]
        lines.append("")

    lines += ["Trunk", "-----", ""]
    lines += describe_trunk(layout, masters, slow, fast)

    lines += ["Regional gates", "--------------", "",
              "A clone stands at the centroid of the registers of its region that placement put far from the "
              "gate, and takes the same enable. Clock arrival is at the gate's clock pin in func.", ""]
    counts = {}
    for leaf in domain_leaves(slow):
        if leaf["gate"] != "-":
            entry = counts.setdefault(leaf["gate"], [0, 0])
            entry[leaf["macro"]] += 1
    fast_gates = {gate["name"]: gate for gate in fast["gates"]}
    rows = []
    for gate in sorted(slow["gates"], key=lambda gate: (gate["region"], gate["name"])):
        registers, macros = counts.get(gate["name"], (0, 0))
        rows.append([gate["region"], gate["name"], f"{gate['x']:.1f}", f"{gate['y']:.1f}", registers, macros,
                     ps(arrival(gate)), ps(arrival(fast_gates[gate["name"]]))])
    lines += rst_table(["region", "gate", "x (um)", "y (um)", "registers", "SRAM pins", "clock SS", "clock FF"],
                       rows)
    lines += ["", results["gate-share"][0][0], ""]

    lines += ["Insertion delay", "---------------", "",
              "Insertion in ps per region in func, on core_clk. The ungated registers hang on the two taps.", ""]
    tables = {corner: insertion_table(runs[("func", corner)], ("core",)) for corner in ("SS", "FF")}
    late = late_table(runs[("func", "SS")], ("core",))
    lines += rst_table(REGION_HEADER, region_rows(tables, late, "core_clk"))
    lines += [""] + results["insertion"][0] + results["skew"][0] + results["late"][0][:1] + [""]
    lines += ["In shift mode every register runs on scan_clk through the same trees, the ring_clk registers "
              "included, and every gate is held open. The root mux passes scan_clk, so core_clk reaches no "
              "register. The limits above are for core_clk and are not applied to these figures, which are "
              "given for integration.", ""]
    tables = {corner: insertion_table(runs[("shift", corner)], ("core", "ring")) for corner in ("SS", "FF")}
    late = late_table(runs[("shift", "SS")], ("core", "ring"))
    lines += rst_table(REGION_HEADER, region_rows(tables, late, "scan_clk"))
    lines.append("")

    lines += ["Gate enables", "------------", "",
              "Worst slack in ps at each gate's enable pin over both corners, with the corner that gave it. "
              "In shift mode the enables are timed on scan_clk.", ""]
    lines += results["enables"][0] + [""]

    lines += ["ring_clk and scan_clk", "---------------------", ""]
    ring_cells = [cell for cell in slow["cells"] if cell["domain"] == "ring"]
    pads = [cell for cell in ring_cells if cell["part"] == "pad"]
    ring_tables = {corner: insertion_table(runs[("func", corner)], ("ring",))["all"] for corner in ("SS", "FF")}
    padding = (f", then passes {len(pads)} pads that the ECO put in so that the ring registers meet the core "
               "registers' mean arrival in shift mode," if pads else ",")
    lines += [f"ring_clk enters on the south edge at its own test mux{padding} and drives a "
              f"tree of {sum(1 for cell in ring_cells if cell['part'] == 'tree')} buffers. It reaches "
              f"{ring_tables['SS']['count']} registers at {ring_tables['SS']['low']:.1f} to "
              f"{ring_tables['SS']['high']:.1f} ps at SS (skew {ring_tables['SS']['skew']:.1f} ps) and "
              f"{ring_tables['FF']['low']:.1f} to {ring_tables['FF']['high']:.1f} ps at FF.", ""]
    shift_slow = runs[("shift", "SS")]
    entry = [cell for cell in shift_slow["cells"] if cell["part"] in ("input", "mux")]
    rows = [[cell["domain"], cell["part"], cell["name"], cell["master"], f"{cell['x']:.1f}", f"{cell['y']:.1f}",
             ps(arrival(cell)), ps(cell["slew"])] for cell in entry]
    whole = {corner: insertion_table(runs[("shift", corner)], ("core", "ring"))["all"] for corner in ("SS", "FF")}
    lines += ["scan_clk passes the port's input buffer to both test muxes and from there takes the core_clk and "
              f"ring_clk trees. It reaches {whole['SS']['count']} pins at {whole['SS']['low']:.1f} to "
              f"{whole['SS']['high']:.1f} ps at SS and {whole['FF']['low']:.1f} to {whole['FF']['high']:.1f} ps "
              "at FF. Its entry in shift mode at SS:", ""]
    lines += rst_table(["tree", "part", "cell", "master", "x (um)", "y (um)", "arrival", "slew"], rows)
    lines.append("")

    lines += ["Clock-path slew", "---------------", ""] + results["clock-slew"][0] + [""]
    lines += ["Cells and area", "--------------", ""] + results["vt-share"][0] + [""] + \
        results["utilization"][0] + [""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("check", choices=sorted(CHECKS) + ["all", "document"])
    parser.add_argument("--runs", required=True, type=pathlib.Path,
                        help="folder with MODE_CORNER.tsv from clock_measure.tcl")
    parser.add_argument("--sdc", nargs="*", default=[], help="constraints of both modes, for clock-slew")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, for the trunk's wires (document)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the macros' sizes (document)")
    parser.add_argument("--image", help="picture to show in the document, relative to it")
    parser.add_argument("--signoff-report", help="sign-off record whose inputs may name the same DEF (document)")
    parser.add_argument("--layout-name", help="name of the layout in the document, if not the measured path")
    parser.add_argument("--generator", default="scripts/clock_report.py", help="command named in the document")
    parser.add_argument("--out", type=pathlib.Path, help="document to write (reStructuredText)")
    parser.add_argument("--pending", type=pathlib.Path, help="list of open misses, such as signoff/pending (late)")
    parser.add_argument("--key", help="KEY of the list's own:KEY:late-arrival row (late)")
    args = parser.parse_args()
    if (args.pending is None) != (args.key is None):
        parser.error("--pending and --key go together")
    if args.pending and args.check not in ("late", "all"):
        parser.error("--pending lists misses of the late check only")
    if args.key is not None and (not args.key or ":" in args.key or args.key.split() != [args.key]):
        parser.error(f"--key '{args.key}' must be one word without a colon")

    names = sorted(CHECKS) if args.check in ("all", "document") else [args.check]
    results = {}
    figures = {}
    failures = []
    try:
        needed = sorted({run for name in names for run in CHECKS[name][1]})
        runs = {run: read_run(args.runs / f"{run[0]}_{run[1]}.tsv") for run in needed}
        layouts = {run["layout"] for run in runs.values()}
        if len(layouts) != 1:
            raise Unreadable(f"the runs come from different layouts: {', '.join(sorted(layouts))}")
        for name in names:
            results[name] = run_check(name, runs, figures, args.sdc)
            failures += [f"{name}: {failure}" for failure in results[name][1]]

        # A late-arrival miss that the pending list names is reported and does not fail, and a row
        # with nothing failing under it fails, as sign-off treats its own rows.
        listed = []
        if args.pending:
            row = f"own:{args.key}:late-arrival"
            reason = listed_reason(args.pending, args.key)
            late = [failure for failure in failures if failure.startswith("late:")]
            if reason is not None and late:
                listed = [f"{failure} ({row}: {reason})" for failure in late]
                failures = [failure for failure in failures if failure not in late]
            elif reason is not None:
                failures.append(f"late: nothing fails under {row}; remove the row")
        if args.check == "document":
            if not args.def_file or not args.out:
                raise Unreadable("document needs --def and --out")
            sys.path.insert(0, str(pathlib.Path(__file__).parent))
            import layout_def
            layout = layout_def.read_def(args.def_file, route_drivers=("clk_", "u_core_clk_mux"))
            masters = layout_def.read_lef_sizes(args.lef)
            identity = layout_identity(args.def_file, args.signoff_report)
            text = document(runs, results, failures, figures, layout, masters, args.image, args.generator, identity,
                            args.layout_name)
            args.out.parent.mkdir(parents=True, exist_ok=True)
            args.out.write_text("\n".join(text))
            print(f"document: {args.out} from {layouts.pop()}")
    except (Unreadable, OSError, StopIteration, ZeroDivisionError, KeyError) as error:
        # Figures that are missing or unreadable fail apart from a missed target, never as a pass.
        print(f"{args.check}: cannot judge: {error}")
        return 2
    if args.check != "document":
        print(f"layout: {runs[needed[0]]['layout']}")
        for name in names:
            print("\n".join(results[name][0]))
        for failure in listed:
            print(f"LISTED {failure}")
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"{args.check}: {'FAIL' if failures else 'OPEN' if listed else 'PASS'}")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
