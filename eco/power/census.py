#!/usr/bin/env python3
"""Cell census with causes for release 1.3's ECO cells beside releases 1.1 and 1.2."""
import importlib.util
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "flow"))
import cell_census  # noqa: E402

# Release 1.2's census adds its causes to cell_census when it is loaded.
spec = importlib.util.spec_from_file_location("refill_census", root / "eco" / "refill" / "census.py")
spec.loader.exec_module(importlib.util.module_from_spec(spec))

causes = [cause for cause, _, _ in cell_census.CAUSES]
at = causes.index("functional ECO 1.2: fill and decap") + 1
cell_census.CAUSES[at:at] = [
    ("power ECO: hold cells", r"power_(fix_|touch_)?hold\d+", r".*"),
    ("power ECO: cells", r"power_(eco|setup|drv)\d+", r".*"),
    ("power ECO: buffers resized to hold cells",
     r"(input|output|rebuffer|wire|max_\w+|split|load_slew|fanout)\d+", r"HB.*"),
    ("power ECO: fill and decap", r"(pads|closure|touch)_fill_\d+_\d+", r"FILLER.*|DECAP.*"),
]
cell_census.APART.add("power ECO: fill and decap")
cell_census.STAGES.append("power")

# The ECO pads hold again in cells of its own, so the pins that they pad are counted as well.
flow_hold_endpoints = cell_census.hold_endpoints


def hold_endpoints(path, prefixes=("hold", "eco_func_hold", "eco_shift_hold", "power_hold", "power_fix_hold",
                                    "power_touch_hold")):
    return flow_hold_endpoints(path, prefixes)


cell_census.hold_endpoints = hold_endpoints

if __name__ == "__main__":
    cell_census.main()
