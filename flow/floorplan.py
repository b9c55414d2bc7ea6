#!/usr/bin/env python3
"""Floorplan of txs from its netlist: outline, macro row and pin bands, as Tcl for the flow."""

import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MANUFACTURING_GRID = 0.001

UTILIZATION = 0.53
ASPECT = 2.0
CORE_MARGIN = 1.35

BANK = "fakeram_256x128"
LINK_MEMORY = "fakeregfile_128x64"

# Pin channels: half of the nets at a channel leave through it on M3 and M5,
# the other half over the macros on M5 to M7.  M3 gives 27.8 and M5 20.8
# vertical tracks a micron, of which we count on 70% next to the grid's straps.
CHANNEL_TRACKS_PER_UM = (1 / 0.036 + 1 / 0.048) * 0.70
CHANNEL_GRID = 10 * SITE_WIDTH

# The macros' pins sit on M4 at 0.060 um plus multiples of 0.048 um from their
# origin, so a macro row is lowered to put every pin on an M4 track.
M4_TRACK_OFFSET = 0.012
M4_TRACK_PITCH = 0.048
MACRO_PIN_OFFSET = 0.060
M5_TRACK_OFFSET = 0.012
M5_TRACK_PITCH = 0.048
MACRO_PIN_DEPTH = 0.024

# Rows below the macros stay this far from their edges.
MACRO_HALO_Y = 4 * ROW_HEIGHT

# Cell area behind the west pins and behind the east pins, by instance name.
WEST_UNITS = re.compile(r"ingress|classif", re.IGNORECASE)
EAST_UNITS = re.compile(r"sched|credit|pathq|regs|freelist|framer|linkmem", re.IGNORECASE)
MIN_SIDE_WIDTH = 20.0

# Each bank's write path is held in a box just south of the bank, at this density at most.
BANK_BOX_DENSITY = 0.45
BANK_BOX_MIN_HEIGHT = 40 * ROW_HEIGHT

PIN_LAYER_HORIZONTAL = "M4"
PIN_LAYER_VERTICAL = "M5"
PIN_PITCH_MIN = 0.25


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def read_lef_macros(paths):
    """Size and signal pin count of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"width": 0.0, "height": 0.0, "signal_pins": 0}
            elif name and words[0] == "SIZE":
                macros[name]["width"] = float(words[1])
                macros[name]["height"] = float(words[3])
            elif name and words[0] == "USE" and words[1].rstrip(";") in ("SIGNAL", "CLOCK"):
                macros[name]["signal_pins"] += 1
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_netlist(path):
    """Instances (master, name) and ports (name, direction, width) of a flat netlist."""
    text = Path(path).read_text()
    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.MULTILINE)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    instances = [(master, name.lstrip("\\")) for master, name in instances if master not in keywords]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.MULTILINE):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports.append((name.strip(), direction, width))
    return instances, ports


def channel_width(pins_facing):
    return snap(pins_facing / 2 / CHANNEL_TRACKS_PER_UM, CHANNEL_GRID, up=True)


def outline(cell_area, macro_area):
    """Die twice as wide as tall; core inside it by the margin, at the starting utilization."""
    core_area = (cell_area + macro_area) / UTILIZATION
    margin = CORE_MARGIN
    # (2h - 2m)(h - 2m) = core area
    a, b, c = 2.0, -6.0 * margin, 4.0 * margin * margin - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap(die_height - 2 * margin, ROW_HEIGHT, up=True)
    die_height = round(core_height + 2 * margin, 4)
    die_width = round(ASPECT * die_height, 4)
    core_width = snap(die_width - 2 * margin, SITE_WIDTH)
    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [margin, margin, round(margin + core_width, 4), round(margin + core_height, 4)],
        "core_area": round(core_width * core_height, 1),
    }


def on_pin_tracks(y):
    """Highest origin at or below y that puts the macro's M4 pins on tracks."""
    offset = (M4_TRACK_OFFSET - MACRO_PIN_OFFSET) % M4_TRACK_PITCH
    return round(math.floor((y - offset) / M4_TRACK_PITCH + 1e-9) * M4_TRACK_PITCH + offset, 4)


def lay_row(x, bank, link, bank_channel, link_channel, y_bank, y_link):
    placements = []
    for pair in range(4):
        placements.append({"macro": BANK, "index": 2 * pair, "x": round(x, 4), "y": y_bank, "orient": "MY"})
        x += bank["width"] + bank_channel
        placements.append({"macro": BANK, "index": 2 * pair + 1, "x": round(x, 4), "y": y_bank, "orient": "R0"})
        x += bank["width"]
    for index in range(2):
        placements.append({"macro": LINK_MEMORY, "index": index, "x": round(x, 4), "y": y_link, "orient": "MY"})
        x += link["width"] + link_channel
    return placements


