#!/usr/bin/env python3
"""Power, cells and hold pads of a signed-off layout, as tables for the recovery plan.

Exits 1 when an input is incomplete or the tables disagree with sign-off's own figures.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "refill"))
import census  # noqa: E402  (release 1.2's causes on top of flow/cell_census.py)

cell_census = census.cell_census

SPLIT = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "switching_power_mw",
         "internal_power_mw", "leakage_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PAD = re.compile(r"(hold|eco_func_hold|eco_shift_hold)\d+")
FLOP = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)")
MACRO = re.compile(r"fakeram_.*|fakeregfile_.*")
MARGIN_PS = 5.0
TOLERANCE_MW = 0.01


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# inputs

def read_reports(paths):
    """Figures of one or more sign-off reports, which must agree where they overlap."""
    values = {}
    for path in paths:
        try:
            figures = json.loads(path.read_text())["figures"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise InputError(f"{path}: {error!r}")
        for name in ["power_mw", "cell_area_um2"] + SPLIT:
            if name not in figures:
                continue
            if name in values and values[name] != float(figures[name]):
                raise InputError(f"{path}: {name} is {figures[name]}, another report gives {values[name]}")
            values[name] = float(figures[name])
    missing = [name for name in ["power_mw", "cell_area_um2"] + SPLIT if name not in values]
    if missing:
        raise InputError(f"no report gives {', '.join(missing)}")
    return values


def read_instances(path):
    power = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader)
            if header != COLUMNS:
                raise InputError(f"{path}: columns {header}, expected {COLUMNS}")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(COLUMNS):
                    raise InputError(f"{path}:{number}: {len(row)} fields")
                power[row[0]] = (row[1], *(float(value) * 1e3 for value in row[2:]))
    except (OSError, StopIteration, ValueError) as error:
        raise InputError(f"{path}: {error!r}")
    return power


def read_lefs(paths):
    """SIZE and pin directions of every master."""
    sizes, directions = {}, {}
    for path in paths:
        master = pin = None
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            raise InputError(f"{path}: {error!r}")
        for line in lines:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
            elif fields[:1] == ["SIZE"] and master:
                sizes[master] = float(fields[1]) * float(fields[3])
            elif fields[:1] == ["PIN"] and master:
                pin = fields[1]
            elif fields[:1] == ["DIRECTION"] and master and pin:
                directions[master, pin] = fields[1]
    return sizes, directions


def read_nets(path):
    """(instance, pin) members of every net of a DEF, ports as ('PIN', name)."""
    nets = []
    member = re.compile(r"\( (\S+) (\S+) \)")
    inside = listing = False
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
                nets.append([])
                listing = True
            if listing:
                nets[-1].extend((plain(inst), pin) for inst, pin in member.findall(line.split("+")[0]))
                listing = "+" not in line and ";" not in line
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


# classes

def causes_of(components, new_registers):
    cause_of = {}
    for name, cell in components:
        for cause, name_pattern, cell_pattern in cell_census.CAUSES:
            known = name in new_registers if name_pattern is None else re.fullmatch(name_pattern, name)
            if known and re.fullmatch(cell_pattern, cell):
                cause_of[plain(name)] = cause
                break
        else:
            raise InputError(f"{name} ({cell}) fits no cause of the census")
    return cause_of


def graph(nets, masters, directions):
    """Pins that each instance's outputs drive, ports as ('PIN', name)."""
    loads = defaultdict(set)
    for members in nets:
        drivers = [(inst, pin) for inst, pin in members
                   if inst != "PIN" and directions.get((masters.get(inst), pin)) == "OUTPUT"]
        if not drivers:
            continue
        for member in members:
            if member != drivers[0]:
                loads[drivers[0][0]].add(member)
    return loads


def unit_of(name):
    if "." not in name:
        return None
    unit = name.split(".")[0]
    return "u_icg_*" if unit.startswith("u_icg_") else unit


