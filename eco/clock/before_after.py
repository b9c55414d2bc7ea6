#!/usr/bin/env python3
"""The README's figures of two releases, what the later ECO changed, and the clock capacitance by class.

Exits 2 when an input is missing, a figure is absent or a line cannot be read.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import clock_report  # noqa: E402

NOT_RECORDED = "not in the record"
CLOCK_CHECKS = ["insertion", "skew", "late", "gate-share", "enables", "vt-share"]
CLASS_HEADER = ["clock", "class", "nets", "rules", "before_ff", "after_ff", "change_percent", "spaced_before",
                "spaced_after"]


class InputError(Exception):
    pass


class NotRecorded(Exception):
    pass


# inputs

def read_record(path, name):
    """Figures of one configuration in the committed sign-off record."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not rows or rows[0] != ["name", "figure", "value"]:
        raise InputError(f"{path}: not a sign-off record (name,figure,value)")
    figures = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3:
            raise InputError(f"{path}:{number}: {len(row)} fields")
        if row[0] != name:
            continue
        try:
            figures[row[1]] = float(row[2])
        except ValueError:
            raise InputError(f"{path}:{number}: '{row[2]}' is no number")
    if not figures:
        raise InputError(f"{path} has no rows of {name}")
    return figures


def read_report(path, name):
    """Verdict, figures and checks of a sign-off report.json of the named configuration."""
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    for key, kind in (("name", str), ("verdict", str), ("figures", dict), ("checks", dict)):
        if not isinstance(report.get(key), kind):
            raise InputError(f"{path} has no '{key}'")
    if report["name"] != name:
        raise InputError(f"{path} is the report of {report['name']}, not of {name}")
    return report


def read_counts(path):
    """Counts of an ECO report of eco/power/changes.py or of a step: 'text: N' lines, with the indented lines under each."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    counts = {}
    members = {}
    current = None
    for line in lines:
        found = re.fullmatch(r"([a-z][a-z ,]*): (\d+)", line)
        if found:
            current = found.group(1)
            counts[current] = int(found.group(2))
            members[current] = []
        elif line.startswith("  ") and current:
            members[current].append(line.strip())
        else:
            current = None
    return counts, members


def count(counts, key, path):
    if key not in counts:
        raise InputError(f"{path} gives no '{key}' count")
    return counts[key]


def read_clock(folder):
    """Figures of scripts/clock_report.py's checks on the four clock runs of a layout."""
    try:
        runs = {run: clock_report.read_run(Path(folder) / f"{run[0]}_{run[1]}.tsv") for run in clock_report.RUNS}
        layouts = {run["layout"] for run in runs.values()}
        if len(layouts) != 1:
            raise InputError(f"{folder}: the runs come from different layouts: {', '.join(sorted(layouts))}")
        figures = {}
        for name in CLOCK_CHECKS:
            clock_report.run_check(name, runs, figures, [])
    except clock_report.Unreadable as error:
        raise InputError(str(error))
    names, table = figures["enables"]
    worst = {}
    for check in ("setup", "hold"):
        slacks = [table[name, mode, check] for name in names for mode in ("func", "shift")]
        if not slacks or None in slacks:
            raise InputError(f"{folder}: an enable's {check} is untimed")
        worst[check] = min(slacks)[0]
    figures["worst enables"] = worst
    figures["placed cells"] = runs["func", "SS"]["counts"][0]
    figures["layout"] = layouts.pop()
    return figures


