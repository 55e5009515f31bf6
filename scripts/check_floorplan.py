#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan rules of a flow settings file (flow/config.mk or a derivative's).

Usage: check_floorplan.py PLACED.def CONFIG.mk LEF...
"""

import os
import re
import sys
from fnmatch import fnmatch

# Port groups: edge, layer, and whether the group must sit at the edge's midpoint.
PIN_GROUPS = [
    (("fill_*", "rb_*", "trig_in"), "west", "horizontal", False),
    (("smp_*",), "east", "horizontal", False),
    (("clk_smp", "rst_n"), "south", "vertical", True),
    (("scan_*",), "south", "vertical", False),
]
MIDPOINT_REACH_UM = 20.0
UTILIZATION_ABOVE = 0.10  # taps are counted; repair buffers add the rest
UTILIZATION_BELOW = 0.02
ASPECT_TOLERANCE = 0.02
TOP_EDGE_TOLERANCE_UM = 0.01
SITE_WIDTH_UM = 0.46


def read_config(path, settings=None):
    # A derivative's settings include the released block's from the repository root and override them.
    settings = {} if settings is None else settings
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    for line in open(path):
        included = re.match(r"\s*include\s+\$\(WPE_ROOT\)/(\S+)\s*$", line)
        if included:
            read_config(os.path.join(root, included.group(1)), settings)
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": [], "pins": [], "rows": [], "special": [], "wires": []}
    design["dbu"] = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x), int(y), int(count_x) * int(step_x), int(count_y)))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"].append((name.replace("\\", ""), master, status, int(x), int(y), orient))

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        box = None
        if layers and place:
            x, y = int(place.group(1)), int(place.group(2))
            _, x0, y0, x1, y1 = layers[0]
            box = (x + int(x0), y + int(y0), x + int(x1), y + int(y1))
        design["pins"].append({
            "name": name.group(1).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layers": sorted({layer[0] for layer in layers}),
            "box": box,
        })

    for name, kind in (("SPECIALNETS", "special"), ("NETS", "wires")):
        section = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not section:
            continue
        for entry in section.group(1).split(";"):
            net = re.search(r"-\s+(\S+)", entry)
            if not net:
                continue
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(met\d|li1)", entry))
            design[kind].append((net.group(1), use.group(1) if use else "SIGNAL", layers))
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(def_path, config_path, lef_paths):
    settings = read_config(config_path)
    sizes = read_lef_sizes(lef_paths)
    design = read_def(def_path)
    dbu = design["dbu"]
    faults = []

    # DIE AND UTILIZATION
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = (die_x1 - die_x0) / dbu
    die_height = (die_y1 - die_y0) / dbu
    aspect = float(settings["FLOOR_ASPECT"])
    if die_width < die_height or abs(die_width / die_height - aspect) > ASPECT_TOLERANCE * aspect:
        faults.append("die %.1f x %.1f um is not %.2f:1, wider than tall" % (die_width, die_height, aspect))

    rows = design["rows"]
    if not rows:
        faults.append("no placement rows")
        return faults, {}
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), 0]
    row_pitch = sorted({row[1] for row in rows})
    pitch = min(b - a for a, b in zip(row_pitch, row_pitch[1:])) if len(row_pitch) > 1 else 0
    core[3] = max(row[1] for row in rows) + pitch
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu

    cell_area = 0.0
    macro_area = 0.0
    macros = []
    cells = []
    for name, master, status, x, y, orient in design["components"]:
        if master not in sizes:
            faults.append("no LEF size for %s (%s)" % (master, name))
            continue
        width, height, block = sizes[master]
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        if orient in ("E", "W", "FE", "FW"):
            box = (x, y, x + round(height * dbu), y + round(width * dbu))
        if block:
            macro_area += width * height
            macros.append((name, master, status, orient, box))
        else:
            cell_area += width * height
            cells.append((name, box))
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["FLOOR_UTILIZATION"])
    if not target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE:
        faults.append("utilization %.3f outside %.2f to %.2f" %
                      (utilization, target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE))

    # MACROS
    halo = float(settings["MACRO_HALO"]) * dbu
    grid = float(settings["MACRO_TOP_GRID"])
    offset = float(settings["MACRO_TOP_OFFSET"])
    for index, (name, master, status, orient, box) in enumerate(macros):
        if orient != "N":
            faults.append("macro %s is %s, not R0" % (name, orient))
        if status != "FIXED":
            faults.append("macro %s is %s, not fixed" % (name, status))
        if not (core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]):
            faults.append("macro %s leaves the core" % name)
        top = box[3] / dbu
        if abs((top - offset) - grid * round((top - offset) / grid)) > TOP_EDGE_TOLERANCE_UM:
            faults.append("macro %s top edge %.3f um is not %.1f um above a multiple of %.1f um" %
                          (name, top, offset, grid))
        if abs(box[0] / dbu / SITE_WIDTH_UM - round(box[0] / dbu / SITE_WIDTH_UM)) > 1e-6:
            faults.append("macro %s at x %.3f um is off the site grid" % (name, box[0] / dbu))
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for other in macros[index + 1:]:
            if overlap(keep_out, other[4]):
                faults.append("macros %s and %s are closer than the halo" % (name, other[0]))
        crowding = [cell for cell, cell_box in cells if overlap(keep_out, cell_box)]
        if crowding:
            faults.append("%d cells inside the halo of %s, such as %s" % (len(crowding), name, crowding[0]))
        for x, y, width, _ in rows:
            if overlap(keep_out, (x, y, x + width, y + pitch)):
                faults.append("a row at y %.2f um runs inside the halo of %s" % (y / dbu, name))
                break

    # ROWS BESIDE MACROS
    least_row = float(settings["MIN_ROW_WIDTH"]) * dbu
    narrow = [row for row in rows if row[2] < least_row]
    if narrow:
        faults.append("%d row pieces narrower than %s um, the first at y %.2f um" %
                      (len(narrow), settings["MIN_ROW_WIDTH"], narrow[0][1] / dbu))

    # PINS
    layers = {"horizontal": settings["PIN_LAYER_HOR"], "vertical": settings["PIN_LAYER_VER"]}
    for pin in design["pins"]:
        name = pin["name"]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = next((entry for entry in PIN_GROUPS if any(fnmatch(name, pattern) for pattern in entry[0])), None)
        if group is None:
            faults.append("port %s belongs to no pin group" % name)
            continue
        if pin["box"] is None:
            faults.append("port %s is not placed" % name)
            continue
        _, edge, direction, at_midpoint = group
        box = pin["box"]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        sides = {"west": box[0] == die_x0, "east": box[2] == die_x1, "south": box[1] == die_y0}
        if not sides[edge]:
            faults.append("port %s at (%.2f, %.2f) is not on the %s edge" % (name, x / dbu, y / dbu, edge))
            continue
        along, start, end = (y, die_y0, die_y1) if edge in ("west", "east") else (x, die_x0, die_x1)
        length = end - start
        if at_midpoint and abs(along - (start + length / 2)) > MIDPOINT_REACH_UM * dbu:
            faults.append("port %s is %.1f um from the %s midpoint" %
                          (name, abs(along - (start + length / 2)) / dbu, edge))
        if not start + length / 3 <= along <= start + 2 * length / 3:
            faults.append("port %s is outside the middle third of the %s edge" % (name, edge))
        if pin["layers"] != [layers[direction]]:
            faults.append("port %s is on %s, not %s" % (name, ", ".join(pin["layers"]), layers[direction]))

    # ROUTING LAYERS
    top_signal = int(settings["MAX_ROUTING_LAYER"].replace("met", ""))
    power_layer = settings["POWER_LAYER"]
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != [power_layer]:
                faults.append("supply pin %s is on %s, not %s" % (pin["name"], ", ".join(pin["layers"]), power_layer))
            continue
        above = [layer for layer in pin["layers"] if layer.startswith("met") and int(layer[3:]) > top_signal]
        if above:
            faults.append("signal port %s is on %s" % (pin["name"], ", ".join(above)))
    for net, use, used in design["special"]:
        if power_layer in used and use not in ("POWER", "GROUND"):
            faults.append("special net %s (%s) uses %s" % (net, use, power_layer))
    for net, use, used in design["wires"]:
        above = [layer for layer in used if layer.startswith("met") and int(layer[3:]) > top_signal]
        if above:
            faults.append("signal net %s is routed on %s" % (net, ", ".join(sorted(above))))
    if settings["MAX_ROUTING_LAYER"] != "met4" or power_layer != "met5":
        faults.append("routing layers are %s to %s with %s for power, not met1 to met4 with met5" %
                      (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"], power_layer))

    figures = {"die_um": (die_width, die_height), "core_um2": core_area, "utilization": utilization,
               "macros": len(macros), "cells": len(cells)}
    return faults, figures


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip())
        return 2
    faults, figures = check(sys.argv[1], sys.argv[2], sys.argv[3:])
    if figures:
        print("die %.2f x %.2f um, core %.0f um2, utilization %.3f, %d macros, %d cells" % (
            figures["die_um"][0], figures["die_um"][1], figures["core_um2"], figures["utilization"],
            figures["macros"], figures["cells"]))
    for fault in faults:
        print("FAIL", fault)
    print("floorplan check: %s (%d faults)" % ("failed" if faults else "passed", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