def netlist_units(names, loads, cause_of):
    """Units that each unnamed netlist cell feeds, through other unnamed cells."""
    found = {}

    def reach(start):
        stack = [(start, iter(loads.get(start, ())))]
        seen = {start}
        units = set()
        while stack:
            step = next(stack[-1][1], None)
            if step is None:
                stack.pop()
                continue
            other, _ = step
            if other == "PIN":
                units.add("ports")
            elif unit_of(other):
                units.add(unit_of(other))
            elif other in found:
                units |= found[other]
            elif other not in seen and cause_of.get(other) not in ("macro",):
                seen.add(other)
                stack.append((other, iter(loads.get(other, ()))))
        return units

    for name in names:
        found[name] = reach(name)
    return found


def pad_kinds(pads, loads, masters):
    """The census's rule: a pad counts for the pins at the end of its chain, or as mixed."""
    def kind(inst, pin):
        cell = masters.get(inst, "")
        if inst == "PIN":
            return "other"
        if MACRO.fullmatch(cell):
            return "SRAM input"
        if cell.startswith("SDF") and pin == "SI":
            return "scan input (SI)"
        if cell.startswith("SDF") and pin == "D":
            return "register data input (D)"
        return "other"

    def ends(pad, seen):
        found = set()
        for inst, pin in loads.get(pad, ()):
            if inst in pads and inst not in seen:
                seen.add(inst)
                found |= ends(inst, seen)
            elif inst not in pads:
                found.add(kind(inst, pin))
        return found

    kinds = {}
    for pad in pads:
        found = ends(pad, {pad})
        kinds[pad] = found.pop() if len(found) == 1 else "mixed"
    return kinds


# hold pads

