#!/usr/bin/env python3
"""Clock net capacitance and arrival by region on two routed layouts, with the wires inside the rules' spacing.

Exits 1 when an input is incomplete or does not fit the clock tree that the DEF gives.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import ndr_spacing  # noqa: E402

CLASSES = [
    ("trunk", "trunk"),
    ("branch", "branches"),
    ("gate", "gate outputs and clones"),
    ("sram", "SRAM clock nets"),
    ("subtree", "upper tree levels"),
    ("leaf", "leaf nets"),
]
LEGEND = ("Classes, by the cell that drives the net: trunk (the port, its mux, clk_root*, clk_trunk_*,\n"
          "and on ring_clk the pads clk_ring_pad* and eco_ring_pad*), branches (clk_branch_* in front of a gate\n"
          "or tap and the clk_pad* behind them), gate outputs and clones (u_icg_*, the taps clk_tap_* and the\n"
          "clk_pad* between them and their subtree), SRAM clock nets (clk_branch_sram*, their clk_pad* and\n"
          "clk_sram*), upper tree levels (clkbuf_<level>_*) and leaf nets (clkbuf_leaf_*).")
DOMAINS = {"core": "u_core_clk_mux.u_mux", "ring": "u_ring_clk_mux.u_mux"}
PASSING = re.compile(r"(BUF|INV|CKINV|HB)")
PAD = re.compile(r"(clk_pad|clk_ring_pad|eco_ring_pad)\d+")
# clock_classes.tsv: capacitance in fF, and the nets with other nets' wires inside their rule's spacing
CLASS_HEADER = ["clock", "class", "nets", "rules", "before_ff", "after_ff", "change_percent", "spaced_before",
                "spaced_after"]
SPACING_HEADER = ["clock_net", "rule", "layer", "net", "kind", "gap_nm", "spacing_nm", "x_um", "y_um"]
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# inputs

def read_lefs(paths):
    """Pin direction and use of every cell, the names of the block macros, and each layer's spacing in nm."""
    pins = {}
    blocks = set()
    try:
        spacings = {layer: round(value * 1000) for layer, value in ndr_spacing.read_lef(paths)[1].items()}
    except ndr_spacing.Unreadable as error:
        raise InputError(str(error))
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = ["", "SIGNAL"]
            elif pin and words[0] == "DIRECTION":
                pins[macro][pin][0] = words[1]
            elif pin and words[0] == "USE":
                pins[macro][pin][1] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not pins:
        raise InputError("no MACRO in the LEF files given")
    if not spacings:
        raise InputError("no routing layer spacing in the LEF files given")
    return pins, blocks, spacings


def read_def(path):
    """Masters of the components, and each net's connections and rule."""
    masters = {}
    nets = {}
    section = None
    net = None
    in_header = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            text = line.strip()
            if section == "components":
                words = text.split()
                if words and words[0] == "-":
                    masters[plain(words[1])] = words[2]
                continue
            if text.startswith("- "):
                net = {"connections": [], "rule": None}
                nets[plain(text.split()[1])] = net
                in_header = True
            if not in_header:
                continue
            header = ROUTING.split(text, 1)[0]
            if len(header) != len(text) or text.endswith(";"):
                in_header = False
            rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", header)
            if rule:
                net["rule"] = rule.group(1)
            net["connections"] += [(plain(inst), pin) for inst, pin in CONNECTION.findall(header.split("+")[0])]
    if not masters or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return masters, nets


def read_wires(path, wanted):
    """Wire and via statements of the wanted nets, as sets of their DEF text."""
    wires = {}
    current = None
    in_nets = in_header = False
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = plain(text.split()[1])
                current = wires.setdefault(name, set()) if name in wanted else None
                in_header = True
            if current is None:
                continue
            if in_header:
                parts = ROUTING.split(text, 1)
                if len(parts) == 1:
                    continue
                in_header = False
                text = parts[-1]
            text = text.strip(" ;").removeprefix("NEW").strip()
            if text:
                current.add(text)
    return wires


