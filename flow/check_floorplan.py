#!/usr/bin/env python3
"""Holds a placed txs layout (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.0
BANK = "fakeram_256x128"
LINK_MEMORY = "fakeregfile_128x64"
PIN_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
MIN_ROW_BESIDE_MACRO = 14.0
CHANNEL_TRACKS_PER_UM = (1 / 0.036 + 1 / 0.048) * 0.70
CORE_CLOCK_FROM_MIDDLE = 5.0
M4_PITCH = 0.048
MACRO_PIN_DEPTH = 0.024
SCAN_SHIFT_CLOCK = "scan_clk"

# DEF orientation of a macro, and the edge on which a macro with pins at its
# west edge in R0 (the fakeram and fakeregfile layout) then has them
PIN_EDGE = {"N": "west", "FN": "east", "S": "east", "FS": "west"}


class CheckError(Exception):
    """The check cannot run: a file, a section or a line it needs is missing or unread."""


def unescape(name):
    return name.replace("\\", "")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unescape(name))]


# inputs

def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(?:\?|:|\+)?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"width": 0.0, "height": 0.0, "pins": {}, "class": ""}
            elif master and words[0] == "CLASS" and pin is None:
                masters[master]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[0] == "SIZE":
                masters[master]["width"] = float(words[1])
                masters[master]["height"] = float(words[3])
            elif master and words[0] == "PIN":
                pin = words[1]
                masters[master]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif master and pin and words[0] == "DIRECTION":
                masters[master]["pins"][pin]["direction"] = words[1].rstrip(";")
            elif master and pin and words[0] == "USE":
                masters[master]["pins"][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif master and words[1] == master:
                    master = None
    return masters


def def_statements(lines, section):
    """Statements of one DEF section, each as one string without its closing semicolon."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{section}\s+\d+\s*;", line):
            start = index + 1
        elif start is not None and line.startswith(f"END {section}"):
            end = index
            break
    if start is None or end is None:
        raise CheckError(f"the DEF has no {section} section")
    text = " ".join(lines[start:end])
    return [statement.strip() for statement in text.split(" ;") if statement.strip()]


def read_def(path):
    lines = Path(path).read_text().splitlines()
    layout = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special": {}, "vias": {}, "tracks": {}}
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            layout["units"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            layout["die"] = numbers[:4]
        elif line.startswith("TRACKS "):
            words = line.split()
            layout["tracks"][(words[1], words[8])] = (int(words[2]), int(words[6]))
        elif line.startswith("ROW "):
            words = line.split()
            layout["rows"].append({"x": int(words[3]), "y": int(words[4]), "count": int(words[7]),
                                   "step": int(words[11]) if len(words) > 11 else 0})
        elif line.startswith("COMPONENTS"):
            break
    if layout["units"] is None or layout["die"] is None:
        raise CheckError("the DEF has no UNITS or DIEAREA line")
    scale = float(layout["units"])

    for statement in def_statements(lines, "VIAS"):
        words = statement.split()
        layers = re.findall(r"\+ RECT (\S+)", statement) or re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        flat = [layer for item in layers for layer in (item if isinstance(item, tuple) else (item,))]
        layout["vias"][words[1]] = {layer for layer in flat if layer.startswith("M")}

    for statement in def_statements(lines, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement)
        if not match:
            raise CheckError(f"unread component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / scale,
                             y=int(place.group(3)) / scale, orient=place.group(4))
        layout["components"][name] = component

    for statement in def_statements(lines, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            raise CheckError(f"unread pin: {statement[:80]}")
        name, net = match.groups()
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layout["pins"][name] = {
            "net": net, "direction": direction.group(1) if direction else "",
            "special": "+ SPECIAL" in statement, "layers": set(layers),
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None}

    for statement in def_statements(lines, "SPECIALNETS"):
        name = statement.split()[1]
        entry = layout["special"].setdefault(name, {"layers": set(), "vias": []})
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
            entry["layers"].add(layer)
        for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z]\S*)", statement):
            if via in layout["vias"]:
                entry["vias"].append((int(x) / scale, int(y) / scale, via))

    for statement in def_statements(lines, "NETS"):
        name = statement.split()[1]
        head = statement.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        routed = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement)
        layout["nets"][name] = {"pins": connections, "layers": set(routed)}
    return layout


