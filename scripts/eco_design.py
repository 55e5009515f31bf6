#!/usr/bin/env python3
"""Writes the design description of the patched copy, with its paths from the repository's root.

Usage: eco_design.py COPY > DESIGN.json

The bench runs from the root, so each run also gets +cases= with the copy's case folder.
"""

import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
design = json.load(open(copy / "design.json"))


def moved(path):
    target = copy / path
    if not target.exists():
        sys.exit(f"eco_design: {target} is missing")
    return str(target)


design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={copy / 'tests/cases'}" for run in bench["plusargs"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