def read_spef(path, wanted):
    """Total capacitance in fF of the wanted nets, from their *D_NET lines."""
    names = {}
    caps = {}
    scale = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                if scale is None:
                    raise InputError(f"{path}: a *D_NET line before the *C_UNIT line")
                if name in wanted:
                    caps[name] = float(words[2]) * scale
            elif section == "*NAME_MAP" and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif line.startswith("*") and not line[1:2].isdigit():
                section = line.split()[0]
                if section == "*C_UNIT":
                    value, unit = line.split()[1:3]
                    factor = {"FF": 1.0, "PF": 1e3, "NF": 1e6}.get(unit.upper())
                    if factor is None:
                        raise InputError(f"{path}: unknown capacitance unit {unit}")
                    scale = float(value) * factor
    missing = sorted(wanted - set(caps))
    if missing:
        raise InputError(f"{path} has no *D_NET for {len(missing)} clock nets, such as {missing[0]}")
    return caps


def read_clock_tsv(path):
    """Leaves, the late arrival at each tree cell's input, and the gates of one scripts/clock_measure.tcl table."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise InputError(f"{path}: no closing 'end' line, the run was cut short")
    run = lines[0].split("\t")
    if run[:3] != ["run", "SS", "func"]:
        raise InputError(f"{path}: the table is of {' '.join(run[1:3])}, not SS in func")
    leaves = []
    cells = {}
    gates = set()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        size = {"leaf": 9, "clockcell": 10, "gate": 9}.get(fields[0])
        if size is None:
            continue
        if len(fields) != size:
            raise InputError(f"{path}:{number}: a {fields[0]} line of {len(fields)} fields")
        try:
            early, late = float(fields[-3]), float(fields[-2])
        except ValueError:
            raise InputError(f"{path}:{number}: no arrival at {fields[4] if fields[0] == 'leaf' else fields[1]}")
        if fields[0] == "gate":
            gates.add(fields[1])
        elif fields[0] == "clockcell":
            cells[fields[3]] = late
        else:
            domain, region, gate, pin, is_macro = fields[1:6]
            leaves.append({"domain": domain, "region": region, "gate": gate, "pin": pin, "is_macro": is_macro,
                           "early": early, "late": late})
    if not leaves or not gates:
        raise InputError(f"{path}: no leaf or gate lines")
    return leaves, cells, gates


def read_spacing(path, clock_nets):
    """Wires of other nets inside each ruled clock net's spacing with their least gap, repeated rows counted once."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != SPACING_HEADER:
        raise InputError(f"{path}: not a table of eco/clock/ndr_spacing.py")
    wires = defaultdict(dict)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(SPACING_HEADER):
            raise InputError(f"{path}:{number}: {len(fields)} fields")
        clock, _, layer, net, _, gap, _, x, y = fields
        if clock not in clock_nets:
            raise InputError(f"{path}:{number}: {clock} is no clock net of the layout")
        wire = (net, layer, x, y)
        wires[clock][wire] = min(int(gap), wires[clock].get(wire, int(gap)))
    return wires, len(lines) - 1


# clock tree