def read_netlist_area(path, masters):
    area = 0.0
    text = Path(path).read_text()
    for master in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(", text, re.MULTILINE):
        if master in masters and master not in (BANK, LINK_MEMORY):
            area += masters[master]["width"] * masters[master]["height"]
    if area == 0.0:
        raise CheckError(f"no cells of the LEF files in {path}")
    return area


# checks

class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, label, detail=""):
        text = f"{label}: {detail}" if detail else label
        if condition:
            print(f"ok    {text}")
        else:
            print(f"FAIL  {text}")
            self.failures.append(text)


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def check_outline(report, layout, masters, settings, netlist_area):
    scale = float(layout["units"])
    die = [value / scale for value in layout["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report.check(abs(die_width / die_height - ASPECT) < 0.005, "outline twice as wide as tall",
                 f"{die_width:.2f} x {die_height:.2f} um")

    if not layout["rows"]:
        raise CheckError("the DEF has no rows")
    site = layout["rows"][0]["step"] / scale
    core = (min(row["x"] for row in layout["rows"]) / scale, min(row["y"] for row in layout["rows"]) / scale,
            max(row["x"] + row["count"] * row["step"] for row in layout["rows"]) / scale,
            max(row["y"] for row in layout["rows"]) / scale + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [c for c in layout["components"].values() if c["master"] in (BANK, LINK_MEMORY)]
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in macros)
    start = (netlist_area + macro_area) / core_area
    report.check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, "starting utilization",
                 f"{100 * start:.1f}% of {core_area:.0f} um2 (target {100 * UTILIZATION:.0f}%)")
    cells = [c for c in layout["components"].values()
             if c["master"] in masters and masters[c["master"]]["class"].startswith("CORE")]
    placed_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells)
    print(f"note  placed utilization {100 * (placed_area + macro_area) / core_area:.1f}% "
          f"with taps, scan and repair ({len(cells)} cells, site {site:.3f} um)")
    return die, core


def check_macros(report, layout, masters, settings, core):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    components = layout["components"]
    banks = sorted((name for name, c in components.items() if c["master"] == BANK), key=natural_key)
    links = sorted((name for name, c in components.items() if c["master"] == LINK_MEMORY), key=natural_key)
    report.check(len(banks) == 8 and len(links) == 2, "eight banks and two link memories",
                 f"{len(banks)} and {len(links)}")
    if len(banks) != 8 or len(links) != 2:
        return []
    unplaced = [name for name in banks + links if components[name]["status"] not in ("FIXED", "PLACED")]
    report.check(not unplaced, "macros placed and fixed", ", ".join(unplaced))
    if unplaced:
        return []

    boxes = {name: box(components[name], masters) for name in banks + links}
    north = core[3]
    # within one M4 pitch, which puts the pins on tracks
    report.check(all(-1e-6 <= north - boxes[name][3] < M4_PITCH for name in banks + links),
                 "macros flush with the north edge of the core")
    report.check(all(b[0] >= core[0] - 1e-6 and b[2] <= core[2] + 1e-6 and b[1] >= core[1] - 1e-6
                     for b in boxes.values()), "macros inside the core")
    overlaps = [(a, b) for i, a in enumerate(banks + links) for b in (banks + links)[i + 1:]
                if overlap(boxes[a], boxes[b])]
    report.check(not overlaps, "macros do not overlap", " ".join(f"{a}/{b}" for a, b in overlaps))

    west_to_east = sorted(banks, key=lambda name: boxes[name][0])
    report.check(west_to_east == banks, "banks 0 to 7 in one row from west to east",
                 " ".join(unescape(name) for name in west_to_east))
    orient = [components[name]["orient"] for name in banks]
    report.check(orient == ["FN", "N"] * 4, "left bank of each pair MY, right bank R0", " ".join(orient))
    for pair in range(4):
        left, right = banks[2 * pair], banks[2 * pair + 1]
        channel = boxes[right][0] - boxes[left][2]
        pins = sum(1 for pin in masters[BANK]["pins"].values() if pin["use"] in ("SIGNAL", "CLOCK"))
        needed = 2 * pins / 2 / CHANNEL_TRACKS_PER_UM
        facing = PIN_EDGE.get(components[left]["orient"]) == "east" and \
            PIN_EDGE.get(components[right]["orient"]) == "west"
        report.check(facing and channel >= needed and halo_x >= channel / 2 - 1e-6,
                     f"pair {pair} faces one pin channel without rows",
                     f"{channel:.2f} um, at least {needed:.2f} um for {2 * pins} pins, halo {halo_x:g} um")
    for pair in range(3):
        gap = boxes[banks[2 * pair + 2]][0] - boxes[banks[2 * pair + 1]][2]
        report.check(abs(gap) < 1e-3 or gap - 2 * halo_x >= MIN_ROW_BESIDE_MACRO,
                     f"pairs {pair} and {pair + 1} abut or leave room for tapped rows", f"{gap:.2f} um")

    report.check(all(boxes[name][0] >= boxes[banks[7]][2] - 1e-6 for name in links),
                 "link memories east of bank 7")
    report.check(all(PIN_EDGE.get(components[name]["orient"]) == "east" for name in links),
                 "link memory pins face east", " ".join(components[name]["orient"] for name in links))

    # no M5 track may cross a macro's M4 pin column, where a via would crowd the macro's own
    # supply stripe
    if ("X", "M5") not in layout["tracks"]:
        raise CheckError("the DEF has no M5 tracks")
    offset, step = (value / float(layout["units"]) for value in layout["tracks"][("X", "M5")])
    crossed = []
    for name in banks + links:
        left, _, right, _ = boxes[name]
        near = right - MACRO_PIN_DEPTH if PIN_EDGE.get(components[name]["orient"]) == "east" else left
        first = math.ceil((near - offset) / step - 1e-9)
        if offset + first * step <= near + MACRO_PIN_DEPTH + 1e-9:
            crossed.append(unescape(name))
    report.check(not crossed, "no M5 track over a macro's pin column", ", ".join(crossed))

    # bank groups share a clock net each, group 0 in the west
    clock_nets = {}
    for net, entry in layout["nets"].items():
        for component, pin in entry["pins"]:
            if component in banks and pin == "clk":
                clock_nets[component] = net
    groups = [{clock_nets.get(name) for name in banks[:4]}, {clock_nets.get(name) for name in banks[4:]}]
    report.check(len(groups[0]) == 1 and len(groups[1]) == 1 and groups[0] != groups[1] and None not in groups[0],
                 "banks 0-3 and 4-7 each on one clock of their own",
                 " / ".join(",".join(sorted(str(net) for net in group)) for group in groups))

    # keep-outs: halos round the macros and the pin channels hold no cell
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3]) for b in boxes.values()]
    intruders = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or component["x"] is None or not master["class"].startswith("CORE"):
            continue
        if master["class"] in ("CORE WELLTAP", "CORE ENDCAP PRE", "CORE ENDCAP POST"):
            continue
        cell = box(component, masters)
        if any(overlap(cell, keepout) for keepout in keepouts):
            intruders.append(unescape(name))
    report.check(not intruders, "no cell in a macro halo or pin channel",
                 f"{len(intruders)} cells, such as {', '.join(intruders[:3])}" if intruders else "")
    return banks + links