def pin_track_margin(placements, macros):
    """Least distance from an M5 track to the M4 pin column of any macro (0 if one crosses it)."""
    margin = M5_TRACK_PITCH
    for entry in placements:
        width = macros[entry["macro"]]["width"]
        near = entry["x"] + width - MACRO_PIN_DEPTH if entry["orient"] == "MY" else entry["x"]
        below = M5_TRACK_OFFSET + math.floor((near - M5_TRACK_OFFSET) / M5_TRACK_PITCH + 1e-9) * M5_TRACK_PITCH
        above = below + M5_TRACK_PITCH
        if above <= near + MACRO_PIN_DEPTH + 1e-9:
            return 0.0
        margin = min(margin, near - below, above - near - MACRO_PIN_DEPTH)
    return margin


def macro_row(plan, macros, west_share):
    """Banks as four face-to-face pairs flush with the north edge, then the link memories."""
    bank = macros[BANK]
    link = macros[LINK_MEMORY]
    bank_channel = channel_width(2 * bank["signal_pins"])
    link_channel = channel_width(link["signal_pins"])

    row_width = 8 * bank["width"] + 4 * bank_channel + 2 * link["width"] + link_channel
    core_x0, _, core_x1, core_y1 = plan["core"]
    spare = core_x1 - core_x0 - row_width
    target = core_x0 + spare * west_share
    y_bank = on_pin_tracks(core_y1 - bank["height"])
    y_link = on_pin_tracks(core_y1 - link["height"])

    # The router reaches a macro pin through a via just outside it; an M5 track over the
    # pin itself tempts it into a via that the macro's own M4 supply stripe is too near.
    # So the row start and the channels move by a few nanometres to keep the M5 tracks
    # as far from every pin column as the pitch allows.
    start = snap(target, SITE_WIDTH)
    steps = [i * MANUFACTURING_GRID for i in range(round(M5_TRACK_PITCH / MANUFACTURING_GRID))]
    best = None
    for widen in steps:
        for widen_link in steps:
            for shift in steps:
                trial = lay_row(start + shift, bank, link, bank_channel + widen, link_channel + widen_link,
                                y_bank, y_link)
                score = (round(pin_track_margin(trial, macros), 4), -(widen + widen_link + shift))
                if best is None or score > best[0]:
                    best = (score, trial, widen, widen_link)
    (margin, _), placements, widen, widen_link = best
    if margin <= 0:
        raise SystemExit("no row start and channel widths keep the macro pins off the M5 tracks")
    plan["pin_track_margin"] = margin

    plan["macros"] = placements
    plan["bank_channel"] = round(bank_channel + widen, 4)
    plan["link_channel"] = round(link_channel + widen_link, 4)
    plan["halo"] = [round(max(plan["bank_channel"], plan["link_channel"]) / 2, 4), MACRO_HALO_Y]
    plan["row_west"] = placements[0]["x"]
    plan["row_east"] = round(placements[-1]["x"] + link["width"], 4)


def common_suffix(names):
    """Hierarchy levels that every name ends with (the macro inside its wrappers)."""
    parts = [name.split(".") for name in names]
    suffix = []
    while all(len(p) > len(suffix) + 1 for p in parts) and \
            len({p[-1 - len(suffix)] for p in parts}) == 1:
        suffix.insert(0, parts[0][-1 - len(suffix)])
    return suffix


