#!/usr/bin/env python3
"""Compare two GDS files of one block layer by layer, by the XOR of their flattened shapes."""

import argparse
import hashlib
import multiprocessing
from concurrent.futures import ProcessPoolExecutor
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
LAYER_PROPERTIES = KIT / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
SHOWN = 8
GDS_HEADER = bytes([0, 6, 0, 2])


class GdsError(Exception):
    pass


def read_names(path):
    """{(layer, datatype): name} from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise GdsError(f"cannot read layer names from {path}: {error}") from None
    names = {}
    for node in root.iter("properties"):
        match = re.match(r"(\d+)/(\d+)\b", node.findtext("source") or "")
        if match and node.findtext("name"):
            names.setdefault((int(match.group(1)), int(match.group(2))), node.findtext("name"))
    if not names:
        raise GdsError(f"{path} names no layer")
    return names


def allowed_layers(items, names):
    """Layer numbers whose every datatype may differ, and single (layer, datatype) pairs that may."""
    numbers, pairs = set(), set()
    for item in items:
        match = re.fullmatch(r"(\d+)(?:/(\d+))?", item)
        if match and match.group(2) is None:
            numbers.add(int(match.group(1)))
        elif match:
            pairs.add((int(match.group(1)), int(match.group(2))))
        elif "." in item:
            found = [key for key, name in names.items() if name == item]
            if not found:
                raise GdsError(f"no layer named {item} in the layer properties")
            pairs.update(found)
        else:
            found = {number for (number, _), name in names.items() if name.split(".")[0] == item}
            if not found:
                raise GdsError(f"no layer named {item} in the layer properties")
            numbers.update(found)
    return numbers, pairs


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_layout(path, top):
    if not Path(path).is_file():
        raise GdsError(f"{path}: no such file")
    # check the format first, because the reader takes DEF, LEF and OASIS as well
    with open(path, "rb") as handle:
        if handle.read(4) != GDS_HEADER:
            raise GdsError(f"{path}: not a GDS file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise GdsError(f"{path}: {str(error).split(' in Layout.read')[0]}") from None
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        raise GdsError(f"{path}: cells {', '.join(sorted(ghosts)[:SHOWN])} are placed but never defined")
    if top:
        cell = layout.cell(top)
        if cell is None:
            raise GdsError(f"{path}: no cell {top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(sorted(cell.name for cell in tops)) or "none"
            raise GdsError(f"{path}: top cells {names}; name one with --top")
        cell = tops[0]
    return layout, cell


def present(layout, cell):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()}


def texts(layout, cell, index):
    """The flattened texts of a layer, as a count of (string, x, y)."""
    if all(next(iter(each.shapes(index).each(db.Shapes.STexts)), None) is None for each in layout.each_cell()):
        return Counter()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return Counter((text.string, text.x, text.y) for text in db.Texts(shapes).each())


# set in the parent before the workers fork, and read by them
LAYOUTS = []
STORE = None


def compare_layer(key):
    """(layer, datatype), shapes in each file, XOR shapes and XOR area in dbu2."""
    global STORE
    # Each worker keeps one store for both layouts, so that the XOR runs cell
    # by cell on their common hierarchy instead of on millions of flat shapes.
    if STORE is None:
        STORE = db.DeepShapeStore()
        STORE.threads = 1
    polygons, labels = [], []
    for layout, cell in LAYOUTS:
        index = layout.find_layer(*key)
        polygons.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index), STORE))
        labels.append(Counter() if index is None else texts(layout, cell, index))
    difference = polygons[0] ^ polygons[1]
    count, area = 0, 0
    if not difference.is_empty():
        difference.flatten()
        merged = difference.merged()
        count, area = merged.count(), merged.area()
    unmatched = sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
    return (key, *(region.count() + sum(found.values()) for region, found in zip(polygons, labels)),
            count + unmatched, area)


def compare(first, second, jobs):
    """Rows of (layer, datatype), shapes in each file, XOR shapes and XOR area in um2."""
    if abs(first[0].dbu - second[0].dbu) > 1e-12:
        raise GdsError(f"database units differ: {first[0].dbu} against {second[0].dbu} um")
    LAYOUTS[:] = [first, second]
    keys = sorted(present(*first) | present(*second))
    with ProcessPoolExecutor(jobs, mp_context=multiprocessing.get_context("fork")) as pool:
        rows = list(pool.map(compare_layer, keys))
    scale = first[0].dbu ** 2
    return [(key, one, two, count, area * scale) for key, one, two, count, area in rows]


def table(rows):
    widths = [max(len(cell) for cell in column) for column in zip(*rows)]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS file, such as that of the released layout")
    parser.add_argument("second", help="GDS file to hold against it")
    parser.add_argument("--top", help="top cell, when a file holds several")
    parser.add_argument("--allow", nargs="+", default=[], metavar="LAYER",
                        help="layers that may differ: a name (Metal2, every datatype, or Metal2.pin), "
                             "a number (10, every datatype) or layer/datatype (10/2)")
    parser.add_argument("--layer-properties", default=str(LAYER_PROPERTIES), help="layer names, a KLayout .lyp file")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once, one process each")
    parser.add_argument("--out", help="write the table to this file as well")
    args = parser.parse_args()
    if args.jobs < 1:
        parser.error("--jobs must be 1 or more")

    try:
        names = read_names(args.layer_properties)
        numbers, pairs = allowed_layers(args.allow, names)
        first = read_layout(args.first, args.top)
        second = read_layout(args.second, args.top)
        if first[1].name != second[1].name:
            raise GdsError(f"top cell {first[1].name} against {second[1].name}")
        rows = compare(first, second, args.jobs)
    except (GdsError, RuntimeError) as error:
        print(f"compare_gds: FAIL cannot compare: {error}")
        return 2

    lines = [f"first:  {args.first} (sha256 {sha256(args.first)})",
             f"second: {args.second} (sha256 {sha256(args.second)})",
             f"top cell {first[1].name}, flattened; shapes are polygons and texts, XOR area in um2", ""]
    if args.allow:
        lines += [f"allowed to differ: {' '.join(args.allow)}", ""]
    cells = [["layer", "name", "first", "second", "xor shapes", "xor area", "result"]]
    changed, faults = [], []
    for key, count_one, count_two, count, area in rows:
        label = f"{names.get(key, 'unnamed')} ({key[0]}/{key[1]})"
        if count == 0:
            result = "same"
        elif key[0] in numbers or key in pairs:
            result = "differs, allowed"
            changed.append(label)
        else:
            result = "DIFFERS"
            faults.append(label)
        cells.append([f"{key[0]}/{key[1]}", names.get(key, "unnamed"), str(count_one), str(count_two), str(count),
                      f"{area:.6f}", result])
    lines += table(cells) + [""]
    if faults:
        lines.append(f"FAIL layers differ that may not: {', '.join(faults)}")
    elif changed:
        lines.append(f"PASS only allowed layers differ: {', '.join(changed)}")
    else:
        lines.append("PASS no layer differs")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
