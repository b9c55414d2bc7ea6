#!/usr/bin/env python3
"""Picture of the txs floorplan from its DEF: cells by unit or by clock gate, macros, and the core_clk trunk."""

import argparse
import collections
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import layout_def  # noqa: E402

# Units by instance name, from the RTL's hierarchy
UNITS = [
    ("ingress", "ingress, classifier, enqueue", 0xF28E2B,
     r"^(g_ingress\[\d+\]\.|u_classifier\.|u_enqueue\.)"),
    ("bank0", "bank group 0", 0x59A14F, r"^u_bufmgr\.(g_bank\[[0-3]\]\.|bank0_)"),
    ("bank1", "bank group 1", 0x2BA7A0, r"^u_bufmgr\.(g_bank\[[4-7]\]\.|bank1_)"),
    ("sched", "scheduler, credit, path state", 0xB07AA1,
     r"^(u_sched|u_credit|u_pathq|u_freelist|u_linkmem)\."),
    ("framer", "framer", 0x4E79A7, r"^u_framer\."),
    ("ring", "registers, ring node, resets", 0x9C755F, r"^(u_regs|u_ring_node|u_core_rst_sync|u_ring_rst_sync)\."),
]
# Registers by clock gate, from the clock report's leaves
GATES = [
    ("ingress", "ingress gate and clone", 0xF28E2B),
    ("bank0", "bank group 0 gate", 0x59A14F),
    ("bank1", "bank group 1 gate", 0x2BA7A0),
    ("sched", "scheduler gate", 0xB07AA1),
    ("framer", "framer gate", 0x4E79A7),
    ("ungated", "ungated taps", 0x404040),
    ("ring", "ring_clk", 0x9C755F),
]
OTHER_COLOR = 0xD0D0D0
MACRO_COLOR = 0x707070
TRUNK_COLORS = {"M6": 0xD62728, "M7": 0x1A237E}
LOW_LAYER_COLOR = 0x606060
TEXT_COLOR = 0x000000
# Nets of more pins than this are clocks, resets or enables, and say nothing of a cell's unit.
UNIT_NET_PINS = 12
TRUNK_DRIVERS = ("clk_root", "clk_trunk_", "clk_branch_", "u_core_clk_mux.u_mux")


def units_by_name(layout, masters):
    """Unit of every standard cell: from its name, else from the cells it shares small nets with."""
    patterns = [(name, re.compile(pattern)) for name, _, _, pattern in UNITS]
    unit = {}
    cells = []
    for name, (master, *_rest) in layout.components.items():
        kind = masters.get(master, (0, 0, ""))[2]
        if not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        cells.append(name)
        for label, pattern in patterns:
            if pattern.search(name):
                unit[name] = label
                break

    neighbours = collections.defaultdict(list)
    for terms in layout.nets.values():
        members = [component for component, _ in terms if component != "PIN"]
        if len(members) <= UNIT_NET_PINS:
            for component in members:
                neighbours[component].extend(member for member in members if member != component)

    # Clock tree cells stay apart, and every other cell takes the commonest unit of its neighbours.
    open_cells = [name for name in cells if name not in unit and not name.startswith(("clk", "u_icg", "eco_ring"))]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return cells, unit


def units_by_gate(layout, masters, leaves_file):
    cells = [name for name, (master, *_rest) in layout.components.items()
             if masters.get(master, (0, 0, ""))[2].startswith("CORE")
             and masters[master][2] not in ("CORE SPACER", "CORE WELLTAP")]
    unit = {}
    for line in pathlib.Path(leaves_file).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "leaf" and len(fields) == 9 and fields[5] == "0":
            unit[fields[4].rsplit("/", 1)[0]] = fields[2]
    if not unit:
        sys.exit(f"floorplan_image: no clock leaves in {leaves_file}")
    return cells, unit


def macro_label(name):
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if bank:
        return f"bank {bank.group(1)}"
    memory = re.search(r"u_linkmem\.u_(\w+?)\.", name)
    return memory.group(1).upper() if memory else name