def bank_boxes(plan, macros, instances):
    """A box south of each bank for the cells of that bank's own hierarchy."""
    banks = sorted((name for master, name in instances if master == BANK), key=natural_key)
    if len(banks) != 8:
        raise SystemExit(f"expected 8 banks, found {len(banks)}")
    depth = len(common_suffix(banks))
    prefixes = [".".join(name.split(".")[:-depth]) + "." for name in banks]
    area = {prefix: 0.0 for prefix in prefixes}
    for master, name in instances:
        if master in (BANK, LINK_MEMORY):
            continue
        for prefix in prefixes:
            if name.startswith(prefix):
                area[prefix] += macros[master]["width"] * macros[master]["height"]
    half_channel = plan["bank_channel"] / 2
    row_bottom = min(m["y"] for m in plan["macros"] if m["macro"] == BANK)
    core_y0 = plan["core"][1]
    top = core_y0 + math.floor((row_bottom - plan["halo"][1] - core_y0) / ROW_HEIGHT) * ROW_HEIGHT
    boxes = []
    for index, prefix in enumerate(prefixes):
        entry = next(m for m in plan["macros"] if m["macro"] == BANK and m["index"] == index)
        left = entry["x"] - (0 if entry["orient"] == "MY" else half_channel)
        right = entry["x"] + macros[BANK]["width"] + (half_channel if entry["orient"] == "MY" else 0)
        height = max(BANK_BOX_MIN_HEIGHT, area[prefix] / ((right - left) * BANK_BOX_DENSITY))
        height = math.ceil(height / ROW_HEIGHT) * ROW_HEIGHT
        boxes.append({"index": index, "prefix_depth": depth, "area": round(area[prefix], 1),
                      "box": [round(left, 3), round(top - height, 3), round(right, 3), round(top, 3)]})
    plan["bank_boxes"] = boxes


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def spread(count, start, end):
    """Centres of count pins from start to end, at least the minimum pitch apart."""
    if count == 1:
        return [(start + end) / 2]
    pitch = (end - start) / (count - 1)
    if abs(pitch) < PIN_PITCH_MIN:
        raise SystemExit(f"pin band of {count} pins from {start} to {end} is too narrow")
    return [start + i * pitch for i in range(count)]


def pin_bands(plan, ports):
    """Ordered pin groups for each edge, as (query patterns, side, layer, start, end)."""
    names = {name: width for name, _, width in ports}

    def count(patterns):
        total = 0
        for pattern in patterns:
            regex = re.compile("^" + pattern.replace("*", ".*") + "$")
            total += sum(width for name, width in names.items() if regex.match(name))
        return total

    die_width, die_height = plan["die"][2], plan["die"][3]
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    bands = []

    # West: four adapter bands from the north, then path room
    west_groups = [["in_pcie_*"], ["in_usb3_*"], ["in_dp_*"], ["in_dma_*"], ["in_path_full"]]
    west_counts = [count(group) for group in west_groups]
    gap = 2.0
    usable = (core_y1 - core_y0) - gap * (len(west_groups) - 1) - 2.0
    pitch = usable / sum(west_counts)
    top = core_y1 - 1.0
    for group, pins in zip(west_groups, west_counts):
        bottom = top - pitch * (pins - 1)
        bands.append({"ports": group, "side": "west", "layer": PIN_LAYER_HORIZONTAL,
                      "start": round(top, 3), "end": round(bottom, 3), "count": pins})
        top = bottom - pitch - gap

    # East: egress centred on the middle, credit grants below
    egress = count(["eg_*"])
    credit = count(["cr_*"])
    pitch = 0.40
    middle = die_height / 2
    eg_top = middle + pitch * (egress - 1) / 2
    eg_bottom = middle - pitch * (egress - 1) / 2
    bands.append({"ports": ["eg_*"], "side": "east", "layer": PIN_LAYER_HORIZONTAL,
                  "start": round(eg_top, 3), "end": round(eg_bottom, 3), "count": egress})
    cr_top = eg_bottom - 2.0
    bands.append({"ports": ["cr_*"], "side": "east", "layer": PIN_LAYER_HORIZONTAL,
                  "start": round(cr_top, 3), "end": round(cr_top - pitch * (credit - 1), 3),
                  "count": credit})

    # South: core_clk in the middle, ring pins west of it, test and scan pins spread east and west
    middle = die_width / 2
    south = [
        (["core_clk"], middle, middle),
        (["scan_clk"], middle - 1.0, middle - 1.0),
        (["test_mode"], middle + 1.0, middle + 1.0),
        (["core_rst_n"], middle + 2.0, middle + 2.0),
        (["scan_en"], middle + 3.0, middle + 3.0),
        (["ring_clk"], middle - 3.0, middle - 3.0),
        (["ring_rst_n"], middle - 4.0, middle - 4.0),
    ]
    for group, start, end in south:
        bands.append({"ports": group, "side": "south", "layer": PIN_LAYER_VERTICAL,
                      "start": round(start, 3), "end": round(end, 3), "count": 1})
    ring = count(["ring_*"]) - 2
    ring_east = middle - 6.0
    ring_west = ring_east - 0.40 * (ring - 1)
    bands.append({"ports": ["ring_in_*", "ring_out_*"], "side": "south", "layer": PIN_LAYER_VERTICAL,
                  "start": round(ring_west, 3), "end": round(ring_east, 3), "count": ring})

    # Scan pairs: in and out of a chain side by side, spread over what is left of the south edge
    chains = count(["scan_in"])
    west_room = (core_x0 + 2.0, ring_west - 2.0)
    east_room = (middle + 6.0, core_x1 - 2.0)
    west_length = west_room[1] - west_room[0]
    east_length = east_room[1] - east_room[0]
    west_chains = round(chains * west_length / (west_length + east_length))
    plan["scan_pairs"] = []
    for side_chains, (start, end), first in ((west_chains, west_room, 0),
                                              (chains - west_chains, east_room, west_chains)):
        if side_chains == 0:
            continue
        for offset, centre in enumerate(spread(side_chains, start + 1.0, end - 1.0)):
            chain = first + offset
            plan["scan_pairs"].append({"chain": chain, "in": round(centre - 0.2, 3),
                                       "out": round(centre + 0.2, 3)})
    plan["pin_bands"] = bands


