"""Reader of the parts of a LEF and DEF that the clock report and the layout pictures use."""

import re

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    """Master name to (width, height, class) in microns, from the MACRO statements."""
    masters = {}
    for path in paths:
        name = None
        size = None
        kind = ""
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, size, kind = words[1], None, ""
                elif name and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size:
                        masters[name] = (size[0], size[1], kind)
                    name = None
    return masters


class Layout:
    """Die, placed components, pins and nets of a DEF; routes only for the nets asked for."""

    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routes = {}


def _statements(lines):
    """DEF statements of one section, each from its '-' to its ';'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            break
        if stripped.startswith("- ") and text:
            yield " ".join(text)
            text = []
        if stripped:
            text.append(stripped)
        if stripped.endswith(";") and text:
            yield " ".join(text)
            text = []
    if text:
        yield " ".join(text)


def _route(text, dbu):
    """Wire segments of a ROUTED clause: (layer, x1, y1, x2, y2) in microns."""
    segments = []
    for part in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
        part = re.sub(r"RECT\s*\([^)]*\)", " ", part)
        words = part.split()
        if not words:
            continue
        layer = words[0]
        last = None
        for match in POINT.finditer(part):
            x, y = match.group(1), match.group(2)
            x = last[0] if x == "*" else float(x) / dbu
            y = last[1] if y == "*" else float(y) / dbu
            if last is not None and (x, y) != last:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
    return segments


def read_def(path, route_drivers=()):
    """Reads a DEF. Routes are kept for nets driven by a component whose name starts with one
    of route_drivers."""
    layout = Layout()
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout.dbu = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(value) / layout.dbu for value in re.findall(r"-?\d+", line)]
                layout.die = (values[0], values[1], values[2], values[3])
            elif words[0] == "COMPONENTS":
                for statement in _statements(lines):
                    parts = statement.split()
                    placed = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
                    if len(parts) < 3 or not placed:
                        continue
                    layout.components[unescape(parts[1])] = (
                        parts[2], float(placed.group(2)) / layout.dbu, float(placed.group(3)) / layout.dbu,
                        placed.group(4))
            elif words[0] == "PINS":
                for statement in _statements(lines):
                    placed = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    if placed:
                        layout.pins[unescape(statement.split()[1])] = (
                            float(placed.group(2)) / layout.dbu, float(placed.group(3)) / layout.dbu)
            elif words[0] == "NETS":
                for statement in _statements(lines):
                    head = statement.split("+", 1)[0]
                    name = unescape(head.split()[1])
                    terms = [(unescape(component), pin)
                             for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    layout.nets[name] = terms
                    if route_drivers and any(component.startswith(route_drivers) and pin in ("Y", "GCLK")
                                             for component, pin in terms):
                        layout.routes[name] = _route(statement, layout.dbu)
    if layout.die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return layout
