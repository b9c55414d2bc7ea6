#!/usr/bin/env python3
"""Wires of other nets inside the spacing of the clock nets' non-default rules, from a routed DEF."""

import argparse
import collections
import math
import re
import sys

TILE = 2000  # index tile, in DEF units


class Unreadable(Exception):
    pass


def read_lef(paths):
    """Default width and spacing of each routing layer, and the metal of each fixed via, in microns."""
    widths, spacings, vias = {}, {}, {}
    for path in paths:
        layer = via = via_layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "VIA" and len(words) >= 2:
                via, via_layer = words[1], None
                vias[via] = []
            elif words[0] == "END" and len(words) == 2 and words[1] in (via, layer):
                if words[1] == via:
                    via = None
                else:
                    layer = None
            elif via is not None and words[0] == "LAYER":
                via_layer = words[1].rstrip(";")
            elif via is not None and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                vias[via].append((via_layer, x1, y1, x2, y2))
            elif layer is not None and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer is not None and words[0] == "SPACING" and len(words) >= 3 and words[2] == ";" \
                    and layer not in spacings:
                spacings[layer] = float(words[1])
    if not widths:
        raise Unreadable("no routing layer widths in the LEF files")
    return widths, spacings, vias


def sections(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        return []
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return lines[start + 1:end]


def read_def(path, lef_widths, lef_vias):
    lines = open(path).read().split("\n")
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        raise Unreadable(f"{path}: no UNITS line")

    # rules: name -> layer -> (width, spacing) in DEF units
    rules = {}
    rule = None
    for line in sections(lines, "NONDEFAULTRULES"):
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ["+", "LAYER"] and "SPACING" in words:
            rules[rule][words[2]] = (int(words[words.index("WIDTH") + 1]), int(words[words.index("SPACING") + 1]))
    if not rules:
        raise Unreadable(f"{path}: no NONDEFAULTRULES")

    # vias: name -> [(layer, x1, y1, x2, y2)] in DEF units
    vias = {name: [(layer, round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units))
                   for layer, x1, y1, x2, y2 in shapes] for name, shapes in lef_vias.items()}
    for line in sections(lines, "VIAS"):
        words = line.replace("(", " ").replace(")", " ").split()
        if words[:1] != ["-"]:
            continue
        name = words[1]
        if "RECT" in words:
            shapes = []
            for i, word in enumerate(words):
                if word == "RECT":
                    shapes.append((words[i + 1], *(int(value) for value in words[i + 2:i + 6])))
            vias[name] = shapes
        else:
            vias[name] = via_rule_shapes(words)

    widths = {layer: round(width * units) for layer, width in lef_widths.items()}
    return units, rules, vias, widths, lines


def via_rule_shapes(words):
    """Metal of a via written by its rule's parameters."""
    value = lambda key, count: [int(v) for v in words[words.index(key) + 1:words.index(key) + 1 + count]]
    cut_w, cut_h = value("CUTSIZE", 2)
    space_x, space_y = value("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
    rows, cols = value("ROWCOL", 2)
    layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    width = cols * cut_w + (cols - 1) * space_x
    height = rows * cut_h + (rows - 1) * space_y
    shapes = []
    for layer, ex, ey in ((layers[0], bottom_x, bottom_y), (layers[2], top_x, top_y)):
        shapes.append((layer, -width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey))
    return shapes


TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|"
                   r"[A-Za-z_][\w\[\]./]*")


def net_shapes(text, rule, widths, vias):
    """Rectangles (layer, x1, y1, x2, y2, taper) of one net's routing text."""
    shapes = []
    for statement in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b", text)[1:]:
        statement = statement.split("+")[0]
        tokens = TOKEN.finditer(statement)
        layer = None
        taper = False
        points = []
        for match in tokens:
            word = match.group(0)
            if layer is None:
                layer = word
                continue
            if word in ("TAPER",):
                taper = True
            elif word == "TAPERRULE":
                next(tokens)
                taper = True
            elif word == "MASK" or word == "VIRTUAL" or word == "STYLE":
                next(tokens, None)
            elif match.group(4) is not None:
                x, y = points[-1]
                dx1, dy1, dx2, dy2 = (int(match.group(i)) for i in range(4, 8))
                shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2, taper))
            elif match.group(1) is not None:
                x = match.group(1)
                y = match.group(2)
                last = points[-1] if points else (None, None)
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(point)
                if len(points) >= 2 and points[-2] != point:
                    width = rule[layer][0] if (rule and layer in rule and not taper) else widths.get(layer)
                    if width is None:
                        raise Unreadable(f"no width for layer {layer}")
                    half = width // 2
                    (x1, y1), (x2, y2) = points[-2], point
                    shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half,
                                   max(x1, x2) + half, max(y1, y2) + half, taper))
            else:
                if word not in vias:
                    raise Unreadable(f"unknown via {word}")
                x, y = points[-1]
                for via_layer, x1, y1, x2, y2 in vias[word]:
                    shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2, taper))
    return shapes


