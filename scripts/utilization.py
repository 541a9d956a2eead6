#!/usr/bin/env python3
"""Utilization of a gangway_dcr layout, as the plan defines it.

Utilization is the standard-cell area (scan flops included) plus the area of
the eight SRAMs, over the core area. Each floorplan region is also reported:
its standard-cell area over the part of it that lies outside the SRAMs and
their halos.
"""

import argparse
import json
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEF_FILES = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
]
EXCLUDED_CELLS = re.compile(r"^sg13g2_(fill|decap)_")


class LayoutError(Exception):
    pass


def read_lef_sizes(paths=LEF_FILES):
    """Return {master: (width, height, class)} from LEF files."""
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise LayoutError(f"missing LEF {path}")
        master = None
        macro_class = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    macro_class = None
                elif master and words[0] == "CLASS":
                    macro_class = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]), macro_class)
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Read the parts of a DEF file that the checks need."""
    if not os.path.exists(path):
        raise LayoutError(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {
        "die": [int(value) / scale for value in die.groups()],
        "components": {},
        "pins": {},
        "nets": {},
        "special_layers": set(),
        "net_layers": set(),
    }

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        item = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                item["status"] = word
                item["x"] = int(words[index + 2]) / scale
                item["y"] = int(words[index + 3]) / scale
                item["orient"] = words[index + 5]
        layout["components"][unescape(words[1])] = item

    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        item = {"net": None, "direction": None, "layer": None, "x": None, "y": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                item["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                item["direction"] = words[index + 1]
            elif word == "USE":
                item["use"] = words[index + 1]
            elif word == "LAYER" and item["layer"] is None:
                item["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and item["x"] is None:
                item["x"] = int(words[index + 2]) / scale
                item["y"] = int(words[index + 3]) / scale
        layout["pins"][unescape(words[1])] = item

    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        layout["nets"][unescape(words[1])] = [(unescape(inst), pin) for inst, pin in connections]
        layout["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))

    special = section("SPECIALNETS")
    layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", special))
    return layout


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def macro_boxes(layout, sizes, halo=0.0):
    boxes = {}
    for name, item in layout["components"].items():
        width, height, macro_class = sizes[item["master"]]
        if macro_class != "BLOCK":
            continue
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (item["x"] - halo, item["y"] - halo, item["x"] + width + halo, item["y"] + height + halo)
    return boxes


def measure(layout, floorplan, sizes):
    """Return the utilization of the core and of each region."""
    core = floorplan["core"]
    halo = floorplan["halo"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted({item["master"] for item in layout["components"].values() if item["master"] not in sizes})
    if unknown:
        raise LayoutError(f"masters without a LEF size: {', '.join(unknown)}")

    keepouts = []
    for box in macro_boxes(layout, sizes, halo).values():
        keepouts.append((max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])))

    cell_area = 0.0
    sram_area = 0.0
    region_cells = {name: 0.0 for name in floorplan["regions"]}
    for item in layout["components"].values():
        width, height, macro_class = sizes[item["master"]]
        if macro_class == "BLOCK":
            sram_area += width * height
            continue
        if EXCLUDED_CELLS.match(item["master"]):
            continue
        cell_area += width * height
        if item["x"] is None:
            continue
        center_x = item["x"] + width / 2
        center_y = item["y"] + height / 2
        for name, box in floorplan["regions"].items():
            if box[0] <= center_x < box[2] and box[1] <= center_y < box[3]:
                region_cells[name] += width * height
                break

    regions = {}
    for name, box in floorplan["regions"].items():
        free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, keepout) for keepout in keepouts)
        regions[name] = {
            "cell_area_um2": region_cells[name],
            "free_area_um2": free,
            "utilization": region_cells[name] / free if free > 0 else float("inf"),
        }
    return {
        "core_area_um2": core_area,
        "cell_area_um2": cell_area,
        "sram_area_um2": sram_area,
        "utilization": (cell_area + sram_area) / core_area,
        "regions": regions,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("floorplan", help="floorplan.json written by the floorplan stage")
    parser.add_argument("--json", help="also write the figures to this file")
    args = parser.parse_args()
    try:
        with open(args.floorplan) as handle:
            floorplan = json.load(handle)
        result = measure(read_def(args.def_file), floorplan, read_lef_sizes())
    except (LayoutError, OSError, KeyError, ValueError) as error:
        print(f"utilization: {error}", file=sys.stderr)
        return 1

    print(f"core area      {result['core_area_um2']:12.0f} um2")
    print(f"cell area      {result['cell_area_um2']:12.0f} um2")
    print(f"sram area      {result['sram_area_um2']:12.0f} um2")
    print(f"utilization    {100 * result['utilization']:11.1f} %")
    print()
    print(f"{'region':24s} {'cells um2':>12s} {'free um2':>12s} {'util %':>8s}")
    for name, region in result["regions"].items():
        print(f"{name:24s} {region['cell_area_um2']:12.0f} {region['free_area_um2']:12.0f} "
              f"{100 * region['utilization']:8.1f}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