class Tree:
    def __init__(self, masters, nets, pins, blocks):
        self.masters = masters
        self.nets = nets
        self.driver = {}
        self.output = defaultdict(dict)
        for name, net in nets.items():
            for inst, pin in net["connections"]:
                if inst == "PIN":
                    continue
                if inst not in masters:
                    raise InputError(f"net {name} connects {inst}, which is no component")
                if pins.get(masters[inst], {}).get(pin, [""])[0] == "OUTPUT":
                    self.driver[name] = inst
                    self.output[inst][pin] = name
        self.pins = pins
        self.blocks = blocks

        # nets of each domain, from its mux down to the register and macro clock pins
        self.domain = {}
        self.parent = {}
        self.sinks = {}
        for domain, mux in DOMAINS.items():
            if mux not in masters:
                raise InputError(f"the layout has no clock mux {mux}")
            port = next((name for name, net in nets.items() if ("PIN", f"{domain}_clk") in net["connections"]),
                        None)
            if port is None:
                raise InputError(f"no net of the port {domain}_clk")
            self.domain[port] = domain
            queue = [self.single_output(mux)]
            self.domain[queue[0]] = domain
            self.parent[queue[0]] = port
            while queue:
                name = queue.pop()
                for inst, pin in nets[name]["connections"]:
                    if inst == "PIN" or self.driver.get(name) == inst:
                        continue
                    after = self.passes(inst, pin)
                    if after in self.domain:
                        raise InputError(f"clock net {after} is reached twice, through {inst}")
                    if after:
                        self.domain[after] = domain
                        self.parent[after] = name
                        queue.append(after)
                    elif self.is_clock_pin(inst, pin):
                        self.sinks[inst] = name
                    else:
                        raise InputError(f"clock net {name} drives {inst}/{pin} ({masters[inst]}), "
                                         "which is neither a tree cell nor a clock pin")
        self.classes = {name: self.class_of(name) for name in self.domain}

    def single_output(self, inst):
        outputs = list(self.output[inst].values())
        if len(outputs) != 1:
            raise InputError(f"{inst} drives {len(outputs)} nets")
        return outputs[0]

    def passes(self, inst, pin):
        master = self.masters[inst]
        if PASSING.match(master) or (master.startswith("ICG") and pin == "CLK"):
            return self.single_output(inst)
        return None

    def is_clock_pin(self, inst, pin):
        master = self.masters[inst]
        direction, use = self.pins.get(master, {}).get(pin, ["", ""])
        if master in self.blocks:
            return direction == "INPUT" and pin.endswith("clk")
        return direction == "INPUT" and use == "CLOCK"

    def class_of(self, name):
        driver = self.driver.get(name, "")
        if name not in self.parent or driver in DOMAINS.values():
            return "trunk"
        for pattern, label in ((r"clk_root\d+|clk_trunk_\w+", "trunk"), (r"clk_branch_sram\d+|clk_sram\d+", "sram"),
                               (r"clk_branch_\w+", "branch"), (r"u_icg_\w+\.u_icg|clk_tap_\w+", "gate"),
                               (r"clkbuf_leaf_\w+", "leaf"), (r"clkbuf_\w+", "subtree")):
            if re.fullmatch(pattern, driver):
                return label
        if PAD.fullmatch(driver):
            return self.class_of(self.parent[name])
        raise InputError(f"clock net {name}: no class for its driver {driver or 'none'}")

    def root_of(self, name):
        """First gate or tap above a clock net, or None."""
        while name in self.parent:
            driver = self.driver.get(name, "")
            if driver.startswith("u_icg_") or driver.startswith("clk_tap_"):
                return driver
            name = self.parent[name]
        return None

    def input_of(self, inst):
        return self.parent[self.single_output(inst)]


# tables

def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def change(before, after):
    return f"{100 * (after - before) / before:+.1f}" if before else "-"


def mean(values):
    return sum(values) / len(values)


def leaf_roots(layout):
    """Gate or tap above each core_clk leaf, checked against the clock table's own gate column."""
    tree = layout["tree"]
    roots = []
    for leaf in layout["leaves"]:
        if leaf["domain"] != "core":
            continue
        inst = leaf["pin"].rsplit("/", 1)[0]
        if inst not in tree.sinks:
            raise InputError(f"{leaf['pin']} is no clock pin of the layout's core_clk tree")
        root = tree.root_of(tree.sinks[inst])
        expected = leaf["gate"] if leaf["gate"] != "-" else None
        if root is None or (expected and root != expected) or (not expected and not root.startswith("clk_tap_")):
            raise InputError(f"{leaf['pin']}: the clock table gives gate {leaf['gate']}, the DEF {root or 'none'}")
        roots.append((leaf, root))
    core = {inst for inst, net in tree.sinks.items() if tree.domain[net] == "core"}
    listed = {leaf["pin"].rsplit("/", 1)[0] for leaf, _ in roots}
    if core != listed:
        raise InputError(f"{layout['label']}: the clock table lacks {len(core - listed)} of the DEF's core_clk "
                         f"clock pins, such as {min(core - listed)}")
    return roots