def box_of(layout, masters, name):
    master, x, y, orient = layout.components[name]
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--color", choices=["unit", "gate"], default="unit")
    parser.add_argument("--leaves", help="func_SS.tsv of the clock report, for --color gate")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = layout_def.read_lef_sizes(args.lef)
    layout = layout_def.read_def(args.def_file, route_drivers=TRUNK_DRIVERS)
    if args.color == "gate":
        if not args.leaves:
            sys.exit("floorplan_image: --color gate needs --leaves")
        cells, unit = units_by_gate(layout, masters, args.leaves)
        groups = GATES
    else:
        cells, unit = units_by_name(layout, masters)
        groups = [(name, text, color) for name, text, color, _ in UNITS]

    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("txs")
    properties = []

    def layer(color, frame=None, width=1, fill=True):
        index = picture.layer(len(properties) + 1, 0)
        properties.append((len(properties) + 1, color, frame if frame is not None else color, width, fill))
        return top.shapes(index)

    # cells, grey first so that the units lie over them
    other = layer(OTHER_COLOR)
    shapes = {name: layer(color) for name, _, color in groups}
    for name in cells:
        target = shapes.get(unit.get(name), other)
        target.insert(box_of(layout, masters, name))

    # die and macros
    x0, y0, x1, y1 = layout.die
    layer(0xFFFFFF, 0x000000, 1, False).insert(db.DBox(x0, y0, x1, y1))
    macros = layer(0xEEEEEE, MACRO_COLOR, 1)
    texts = layer(TEXT_COLOR, TEXT_COLOR, 1, False)
    for name, (master, *_rest) in layout.components.items():
        if masters.get(master, (0, 0, ""))[2].startswith("BLOCK"):
            box = box_of(layout, masters, name)
            macros.insert(box)
            label = macro_label(name)
            if box.width() < 12.0:
                place = db.DTrans(db.DTrans.R90, db.DVector(box.center().x + 1.0, box.center().y - 2.0 * len(label)))
            else:
                place = db.DTrans(db.DVector(box.center().x - 1.0 * len(label), box.center().y))
            texts.insert(db.DText(label, place))

    # trunk wires and cells
    wires = {name: layer(color, color, 3, False) for name, color in TRUNK_COLORS.items()}
    low = layer(LOW_LAYER_COLOR, LOW_LAYER_COLOR, 2, False)
    for net, segments in layout.routes.items():
        for wire_layer, ax, ay, bx, by in segments:
            target = wires.get(wire_layer, low)
            target.insert(db.DPath([db.DPoint(ax, ay), db.DPoint(bx, by)], 0.6 if wire_layer in wires else 0.3))
    markers = layer(0x000000, 0x000000, 2, True)
    for name in layout.components:
        if name.startswith(("clk_root", "clk_trunk_", "clk_tap_", "clk_branch_")) and \
                not name.startswith("clk_branch_sram"):
            centre = box_of(layout, masters, name).center()
            markers.insert(db.DBox(centre.x - 0.9, centre.y - 0.9, centre.x + 0.9, centre.y + 0.9))
    gates = layer(0x000000, 0x000000, 3, False)
    for name in layout.components:
        if re.match(r"u_icg_\w+\.u_icg$", name):
            centre = box_of(layout, masters, name).center()
            for dx, dy in ((2.4, 2.4), (2.4, -2.4)):
                gates.insert(db.DPath([db.DPoint(centre.x - dx, centre.y - dy), db.DPoint(centre.x + dx, centre.y + dy)],
                                      0.5))
            texts.insert(db.DText(name.split(".")[0][6:], db.DTrans(db.DVector(centre.x + 2.5, centre.y + 2.0))))
    if "core_clk" in layout.pins:
        px, py = layout.pins["core_clk"]
        texts.insert(db.DText("core_clk", db.DTrans(db.DVector(px + 2.0, py + 1.5))))

    # legend strip under the die, three columns
    entries = [(shapes[name], "box", text) for name, text, _ in groups]
    entries += [(wires["M6"], "wire", "M6 trunk"), (wires["M7"], "wire", "M7 trunk"),
                (gates, "cross", "clock gate"), (markers, "dot", "trunk, branch or tap buffer")]
    step = (x1 - x0) / 3.0
    for index, (target, sign, text) in enumerate(entries):
        left = x0 + (index % 3) * step
        base = y0 - 4.0 - (index // 3) * 7.0
        if sign == "box":
            target.insert(db.DBox(left, base - 4.0, left + 5.0, base))
        elif sign == "wire":
            target.insert(db.DPath([db.DPoint(left, base - 2.0), db.DPoint(left + 5.0, base - 2.0)], 0.6))
        elif sign == "cross":
            target.insert(db.DPath([db.DPoint(left + 0.1, base - 4.4), db.DPoint(left + 4.9, base + 0.4)], 0.5))
            target.insert(db.DPath([db.DPoint(left + 0.1, base + 0.4), db.DPoint(left + 4.9, base - 4.4)], 0.5))
        else:
            target.insert(db.DBox(left + 1.6, base - 2.9, left + 3.4, base - 1.1))
        texts.insert(db.DText(text, db.DTrans(db.DVector(left + 7.0, base - 3.6))))
    bottom = y0 - 4.0 - ((len(entries) + 2) // 3) * 7.0 - 1.0

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "2.6")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for number, color, frame, width, fill in properties:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = color
        node.frame_color = frame
        node.width = width
        node.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), node)
    area = db.DBox(x0 - 2.0, bottom, x1 + 2.0, y1 + 2.0)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)
    print(f"floorplan_image: {args.out}, {args.width} x {height} px, {len(cells)} cells, "
          f"{sum(1 for name in cells if name in unit)} colored")


if __name__ == "__main__":
    main()
