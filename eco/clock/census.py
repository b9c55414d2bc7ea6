#!/usr/bin/env python3
"""Cell census with causes for release 1.4's ECO cells beside releases 1.1 to 1.3."""
import importlib.util
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "eco" / "power"))

# Release 1.3's census adds its causes, and release 1.2's, to cell_census when it is loaded.
spec = importlib.util.spec_from_file_location("power_census", root / "eco" / "power" / "census.py")
power_census = importlib.util.module_from_spec(spec)
spec.loader.exec_module(power_census)
cell_census = power_census.cell_census

causes = [cause for cause, _, _ in cell_census.CAUSES]
at = causes.index("power ECO: fill and decap") + 1
cell_census.CAUSES[at:at] = [
    ("clock ECO: hold cells", r"clock_hold\d+", r".*"),
    ("clock ECO: cells", r"clock_(setup|drv)\d+", r".*"),
    ("clock ECO: fill and decap", r"(respace|clock_touch)_fill_\d+_\d+", r"FILLER.*|DECAP.*"),
]
cell_census.APART.add("clock ECO: fill and decap")
cell_census.STAGES.append("clock")


def hold_endpoints(path):
    return power_census.hold_endpoints(path, prefixes=("hold", "eco_func_hold", "eco_shift_hold", "power_hold",
                                                       "power_fix_hold", "power_touch_hold", "clock_hold"))


cell_census.hold_endpoints = hold_endpoints

if __name__ == "__main__":
    cell_census.main()