def nearest(a, b):
    """Middle of the gap between two rectangles."""
    x = (max(a[1], b[1]) + min(a[3], b[3])) / 2
    y = (max(a[2], b[2]) + min(a[4], b[4])) / 2
    return x, y


def gap(a, b):
    dx = max(a[1] - b[3], b[1] - a[3], 0)
    dy = max(a[2] - b[4], b[2] - a[4], 0)
    return math.hypot(dx, dy)


def nets_of(lines, section):
    """(name, header, routing text) of each net of a NETS or SPECIALNETS section."""
    body = sections(lines, section)
    current = []
    for line in body:
        if line.lstrip().startswith("- ") and current:
            yield current
            current = []
        current.append(line)
    if current:
        yield current


def taper_lengths(text, units):
    """Length in microns of the net's wire written as taper, patches apart."""
    length = 0
    for statement in re.split(r"\bNEW\b|\+\s*ROUTED\b", text)[1:]:
        statement = statement.split("+")[0]
        if "TAPER" not in statement or "RECT" in statement:
            continue
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", statement)
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    return length / units


def routing_text(text):
    routed = re.search(r"\+\s*ROUTED\b.*", text)
    return " ".join(routed.group(0).split()) if routed else ""


def ruled_nets(path, lef_widths, lef_vias):
    """rule, taper length and routing text of every net with a rule of a DEF."""
    units, rules, vias, widths, lines = read_def(path, lef_widths, lef_vias)
    nets = {}
    for block in nets_of(lines, "NETS"):
        text = " ".join(block)
        rule_name = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text)
        if rule_name:
            nets[text.split()[1]] = (rule_name.group(1), taper_lengths(text, units), routing_text(text))
    if not nets:
        raise Unreadable(f"{path}: no net has a non-default rule")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="TSV of every wire of another net inside a rule's spacing")
    parser.add_argument("--nets", help="names of the signal and clock nets with a wire inside a rule's spacing")
    parser.add_argument("--none", action="store_true",
                        help="fail (exit 1) where a signal or clock net's wire lies inside a rule's spacing")
    parser.add_argument("--taper-reference", metavar="DEF",
                        help="with --none, also fail where a net with a rule has more wire written as taper than here")
    parser.add_argument("--taper-margin", type=float, default=1.0, help="microns of taper over the reference allowed")
    parser.add_argument("--same-wires", metavar="DEF", help="with --none, also fail where a net of --same-rule is "
                        "routed otherwise than here")
    parser.add_argument("--same-rule", default="clk_trunk")
    args = parser.parse_args()

    failures = []
    try:
        lef_widths, _, lef_vias = read_lef(args.lef)
        units, rules, vias, widths, lines = read_def(args.def_file, lef_widths, lef_vias)

        # shapes of every net, by kind
        ruled = {}
        others = []
        for kind, section in (("special", "SPECIALNETS"), ("net", "NETS")):
            for block in nets_of(lines, section):
                text = " ".join(block)
                name = text.split()[1]
                rule_name = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text)
                use = re.search(r"\+\s*USE\s+(\S+)", text)
                net_kind = "special" if kind == "special" else ("clock" if use and use.group(1) == "CLOCK" else "signal")
                rule = rules.get(rule_name.group(1)) if rule_name else None
                if rule_name and rule is None:
                    raise Unreadable(f"net {name}: unknown rule {rule_name.group(1)}")
                if kind == "special":
                    shapes = special_shapes(text, vias)
                    if re.search(r"\+\s*ROUTED\b", text) and not shapes:
                        raise Unreadable(f"special net {name} is routed but gave no shape")
                else:
                    shapes = net_shapes(text, rule, widths, vias)
                if rule:
                    ruled[name] = (rule_name.group(1), rule, shapes)
                others.append((name, net_kind, shapes))
        if not ruled:
            raise Unreadable("no net has a non-default rule")

        # index of the ruled wires, by layer and tile
        index = collections.defaultdict(list)
        for name, (rule_name, rule, shapes) in ruled.items():
            for shape in shapes:
                layer, x1, y1, x2, y2, taper = shape
                if taper or layer not in rule:
                    continue
                reach = rule[layer][1]
                for tx in range((x1 - reach) // TILE, (x2 + reach) // TILE + 1):
                    for ty in range((y1 - reach) // TILE, (y2 + reach) // TILE + 1):
                        index[(layer, tx, ty)].append((name, shape, reach))

        found = {}
        for name, net_kind, shapes in others:
            for shape in shapes:
                layer, x1, y1, x2, y2, _ = shape
                seen = set()
                for tx in range(x1 // TILE, x2 // TILE + 1):
                    for ty in range(y1 // TILE, y2 // TILE + 1):
                        for clock, ruled_shape, reach in index.get((layer, tx, ty), ()):
                            if clock == name or (clock, ruled_shape) in seen:
                                continue
                            seen.add((clock, ruled_shape))
                            distance = gap(shape, ruled_shape)
                            if 0 < distance < reach:
                                key = (clock, name, layer, shape[1:5])
                                if key not in found or distance < found[key][0]:
                                    found[key] = (distance, net_kind, nearest(shape, ruled_shape))

        # The router drops a rule by writing the wire as taper, where the spacing above is not
        # asked, so more taper than on the reference is a rule given up.
        if args.taper_reference or args.same_wires:
            here = ruled_nets(args.def_file, lef_widths, lef_vias)
        if args.taper_reference:
            reference = ruled_nets(args.taper_reference, lef_widths, lef_vias)
            for name, (rule_name, taper, _) in sorted(here.items()):
                before = reference[name][1] if name in reference else 0.0
                if taper > before + args.taper_margin:
                    failures.append(f"{name} ({rule_name}) has {taper:.1f} um of wire written as taper against "
                                    f"{before:.1f} um on {args.taper_reference}")
        if args.same_wires:
            reference = ruled_nets(args.same_wires, lef_widths, lef_vias)
            held = [name for name, (rule_name, _, _) in here.items() if rule_name == args.same_rule]
            if not held:
                raise Unreadable(f"no net has the rule {args.same_rule}")
            for name in sorted(held):
                if name not in reference or reference[name][2] != here[name][2]:
                    failures.append(f"{name} ({args.same_rule}) is routed otherwise than on {args.same_wires}")
    except Unreadable as error:
        print(f"ndr_spacing: {error}", file=sys.stderr)
        sys.exit(2)

    with open(args.out, "w") as out:
        out.write("clock_net\trule\tlayer\tnet\tkind\tgap_nm\tspacing_nm\tx_um\ty_um\n")
        for (clock, name, layer, box), (distance, kind, (x, y)) in sorted(found.items()):
            rule_name, rule, _ = ruled[clock]
            out.write(f"{clock}\t{rule_name}\t{layer}\t{name}\t{kind}\t{distance * 1000 / units:.0f}\t"
                      f"{rule[layer][1] * 1000 / units:.0f}\t{x / units:.3f}\t{y / units:.3f}\n")
    nets = sorted({name for (_, name, _, _), (_, kind, _) in found.items() if kind != "special"})
    if args.nets:
        with open(args.nets, "w") as out:
            out.write("".join(f"{name}\n" for name in nets))
    judged = {key for key, (_, kind, _) in found.items() if kind != "special"}
    grid = len(found) - len(judged)
    clocks = len({key[0] for key in judged})
    tree = len({name for (_, name, _, _), (_, kind, _) in found.items() if kind == "clock"})
    print(f"ndr_spacing: {len(judged)} wires of {len(nets)} nets ({tree} of them clock nets) inside the spacing of "
          f"{clocks} of {len(ruled)} ruled clock nets; {grid} shapes of the power grid")
    # The grid's vias and straps stand where the floorplan put them, before any clock wire, and
    # no routing step can move them, so they are listed and not judged.
    if args.none and judged:
        failures.insert(0, f"the rules' spacing is not kept at {len(judged)} wires, see {args.out}")
    for failure in failures:
        print(f"ndr_spacing: FAIL: {failure}")
    if args.none and failures:
        sys.exit(1)


def special_shapes(text, vias):
    """Rectangles of a special net: wires with their own width, and vias."""
    shapes = []
    for statement in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b", text)[1:]:
        statement = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", statement).split(" + ")[0]
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2:
            continue
        layer = words[0]
        try:
            width = int(words[1])
        except ValueError:
            continue
        points = []
        i = 2
        while i < len(words):
            word = words[i]
            if word == "(":
                x, y = words[i + 1], words[i + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                i = words.index(")", i) + 1
                continue
            if word in vias and points:
                x, y = points[-1]
                for via_layer, x1, y1, x2, y2 in vias[word]:
                    shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2, False))
            elif word == "SHAPE" or word == "MASK":
                i += 1
            i += 1
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if (x1, y1) != (x2, y2):
                shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                               max(y1, y2) + half, False))
    return shapes


if __name__ == "__main__":
    main()