def check_pins(report, layout, die):
    pins = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    report.check(not unplaced, "every signal pin placed", ", ".join(unplaced[:5]))
    if unplaced:
        return
    tolerance = 0.5

    def side(pin):
        if pin["x"] <= die[0] + tolerance:
            return "west"
        if pin["x"] >= die[2] - tolerance:
            return "east"
        if pin["y"] <= die[1] + tolerance:
            return "south"
        if pin["y"] >= die[3] - tolerance:
            return "north"
        return "inside"

    def members(pattern):
        regex = re.compile(pattern)
        return [name for name in pins if regex.match(unescape(name))]

    expected = [(r"^in_", "west"), (r"^(eg|cr)_", "east"),
                (r"^(ring_|core_clk|scan_clk|core_rst_n|ring_rst_n|test_mode|scan_en|scan_in|scan_out)", "south")]
    for pattern, wanted in expected:
        wrong = [unescape(name) for name in members(pattern) if side(pins[name]) != wanted]
        report.check(not wrong, f"pins {pattern[1:]} on the {wanted} edge",
                     f"{len(wrong)} elsewhere, such as {', '.join(wrong[:3])}" if wrong else "")
    others = [unescape(name) for name in pins
              if not any(re.match(pattern, unescape(name)) for pattern, _ in expected)]
    report.check(not others, "no pin outside the planned groups", ", ".join(others[:5]))

    bands = [members(rf"^in_{adapter}_") for adapter in ("pcie", "usb3", "dp", "dma")] + [members(r"^in_path_full")]
    ordered = all(bands[i] and bands[i + 1] and
                  min(pins[n]["y"] for n in bands[i]) > max(pins[n]["y"] for n in bands[i + 1])
                  for i in range(len(bands) - 1))
    report.check(ordered, "west bands from the north: pcie, usb3, dp, dma, in_path_full")

    egress = members(r"^eg_")
    credit = members(r"^cr_")
    if egress and credit:
        middle = (die[1] + die[3]) / 2
        centre = (min(pins[n]["y"] for n in egress) + max(pins[n]["y"] for n in egress)) / 2
        report.check(abs(centre - middle) < 0.1 * (die[3] - die[1]), "egress in the middle of the east edge",
                     f"centred at {centre:.1f} um, middle {middle:.1f} um")
        report.check(max(pins[n]["y"] for n in credit) < min(pins[n]["y"] for n in egress),
                     "credit grant pins below egress")

    clock = [name for name in pins if unescape(name) == "core_clk"]
    ring = members(r"^ring_")
    if clock and ring:
        middle = (die[0] + die[2]) / 2
        x = pins[clock[0]]["x"]
        report.check(abs(x - middle) <= CORE_CLOCK_FROM_MIDDLE, "core_clk in the middle of the south edge",
                     f"{x:.2f} um, middle {middle:.2f} um")
        report.check(all(pins[name]["x"] < x for name in ring), "ring pins west of core_clk")
    bad_layers = [unescape(name) for name, pin in pins.items() if not pin["layers"] <= PIN_LAYERS]
    report.check(not bad_layers, "signal pins on M2 to M7", ", ".join(bad_layers[:5]))


