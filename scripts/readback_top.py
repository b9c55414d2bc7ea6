#!/usr/bin/env python3
"""Top for the Liberty read-back: two copies of txs, each port on a top port of its own, and the
constraints that hold every copied port to the block's own budget at one corner."""

import argparse
import re
import sys
from pathlib import Path

SHARED = ["core_clk", "ring_clk", "scan_clk", "test_mode", "scan_en"]
COPIES = ["p0", "p1"]


def block_ports(netlist):
    """Ports of module txs in order, as (direction, msb, lsb or None, name)."""
    text = Path(netlist).read_text()
    body = text[text.index("module txs "):text.index("endmodule")]
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
        msb, lsb = (int(v) for v in width.strip()[1:-1].split(":")) if width else (None, None)
        ports.append((direction, msb, lsb, name))
    return ports


def bits(msb, lsb, name):
    if msb is None:
        return [name]
    step = 1 if lsb <= msb else -1
    return [f"{name}[{i}]" for i in range(lsb, msb + step, step)]


def port_budgets(sdc):
    """Each port's clock and -min/-max delay from the block's written constraints."""
    budgets = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks\s+\{(\w+)\}\]\s+"
                         r"-(min|max)\b.*\[get_ports\s+\{([^}]+)\}\]\s*$")
    for line in Path(sdc).read_text().splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        found = pattern.match(line)
        if not found:
            sys.exit(f"readback_top: cannot read this line of {sdc}: {line}")
        kind, value, clock, side, port = found.groups()
        entry = budgets.setdefault(port, {"kind": kind, "clock": clock})
        if entry["kind"] != kind or entry["clock"] != clock:
            sys.exit(f"readback_top: {port} has budgets on two clocks or directions in {sdc}")
        entry[side] = float(value)
    return budgets


def clock_period(sdc, clock):
    """A clock's period from the block's written constraints."""
    pattern = re.compile(r"^create_clock\s+-name\s+" + clock + r"\s+-period\s+([\d.]+)\s")
    periods = [found.group(1) for found in map(pattern.match, Path(sdc).read_text().splitlines()) if found]
    if len(periods) != 1:
        sys.exit(f"readback_top: {len(periods)} periods of {clock} in {sdc}")
    return periods[0]


def clock_exceptions(sdc):
    """The block's exceptions between whole clocks, which bound its ports' crossings too."""
    text = Path(sdc).read_text().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        words = " ".join(line.split())
        if words.startswith(("set_max_delay", "set_false_path", "set_min_delay", "set_multicycle_path")):
            if "get_ports" in words or "get_pins" in words or "get_cells" in words:
                continue
            if re.search(r"-from \[get_clocks \{\w+\}\] -to \[get_clocks \{\w+\}\]", words):
                found.append(words)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the view netlist, for the block's ports")
    parser.add_argument("--sdc", required=True, help="the block's functional constraints as written")
    parser.add_argument("--clocks", required=True, help="mean clock arrival in the block at the corner")
    parser.add_argument("--unbudgeted", nargs="*", default=[], help="ports that need no budget")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--out-sdc", required=True)
    args = parser.parse_args()

    ports = block_ports(args.netlist)
    budgets = port_budgets(args.sdc)
    early = {}
    late = {}
    for line in Path(args.clocks).read_text().splitlines():
        if line.startswith("#"):
            continue
        clock, mean, early_time, late_time, reference = line.split()
        early[clock] = float(early_time)
        late[clock] = float(late_time)

    # top netlist
    top_ports = []
    declarations = []
    for direction, msb, lsb, name in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        for prefix in ([""] if name in SHARED else [f"{copy}_" for copy in COPIES]):
            top_ports.append(prefix + name)
            declarations.append(f"  {direction} {width}{prefix}{name};")
    lines = ["module txs_pair (" + ", ".join(top_ports) + ");"] + declarations
    for copy in COPIES:
        connections = [f"    .{name}({name if name in SHARED else f'{copy}_{name}'})" for _, _, _, name in ports]
        lines += [f"  txs u_{copy} (", ",\n".join(connections), "  );"]
    lines.append("endmodule")
    Path(args.verilog).write_text("\n".join(lines) + "\n")

    # Budgets count from the clock arrival at the block's reference register, late for the launch
    # and early for the capture, as the block's own constraints count them. The clocks are
    # propagated, so the model's arcs run from its clock pins, where the clocks arrive at 0.
    data_inputs = [f"{copy}_{name}" for direction, _, _, name in ports if direction == "input"
                   and name not in SHARED for copy in COPIES]
    sdc = [f"create_clock -name core_clk -period {clock_period(args.sdc, 'core_clk')} [get_ports core_clk]",
           f"create_clock -name ring_clk -period {clock_period(args.sdc, 'ring_clk')} [get_ports ring_clk]",
           "set_propagated_clock [all_clocks]",
           "set_clock_uncertainty -setup 35 [get_clocks {core_clk ring_clk}]",
           "set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]",
           "set_case_analysis 0 [get_ports test_mode]",
           "set_case_analysis 0 [get_ports scan_en]",
           "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {" + " ".join(data_inputs) + "}]",
           "set_load 10 [all_outputs]"]
    inputs = []
    outputs = []
    missing = []
    for direction, msb, lsb, name in ports:
        if name in args.unbudgeted:
            continue
        for bit in bits(msb, lsb, name):
            budget = budgets.get(bit)
            if budget is None or "min" not in budget or "max" not in budget:
                missing.append(bit)
                continue
            clock = budget["clock"]
            for copy in COPIES:
                port = f"{copy}_{bit}"
                if budget["kind"] == "input":
                    inputs.append(port)
                    delays = {"max": budget["max"] + late[clock], "min": budget["min"] + early[clock]}
                else:
                    outputs.append(port)
                    delays = {"max": budget["max"] - early[clock], "min": budget["min"] - late[clock]}
                for side, value in delays.items():
                    sdc.append(f"set_{budget['kind']}_delay -clock {clock} -{side} {value:.1f} [get_ports {{{port}}}]")
    if missing:
        sys.exit(f"readback_top: no budget in {args.sdc} for {len(missing)} ports: {' '.join(missing[:10])}")
    exceptions = clock_exceptions(args.sdc)
    if not exceptions:
        sys.exit(f"readback_top: no exception between clocks in {args.sdc}")
    sdc += exceptions
    sdc.append("set readback_inputs {" + " ".join(inputs) + "}")
    sdc.append("set readback_outputs {" + " ".join(outputs) + "}")
    Path(args.out_sdc).write_text("\n".join(sdc) + "\n")
    print(f"readback_top: {len(ports)} block ports, {len(inputs)} budgeted inputs and "
          f"{len(outputs)} outputs over {len(COPIES)} copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