def write_makefile(plan, path):
    die = " ".join(f"{v:g}" for v in plan["die"])
    core = " ".join(f"{v:g}" for v in plan["core"])
    halo_x, halo_y = plan["halo"]
    path.write_text(
        "# Written by flow/floorplan.py; do not edit.\n"
        f"export DIE_AREA = {die}\n"
        f"export CORE_AREA = {core}\n"
        f"export MACRO_ROWS_HALO_X = {halo_x:g}\n"
        f"export MACRO_ROWS_HALO_Y = {halo_y:g}\n"
        f"export PNR_MACRO_HALO = {halo_x:g} {halo_y:g}\n")


def write_pins(plan, path, source):
    lines = [
        f"# Pins of txs, written by flow/floorplan.py from {source}; do not edit.",
        "",
        "proc port_names {patterns} {",
        "  set names {}",
        "  foreach pattern $patterns {",
        "    foreach port [get_ports $pattern] {",
        "      lappend names [get_full_name $port]",
        "    }",
        "  }",
        "  return [lsort -dictionary $names]",
        "}",
        "",
        "# Spread the ports evenly from start to end along one side, in name order.",
        "proc place_band {names side layer start end} {",
        f"  set die_width {plan['die'][2]:g}",
        f"  set die_height {plan['die'][3]:g}",
        "  set count [llength $names]",
        "  set step [expr {$count > 1 ? ($end - $start) / ($count - 1.0) : 0.0}]",
        "  set index 0",
        "  foreach name $names {",
        "    set along [expr {$start + $index * $step}]",
        "    switch $side {",
        "      west { set location [list 0 $along] }",
        "      east { set location [list $die_width $along] }",
        "      south { set location [list $along 0] }",
        "    }",
        "    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary",
        "    incr index",
        "  }",
        "}",
        "",
    ]
    labels = {"west": "west edge, from the north", "east": "east edge", "south": "south edge"}
    side = None
    for band in plan["pin_bands"]:
        if band["side"] != side:
            side = band["side"]
            lines.append(f"# {labels[side]}")
        patterns = " ".join(band["ports"])
        lines.append(f"place_band [port_names {{{patterns}}}] {band['side']} {band['layer']} "
                     f"{band['start']:g} {band['end']:g}")
    lines.append("")
    lines.append("# scan chains, input and output side by side")
    for pair in plan["scan_pairs"]:
        chain = pair["chain"]
        lines.append(f"place_band {{scan_in[{chain}]}} south {PIN_LAYER_VERTICAL} {pair['in']:g} {pair['in']:g}")
        lines.append(f"place_band {{scan_out[{chain}]}} south {PIN_LAYER_VERTICAL} {pair['out']:g} {pair['out']:g}")
    lines.append("")
    path.write_text("\n".join(lines))


