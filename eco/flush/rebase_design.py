#!/usr/bin/env python3
"""Point a copied design file at the copy's sources, so that it runs from the project's root."""
import json
import os
import sys

design_path, copy_root = sys.argv[1], sys.argv[2]
with open(design_path) as handle:
    design = json.load(handle)


def rebase(path):
    copied = os.path.join(copy_root, path)
    if not os.path.exists(copied):
        sys.exit(f"rebase_design: {path} is not in {copy_root}")
    return copied


design["files"] = [rebase(path) for path in design["files"]]
design["bench"]["files"] = [rebase(path) for path in design["bench"]["files"]]
design["model"] = rebase(design["model"])
for macro in design["macros"]:
    if macro.get("model"):
        macro["model"] = rebase(macro["model"])

with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
