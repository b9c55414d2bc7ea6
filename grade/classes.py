#!/usr/bin/env python3
"""Setup endpoints of grade/measure.tcl's table sorted into classes, with each class's worst path."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COLUMNS = [
    "endpoint", "startpoint", "check", "slack_ps", "arrival_ps", "required_ps", "goal", "stages",
    "launch_clock_ps", "capture_clock_ps", "start_x", "start_y", "end_x", "end_y", "box", "cells",
]
CHECKS = {"setup", "max_delay", "output", "gating", "recovery"}
GOALS = {"fail", "under_margin"}
NUMBER = r"-?\d+(?:\.\d+)?"
STAGE = re.compile(rf"([^|;]+)\|([^|;]+)\|({NUMBER})\|({NUMBER})\|({NUMBER})\|({NUMBER})$")
BOX = re.compile(rf"({NUMBER}),({NUMBER}),({NUMBER}),({NUMBER})$")
DIE = re.compile(rf"# die_um ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")
PORT = re.compile(r"[A-Za-z_]\w*(?:\[\d+\])?$")
TABLE = ["class", "failing", "under_margin", "worst_ps", "stages", "vt_mix", "box_um", "place", "launch_ps",
         "capture_ps", "units"]

# (class, rule), first match wins; each rule reads the endpoint and startpoint names
CLASSES = [
    # D of a scheduler eligibility, round-robin, pick or reservation register, or of a credit counter or the pool
    ("pick loop", lambda end, start: re.match(
        r"u_sched\.(el_|rr_|pick_|picked_last|spend_last|last_from_pool|flushed_last|res_)", end)
        or re.match(r"u_credit\.(ded|debt|pool|credit_ovf)[\[$_]", end)),
    # the read address pins of the NEXT link memory
    ("NEXT read address", lambda end, start: re.match(r"u_linkmem\.u_next\.u_regfile/raddr_in\[\d+\]$", end)),
    # any other pin of a bank (u_ram) or link memory (u_regfile) macro
    ("other SRAM inputs", lambda end, start: re.search(r"\.(u_ram|u_regfile)/\w+(\[\d+\])?$", end)),
    # launched at an in_* input port
    ("ingress input paths", lambda end, start: re.match(r"in_\w+(\[\d+\])?$", start)),
    # captured at an in_* output port
    ("ingress ready outputs", lambda end, start: re.match(r"in_\w+(\[\d+\])?$", end)),
    # captured at an eg_* output port
    ("egress outputs", lambda end, start: re.match(r"eg_\w+(\[\d+\])?$", end)),
    # launched at a cr_* port or at eg_ready
    ("credit grant inputs", lambda end, start: re.match(r"(cr_\w+|eg_ready)(\[\d+\])?$", start)),
    # ENA or SE of a regional clock gate, or D of the register that holds a gate's enable
    ("gate enables", lambda end, start: re.match(r"u_icg_\w+\.u_icg/(ENA|SE)$", end)
        or re.search(r"\w+_clk_en(\$\w+)?/D$", end)),
    # everything else
    ("the rest", lambda end, start: True),
]


class TableError(Exception):
    pass


def vt_of(cell):
    match = re.search(r"_(R|L|SL)$", cell)
    if match:
        return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)]
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    return None


def parse_row(line, number):
    fields = line.split("\t")
    if len(fields) != len(COLUMNS):
        raise TableError(f"line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
    row = dict(zip(COLUMNS, fields))
    for name in ("endpoint", "startpoint"):
        if not ("/" in row[name] or PORT.match(row[name])):
            raise TableError(f"line {number}: {name} '{row[name]}' is neither a pin nor a port")
    if row["check"] not in CHECKS:
        raise TableError(f"line {number}: unknown check '{row['check']}'")
    if row["goal"] not in GOALS:
        raise TableError(f"line {number}: unknown goal '{row['goal']}'")
    try:
        for name in ("slack_ps", "arrival_ps", "required_ps", "start_x", "start_y", "end_x", "end_y"):
            row[name] = float(row[name])
        row["stages"] = int(row["stages"])
        for name in ("launch_clock_ps", "capture_clock_ps"):
            row[name] = None if row[name] == "-" else float(row[name])
    except ValueError as error:
        raise TableError(f"line {number}: {error}") from None
    # slack is rounded to 0.1 ps, so a miss can read -0.0
    if row["slack_ps"] > 0 if row["goal"] == "fail" else row["slack_ps"] < 0:
        raise TableError(f"line {number}: goal '{row['goal']}' does not fit slack {row['slack_ps']}")
    box = BOX.match(row["box"])
    if not box:
        raise TableError(f"line {number}: box '{row['box']}' is not x0,y0,x1,y1")
    row["box"] = tuple(float(value) for value in box.groups())
    stages = []
    for text in row["cells"].split(";"):
        stage = STAGE.match(text)
        if not stage:
            raise TableError(f"line {number}: stage '{text}' is not instance|cell|delay|wire|x|y")
        instance, cell, delay, wire, x, y = stage.groups()
        if not vt_of(cell):
            raise TableError(f"line {number}: cell {cell} has no threshold flavour")
        stages.append({"instance": instance, "cell": cell, "vt": vt_of(cell), "delay": float(delay),
                       "wire": float(wire), "x": float(x), "y": float(y)})
    launches = 0 if PORT.match(row["startpoint"]) else 1
    if len(stages) != row["stages"] + launches:
        raise TableError(f"line {number}: {len(stages)} cells for {row['stages']} stages and {launches} launch")
    row["cells"] = stages
    return row


def read_table(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}") from None
    if len(lines) < 2:
        raise TableError(f"{path}: no die line and header")
    die = DIE.match(lines[0])
    if not die:
        raise TableError(f"{path}: line 1 is not '# die_um x0 y0 x1 y1'")
    if lines[1].split("\t") != COLUMNS:
        raise TableError(f"{path}: line 2 is not the header")
    try:
        rows = [parse_row(line, number) for number, line in enumerate(lines[2:], start=3)]
    except TableError as error:
        raise TableError(f"{path}: {error}") from None
    if not rows:
        raise TableError(f"{path}: no endpoints")
    names = [row["endpoint"] for row in rows]
    if len(set(names)) != len(names):
        raise TableError(f"{path}: an endpoint is listed twice")
    return tuple(float(value) for value in die.groups()), rows


def side(x, die):
    third = (die[2] - die[0]) / 3
    if x < die[0] + third:
        return "west"
    if x > die[2] - third:
        return "east"
    return "centre"


def place(box, die):
    west, east = side(box[0], die), side(box[2], die)
    return west if west == east else f"{west} to {east}"


def classify(rows):
    classes = {name: [] for name, _ in CLASSES}
    for row in rows:
        for name, rule in CLASSES:
            if rule(row["endpoint"], row["startpoint"]):
                classes[name].append(row)
                break
    return classes


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def vt_mix(stages):
    counts = Counter(stage["vt"] for stage in stages)
    return " ".join(f"{vt} {counts[vt]}" for vt in ("SLVT", "LVT", "RVT", "macro") if vt in counts)


def unit_of(name):
    return re.match(r"[A-Za-z_]+", name).group(0)


def summary(name, members, die):
    worst = min(members, key=lambda row: row["slack_ps"])
    return {
        "class": name,
        "failing": sum(row["goal"] == "fail" for row in members),
        "under_margin": len(members),
        "worst_ps": figure(worst["slack_ps"]),
        "stages": worst["stages"],
        "vt_mix": vt_mix(worst["cells"]),
        "box_um": "{:.0f},{:.0f} to {:.0f},{:.0f}".format(*worst["box"]),
        "place": place(worst["box"], die),
        "launch_ps": figure(worst["launch_clock_ps"]),
        "capture_ps": figure(worst["capture_clock_ps"]),
        "units": ", ".join(f"{count} {unit}" for unit, count in
                           Counter(unit_of(row["endpoint"]) for row in members).most_common()),
        "worst": worst,
    }


def write_paths(handle, lines):
    handle.write(f"  {'instance':<48} {'cell':<26} {'Vt':<5} {'cell ps':>7} {'wire ps':>7} {'x um':>7} {'y um':>7}\n\n")
    for line in lines:
        worst = line["worst"]
        handle.write(f"{line['class']}: {worst['startpoint']} to {worst['endpoint']}, slack {worst['slack_ps']:.1f} ps, "
                     f"{worst['stages']} stages, launch clock {figure(worst['launch_clock_ps'])} ps, capture clock "
                     f"{figure(worst['capture_clock_ps'])} ps\n")
        for stage in worst["cells"]:
            handle.write(f"  {stage['instance']:<48} {stage['cell']:<26} {stage['vt']:<5} {stage['delay']:7.1f} "
                         f"{stage['wire']:7.1f} {stage['x']:7.2f} {stage['y']:7.2f}\n")
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=Path)
    parser.add_argument("--out", type=Path, help="folder for classes.tsv and worst_paths.txt")
    parser.add_argument("--worst", action="store_true", help="print each class's worst endpoint and startpoint only")
    args = parser.parse_args()

    try:
        die, rows = read_table(args.table)
    except TableError as error:
        print(f"grade-classes: {error}", file=sys.stderr)
        sys.exit(1)

    classes = classify(rows)
    lines = [summary(name, members, die) for name, members in classes.items() if members]
    if args.worst:
        for line in lines:
            print(f"{line['class']}\t{line['worst']['endpoint']}\t{line['worst']['startpoint']}")
        return

    found = {line["class"]: line for line in lines}
    text = ["\t".join(TABLE)]
    for name in classes:
        if name in found:
            text.append("\t".join(str(found[name][column]) for column in TABLE))
        else:
            text.append(f"{name}\t0\t0" + "\t-" * (len(TABLE) - 3))
    print("\n".join(text))
    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "classes.tsv").write_text("\n".join(text) + "\n")
        with open(args.out / "worst_paths.txt", "w") as handle:
            write_paths(handle, lines)


if __name__ == "__main__":
    main()
