#!/usr/bin/env python3
"""Picture of the clock wires and their neighbours where other nets come inside the rules' spacing."""

import argparse
import csv
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ndr_spacing  # noqa: E402

# fill and frame colours; later entries are drawn over earlier ones
STYLES = {
    "spacing": (0xffd6d6, 0xffd6d6),
    "signal": (0xd4d4d4, 0x909090),
    "clock": (0xf0a030, 0xc07800),
    "ruled": (0xd01818, 0x900000),
    "intrusion": (0x2050ff, 0x0020a0),
}


class Unusable(Exception):
    pass


def densest_window(points, width, height):
    """Lower left corner of the window of the given size holding the most points."""
    best = (-1, 0.0, 0.0)
    xs = sorted({round(x - width / 2, 1) for x, _ in points})
    for x0 in xs:
        column = [(x, y) for x, y in points if x0 <= x < x0 + width]
        for _, y in column:
            y0 = y - height / 2
            count = sum(1 for _, other in column if y0 <= other < y0 + height)
            if count > best[0]:
                best = (count, x0, y0)
    if best[0] < 0:
        raise Unusable("no wire inside a rule's spacing to centre the picture on")
    return best[1], best[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for widths and vias")
    parser.add_argument("--spacing", required=True, help="table of eco/clock/ndr_spacing.py of the same DEF")
    parser.add_argument("--clock-nets", required=True, help="clock_nets.tsv of eco/clock/clock_tables.py")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="area in um; the densest area of wires inside the spacing by default")
    parser.add_argument("--size", nargs=2, type=float, default=(6.0, 3.0), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--layer", default="M4", help="routing layer to draw")
    parser.add_argument("--pixels", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        draw(args)
    except (Unusable, ndr_spacing.Unreadable, OSError) as error:
        print(f"clock-wires-image: {error}", file=sys.stderr)
        sys.exit(1)


def draw(args):
    with open(args.spacing) as handle:
        intrusions = list(csv.DictReader(handle, delimiter="\t"))
    with open(args.clock_nets) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    clock_nets = {row["net"]: row["rule"] != "-" for row in csv.DictReader(rows, delimiter="\t")}
    if not clock_nets:
        raise Unusable(f"{args.clock_nets} lists no clock net")
    points = [(float(row["x_um"]), float(row["y_um"])) for row in intrusions if row["layer"] == args.layer]
    if args.window:
        x1, y1, x2, y2 = args.window
    else:
        x1, y1 = densest_window(points, *args.size)
        x2, y2 = x1 + args.size[0], y1 + args.size[1]

    lef_widths, _, lef_vias = ndr_spacing.read_lef(args.lef)
    units, rules, vias, widths, lines = ndr_spacing.read_def(args.def_file, lef_widths, lef_vias)
    window = db.Box(round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("bank_clock_wires")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(STYLES)}

    # wires of every net on the layer that reach into the window
    named = {row["net"] for row in intrusions if row["layer"] == args.layer}
    reach = db.Region()
    shapes_of = {}
    seen = set()
    drawn = []
    for block in ndr_spacing.nets_of(lines, "NETS"):
        text = " ".join(block)
        name = text.split()[1].replace("\\", "")
        rule_name = text.split("+ NONDEFAULTRULE ")[1].split()[0] if "+ NONDEFAULTRULE " in text else None
        rule = rules.get(rule_name)
        shapes = [(db.Box(*shape[1:5]), shape[5]) for shape in ndr_spacing.net_shapes(text, rule, widths, vias)
                  if shape[0] == args.layer]
        shapes = [(box & window, taper) for box, taper in shapes if box.overlaps(window)]
        boxes = [box for box, _ in shapes]
        if name in clock_nets:
            seen.add(name)
            if boxes and clock_nets[name]:
                drawn.append(name)
            kind = "ruled" if clock_nets[name] else "clock"
            # tapered wires near the pins keep the layer's own spacing
            if rule and args.layer in rule:
                reach += db.Region([box for box, taper in shapes if not taper]).sized(rule[args.layer][1] - 1)
        else:
            kind = "intrusion" if name in named else "signal"
        shapes_of.setdefault(kind, []).extend(boxes)
    missing = set(clock_nets) - seen
    if missing:
        raise Unusable(f"{len(missing)} clock nets of {args.clock_nets} are not in the DEF, "
                       f"such as {min(missing)}")

    # Wires of the neighbours that ndr_spacing.py names are marked where they reach into a clock
    # wire's spacing; their other wires stay grey. A grey wire inside the pink band is one that
    # ndr_spacing.py missed.
    neighbours = db.Region(shapes_of.pop("intrusion", []))
    inside = neighbours.interacting(reach)
    shapes_of["signal"] = shapes_of.get("signal", []) + list((neighbours - inside).each())
    shapes_of["intrusion"] = list(inside.each())
    shapes_of["spacing"] = list((reach & db.Region(window)).each())
    for kind, boxes in shapes_of.items():
        for box in boxes:
            top.shapes(layers[kind]).insert(box)
    marked = inside.count()

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (fill, frame) in enumerate(STYLES.values()):
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    height = round(args.pixels * (y2 - y1) / (x2 - x1))
    view.save_image_with_options(args.out, args.pixels, height, 0, 1, 0,
                                 db.DBox(x1, y1, x2, y2), False)
    print(f"clock-wires-image: {args.out}, {x1:.2f} {y1:.2f} to {x2:.2f} {y2:.2f} um, "
          f"{args.layer}, {marked} wires of other nets marked inside the spacing; clock nets with a rule: "
          f"{', '.join(sorted(drawn))}")


if __name__ == "__main__":
    main()
