#!/usr/bin/env python3
"""Read the abstract LEF and the GDS back in KLayout and hold them to the layout's DEF."""

import argparse
import re
import sys

import klayout.db as db

SIGNAL_LAYERS = {"M4", "M5"}
POWER_LAYER = "M9"
GRID_LAYERS = [f"M{n}" for n in range(1, 10)]
GDS_LAYERS = {"M4": 40, "M5": 50, "M9": 90}
GDS_PIN_TYPE = 251
GDS_LABEL_TYPE = 2
GDS_BOUNDARY = (235, 0)
SRAM_MASTERS = {"fakeram_256x128", "fakeregfile_128x64"}

errors = []


def error(text):
    errors.append(text)
    print(f"VIEWS ERROR {text}")


def def_section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return text[start:end]


def read_def(path):
    """Die box, pins with their shapes, and the masters used, in database units of the DEF."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    pins = {}
    for statement in def_section(text, "PINS").split(" ;")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        use = re.search(r"\+ USE (\w+)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place or place.group(3) != "N":
            error(f"DEF pin {name} is not placed in orientation N")
            continue
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, (x + int(a), y + int(b), x + int(c), y + int(d)))
                  for layer, a, b, c, d in re.findall(
                      r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    masters = {}
    for statement in def_section(text, "COMPONENTS").split(" ;")[1:]:
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[2]] = masters.get(words[2], 0) + 1
    return units, die, pins, masters


def edge_of(box, die):
    """The die edge that a pin box touches, or None."""
    x0, y0, x1, y1 = box
    touched = [name for name, hit in (("west", x0 == die[0]), ("east", x1 == die[2]),
                                      ("south", y0 == die[1]), ("north", y1 == die[3])) if hit]
    return touched[0] if len(touched) == 1 else None


def to_def_units(box, layout, units):
    scale = layout.dbu * units
    return tuple(round(v * scale) for v in (box.left, box.bottom, box.right, box.top))


def check_lef(path, units, die, pins):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_obstructions = True
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)

    cells = [cell for cell in layout.top_cells()]
    if len(cells) != 1 or cells[0].name != "txs":
        error(f"LEF: expected one macro txs, found {[cell.name for cell in cells]}")
        return
    cell = cells[0]

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[info.name] = index

    # size from the macro's outline
    outline = db.Region(cell.shapes(layers["OUTLINE"])).bbox() if "OUTLINE" in layers else db.Box()
    size = to_def_units(outline, layout, units)
    if size != tuple(die):
        error(f"LEF: size {size} differs from the DEF's die {tuple(die)}")

    # pins: every label names a pin, found on its own layer under the label
    found = {}
    for name, index in layers.items():
        if not name.endswith(".LABEL"):
            continue
        layer = name.split(".")[0]
        pin_index = layers.get(f"{layer}.PIN")
        for shape in cell.shapes(index).each():
            if not shape.is_text():
                continue
            boxes = []
            if pin_index is not None:
                spot = db.Box(shape.text_pos, shape.text_pos)
                boxes = [to_def_units(pin.bbox(), layout, units)
                         for pin in cell.shapes(pin_index).each_touching(spot)]
            found.setdefault(shape.text_string, []).append((layer, boxes))

    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    power_pins = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(pins) - set(found))
    extra = sorted(set(found) - set(pins))
    for name in missing:
        error(f"LEF: pin {name} of the DEF is missing")
    for name in extra:
        error(f"LEF: pin {name} is not in the DEF")
    print(f"VIEWS LEF pins {len(found)} of {len(pins)} ({len(signal_pins)} signal, {len(power_pins)} supply)")

    edges = {}
    for name in sorted(signal_pins & set(found)):
        expected = pins[name]["shapes"]
        layer, boxes = found[name][0]
        if len(found[name]) != 1 or len(expected) != 1:
            error(f"LEF: pin {name} has {len(found[name])} labelled shapes, the DEF {len(expected)}")
            continue
        def_layer, def_box = expected[0]
        if layer != def_layer or layer not in SIGNAL_LAYERS:
            error(f"LEF: pin {name} is on {layer}, the DEF has it on {def_layer}")
        if def_box not in boxes:
            error(f"LEF: pin {name} shape {boxes} differs from the DEF's {def_box}")
        edge = edge_of(def_box, die)
        lef_edge = edge_of(boxes[0], die) if boxes else None
        if edge is None or lef_edge != edge:
            error(f"LEF: pin {name} is not on the {edge or 'any'} edge ({lef_edge or 'inside'})")
        edges.setdefault((lef_edge, layer), 0)
        edges[(lef_edge, layer)] += 1
    print("VIEWS LEF signal pins by edge and layer: " +
          ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(edges.items(), key=str)))

    # supply pins: the whole set of straps of each net, on M9
    pin_index = layers.get(f"{POWER_LAYER}.PIN")
    lef_power = {to_def_units(shape.bbox(), layout, units)
                 for shape in cell.shapes(pin_index).each()} if pin_index is not None else set()
    for name in sorted(power_pins):
        expected = {box for layer, box in pins[name]["shapes"]}
        layers_used = {layer for layer, box in pins[name]["shapes"]}
        if layers_used != {POWER_LAYER}:
            error(f"LEF: supply pin {name} is on {sorted(layers_used)} in the DEF, not on {POWER_LAYER} alone")
        lost = expected - lef_power
        if lost:
            error(f"LEF: supply pin {name} lacks {len(lost)} of its {len(expected)} {POWER_LAYER} straps")
        print(f"VIEWS LEF supply pin {name}: {len(expected) - len(lost)} of {len(expected)} straps on {POWER_LAYER}")

    # obstructions over the whole die on every routing layer
    for layer in GRID_LAYERS:
        index = layers.get(f"{layer}.OBS")
        covered = db.Region(cell.shapes(index)).bbox() if index is not None else db.Box()
        if to_def_units(covered, layout, units) != tuple(die):
            error(f"LEF: no obstruction over the whole die on {layer}")


def check_gds(path, units, die, pins, masters):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "txs":
        error(f"GDS: expected one top cell txs, found {[cell.name for cell in tops]}")
        return
    top = tops[0]

    boundary = layout.find_layer(*GDS_BOUNDARY)
    outline = db.Region(top.shapes(boundary)).bbox() if boundary is not None else db.Box()
    size = to_def_units(outline, layout, units)
    if size != tuple(die):
        error(f"GDS: boundary {size} on {GDS_BOUNDARY[0]}/{GDS_BOUNDARY[1]} differs from the DEF's die {tuple(die)}")

    # every master of the DEF is a cell, and all but the SRAMs have a layout
    names = {cell.name: cell for cell in layout.each_cell()}
    sram = []
    for master in sorted(masters):
        cell = names.get(master)
        if cell is None:
            error(f"GDS: master {master} has no cell")
        elif master in SRAM_MASTERS:
            sram.append(f"{master} {'empty' if cell.is_empty() else 'drawn'}")
        elif cell.is_empty():
            error(f"GDS: cell {master} is empty")
    instances = 0
    for instance in top.each_inst():
        if instance.cell.name in masters:
            instances += instance.size()
    if instances != sum(masters.values()):
        error(f"GDS: top cell places {instances} instances, the DEF {sum(masters.values())}")
    print(f"VIEWS GDS {instances} instances of {len(masters)} masters; SRAMs: {', '.join(sram)}")

    # pins: a label on each pin's layer, over a pin shape that matches the DEF
    labels = {}
    for layer, number in GDS_LAYERS.items():
        label_index = layout.find_layer(number, GDS_LABEL_TYPE)
        pin_index = layout.find_layer(number, GDS_PIN_TYPE)
        if label_index is None or pin_index is None:
            continue
        for shape in top.shapes(label_index).each():
            if not shape.is_text():
                continue
            spot = db.Box(shape.text_pos, shape.text_pos)
            boxes = {to_def_units(pin.bbox(), layout, units)
                     for pin in top.shapes(pin_index).each_touching(spot)}
            labels.setdefault(shape.text_string, []).append((layer, boxes))
    for name, pin in sorted(pins.items()):
        if name not in labels:
            error(f"GDS: pin {name} has no label")
            continue
        layers_found = {layer for layer, boxes in labels[name]}
        layers_wanted = {layer for layer, box in pin["shapes"]}
        if layers_found != layers_wanted:
            error(f"GDS: pin {name} is labelled on {sorted(layers_found)}, the DEF has {sorted(layers_wanted)}")
        shapes = set().union(*(boxes for layer, boxes in labels[name]))
        if not any(box in shapes for layer, box in pin["shapes"]):
            error(f"GDS: pin {name} has no pin shape under its label that matches the DEF")
    extra = sorted(set(labels) - set(pins))
    for name in extra:
        error(f"GDS: label {name} is no pin of the DEF")
    print(f"VIEWS GDS pins labelled {len(set(labels) & set(pins))} of {len(pins)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    try:
        units, die, pins, masters = read_def(args.def_path)
        print(f"VIEWS DEF die {die[2] / units} x {die[3] / units} um, {len(pins)} pins, {len(masters)} masters")
        check_lef(args.lef, units, die, pins)
        check_gds(args.gds, units, die, pins, masters)
    except Exception as fault:
        error(f"read-back stopped: {type(fault).__name__}: {fault}")

    print("VIEWS FAIL" if errors else "VIEWS PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