def check_layers(report, layout, settings, macros, masters):
    report.check(settings.get("MAX_ROUTING_LAYER") == "M7", "signal routing up to M7",
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    high = [name for name, net in layout["nets"].items() if net["layers"] & SUPPLY_ONLY_LAYERS]
    report.check(not high, "no signal wire on M8 or M9", ", ".join(high[:5]))
    supplies = {name: entry for name, entry in layout["special"].items()}
    report.check(set(supplies) == {"VDD", "VSS"}, "supply nets VDD and VSS", " ".join(sorted(supplies)))
    for name, entry in supplies.items():
        report.check(SUPPLY_ONLY_LAYERS <= entry["layers"], f"{name} mesh on M8 and M9",
                     " ".join(sorted(entry["layers"])))
        unjoined = []
        for macro in macros:
            left, bottom, right, top = box(layout["components"][macro], masters)
            joined = any(left <= x <= right and bottom <= y <= top and {"M4", "M5"} <= layout["vias"][via]
                         for x, y, via in entry["vias"])
            if not joined:
                unjoined.append(unescape(macro))
        report.check(not unjoined, f"every macro's {name} pins joined to the grid", ", ".join(unjoined))


# scan

class Netlist:
    """Connectivity of the DEF with pin directions from the LEF files."""

    def __init__(self, layout, masters, settings):
        self.layout = layout
        self.masters = masters
        self.driver = {}
        self.pin_net = {}
        for net, entry in layout["nets"].items():
            for component, pin in entry["pins"]:
                if component == "PIN":
                    if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("port", unescape(pin))
                    continue
                self.pin_net[(component, pin)] = net
                master = masters.get(layout["components"].get(component, {}).get("master"))
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = ("pin", component, pin)
        self.domain_clocks = settings.get("SCAN_DOMAIN_CLOCKS", "").split()
        self.async_inputs = settings.get("SCAN_ASYNC_INPUTS", "").split()
        if not self.domain_clocks:
            raise CheckError("SCAN_DOMAIN_CLOCKS is not set in the flow's settings")

    def master_of(self, component):
        return self.masters[self.layout["components"][component]["master"]]

    def inputs(self, component):
        master = self.master_of(component)
        return [pin for pin, entry in master["pins"].items()
                if entry["direction"] == "INPUT" and entry["use"] in ("SIGNAL", "CLOCK")]

    def single_input(self, component):
        master = self.master_of(component)
        outputs = [p for p, e in master["pins"].items() if e["direction"] == "OUTPUT"]
        inputs = self.inputs(component)
        return inputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

    def is_scan_flop(self, component):
        pins = self.master_of(component)["pins"]
        return "SI" in pins and "SE" in pins

    def clock(self, component):
        """Functional domain, gate and edge at a flop's clock pin."""
        net = self.pin_net.get((component, "CLK"))
        gate, inverted = "", False
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", gate, inverted)
            if driver[0] == "port":
                return (driver[1], gate, inverted)
            cell = driver[1]
            master_name = self.layout["components"][cell]["master"]
            if master_name.startswith("ICG"):
                gate = gate or unescape(cell)
                net = self.pin_net.get((cell, "CLK"))
                continue
            single = self.single_input(cell)
            if single:
                inverted ^= "INV" in master_name
                net = self.pin_net.get((cell, single))
                continue
            ports = self.ports_behind(cell)
            domain = "+".join(sorted(port for port in ports if port in self.domain_clocks))
            return (domain or "+".join(sorted(ports)), gate, inverted)
        raise CheckError(f"the clock trace from {component} does not end")

    def ports_behind(self, cell, levels=4):
        ports, frontier = set(), [cell]
        for _ in range(levels):
            following = []
            for current in frontier:
                for pin in self.inputs(current):
                    driver = self.driver.get(self.pin_net.get((current, pin)))
                    if driver and driver[0] == "port":
                        ports.add(driver[1])
                    elif driver:
                        following.append(driver[1])
            frontier = following
        return ports

    def flops_ahead(self, loads, net, depth):
        """Flops whose D pins a net reaches, a few levels of logic ahead."""
        found, frontier = set(), [net]
        for _ in range(depth + 1):
            following = []
            for current in frontier:
                for component, pin in loads.get(current, []):
                    if component not in self.layout["components"]:
                        continue
                    if self.is_scan_flop(component):
                        if pin == "D":
                            found.add(component)
                    elif not self.master_of(component)["class"].startswith("BLOCK"):
                        outputs = [p for p, e in self.master_of(component)["pins"].items()
                                   if e["direction"] == "OUTPUT"]
                        following += [self.pin_net.get((component, p)) for p in outputs]
            frontier = following
        return found

    def cone_sources(self, net, depth):
        """Flops and ports in the fan-in cone of a net, a few levels of logic back."""
        sources, frontier = set(), [net]
        for _ in range(depth + 1):
            following = []
            for current in frontier:
                driver = self.driver.get(current)
                if driver is None:
                    continue
                if driver[0] == "port":
                    sources.add(("port", driver[1]))
                    continue
                cell = driver[1]
                if self.is_scan_flop(cell):
                    sources.add(("flop", cell))
                elif not self.master_of(cell)["class"].startswith("BLOCK"):
                    following += [self.pin_net.get((cell, pin)) for pin in self.inputs(cell)]
            frontier = following
        return sources


def through_buffers(netlist, loads, net, wanted, depth=40):
    """Loads that wanted() accepts behind a net, through buffers and inverters, with their inversions."""
    found, frontier = [], [(net, 0)]
    for _ in range(depth):
        following = []
        for current, inversions in frontier:
            for component, pin in loads.get(current, []):
                if wanted(component, pin):
                    found.append((component, pin, inversions))
                elif component != "PIN" and component in netlist.layout["components"] \
                        and not netlist.is_scan_flop(component) and netlist.single_input(component) == pin:
                    master = netlist.master_of(component)
                    output = next(p for p, e in master["pins"].items() if e["direction"] == "OUTPUT")
                    inverting = "INV" in netlist.layout["components"][component]["master"]
                    following.append((netlist.pin_net.get((component, output)), inversions + inverting))
        frontier = following
    return found


def next_scan_input(netlist, loads, net):
    found = through_buffers(netlist, loads, net,
                            lambda component, pin: pin == "SI" and component in netlist.layout["components"])
    if len(found) > 1:
        raise CheckError(f"net {net} reaches {len(found)} scan inputs")
    return (found[0][0], found[0][2]) if found else None


def reaches_port(netlist, loads, net, port):
    found = through_buffers(netlist, loads, net,
                            lambda component, pin: component == "PIN" and unescape(pin) == port)
    return found[0][2] if found else None


def check_scan(report, layout, masters, settings):
    netlist = Netlist(layout, masters, settings)
    limit = int(settings.get("SCAN_CHAIN_MAX", "0"))
    ports = int(settings.get("SCAN_CHAINS", "0"))
    if limit <= 0 or ports <= 0:
        raise CheckError("SCAN_CHAINS or SCAN_CHAIN_MAX is not set in the flow's settings")
    report.check(limit <= 700, "chain limit of the flow at most 700 flops", f"{limit}")

    components = layout["components"]
    sequential = [name for name, c in components.items()
                  if c["master"] in masters and re.match(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)", c["master"])]
    plain = [unescape(name) for name in sequential if not netlist.is_scan_flop(name)]
    report.check(not plain, "every flop a mux-D scan flop",
                 f"{len(plain)} plain, such as {', '.join(plain[:3])}" if plain else f"{len(sequential)} flops")
    flops = [name for name in sequential if netlist.is_scan_flop(name)]
    clocks = {name: netlist.clock(name) for name in flops}

    # a first stage: a crossing within two levels behind D, one load ahead (scan input aside),
    # and one flop of its own domain within two levels ahead
    loads = defaultdict(list)
    for net, entry in layout["nets"].items():
        for component, pin in entry["pins"]:
            loads[net].append((component, pin))
    first_stages = set()
    for name in flops:
        crossing = any((kind == "port" and source in netlist.async_inputs) or
                       (kind == "flop" and source in clocks and clocks[source][0] != clocks[name][0])
                       for kind, source in netlist.cone_sources(netlist.pin_net.get((name, "D")), 2))
        if not crossing:
            continue
        output = netlist.pin_net.get((name, "QN"))
        fanout = [(c, p) for c, p in loads.get(output, []) if p != "SI" and c in components
                  and netlist.master_of(c)["pins"].get(p, {}).get("direction") == "INPUT"]
        ahead = [flop for flop in netlist.flops_ahead(loads, output, 2)
                 if flop != name and clocks.get(flop, ("",))[0] == clocks[name][0]]
        if len(fanout) == 1 and len(ahead) == 1:
            first_stages.add(name)
    print(f"note  {len(first_stages)} synchronizer first stages")

    # follow each chain from its scan_in port
    seen = set()
    chains = 0
    for index in range(ports):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net_in = layout["pins"].get(port_in, {}).get("net")
        net_out = layout["pins"].get(port_out, {}).get("net")
        if net_in is None or net_out is None:
            report.check(False, f"chain {index} has its ports", f"{port_in} or {port_out} missing")
            continue
        chain, inversions, net = [], 0, net_in
        while True:
            step = next_scan_input(netlist, loads, net)
            if step is None:
                break
            flop, through = step
            if flop in seen:
                raise CheckError(f"chain {index} runs into {flop} a second time")
            seen.add(flop)
            chain.append(flop)
            inversions += through + 1
            net = netlist.pin_net.get((flop, "QN"))
        reached = reaches_port(netlist, loads, net, port_out)
        ending = reached is not None
        inversions += reached or 0
        if not chain:
            print(f"note  chain {index} is not used")
            continue
        chains += 1
        domains = {clocks[flop][0] for flop in chain}
        edges = {clocks[flop][2] for flop in chain}
        gates = {clocks[flop][1] or "ungated" for flop in chain}
        detail = f"{len(chain)} flops, {'+'.join(sorted(domains))}, {len(gates)} gate subtree(s)"
        report.check(ending, f"chain {index} reaches {port_out}", detail)
        report.check(len(chain) <= limit, f"chain {index} at most {limit} flops", f"{len(chain)}")
        report.check(len(domains) == 1 and len(edges) == 1 and next(iter(domains)) in netlist.domain_clocks,
                     f"chain {index} in one clock domain", ", ".join(sorted(domains)))
        report.check(chain[-1] not in first_stages, f"chain {index} does not end on a synchronizer's first stage",
                     unescape(chain[-1]))
        report.check(inversions % 2 == 0, f"chain {index} passes its input through uninverted",
                     f"{inversions} inversions")
    missing = [unescape(name) for name in flops if name not in seen]
    report.check(not missing, "every scan flop in a chain",
                 f"{len(missing)} outside, such as {', '.join(missing[:3])}" if missing else f"{len(seen)} flops")
    report.check(0 < chains <= ports, f"at most {ports} chains", f"{chains}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--config", required=True, help="the flow's settings (flow/config.mk)")
    parser.add_argument("--floorplan-settings", help="the generated die, core and halo settings")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_make_settings(args.config)
        if args.floorplan_settings:
            settings.update(read_make_settings(args.floorplan_settings))
        masters = read_lef(args.lef)
        layout = read_def(args.def_file)
        unknown = sorted({c["master"] for c in layout["components"].values()} - set(masters))
        if unknown:
            raise CheckError(f"no LEF for {', '.join(unknown[:5])}")
        netlist_area = read_netlist_area(args.netlist, masters)
        die, core = check_outline(report, layout, masters, settings, netlist_area)
        macros = check_macros(report, layout, masters, settings, core)
        check_pins(report, layout, die)
        check_layers(report, layout, settings, macros, masters)
        check_scan(report, layout, masters, settings)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  the check could not run: {error}")
        return 2
    if report.failures:
        print(f"floorplan and scan: {len(report.failures)} failed")
        return 1
    print("floorplan and scan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