def read_classes(path, names):
    """Rows of clock_classes.tsv of eco/clock/clock_tables.py, made for the two layouts named."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if len(lines) < 3 or lines[0].split("\t") != ["# layouts"] + names or lines[1].split("\t") != CLASS_HEADER:
        raise InputError(f"{path}: not a class table of clock_tables.py for {' and '.join(names)}")
    rows = []
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(CLASS_HEADER):
            raise InputError(f"{path}:{number}: {len(fields)} fields")
        row = dict(zip(CLASS_HEADER, fields))
        try:
            for key in ("nets", "spaced_before", "spaced_after"):
                row[key] = int(row[key])
            for key in ("before_ff", "after_ff"):
                row[key] = float(row[key])
            if row["change_percent"] != "-":
                float(row["change_percent"])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        rows.append(row)
    return rows


# releases

class Release:
    def __init__(self, figures, where, clock, checks=None, verdict=None, eco=None):
        self.figures = figures
        self.where = where
        self.clock = clock
        self.checks = checks
        self.verdict = verdict
        self.eco = eco

    def figure(self, key):
        if key in self.figures:
            value = self.figures[key]
            if isinstance(value, bool) or not isinstance(value, (int, float)):
                raise InputError(f"{self.where}: figure {key} is no number")
            return value
        if self.checks is None:
            raise NotRecorded
        raise InputError(f"{self.where} has no figure {key}")

    def check(self, name):
        if self.checks is None:
            raise NotRecorded
        found = self.checks.get(name)
        if not isinstance(found, dict) or not isinstance(found.get("status"), str):
            raise InputError(f"{self.where} has no status of the check {name}")
        return found["status"]

    def item(self, check, name):
        self.check(check)
        found = [item for item in self.checks[check].get("items", []) if item.get("name") == name]
        if len(found) != 1 or not isinstance(found[0].get("status"), str):
            raise InputError(f"{self.where}: the check {check} has no item {name}")
        return found[0]["status"]

    def own_check(self):
        if self.checks is None:
            raise NotRecorded
        return "judged by clockfix-checks"

    def eco_counts(self):
        if self.eco is None:
            raise NotRecorded
        counts, path = self.eco
        return tuple(count(counts, key, path) for key in ("cells added", "cells removed", "cells resized"))


# rows of the README's table
# Each row gives its text and the numbers that the change compares.

def single(key, form):
    return lambda release: (form.format(release.figure(key)), (release.figure(key),))


def signed_ps(value_ns):
    return f"{1000 * value_ns:+.1f} ps"


def signed(form, value):
    text = form.format(value)
    return form.format(abs(value)) if text.startswith("-") and not re.search(r"[1-9]", text) else text


def difference(form, percent=False):
    def change(before, after):
        parts = [signed(form, new - old) for old, new in zip(before, after)]
        text = " / ".join(parts)
        if percent and before[0]:
            text += f" ({signed('{:+.2f}', 100 * (after[0] - before[0]) / before[0])}%)"
        return text
    return change


def same_or_not(before, after):
    return "same" if before == after else "changed"


ROWS = [
    ("egress throughput, sustained workload", ">= 80 Gbps", single("bench_egress_gbps", "{:.2f} Gbps"),
     difference("{:+.2f} Gbps"), "bench_egress_gbps"),
    ("lowest egress words per cycle", ">= 0.99", single("bench_egress_words_per_cycle", "{:.3f}"),
     difference("{:+.3f}"), "bench_egress_words_per_cycle"),
    ("header latency, last beat to header", "<= 14 cycles", single("bench_header_latency_cycles", "{:.0f}"),
     difference("{:+.0f}"), "bench_header_latency_cycles"),
    ("credit latency, grant to pick", "<= 5 cycles", single("bench_credit_latency_cycles", "{:.0f}"),
     difference("{:+.0f}"), "bench_credit_latency_cycles"),
    ("flush of B blocks, any traffic, cycles", "<= 4B + 1",
     lambda release: (f"{release.figure('bench_flush_max_cycles'):.0f} "
                      f"(bound {release.figure('bench_flush_bound_cycles'):.0f})",
                      (release.figure("bench_flush_max_cycles"),)),
     difference("{:+.0f}"), "bench_flush_max_cycles, bench_flush_bound_cycles"),
    ("enabled words a cycle while it waits", ">= 0.75", single("bench_flush_min_words_per_cycle", "{:.3f}"),
     difference("{:+.3f}"), "bench_flush_min_words_per_cycle"),
    ("top / weight-4 share, cleared flushes", "1.000 / 0.800",
     lambda release: (f"{release.figure('bench_refill_priority_top_share_min'):.3f} / "
                      f"{release.figure('bench_refill_priority_wrr_share_min'):.3f}",
                      (release.figure("bench_refill_priority_top_share_min"),
                       release.figure("bench_refill_priority_wrr_share_min"))),
     difference("{:+.3f}"), "bench_refill_priority_top_share_min, bench_refill_priority_wrr_share_min"),
    ("RTL lines / branches covered", ">= 90%",
     lambda release: (f"{release.figure('lines_percent'):.1f}% / {release.figure('branches_percent'):.1f}%",
                      (release.figure("lines_percent"), release.figure("branches_percent"))),
     difference("{:+.1f}%"), "lines_percent, branches_percent"),
    ("mutants caught, all / control", "85% / 70%",
     lambda release: (f"{release.figure('mutants_percent'):.1f}% / {release.figure('control_mutants_percent'):.1f}%",
                      (release.figure("mutants_percent"), release.figure("control_mutants_percent"))),
     difference("{:+.1f}%"), "mutants_percent, control_mutants_percent"),
    ("logic power at the workload", "<= 13.780 mW", single("logic_power_mw", "{:.3f} mW"),
     difference("{:+.3f} mW", percent=True), "logic_power_mw (power_mw less macro_power_mw)"),
    ("standard-cell area (cell_area_um2)", "<= 8,560.8 um2", single("cell_area_um2", "{:,.1f} um2"),
     difference("{:+,.1f} um2", percent=True), "cell_area_um2"),
    ("setup slack, worst mode and corner", ">= +20 ps at SS",
     lambda release: (signed_ps(release.figure("setup_slack_ns")), (1000 * release.figure("setup_slack_ns"),)),
     difference("{:+.1f} ps"), "setup_slack_ns"),
    ("hold slack, worst mode and corner", ">= +5 ps at FF",
     lambda release: (signed_ps(release.figure("hold_slack_ns")), (1000 * release.figure("hold_slack_ns"),)),
     difference("{:+.1f} ps"), "hold_slack_ns"),
    ("core_clk insertion delay at SS, midpoint", "reported",
     lambda release: ("{:.1f}-{:.1f}".format(*release.clock["insertion func SS"]), release.clock["insertion func SS"]),
     difference("{:+.1f} ps"), "clock runs: insertion, func at SS, least and most"),
    ("core_clk late arrival at SS, worst pin", "<= 350 ps",
     lambda release: (f"{release.clock['late func SS']['all']['high']:.1f} ps, "
                      f"{release.clock['late func SS']['all']['over']:,} pins over",
                      (release.clock["late func SS"]["all"]["high"], release.clock["late func SS"]["all"]["over"])),
     lambda before, after: f"{signed('{:+.1f}', after[0] - before[0])} ps, {after[1] - before[1]:+,} pins",
     "clock runs: late arrival, func at SS"),
    ("core_clk skew at SS, SRAM pins included", "<= 80 ps",
     lambda release: (f"{release.clock['skew func SS']:.1f} ps", (release.clock["skew func SS"],)),
     difference("{:+.1f} ps"), "clock runs: skew, func at SS"),
    ("core_clk skew in sign-off", "<= 80 ps; 1.4: 45",
     lambda release: (f"{1000 * release.figure('clock_skew_ns'):.1f} ps", (1000 * release.figure("clock_skew_ns"),)),
     difference("{:+.1f} ps"), "clock_skew_ns"),
    ("flops behind the regional gates", ">= 85%",
     lambda release: (f"{100 * release.clock['gate share'][2]:.1f}%", (100 * release.clock["gate share"][2],)),
     difference("{:+.1f}%"), "clock runs: gate share"),
    ("gate enables, worst setup / hold (ps)", ">= 0",
     lambda release: (f"{release.clock['worst enables']['setup']:+.1f}/{release.clock['worst enables']['hold']:+.1f}",
                      (release.clock["worst enables"]["setup"], release.clock["worst enables"]["hold"])),
     difference("{:+.1f}"), "clock runs: enables, both modes and corners"),
    ("SLVT share of instances", "<= 32%",
     lambda release: (f"{100 * release.clock['slvt share'][2]:.1f}%", (100 * release.clock["slvt share"][2],)),
     difference("{:+.1f}%"), "clock runs: SLVT share"),
    ("static IR drop, worst rail", "<= 3%", single("ir_drop_pct", "{:.2f}%"), difference("{:+.2f}%"),
     "ir_drop_pct"),
    ("router violations, DRC, LVS", "0, clean",
     lambda release: (f"{release.figure('router_violations'):.0f}, DRC {release.figure('drc_violations'):.0f}, "
                      f"LVS {release.check('lvs')}",
                      (release.figure("router_violations"), release.figure("drc_violations"), release.check("lvs"))),
     same_or_not, "router_violations, drc_violations, check lvs"),
    ("slew and load limits", "met",
     lambda release: ("met" if release.check("electrical") == "pass" else release.check("electrical"),
                      (release.check("electrical"),)),
     same_or_not, "check electrical"),
    ("taps within 30 um of every cell", "met",
     lambda release: ("met" if release.item("placement", "taps") == "pass" else release.item("placement", "taps"),
                      (release.item("placement", "taps"),)),
     same_or_not, "check placement, item taps"),
    ("placed standard cells", "--",
     lambda release: (f"{release.clock['placed cells']:,}", (release.clock["placed cells"],)),
     difference("{:+,}"), "clock runs: cells"),
    ("scan shift, 24 chains; reset X check", "pass", lambda release: (release.own_check(), ()), None,
     "own checks of the release run"),
    ("hand-off views read back", "pass", lambda release: (release.own_check(), ()), None,
     "own checks of the release run"),
    ("ECO: cells added / removed / resized", "--",
     lambda release: ("{:,} / {:,} / {:,}".format(*release.eco_counts()), ()), None, "the release's ECO report"),
    ("sign-off", "SIGNOFF PASS",
     lambda release: (f"SIGNOFF {release.verdict}" if release.verdict else NOT_RECORDED, ()), None,
     "verdict of report.json"),
]


def figure_rows(before, after):
    rows = []
    for label, limit, value, change, source in ROWS:
        texts = []
        numbers = []
        for release in (before, after):
            try:
                text, figures = value(release)
            except NotRecorded:
                text, figures = NOT_RECORDED, None
            texts.append(text)
            numbers.append(figures)
        if change is None or None in numbers:
            delta = "--"
        else:
            delta = change(*numbers)
        rows.append([label, limit, texts[0], texts[1], delta, source])
    return rows


def eco_rows(counts, members, path, steps):
    rows = []
    added = members.get("cells added", [])
    kinds = ", ".join(added) if added else "none"
    rows.append(["cells added", f"{count(counts, 'cells added', path):,}", kinds])
    rows.append(["cells removed", f"{count(counts, 'cells removed', path):,}", ""])
    rows.append(["cells resized", f"{count(counts, 'cells resized', path):,}",
                 f"{count(counts, 'threshold swaps among the resized cells', path):,} of them threshold swaps"])
    rows.append(["cells moved", f"{count(counts, 'cells moved', path):,}", ""])
    rows.append(["fill and decap cells removed under new cells",
                 f"{count(counts, 'fill and decap cells removed under new cells', path):,}", ""])
    total = 0
    for step_path, (step_counts, _) in steps:
        step = Path(step_path).stem.removesuffix("_eco")
        nets = count(step_counts, "nets without wires before detailed routing", step_path)
        total += nets
        rows.append([f"nets taken off and routed again, {step} step", f"{nets:,}",
                     f"flow variant {Path(step_path).parent.name}, nets without wires before its detailed route"])
    routed = count(counts, "nets without wires before detailed routing", path)
    if routed != total:
        raise InputError(f"{path} routes {routed} nets again, its steps' reports {total}")
    rows.append(["nets routed again, all steps", f"{routed:,}", ""])
    rows.append(["clock nets drawn again", f"{count(counts, 'clock nets drawn again', path):,}",
                 f"of {count(counts, 'clock nets', path):,} clock nets"])
    return rows


def class_rows(rows):
    table = []
    for row in rows:
        change = "--" if row["change_percent"] == "-" else row["change_percent"] + "%"
        table.append([row["clock"], row["class"], row["nets"], row["rules"], f"{row['before_ff']:.1f}",
                      f"{row['after_ff']:.1f}", change, row["spaced_before"], row["spaced_after"]])
    return table


def rst_table(header, rows):
    return "\n".join(clock_report.rst_table(header, [[str(value) for value in row] for row in rows]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--names", nargs=2, default=["release 1.3", "release 1.4"], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--record", required=True, type=Path, help="the committed sign-off record, runs/signoff.csv")
    parser.add_argument("--record-name", required=True, help="configuration of the earlier release in the record")
    parser.add_argument("--report", required=True, type=Path, help="report.json of the later release's sign-off")
    parser.add_argument("--report-name", required=True, help="configuration that the report must be of")
    parser.add_argument("--before-clock", required=True, type=Path, help="clock runs of the earlier layout")
    parser.add_argument("--after-clock", required=True, type=Path, help="clock runs of the later layout")
    parser.add_argument("--before-eco", type=Path, help="ECO report of the earlier release")
    parser.add_argument("--after-eco", required=True, type=Path, help="ECO report of the later release")
    parser.add_argument("--steps", nargs="+", required=True, type=Path, help="the later ECO's step reports")
    parser.add_argument("--classes", required=True, type=Path, help="clock_classes.tsv of clock_tables.py")
    parser.add_argument("--out", required=True, type=Path, help="output without suffix; .rst and .tsv are written")
    args = parser.parse_args()

    try:
        rst, tsv = build(args)
    except InputError as error:
        print(f"before-after: {error}")
        return 2
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.with_suffix(".rst").write_text(rst)
    args.out.with_suffix(".tsv").write_text(tsv)
    print(rst)
    return 0


def build(args):
    first, second = args.names
    before_eco = None
    if args.before_eco:
        before_eco = (read_counts(args.before_eco)[0], args.before_eco)
    after_counts, after_members = read_counts(args.after_eco)
    report = read_report(args.report, args.report_name)
    before = Release(read_record(args.record, args.record_name),
                     f"{args.record} ({args.record_name})", read_clock(args.before_clock), eco=before_eco)
    after = Release(report["figures"], str(args.report), read_clock(args.after_clock),
                    checks=report["checks"], verdict=report["verdict"], eco=(after_counts, args.after_eco))
    steps = [(path, read_counts(path)) for path in args.steps]
    classes = read_classes(args.classes, [first, second])

    figures = figure_rows(before, after)
    changes = eco_rows(after_counts, after_members, args.after_eco, steps)
    capacitance = class_rows(classes)

    sources = [f"{first}: {args.record} (rows {args.record_name}), clock runs {args.before_clock} of "
               f"{before.clock['layout']}" + (f", ECO report {args.before_eco}" if args.before_eco else ""),
               f"{second}: {args.report} (verdict {report['verdict']}), clock runs {args.after_clock} of "
               f"{after.clock['layout']}, ECO report {args.after_eco}, steps "
               + ", ".join(str(path) for path in args.steps),
               f"clock capacitance: {args.classes}"]
    header = ["figure", "limit or goal", first, second, "change"]
    out = [".. Generated by eco/clock/before_after.py from", ".. " + "\n   ".join(sources), "",
           f"{first.capitalize()} and {second}", "=" * len(f"{first} and {second}"), "",
           rst_table(header, [row[:5] for row in figures]), "",
           f"The {first} column takes sign-off's figures from the committed record, which keeps no coverage, "
           f"mutant, IR, layout check or verdict, so those rows read \"{NOT_RECORDED}\". The clock rows of both "
           "columns come from scripts/clock_report.py on each layout's clock runs (OpenROAD's extraction). "
           "The bench rows take the figure of the workload's run, or of the first run that prints it. The "
           "figures behind each row:", ""]
    out += [f"- {row[0]}: {row[5]}" for row in figures]
    out += ["", f"What the ECO of {second} changed", "-" * len(f"What the ECO of {second} changed"), "",
            rst_table(["change", "count", "detail"], changes), "",
            "Clock capacitance by class", "--------------------------", "",
            "Total capacitance of the clock nets in OpenROAD's extraction (fF), and the nets of each class "
            "with other nets' wires inside their rule's spacing.", "",
            rst_table(["clock", "class", "nets", "rules (nets)", f"{first} fF", f"{second} fF", "change",
                       f"in spacing {first}", f"in spacing {second}"], capacitance), ""]

    lines = ["table\tfigure\tlimit\tbefore\tafter\tchange\tsource"]
    lines += ["\t".join(["figures"] + row) for row in figures]
    lines += ["\t".join(["eco", row[0], "", "", row[1], "", row[2]]) for row in changes]
    lines += ["\t".join(["capacitance", f"{row[0]} {row[1]}", "", row[4], row[5], row[6], f"{row[2]} nets"])
              for row in capacitance]
    return "\n".join(out), "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