def read_hold(path):
    pads, ends = {}, {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise InputError(f"{path}: {error!r}")
    if not rows or "slack_min" not in rows[0]:
        raise InputError(f"{path}: no rows or no slack column")

    def number(text):
        return None if text in ("NA", "", None) else float(text)

    for row in rows:
        arrival = (number(row["arrival_min_rise"]), number(row["arrival_min_fall"]))
        if row["row"] == "pad":
            pads[row["pad"]] = {"driver": row["driver"].split("/")[0], "arrival": arrival,
                                "master": row["pad_master"], "loads": []}
        elif row["row"] == "load":
            ends[row["pin"]] = {"pad": row["pad"], "master": row["pin_master"], "arrival": arrival,
                                "hold": number(row["slack_min"]), "setup": number(row["slack_max"])}
        else:
            raise InputError(f"{path}: row kind {row['row']}")
    for pin, end in ends.items():
        if end["pad"] not in pads:
            raise InputError(f"{path}: {pin} is driven by {end['pad']}, which has no row")
        pads[end["pad"]]["loads"].append(pin)
    return pads, ends


def delay(start, finish):
    """Pad delay between two pins, the larger of rise and fall."""
    pairs = [b - a for a, b in zip(start, finish) if a is not None and b is not None]
    return max(pairs) if pairs else 0.0


def pin_class(pin, master):
    if master == "port":
        return "port"
    if MACRO.fullmatch(master):
        return "SRAM input"
    name = pin.rsplit("/", 1)[-1]
    if master.startswith("SDF") and name == "SI":
        return "scan input (SI)"
    if master.startswith("SDF") and name == "D":
        return "register data input (D)"
    return "other"


def timing_ends(inst, loads, masters):
    """Kinds of the register, macro and port pins that a cell's output reaches through logic."""
    found = set()
    stack = [inst]
    seen = {inst}
    while stack:
        for other, pin in loads.get(stack.pop(), ()):
            cell = masters.get(other, "")
            kind = pin_class(f"{other}/{pin}", "port" if other == "PIN" else cell)
            if kind != "other":
                found.add(kind)
            elif FLOP.match(cell) or cell.startswith("ICG"):
                found.add("clock gate enable" if cell.startswith("ICG") else f"register {pin}")
            elif other not in seen:
                seen.add(other)
                stack.append(other)
    return found


def hold_endpoints(fast, slow, loads, masters):
    """Per padded pin: class, pads in front, their delay and the hold slack over both modes at
    FF and at SS, and the setup slack at SS."""
    pads, ends = fast[0]
    for other_pads, other_ends in fast[1:] + slow:
        if set(other_pads) != set(pads) or set(other_ends) != set(ends):
            raise InputError("the modes' tables list different pads or pins")
    inputs = {}
    for name, pad in pads.items():
        for pin in pad["loads"]:
            inst = pin.split("/")[0]
            if inst in pads:
                inputs[inst] = name

    def chain(pad):
        found = [pad]
        while found[0] in inputs:
            found.insert(0, inputs[found[0]])
            if len(found) > len(pads):
                raise InputError(f"hold pads in a loop at {pad}")
        return found

    def steps(corner, chain_pads, pin):
        corner_pads, corner_ends = corner[0]
        found = []
        for index, name in enumerate(chain_pads):
            after = (corner_pads[chain_pads[index + 1]]["arrival"] if index + 1 < len(chain_pads)
                     else corner_ends[pin]["arrival"])
            found.append(delay(corner_pads[name]["arrival"], after))
        return found

    def worst(corner, pin, kind):
        values = [mode_ends[pin][kind] for _, mode_ends in corner]
        return values, min((value for value in values if value is not None), default=None)

    rows = []
    for pin, end in ends.items():
        if pin.split("/")[0] in pads:
            continue
        chain_pads = chain(end["pad"])
        by_mode, hold = worst(fast, pin, "hold")
        kind = pin_class(pin, end["master"])
        reached = ""
        if kind == "other":
            found = sorted(timing_ends(pin.split("/")[0], loads, masters))
            reached = ", ".join(found)
            if len(found) == 1:
                kind = "logic ahead of " + found[0]
        row = {"pin": pin, "class": kind, "end": reached, "pads": chain_pads,
               "delays": steps(fast, chain_pads, pin), "hold": hold, "hold_by_mode": by_mode,
               "delays_slow": None, "hold_slow": None, "setup": None}
        if slow:
            row["delays_slow"] = steps(slow, chain_pads, pin)
            row["hold_slow"] = worst(slow, pin, "hold")[1]
            row["setup"] = worst(slow, pin, "setup")[1]
        row["delay"] = sum(row["delays"])
        rows.append(row)
    return rows


def removable(rows, margin):
    """Pads that could go, taken greedily from the endpoint side of each chain, while every
    pin behind them keeps the margin in both modes, at FF and, where given, at SS."""
    corners = [("hold", "delays")]
    if all(row["delays_slow"] is not None for row in rows):
        corners.append(("hold_slow", "delays_slow"))
    behind = defaultdict(list)
    depth = {}
    pad_delay = defaultdict(float)
    for row in rows:
        for index, pad in enumerate(row["pads"]):
            behind[pad].append(row)
            depth[pad] = max(depth.get(pad, 0), len(row["pads"]) - index)
            for slack, delays in corners:
                pad_delay[pad, slack] = max(pad_delay[pad, slack], row[delays][index])
    spent = defaultdict(float)
    gone = set()
    for pad in sorted(behind, key=lambda name: (depth[name], name)):
        rows_behind = behind[pad]
        if any(row[slack] is None for row in rows_behind for slack, _ in corners):
            continue
        # a pad goes only after every pad between it and its pins has gone
        if any(later not in gone for row in rows_behind for later in row["pads"][row["pads"].index(pad) + 1:]):
            continue
        if all(row[slack] - spent[row["pin"], slack] - pad_delay[pad, slack] >= margin
               for row in rows_behind for slack, _ in corners):
            gone.add(pad)
            for row in rows_behind:
                for slack, _ in corners:
                    spent[row["pin"], slack] += pad_delay[pad, slack]
    return gone


# tables

def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def write_tsv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs="+", required=True, type=Path,
                        help="sign-off's report.json of the power run, and of a full run for the area")
    parser.add_argument("--instances", required=True, type=Path, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--new-registers", type=Path)
    parser.add_argument("--hold", nargs=2, type=Path, metavar=("FUNC_FF", "SHIFT_FF"))
    parser.add_argument("--setup", nargs=2, type=Path, metavar=("FUNC_SS", "SHIFT_SS"))
    parser.add_argument("--vt", type=Path, help="the Vt probe's table")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        text = build(args)
    except (InputError, OSError, ValueError) as error:
        print(f"power-tables: {error}")
        sys.exit(1)
    (args.out / "tables.rst").write_text(text)
    print(text)


def build(args):
    figures = read_reports(args.report)
    power = read_instances(args.instances)
    sizes, directions = read_lefs(args.lef)
    new_registers = set()
    if args.new_registers:
        new_registers = {line.split("\t")[0] for line in args.new_registers.read_text().splitlines() if line}
    try:
        components = cell_census.components(args.layout)
    except ValueError as error:
        raise InputError(str(error))
    unknown = sorted({row[0] for row in power.values()} - set(sizes))
    if unknown:
        raise InputError(f"{args.instances} names cells with no SIZE in the LEF files given: {', '.join(unknown)}")
    masters = {plain(name): cell for name, cell in components}
    cause_of = causes_of(components, new_registers)

    # every cell of the layout has a LEF size and a power row, and no power row is left over
    for name, cell in masters.items():
        if cell not in sizes:
            raise InputError(f"{name}: master {cell} has no SIZE in the LEF files given")
        if name not in power:
            raise InputError(f"{name} is in the layout but not in {args.instances}")
        if power[name][0] != cell:
            raise InputError(f"{name}: {cell} in the layout, {power[name][0]} in {args.instances}")
    extra = set(power) - set(masters)
    if extra:
        raise InputError(f"{len(extra)} rows of {args.instances} are not in the layout, such as {min(extra)}")

    out = []
    out.append(".. Generated by eco/power/power_tables.py from sign-off's power report, the layout's DEF\n"
               "   and the timing tables of eco/power/hold_slack.tcl and eco/power/vt_probe.tcl.\n")

    # sign-off's figures
    macro_rows = [name for name, cell in masters.items() if MACRO.fullmatch(cell)]
    logic = figures["power_mw"] - figures["macro_power_mw"]
    logic_cells = sum(power[name][4] for name in masters if name not in macro_rows)
    if abs(logic_cells - logic) > TOLERANCE_MW:
        raise InputError(f"cells outside the macros draw {logic_cells:.4f} mW, sign-off's figures give "
                         f"{logic:.4f} mW")
    rows = [[name, f"{figures[name]:.3f}"] for name in ["power_mw"] + SPLIT]
    rows.append(["logic power (power_mw less macro_power_mw)", f"{logic:.3f}"])
    rows.append(["cells outside the macros, sum of instances.tsv", f"{logic_cells:.3f}"])
    write_tsv(args.out / "signoff.tsv", ["figure", "mW"], rows)
    out += ["Sign-off's power figures (mW)\n", rst_table(["figure", "mW"], rows), ""]

    # pads by the pin they pad, checked against the census's own count
    nets = read_nets(args.layout)
    loads = graph(nets, masters, directions)
    pads = {name for name in masters if PAD.fullmatch(name)}
    kinds = pad_kinds(pads, loads, masters)
    census_kinds = cell_census.hold_endpoints(args.layout)
    mine = defaultdict(int)
    for kind in kinds.values():
        mine[kind] += 1
    if dict(mine) != census_kinds:
        raise InputError(f"hold pads by pin {dict(mine)}, the census counts {census_kinds}")

    # classes
    def class_of(name):
        cell = masters[name]
        cause = cause_of[name]
        if cause in cell_census.APART:
            return "apart: " + ("macros" if cause == "macro" else "taps" if cause == "tap" else "fill and decap")
        if name in kinds:
            return "hold pads: " + kinds[name]
        if cell.startswith("ICG"):
            return "clock gates and clones"
        if FLOP.match(cell):
            return "flops"
        if cause.startswith("clock: "):
            return cause
        if cause in ("netlist", "tie cells"):
            return "netlist logic"
        return cause

    classes = defaultdict(lambda: [0, 0.0, 0.0])
    for name in masters:
        entry = classes[class_of(name)]
        entry[0] += 1
        entry[1] += sizes[masters[name]]
        entry[2] += power[name][4]
    standard = [name for name in classes if not name.startswith("apart: ")]
    area = sum(classes[name][1] for name in standard)
    if abs(area - figures["cell_area_um2"]) > 0.01:
        raise InputError(f"standard cells, taps and fill apart, take {area:.4f} um2, sign-off's "
                         f"cell_area_um2 is {figures['cell_area_um2']:.4f}")
    order = sorted(standard, key=lambda name: -classes[name][1])
    rows = [[name, classes[name][0], f"{classes[name][1]:.1f}",
             f"{100 * classes[name][1] / area:.1f}", f"{classes[name][2]:.3f}"] for name in order]
    rows.append(["standard cells (cell_area_um2)", sum(classes[name][0] for name in standard),
                 f"{area:.1f}", "100.0", f"{sum(classes[name][2] for name in standard):.3f}"])
    rows += [[name, classes[name][0], f"{classes[name][1]:.1f}", "", f"{classes[name][2]:.3f}"]
             for name in sorted(classes) if name.startswith("apart: ")]
    header = ["class", "cells", "area um2", "area %", "power mW"]
    write_tsv(args.out / "classes.tsv", header, rows)
    out += ["Cells by class\n", rst_table(header, rows), ""]

    # logic power by unit
    # A cell named by the RTL belongs to its unit. An unnamed netlist cell belongs to the unit
    # whose cells its output reaches, through other unnamed cells, when that is one unit alone.
    unnamed = [name for name in masters if unit_of(name) is None and cause_of[name] in ("netlist", "tie cells")]
    reached = netlist_units(unnamed, loads, cause_of)
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    shared = "netlist logic that feeds several units"
    named = set()
    for name in masters:
        if name in macro_rows or cause_of[name] in cell_census.APART:
            continue
        unit = unit_of(name)
        attributed = False
        if unit is None and name in reached:
            feeds = reached[name] - {"ports"} or reached[name]
            unit = min(feeds) if len(feeds) == 1 else shared
            attributed = unit != shared
        elif unit is None:
            unit = class_of(name)
        if unit_of(name) or attributed:
            named.add(unit)
        entry = units[unit]
        entry[0] += 1
        entry[1] += sizes[masters[name]]
        entry[2] += power[name][4]
        if attributed:
            entry[3] += power[name][4]
    order = sorted(named, key=lambda name: -units[name][2])
    order += sorted(set(units) - set(named), key=lambda name: -units[name][2])
    rows = [[name, units[name][0], f"{units[name][1]:.1f}", f"{units[name][2]:.3f}",
             f"{units[name][3]:.3f}" if name in named else ""] for name in order]
    rows.append(["logic", sum(entry[0] for entry in units.values()),
                 f"{sum(entry[1] for entry in units.values()):.1f}",
                 f"{sum(entry[2] for entry in units.values()):.3f}",
                 f"{sum(entry[3] for entry in units.values()):.3f}"])
    header = ["unit or cause", "cells", "area um2", "power mW", "of it unnamed netlist logic mW"]
    write_tsv(args.out / "units.tsv", header, rows)
    out += ["Logic power by unit\n", rst_table(header, rows), ""]

    if args.hold:
        out += hold_tables(args, loads, masters, sizes, power)
    if args.vt:
        out += vt_table(args.vt)
    return "\n".join(out)


def hold_tables(args, loads, masters, sizes, power):
    fast = [read_hold(path) for path in args.hold]
    slow = [read_hold(path) for path in args.setup] if args.setup else []
    rows = hold_endpoints(fast, slow, loads, masters)
    # scan_en is a constant in both modes, so its pads have no check in sign-off's timing
    for row in rows:
        if row["hold"] is None:
            row["class"] = "not timed in either mode"
    if all(row["hold"] is None for row in rows):
        raise InputError("no padded pin has a hold slack in either mode")
    out = []
    detail = [[row["pin"], row["class"], row["end"], len(row["pads"]), f"{row['delay']:.1f}",
               *("NA" if slack is None else f"{slack:.1f}" for slack in row["hold_by_mode"]),
               *("NA" if row[key] is None else f"{row[key]:.1f}" for key in ("hold", "hold_slow", "setup"))]
              for row in rows]
    write_tsv(args.out / "hold_endpoints.tsv",
              ["pin", "class", "reaches", "pads", "pad_delay_ff_ps", "hold_func_ff_ps", "hold_shift_ff_ps",
               "hold_ff_ps", "hold_ss_ps", "setup_ss_ps"], detail)

    classes = sorted({row["class"] for row in rows})
    gone = {margin: removable(rows, margin) for margin in (MARGIN_PS, 2 * MARGIN_PS)}
    table = []
    for name in classes + ["all"]:
        members = [row for row in rows if name in ("all", row["class"])]
        pads = {pad for row in members for pad in row["pads"]}
        delays = sorted(row["delay"] for row in members)
        def least(key):
            return min((f"{row[key]:.1f}" for row in members if row[key] is not None), key=float, default="NA")

        table.append([name, len(members), len(pads),
                      f"{delays[len(delays) // 2]:.1f}" if delays else "",
                      least("hold"), least("hold_slow"),
                      len(pads & gone[MARGIN_PS]),
                      f"{sum(sizes[masters[pad]] for pad in pads & gone[MARGIN_PS]):.1f}",
                      f"{sum(power[pad][4] for pad in pads & gone[MARGIN_PS]):.3f}",
                      len(pads & gone[2 * MARGIN_PS]), least("setup")])
    header = ["padded pin", "pins", "pads", "median delay FF ps", "worst hold FF ps", "worst hold SS ps",
              f"pads that can go at {MARGIN_PS:g} ps", "their area um2", "their power mW", f"at {2 * MARGIN_PS:g} ps",
              "worst setup SS ps"]
    write_tsv(args.out / "hold_summary.tsv", header, table)
    out += ["Padded pins, hold at FF (worst of both modes)\n", rst_table(header, table), ""]

    # the histogram folds the pins behind a gate into the pins that the gate feeds
    def group(name):
        for key, label in (("SRAM", "SRAM inputs"), ("(D)", "register D"), ("(SI)", "scan SI")):
            if key in name:
                return label
        return "other"

    groups = ["SRAM inputs", "register D", "scan SI", "other"]
    width = MARGIN_PS
    bins = defaultdict(lambda: defaultdict(int))
    for row in rows:
        if row["hold"] is None:
            continue
        low = width * (row["hold"] // width)
        bins[low][group(row["class"])] += 1
    top = 100.0
    histogram = []
    for low in sorted(bins):
        if low >= top:
            break
        histogram.append([f"{low:g} to {low + width:g}"] + [bins[low][name] for name in groups]
                         + [sum(bins[low].values())])
    over = defaultdict(int)
    for low in bins:
        if low >= top:
            for name, count in bins[low].items():
                over[name] += count
    histogram.append([f"{top:g} and more"] + [over[name] for name in groups] + [sum(over.values())])
    header = ["hold slack FF ps"] + groups + ["all"]
    write_tsv(args.out / "hold_histogram.tsv", header, histogram)
    out += ["Padded pins by hold slack at FF\n", rst_table(header, histogram), ""]

    chains = defaultdict(int)
    for row in rows:
        chains[len(row["pads"])] += 1
    table = [[length, chains[length]] for length in sorted(chains)]
    write_tsv(args.out / "hold_chains.tsv", ["pads in front", "pins"], table)
    out += ["Padded pins by chain length\n", rst_table(["pads in front", "pins"], table), ""]
    return out


def vt_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        steps = [(row["step"], int(row["cells_swapped"]), float(row["logic_mw"]), float(row["logic_leakage_mw"]))
                 for row in rows]
    except (OSError, KeyError, ValueError, TypeError) as error:
        raise InputError(f"{path}: {error!r}")
    if len(steps) < 2:
        raise InputError(f"{path}: {len(steps)} steps")
    base = steps[0][2]
    table = []
    previous = base
    for step, cells, logic, leakage in steps:
        table.append([step, cells, f"{logic:.3f}", f"{logic - previous:+.3f}", f"{logic - base:+.3f}",
                      f"{leakage:.3f}"])
        previous = logic
    header = ["step", "cells swapped", "logic mW", "step mW", "total mW", "leakage mW"]
    return ["Vt swap, logic power at TT\n", rst_table(header, table), ""]


if __name__ == "__main__":
    main()
