#!/usr/bin/env python3
"""Write design.json for the patched copy: every file path points into the copy."""
import json
import os
import sys

design_path, copy_dir = sys.argv[1], sys.argv[2]
with open(design_path) as handle:
    design = json.load(handle)


def moved(path):
    copied = os.path.join(copy_dir, path)
    if not os.path.exists(copied):
        sys.exit(f"{path}: not in the patched copy")
    return copied


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
