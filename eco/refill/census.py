#!/usr/bin/env python3
"""Cell census with causes for release 1.2's ECO cells and fill beside release 1.1's."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import cell_census  # noqa: E402

causes = [cause for cause, _, _ in cell_census.CAUSES]
at = causes.index("functional ECO: fill and decap") + 1
cell_census.CAUSES[at:at] = [
    ("functional ECO 1.2: cells", r"refill_eco\d+", r".*"),
    ("functional ECO 1.2: fill and decap", r"refill_fill_\d+_\d+", r"FILLER.*|DECAP.*"),
]
cell_census.APART.add("functional ECO 1.2: fill and decap")
cell_census.STAGES.append("refill")

if __name__ == "__main__":
    cell_census.main()