def write_macros(plan, path, source):
    lines = [
        f"# Macro row of txs, written by flow/floorplan.py from {source}; do not edit.",
        "",
        "proc macros_of {master} {",
        "  set names {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] == $master} {",
        "      lappend names [$inst getName]",
        "    }",
        "  }",
        "  return [lsort -dictionary $names]",
        "}",
        "",
        f"set banks [macros_of {BANK}]",
        f"set link_memories [macros_of {LINK_MEMORY}]",
        "if {[llength $banks] != 8 || [llength $link_memories] != 2} {",
        "  error \"expected 8 banks and 2 link memories, found [llength $banks] and [llength $link_memories]\"",
        "}",
        "",
    ]
    for entry in plan["macros"]:
        if entry["macro"] == BANK:
            index = entry["index"]
            if index % 2 == 0:
                group = index // 4
                pair = index // 2
                lines.append(f"# bank group {group}, pair {pair}: pins face the shared channel")
            lines.append(f"place_macro -macro_name [lindex $banks {index}] -location {{{entry['x']:g} {entry['y']:g}}} "
                         f"-orientation {entry['orient']} -exact")
        else:
            if entry["index"] == 0:
                lines.append("")
                lines.append("# link memories east of bank 7, pins facing east")
            lines.append(f"place_macro -macro_name [lindex $link_memories {entry['index']}] "
                         f"-location {{{entry['x']:g} {entry['y']:g}}} -orientation {entry['orient']} -exact")
    lines += [
        "",
        "# Each bank's own write path (arbitration, crossbar and input registers) stays in a",
        "# box just south of its bank, so that its 128-bit buses do not cross the row on M6.",
        "# Other cells may share the boxes.",
        "proc unit_prefix {name depth} {",
        "  return \"[join [lrange [split $name .] 0 end-$depth] .].\"",
        "}",
        "",
        "proc hold_in_box {region_name prefix box} {",
        "  set block [ord::get_db_block]",
        "  set units [[$block getTech] getLefUnits]",
        "  set region [odb::dbRegion_create $block $region_name]",
        "  $region setRegionType INCLUSIVE",
        "  lassign $box x0 y0 x1 y1",
        "  odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \\",
        "    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]",
        "  set group [odb::dbGroup_create $region $region_name]",
        "  set members 0",
        "  foreach inst [$block getInsts] {",
        "    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {",
        "      $group addInst $inst",
        "      incr members",
        "    }",
        "  }",
        "  utl::info FLW 941 \"Region $region_name: $members cells of $prefix in {$box} um.\"",
        "}",
        "",
    ]
    for entry in plan["bank_boxes"]:
        box = " ".join(f"{value:g}" for value in entry["box"])
        lines.append(f"hold_in_box bank{entry['index']}_write "
                     f"[unit_prefix [lindex $banks {entry['index']}] {entry['prefix_depth']}] {{{box}}}")
    lines.append("")
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--cell-area", type=float,
                        help="standard cell area in um2 that sets the outline (default: the netlist's)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    instances, ports = read_netlist(args.netlist)
    missing = sorted({master for master, _ in instances if master not in macros})
    if missing:
        raise SystemExit(f"no LEF for {', '.join(missing[:5])}")

    def area(master):
        return macros[master]["width"] * macros[master]["height"]

    macro_area = sum(area(m) for m, _ in instances if m in (BANK, LINK_MEMORY))
    netlist_cell_area = sum(area(m) for m, _ in instances if m not in (BANK, LINK_MEMORY))
    cell_area = args.cell_area or netlist_cell_area
    logic = [(m, n) for m, n in instances if m not in (BANK, LINK_MEMORY)]
    west_area = sum(area(m) for m, n in logic if WEST_UNITS.search(n))
    east_area = sum(area(m) for m, n in logic if EAST_UNITS.search(n))

    plan = outline(cell_area, macro_area)
    plan.update({"cell_area": round(cell_area, 1), "netlist_cell_area": round(netlist_cell_area, 1),
                 "macro_area": round(macro_area, 1), "utilization": UTILIZATION})
    west_share = west_area / (west_area + east_area) if west_area + east_area > 0 else 0.5
    plan["west_share"] = round(west_share, 3)
    macro_row(plan, macros, west_share)
    spare = plan["core"][2] - plan["core"][0] - (plan["row_east"] - plan["row_west"])
    if min(plan["row_west"] - plan["core"][0], plan["core"][2] - plan["row_east"]) < MIN_SIDE_WIDTH:
        west = snap(plan["core"][0] + max(MIN_SIDE_WIDTH, min(spare - MIN_SIDE_WIDTH, spare * west_share)),
                    SITE_WIDTH)
        macro_row(plan, macros, (west - plan["core"][0]) / spare)
    pin_bands(plan, ports)
    bank_boxes(plan, macros, instances)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_makefile(plan, out / "floorplan.mk")
    write_pins(plan, out / "pins.tcl", args.netlist)
    write_macros(plan, out / "macros.tcl", args.netlist)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    die = plan["die"]
    print(f"die {die[2]:g} x {die[3]:g} um, core area {plan['core_area']:g} um2, "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"bank channel {plan['bank_channel']:g} um, link channel {plan['link_channel']:g} um")


if __name__ == "__main__":
    main()