def region_name(leaf, root):
    if leaf["region"] == "ungated":
        return "ungated, " + re.fullmatch(r"clk_tap_([a-z]+)\d*", root).group(1) + " tap"
    return leaf["region"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", nargs=5, action="append", required=True,
                        metavar=("LABEL", "DEF", "SPEF", "CLOCK_TSV", "SPACING_TSV"),
                        help="a layout: its DEF, its extraction, its func_SS.tsv of scripts/clock_measure.tcl "
                             "and the table of eco/clock/ndr_spacing.py; the first is the reference")
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="technology, cell and macro LEF files")
    parser.add_argument("--gain", type=float, default=5.0, help="capacitance gain, in %%, that table b lists")
    parser.add_argument("--late-limit", type=float, default=350.0, help="late arrival limit in ps")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if len(args.layout) != 2:
        parser.error("give exactly two layouts")
    try:
        text = build(args)
    except (InputError, OSError) as error:
        print(f"clock-tables: {error}")
        sys.exit(1)
    print(text)


def read_layout(label, def_path, spef_path, clock_path, spacing_path, pins, blocks):
    masters, nets = read_def(def_path)
    tree = Tree(masters, nets, pins, blocks)
    layout = {"label": label, "tree": tree, "inputs": (def_path, spef_path, clock_path, spacing_path)}
    layout["caps"] = read_spef(spef_path, set(tree.domain))
    layout["wires"], layout["spacing_rows"] = read_spacing(spacing_path, set(tree.domain))
    layout["leaves"], layout["cells"], layout["gates"] = read_clock_tsv(clock_path)
    layout["routing"] = read_wires(def_path, set(tree.domain))
    return layout


def net_rows(first, second):
    """One row per clock net, in the order of domain, class and name."""
    for one, other in ((first, second), (second, first)):
        extra = sorted(set(one["tree"].domain) - set(other["tree"].domain))
        if extra:
            raise InputError(f"{len(extra)} clock nets of {one['label']} are not in {other['label']}, "
                             f"such as {extra[0]}")
    order = [key for key, _ in CLASSES]
    tree = second["tree"]
    names = sorted(tree.domain, key=lambda name: (list(DOMAINS).index(tree.domain[name]),
                                                  order.index(tree.classes[name]), name))
    rows = []
    for name in names:
        if first["tree"].classes[name] != tree.classes[name]:
            raise InputError(f"{name} is {first['tree'].classes[name]} in {first['label']}, "
                             f"{tree.classes[name]} in {second['label']}")
        before, after = first["caps"][name], second["caps"][name]
        rule = tree.nets[name]["rule"] or "-"
        if (first["tree"].nets[name]["rule"] or "-") != rule:
            rule = f"{first['tree'].nets[name]['rule'] or '-'}/{rule}"
        old, new = first["routing"][name], second["routing"][name]
        drawn = "same" if old == new else f"{len(new - old)} of {len(new)} new"
        wires = second["wires"].get(name, {})
        rows.append({"domain": tree.domain[name], "class": tree.classes[name], "net": name,
                     "driver": tree.driver.get(name, "port"), "rule": rule, "before": before, "after": after,
                     "change": change(before, after), "wires": drawn,
                     "spacing_before": len(first["wires"].get(name, ())), "spacing_after": len(wires),
                     "spacing_nets": len({wire[0] for wire in wires})})
    return rows


