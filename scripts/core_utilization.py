#!/usr/bin/env python3
"""Reports the core utilization of a placed or final DEF against the floorplan's start.

Usage: core_utilization.py LAYOUT.def CONFIG.mk WORK_DIR LEF...

Filler cells are taken out of a copy of the DEF first, and the floorplan check runs on that copy.
"""

import re
import sys
from fnmatch import fnmatch
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

FILLERS = "sky130_fd_sc_hd__fill_*"
TAP_CELL = "sky130_fd_sc_hd__tapvpwrvgnd_1"
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def without_fillers(layout, work):
    """The DEF itself, or a copy without filler components and the number of them left out."""
    text = Path(layout).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no COMPONENTS section" % layout)
    kept = []
    dropped = 0
    for entry in re.split(r"(?<=;)\n", section.group(2)):
        match = COMPONENT.match(entry)
        if match and fnmatch(match.group(1), FILLERS):
            dropped += 1
        elif entry.strip():
            kept.append(entry)
    if not dropped:
        return layout, 0
    body = "COMPONENTS %d ;\n%s\n" % (int(section.group(1)) - dropped, "\n".join(kept))
    copy = Path(work) / (Path(layout).stem + "_no_fillers.def")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text[:section.start()] + body + text[section.start(2) + len(section.group(2)):])
    return str(copy), dropped


def main():
    if len(sys.argv) < 5:
        print(__doc__.strip())
        return 2
    layout, config, work, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    lines = ["core utilization of %s" % Path(layout).name]
    faults = []
    try:
        checked, fillers = without_fillers(layout, work)
        floorplan_faults, figures = check_floorplan.check(checked, config, lefs)
        start = float(check_floorplan.read_config(config)["FLOOR_UTILIZATION"])
        sizes = check_floorplan.read_lef_sizes(lefs)
        design = check_floorplan.read_def(checked)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        faults.append("the floorplan check could not run: %s" % error)
    else:
        faults += floorplan_faults
        if "utilization" not in figures:
            faults.append("the floorplan check gave no utilization")
        else:
            areas = {"standard cells": 0.0, "tap cells": 0.0, "macros": 0.0}
            counts = dict.fromkeys(areas, 0)
            for _, master, _, _, _, _ in design["components"]:
                if master not in sizes:
                    continue
                width, height, block = sizes[master]
                kind = "macros" if block else "tap cells" if master == TAP_CELL else "standard cells"
                areas[kind] += width * height
                counts[kind] += 1
            core = figures["core_um2"]
            lines.append("%-16s %8s %12s %8s" % ("", "count", "area (um2)", "share"))
            for kind in areas:
                lines.append("%-16s %8d %12.0f %8.3f" % (kind, counts[kind], areas[kind], areas[kind] / core))
            lines.append("%-16s %8s %12.0f %8.3f" % ("core", "", core, figures["utilization"]))
            lines.append("%d filler cells left out" % fillers)
            lines.append("floorplan start %.2f, now %.3f (%+.3f), allowed %.2f to %.2f" %
                         (start, figures["utilization"], figures["utilization"] - start,
                          start - check_floorplan.UTILIZATION_BELOW, start + check_floorplan.UTILIZATION_ABOVE))
            total = sum(areas.values()) / core
            if abs(total - figures["utilization"]) > 0.001:
                faults.append("cell areas give %.3f, the floorplan check %.3f" % (total, figures["utilization"]))

    lines += ["FAIL %s" % fault for fault in faults]
    lines.append("core utilization: %s (%d faults)" % ("failed" if faults else "passed", len(faults)))
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