def build(args):
    pins, blocks, spacings = read_lefs(args.lef)
    first, second = [read_layout(*layout, pins, blocks) for layout in args.layout]
    a, b = first["label"], second["label"]
    rows = net_rows(first, second)

    source = ["Generated by eco/clock/clock_tables.py from the DEF, OpenROAD's extraction, the SS func table of",
              "scripts/clock_measure.tcl and the table of eco/clock/ndr_spacing.py of each layout:"]
    source += [f"{layout['label']}: " + ", ".join(str(path) for path in layout["inputs"]) for layout in (first, second)]
    out = [".. " + "\n   ".join(source), "", LEGEND]

    # every clock net
    columns = ["domain", "class", "net", "driver", "rule", "before", "after", "change", "wires",
               "spacing_before", "spacing_after", "spacing_nets"]
    header = ["domain", "class", "net", "driver", "rule", f"C {a} fF", f"C {b} fF", "change %",
              f"wires against {a}", f"wires in spacing {a}", f"wires in spacing {b}", f"nets in spacing {b}"]
    class_names = dict(CLASSES)
    table = [[f"{row[key]:.2f}" if key in ("before", "after") else class_names[row[key]] if key == "class" else row[key]
              for key in columns] for row in rows]
    every_net = "".join(f"# {line}\n" for line in source) + "\t".join(header) + "\n"
    every_net += "".join("\t".join(str(value) for value in row) + "\n" for row in table)
    every_net_rst = "\n".join(out) + "\n\n" + rst_table(header, table) + "\n"

    # a: class sums
    sums = defaultdict(lambda: [0, Counter(), 0.0, 0.0, 0, 0])
    for row in rows:
        for key in ((row["domain"], row["class"]), (row["domain"], "all")):
            entry = sums[key]
            entry[0] += 1
            entry[1][row["rule"]] += 1
            entry[2] += row["before"]
            entry[3] += row["after"]
            entry[4] += row["spacing_before"] > 0
            entry[5] += row["spacing_after"] > 0
    table = []
    class_rows = []
    for domain in DOMAINS:
        for key, label in CLASSES + [("all", "all nets")]:
            if (domain, key) not in sums:
                continue
            count, rules, before, after, spaced_before, spaced_after = sums[domain, key]
            rules = ", ".join(f"{'none' if rule == '-' else rule} {n}" for rule, n in sorted(rules.items()))
            table.append([f"{domain}_clk", label, count, rules,
                          f"{before:.1f}", f"{after:.1f}", change(before, after)])
            class_rows.append(table[-1] + [spaced_before, spaced_after])
    classes = f"# layouts\t{a}\t{b}\n" + "\t".join(CLASS_HEADER) + "\n"
    classes += "".join("\t".join(str(value) for value in row) + "\n" for row in class_rows)
    out += ["", "a. Clock net capacitance by class (total C of the extraction's *D_NET lines, fF)", "",
            rst_table(["clock", "class", "nets", "rules (nets)", a, b, "change %"], table)]

    by_rule = defaultdict(lambda: [0, 0.0, 0.0, 0, 0, 0])
    for row in rows:
        entry = by_rule[row["rule"]]
        entry[0] += 1
        entry[1] += row["before"]
        entry[2] += row["after"]
        entry[3] += row["wires"] == "same"
        entry[4] += row["spacing_after"] > 0
        entry[5] += row["spacing_after"]
    table = [["none" if rule == "-" else rule, count, f"{before:.1f}", f"{after:.1f}", change(before, after), same,
              touched, wires]
             for rule, (count, before, after, same, touched, wires) in sorted(by_rule.items())]
    out += ["", "Clock nets by rule (fF)", "",
            rst_table(["rule", "nets", a, b, "change %", f"wires as in {a}", "nets with wires in spacing",
                       f"wires in spacing {b}"], table)]

    # b: nets that gained
    gained = sorted((row for row in rows if row["change"] != "-" and float(row["change"]) > args.gain),
                    key=lambda row: -float(row["change"]))
    table = [[row["net"], class_names[row["class"]], row["rule"], row["wires"], f"{row['before']:.2f}",
              f"{row['after']:.2f}", row["change"], row["spacing_after"], row["spacing_nets"]]
             for row in gained if row["rule"] != "-"]
    out += ["", f"b. Clock nets with a rule that gained more than {args.gain:g}% from {a} to {b}, with the wires "
            f"of other nets inside the rule's spacing on {b}", "",
            rst_table(["net", "class", "rule", f"wires against {a}", f"{a} fF", f"{b} fF", "change %",
                       "wires in spacing", "their nets"], table)]
    gaps = [(wire[1], gap) for found in second["wires"].values() for wire, gap in found.items()]
    unknown = sorted({layer for layer, _ in gaps} - set(spacings))
    if unknown:
        raise InputError(f"no spacing in the LEF files for {', '.join(unknown)}")
    distinct = len(gaps)
    at_layer = sum(gap == spacings[layer] for layer, gap in gaps)
    ruled = [row for row in rows if row["rule"] != "-"]
    summary = Counter((float(row["change"]) > args.gain, row["spacing_after"] > 0) for row in ruled)
    out += ["", f"Nets with a rule: {summary[True, True]} gained more than {args.gain:g}% with wires in spacing, "
            f"{summary[True, False]} without,",
            f"{summary[False, True]} gained less with wires in spacing, {summary[False, False]} without. "
            f"Rows of ndr_spacing.py: {first['spacing_rows']} on {a},",
            f"{second['spacing_rows']} on {b}, of which {distinct} differ in clock net, neighbour, layer or place,",
            f"and {at_layer} of those lie at exactly the layer's own spacing."]
    table = [[row["net"], class_names[row["class"]], row["wires"], f"{row['before']:.2f}", f"{row['after']:.2f}",
              row["change"]] for row in gained if row["rule"] == "-"]
    out += ["", f"Clock nets without a rule that gained more than {args.gain:g}%", "",
            rst_table(["net", "class", f"wires against {a}", f"{a} fF", f"{b} fF", "change %"], table)]

    # c: arrival by region
    regions = {}
    roots = {}
    for layout in (first, second):
        by_region = defaultdict(list)
        roots[layout["label"]] = leaf_roots(layout)
        for leaf, root in roots[layout["label"]]:
            by_region[region_name(leaf, root)].append(leaf)
        by_region["all core_clk"] = [leaf for leaf, _ in roots[layout["label"]]]
        regions[layout["label"]] = by_region
    order = ["ingress", "bank0", "bank1", "sched", "framer"]
    order += sorted(set(regions[a]) - set(order) - {"all core_clk"}) + ["all core_clk"]
    if set(regions[b]) != set(order) or set(regions[a]) != set(order):
        raise InputError(f"the regions differ: {sorted(regions[a])} in {a}, {sorted(regions[b])} in {b}")
    table = []
    late_table = []
    for region in order:
        row = [region, len(regions[b][region])]
        late_row = [region]
        for label in (a, b):
            group = regions[label][region]
            row += [f"{mean([leaf['early'] for leaf in group]):.1f}", f"{mean([leaf['late'] for leaf in group]):.1f}"]
            late_row += [sum(leaf["late"] > args.late_limit for leaf in group),
                         f"{max(leaf['late'] for leaf in group):.1f}"]
        row.append(f"{float(row[5]) - float(row[3]):+.1f}")
        table.append(row)
        late_table.append(late_row)
    out += ["", "c. Mean arrival at the core_clk register and macro clock pins at SS in func (ps)", "",
            rst_table(["region", "pins", f"early {a}", f"late {a}", f"early {b}", f"late {b}", "late change"], table),
            "", f"Pins over {args.late_limit:g} ps late at SS in func", "",
            rst_table(["region", f"pins {a}", f"worst late {a}", f"pins {b}", f"worst late {b}"], late_table)]

    # late arrival along each gate's and tap's subtree
    stages = {}
    for layout in (first, second):
        tree = layout["tree"]
        entry = defaultdict(lambda: [None, [], []])
        for name, late in layout["cells"].items():
            if name.startswith("clk_tap_") or name in layout["gates"]:
                entry[name][0] = late
            elif name.startswith("clkbuf_leaf_") and tree.domain.get(tree.single_output(name)) == "core":
                entry[tree.root_of(tree.input_of(name))][1].append(late)
        for leaf, root in roots[layout["label"]]:
            if leaf["is_macro"] == "0":
                entry[root][2].append(leaf["late"])
        for root, (start, buffers, registers) in entry.items():
            if start is None or not buffers or not registers:
                raise InputError(f"{layout['label']}: {root} lacks its own arrival, leaf buffers or registers")
        stages[layout["label"]] = entry
    table = []
    for root in sorted(stages[b], key=lambda name: (not name.startswith("u_icg_"), name)):
        if root not in stages[a]:
            raise InputError(f"{root} is in {b} only")
        row = [root]
        figures = []
        for label in (a, b):
            start, buffers, registers = stages[label][root]
            figures.append((start, mean(buffers), mean(registers)))
            row += [f"{start:.1f}", f"{mean(buffers):.1f}", f"{mean(registers):.1f}"]
        (start_a, buffers_a, registers_a), (start_b, buffers_b, registers_b) = figures
        row += [f"{start_b - start_a:+.1f}", f"{(buffers_b - start_b) - (buffers_a - start_a):+.1f}",
                f"{(registers_b - buffers_b) - (registers_a - buffers_a):+.1f}"]
        table.append(row)
    out += ["", "Late arrival at SS in func along each gate's and tap's subtree (ps): at the gate's or tap's input, "
            "mean at its leaf", "buffers' inputs and mean at its registers (macros left out), and what each stage "
            f"adds from {a} to {b}", "",
            rst_table(["gate or tap", f"input {a}", f"leaf buffers {a}", f"registers {a}", f"input {b}",
                       f"leaf buffers {b}", f"registers {b}", "to input", "to leaf buffers", "to registers"], table)]

    # tree cells between each gate or tap and its leaf buffers
    caps = {label: layout["caps"] for label, layout in ((a, first), (b, second))}
    tree = second["tree"]
    table = []
    for name in sorted(second["cells"]):
        if name.startswith("clkbuf_leaf_") or name not in tree.masters or not PASSING.match(tree.masters[name]) \
                or tree.single_output(name) not in tree.parent:
            continue
        net = tree.input_of(name)
        root = tree.root_of(net)
        if root is None or tree.domain[net] != "core":
            continue
        if name not in first["cells"]:
            raise InputError(f"{name} has no clockcell line in {a}'s clock table")
        late_a, late_b = first["cells"][name], second["cells"][name]
        table.append([root, name, net, f"{caps[a][net]:.2f}", f"{caps[b][net]:.2f}", f"{late_a:.1f}", f"{late_b:.1f}",
                      f"{late_b - late_a:+.1f}"])
    table.sort(key=lambda row: (not row[0].startswith("u_icg_"), row[0], float(row[5])))
    out += ["", "Tree cells between the gates or taps and their leaf buffers: the net at the cell's input and the "
            "late arrival there at SS in func (ps)", "",
            rst_table(["gate or tap", "cell", "input net", f"C {a} fF", f"C {b} fF", f"late {a}", f"late {b}",
                       "change"], table)]

    text = "\n".join(out) + "\n"
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "clock_nets.tsv").write_text(every_net)
    (args.out / "clock_classes.tsv").write_text(classes)
    (args.out / "clock_nets.rst").write_text(every_net_rst)
    (args.out / "clock_tables.rst").write_text(text)
    return text


if __name__ == "__main__":
    main()
