#!/usr/bin/env python3
"""Read a hand-off package back with OpenSTA and KLayout and hold it to the final layout."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff import (CORNERS, MANIFEST, MODES, HandoffError, gds_comparison, gds_statement,  # noqa: E402
                     read_manifest, read_statements, sha256, spare_statement)
from spare_cells import TIE_CELLS, USE_COLUMNS, use_table  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FORBIDDEN_LAYER = "TopMetal2"
SPARE = re.compile(r"spare_(\d+)_(tie|\d+)")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Check:
    def __init__(self):
        self.passes = 0
        self.failures = []

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def box_text(box, dbu=0.001):
    return f"({box[0] * dbu:.3f} {box[1] * dbu:.3f}) ({box[2] * dbu:.3f} {box[3] * dbu:.3f})"


def read_layer_map(path):
    """{(layer, datatype): (name, purpose)} of the pin, obstruction, label and outline layers."""
    layers = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = words
        if name == "NAME":
            name, purposes = purposes.split("/")[0], "NAME"
        for purpose in purposes.split(","):
            layers.setdefault((int(number), int(datatype)), (name, purpose))
    return layers


# the final layout

def read_def(path):
    """Design, die, pins and the layers that wires use, from a DEF file."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not design or not die:
        raise HandoffError(f"{path}: no UNITS, DESIGN or rectangular DIEAREA")
    scale = 1000 / int(units.group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    pins = {}
    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        ports = [[]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                if ports[-1]:
                    ports.append([])
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                numbers = [int(words[index + offset]) for offset in (1, 2, 5, 6)]
                ports[-1].append(("shape", layer, numbers))
                index += 7
                continue
            elif word in ("POLYGON", "VIA"):
                raise HandoffError(f"{path}: pin {name} has a {word}, which this check does not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1].append(("place", int(words[index + 2]), int(words[index + 3]), words[index + 5]))
                index += 6
                continue
            index += 1
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if len(places) != 1:
                raise HandoffError(f"{path}: pin {name} has a port without one placement")
            _, x, y, orient = places[0]
            for _, layer, (x1, y1, x2, y2) in (item for item in port if item[0] == "shape"):
                corners = [ORIENTATIONS[orient](x1, y1), ORIENTATIONS[orient](x2, y2)]
                xs = sorted(round((x + point[0]) * scale) for point in corners)
                ys = sorted(round((y + point[1]) * scale) for point in corners)
                pin["shapes"].add((layer, (xs[0], ys[0], xs[1], ys[1])))
        pins[name] = pin

    wires = set()
    for name in ("NETS", "SPECIALNETS"):
        wires.update(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW) (\w+)", section(name)))
    return {
        "design": design.group(1),
        "die": tuple(round(int(value) * scale) for value in die.groups()),
        "pins": pins,
        "wires": wires,
    }


# KLayout reads of the LEF and the GDS

def read_lef(path, layer_map, top):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(layer_map)
    config.produce_lef_pins = True
    config.produce_obstructions = True
    config.produce_cell_outlines = True
    config.pin_property_name = "pin"
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(str(path), options)
    cell = layout.cell(top)
    if cell is None:
        raise HandoffError(f"{path}: no macro {top}, only {[item.name for item in layout.each_cell()]}")
    names = read_layer_map(layer_map)
    pins = defaultdict(set)
    obstructions = defaultdict(list)
    outline = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name, purpose = names.get((info.layer, info.datatype), (None, None))
        for shape in cell.shapes(index).each():
            box = shape.bbox()
            if not shape.is_box() and db.Region(shape.polygon).area() != box.area():
                raise HandoffError(f"{path}: a shape on {info} is not a rectangle")
            edges = (box.left, box.bottom, box.right, box.top)
            if purpose == "LEFOBS":
                obstructions[name].append(edges)
            elif purpose == "PIN" and info.datatype != 0:
                pins[shape.property("pin")].add((name, edges))
            elif purpose == "ALL" and info.datatype == 4 or name == "OUTLINE":
                outline.append(edges)
    return {"pins": dict(pins), "obstructions": dict(obstructions), "outline": outline}


def read_gds(path, layer_map, top):
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise HandoffError(f"{path}: top cells {tops}, not {top} alone")
    cell = layout.top_cell()
    scale = round(layout.dbu * 1000 * 1000) / 1000
    names = read_layer_map(layer_map)

    def edges(box):
        return tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))

    pins = defaultdict(set)
    labels = []
    drawn = {}
    boundary = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name, purpose = names.get((info.layer, info.datatype), (None, None))
        if purpose == "PIN" and info.datatype != 0:
            for shape in cell.shapes(index).each():
                if not shape.is_text():
                    pins[name].add(edges(shape.bbox()))
        elif purpose == "NAME":
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    labels.append((shape.text_string, name, round(shape.text.x * scale), round(shape.text.y * scale)))
        elif info.datatype == 0 and name and not cell.bbox_per_layer(index).empty():
            drawn[name] = edges(cell.bbox_per_layer(index))
        elif purpose == "ALL" and info.datatype == 4:
            boundary += [edges(shape.bbox()) for shape in cell.shapes(index).each()]
    return {"extent": edges(cell.bbox()), "pins": dict(pins), "labels": labels, "drawn": drawn, "boundary": boundary}


# OpenSTA read of the Liberty files

def read_liberty(path, folder):
    listing = Path(folder) / (Path(path).name + ".listing")
    environment = {**os.environ, "HANDOFF_LIBERTY": str(Path(path).resolve()), "HANDOFF_LISTING": str(listing)}
    result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "flow" / "handoff_liberty.tcl")],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not listing.is_file():
        raise HandoffError(f"sta cannot read {path}: {(result.stdout + result.stderr).strip()[-300:]}")
    cells = {}
    cell = None
    for line in listing.read_text().splitlines():
        kind, _, rest = line.partition(" ")
        if kind == "cell":
            cell = cells.setdefault(rest.split("/")[-1], {"pins": {}, "arcs": []})
        elif kind == "pin" and cell is not None:
            name, direction = rest.rsplit(" ", 1)
            cell["pins"][name] = direction
        elif kind == "arc" and cell is not None:
            start, end, role = rest.split(" ", 2)
            cell["arcs"].append((start, end, role))
        else:
            raise HandoffError(f"{listing}: cannot read '{line}'")
    return cells


def check_liberty(check, package, top, layout, folder):
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    models = {}
    for corner in CORNERS:
        path = package / f"{top}_{corner}.lib"
        if not check.expect(path.is_file(), f"{path.name} is missing"):
            continue
        cells = read_liberty(path, folder)
        if not check.expect(list(cells) == [top], f"{path.name} holds cells {list(cells)}, not {top} alone"):
            continue
        cell = cells[top]
        roles = Counter(role for _, _, role in cell["arcs"])
        clocks = sorted({start for start, _, role in cell["arcs"] if role == "Reg Clk to Q"})
        directions = Counter(cell["pins"].values())
        print(f"liberty {corner}: cell {top}, {len(cell['pins'])} pins "
              f"({', '.join(f'{count} {kind}' for kind, count in sorted(directions.items()))}), "
              f"{len(cell['arcs'])} arcs ({', '.join(f'{count} {role}' for role, count in sorted(roles.items()))})")
        groups = defaultdict(list)
        for pin, direction in cell["pins"].items():
            arcs = sorted({role if start == "-" else f"{role} from {start}"
                           for start, end, role in cell["arcs"] if end == pin and start != pin}
                          | {f"{role} to {'itself' if end == pin else 'other pins'}"
                             for start, end, role in cell["arcs"] if start == pin})
            groups[(direction, ", ".join(arcs) or "no arc")].append(pin)
        for (direction, arcs), names in sorted(groups.items()):
            shown = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
            print(f"  {len(names)} {direction}, {arcs}: {shown}")
        check.expect(set(cell["pins"]) == set(signal),
                     f"{path.name}: pins {sorted(set(cell['pins']) ^ set(signal))[:6]} are not in both the Liberty "
                     f"and the layout")
        wrong = [name for name, direction in cell["pins"].items()
                 if name in signal and (signal[name]["direction"] or "").lower() != direction]
        check.expect(not wrong, f"{path.name}: {wrong[:6]} have another direction in the layout")
        check.expect(clocks, f"{path.name}: no clock pin launches an output")
        for clock in clocks:
            latency = {role for start, end, role in cell["arcs"] if end == clock and start == "-"}
            check.expect(latency == {"min clock tree path", "max clock tree path"},
                         f"{path.name}: {clock} has no min and max insertion arcs")
        models[corner] = (cell["pins"], Counter(cell["arcs"]))
    if len(models) == len(CORNERS):
        first, *others = models.values()
        check.expect(all(model == first for model in others), "the Liberty corners differ in pins or arcs")


def check_package(check, package, top, release=None, revision=None, grade=None):
    manifest = package / MANIFEST
    if not check.expect(manifest.is_file(), f"{MANIFEST} is missing"):
        return
    entries = read_manifest(manifest)
    title = manifest.read_text().splitlines()[0]
    print(f"manifest: {title}")
    if release is not None:
        named = f"release {release}, revision {revision}, " + (f"grade {grade}, " if grade else "") + "run "
        check.expect(f" hand-off, {named}" in title,
                     f"the manifest names '{title}', not {named.removesuffix(', run ')}")
    present = {str(path.relative_to(package)) for path in package.rglob("*") if path.is_file()} - {MANIFEST}
    for name in sorted(set(entries) - present):
        check.expect(False, f"{name} is in the manifest but missing")
    for name in sorted(present - set(entries)):
        check.expect(False, f"{name} is not in the manifest")
    for name in sorted(set(entries) & present):
        size, digest = entries[name]
        path = package / name
        check.expect(path.stat().st_size == size and sha256(path) == digest, f"{name} differs from its manifest entry")
    required = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.scan.txt", f"signoff/{top}.report.json",
                "reports/sdc_proof.txt", "abutment/lanes/summary.txt", "abutment/flat/summary.txt",
                "abutment/tm2_spacing.txt", "abutment/gangway_pair.summary.txt"]
    required += [f"{top}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    required += [f"{top}.{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS]
    for name in required:
        check.expect(name in entries and name in present, f"{name} is missing from the package")
    print(f"manifest: {len(entries)} files, {len(required)} required")


def check_layout(check, package, top, layout, layer_map):
    lef_path, gds_path = package / f"{top}.lef", package / f"{top}.gds"
    if not check.expect(lef_path.is_file() and gds_path.is_file(), "the LEF or the GDS is missing"):
        return
    lef = read_lef(lef_path, layer_map, top)
    gds = read_gds(gds_path, layer_map, top)

    # outline
    die = layout["die"]
    print(f"outline: DEF die {box_text(die)}, LEF size {', '.join(box_text(box) for box in lef['outline'])}, "
          f"GDS boundary {', '.join(box_text(box) for box in gds['boundary'])}, GDS extent {box_text(gds['extent'])}")
    check.expect(lef["outline"] == [die], "the LEF's SIZE and origin are not the DEF's die area")
    check.expect(gds["boundary"] == [die], "the GDS's boundary is not the DEF's die area")
    check.expect(gds["extent"] == die, "the GDS reaches beyond the die area or falls short of it")

    # pins
    pins = layout["pins"]
    check.expect(set(lef["pins"]) == set(pins),
                 f"pins {sorted(set(lef['pins']) ^ set(pins))[:6]} are not in both the LEF and the DEF")
    moved = [name for name in sorted(set(lef["pins"]) & set(pins)) if lef["pins"][name] != pins[name]["shapes"]]
    for name in moved[:10]:
        check.expect(False, f"pin {name}: LEF {sorted(lef['pins'][name])[:2]}, DEF {sorted(pins[name]['shapes'])[:2]}")
    defined = defaultdict(set)
    for pin in pins.values():
        for layer, box in pin["shapes"]:
            defined[layer].add(box)
    for layer in sorted(set(defined) | set(gds["pins"])):
        ours, theirs = defined.get(layer, set()), gds["pins"].get(layer, set())
        check.expect(ours == theirs, f"{layer}: {len(ours - theirs)} DEF pin shapes are not in the GDS and "
                                     f"{len(theirs - ours)} GDS pin shapes are not in the DEF")
    labelled = defaultdict(list)
    for text, layer, x, y in gds["labels"]:
        labelled[text].append(layer)
        shapes = pins.get(text, {"shapes": set()})["shapes"]
        check.expect(any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                         for shape_layer, box in shapes), f"GDS label {text} on {layer} lies on no pin of that name")
    check.expect(set(labelled) == set(pins),
                 f"pins {sorted(set(labelled) ^ set(pins))[:6]} are not in both the GDS labels and the DEF")
    layers = Counter(layer for pin in pins.values() for layer, _ in pin["shapes"])
    print(f"pins: {len(pins)} in the DEF, {len(lef['pins'])} in the LEF, {len(labelled)} labelled in the GDS; "
          f"shapes {', '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))}; "
          f"{len(moved)} differ")

    # obstructions
    obstructed = set(lef["obstructions"])
    metals = set(gds["drawn"]) & ({layer for layer, _ in read_layer_map(layer_map).values()} - {"OUTLINE"})
    metals = {layer for layer in metals if re.match(r"(Metal|TopMetal)\d$", layer)}
    print(f"obstructions: LEF on {', '.join(sorted(obstructed))}; GDS draws on {', '.join(sorted(metals))}; "
          f"DEF wires on {', '.join(sorted(layout['wires']))}")
    check.expect(obstructed == metals, f"LEF obstructions on {sorted(obstructed)}, layout on {sorted(metals)}")
    check.expect(layout["wires"] <= obstructed,
                 f"DEF wires on {sorted(layout['wires'] - obstructed)} have no LEF obstruction")
    for layer in sorted(obstructed & metals):
        extent = gds["drawn"][layer]
        covered = any(box[0] <= extent[0] and box[1] <= extent[1] and box[2] >= extent[2] and box[3] >= extent[3]
                      for box in lef["obstructions"][layer])
        check.expect(covered, f"{layer}: the layout's extent {box_text(extent)} is not under one LEF obstruction")
        outside = [box for box in lef["obstructions"][layer]
                   if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
        check.expect(not outside, f"{layer}: LEF obstruction {box_text(outside[0]) if outside else ''} leaves the die")
    check.expect(FORBIDDEN_LAYER not in obstructed | metals | set(gds["pins"]) | set(layout["wires"]),
                 f"{FORBIDDEN_LAYER} is used, though it is left to the chip")


def spare_states(def_file, names):
    """{spare: used or free} from the nets of a DEF.

    A spare is used once one of its pins shares a net with another pin, on
    any net but the tie net of its cluster.
    """
    nets = []
    inside = False
    connections = None
    with open(def_file) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if connections is None:
                connections, heading = [], True
            # connections end at the first option of the statement, before the wires
            if heading:
                part = re.split(r"(?:^|\s)\+\s", line, maxsplit=1)
                pairs = re.findall(r"\( (\S+) (\S+) \)", part[0])
                connections += [(inst.replace("\\", ""), pin) for inst, pin in pairs]
                heading = len(part) == 1
            if line.rstrip().endswith(";"):
                nets.append(connections)
                connections = None
    if not inside:
        raise HandoffError(f"{def_file}: no NETS section")
    on_nets = defaultdict(set)
    for index, connections in enumerate(nets):
        for inst, _ in connections:
            if inst in names:
                on_nets[inst].add(index)
    tie_nets = {}
    for name in names:
        match = SPARE.fullmatch(name)
        if match and match.group(2) == "tie" and len(on_nets[name]) == 1:
            tie_nets[match.group(1)] = next(iter(on_nets[name]))
    states = {}
    for name in names:
        match = SPARE.fullmatch(name)
        if match and match.group(2) != "tie":
            tie = tie_nets.get(match.group(1))
            states[name] = "used" if any(index != tie and len(nets[index]) > 1 for index in on_nets[name]) else "free"
    return states


def check_spares(check, package, top, def_file, use=False):
    listing = package / f"{top}.spares.txt"
    if not check.expect(listing.is_file(), f"{top}.spares.txt is missing from the package"):
        return
    units, places = 1000, {}
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orientation = match.groups()
                places[name] = (master, int(x) / units, int(y) / units, orientation)
    lines = listing.read_text().splitlines()
    columns = USE_COLUMNS if use else ("instance", "master", "x_um", "y_um", "orientation")
    if not check.expect(bool(lines) and tuple(lines[0].split("\t")) == columns,
                        f"{listing.name} has no header {' '.join(columns)}"):
        return
    rows = []
    for line in lines[1:]:
        values = line.split("\t")
        if len(values) != len(columns):
            check.expect(False, f"{listing.name}: cannot read '{line}'")
            continue
        row = dict(zip(columns, values))
        rows.append(row)
        name, master, x, y, orientation = values[:5]
        found = places.get(name)
        check.expect(found is not None and found[0] == master and abs(found[1] - float(x)) < 0.001
                     and abs(found[2] - float(y)) < 0.001 and found[3] == orientation,
                     f"spare {name} is not the DEF's {master} at ({x}, {y}) {orientation}")
    ties = sum(bool(TIE_CELLS.match(row["master"])) for row in rows)
    print(f"spares: {len(rows) - ties} listed, {ties} tie cells")
    if use:
        check_spare_use(check, package, top, def_file, rows, {name for name in places if SPARE.fullmatch(name)})


def check_spare_use(check, package, top, def_file, rows, names):
    listed = {row["instance"]: row for row in rows}
    check.expect(set(listed) == names, f"spares {sorted(set(listed) ^ names)[:6]} are not in both the list and the DEF")
    states = spare_states(def_file, names)
    for name, row in listed.items():
        match = SPARE.fullmatch(name)
        if not check.expect(match is not None and match.group(1) == row["cluster"],
                            f"spare {name} is listed in cluster {row['cluster']}"):
            continue
        expected = "tie" if match.group(2) == "tie" else states.get(name)
        check.expect(row["state"] == expected, f"spare {name} is listed {row['state']}, but is {expected} in the DEF")
    spares = [row for row in rows if row["state"] != "tie"]
    used = sum(row["state"] == "used" for row in spares)
    print(f"spares: {used} used and {len(spares) - used} free in {len({row['cluster'] for row in rows})} clusters")

    summary = package / f"{top}.spare_use.txt"
    if check.expect(summary.is_file(), f"{summary.name} is missing from the package"):
        check.expect(summary.read_text().splitlines()[1:] == use_table(rows, def_file).splitlines()[1:],
                     f"{summary.name} does not count the spares of {top}.spares.txt")
    statement = spare_statement(len(spares), len({row["cluster"] for row in rows}), used)
    check.expect(statement in read_statements(package / MANIFEST), f"the manifest does not state '{statement}'")


def check_gds_compare(check, package, top, released):
    table = package / f"{top}.gds_compare.txt"
    if not check.expect(table.is_file(), f"{table.name} is missing from the package"):
        return
    try:
        first, verdict = gds_comparison(table, package / f"{top}.gds", released)
    except HandoffError as error:
        check.expect(False, str(error))
        return
    print(f"layers against {first}: {verdict}")
    statement = gds_statement(first, verdict)
    check.expect(statement in read_statements(package / MANIFEST), f"the manifest does not state '{statement}'")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True, help="the hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--release", help="the release that the manifest must name, such as 1.1")
    parser.add_argument("--revision", type=int, help="the block's revision that the manifest must name")
    parser.add_argument("--grade", help="the speed grade that the manifest must name, such as '130 MHz'")
    parser.add_argument("--spares", action="store_true", help="the package must list the layout's spare cells")
    parser.add_argument("--spare-use", action="store_true",
                        help="the spare list must give each spare's use after a metal-only ECO (implies --spares)")
    parser.add_argument("--gds-compare", metavar="RELEASED_GDS",
                        help="the package must hold a passing layer comparison of its GDS against this one")
    parser.add_argument("--map", default=os.path.join(flow_home, "platforms/ihp-sg13g2/sg13g2.map"),
                        help="layer map of the LEF, DEF and GDS")
    args = parser.parse_args()
    if (args.release is None) != (args.revision is None):
        parser.error("give --release and --revision together")

    check = Check()
    package = Path(args.package)
    try:
        if not package.is_dir():
            raise HandoffError(f"{package} is no folder")
        layout = read_def(args.def_file)
        top = layout["design"]
        check_package(check, package, top, args.release, args.revision, args.grade)
        with tempfile.TemporaryDirectory() as folder:
            check_liberty(check, package, top, layout, folder)
        check_layout(check, package, top, layout, args.map)
        if args.spares or args.spare_use:
            check_spares(check, package, top, args.def_file, args.spare_use)
        if args.gds_compare:
            check_gds_compare(check, package, top, args.gds_compare)
    except (HandoffError, OSError, ValueError, IndexError, KeyError, RuntimeError) as error:
        check.expect(False, f"cannot check: {error}")

    for message in check.failures:
        print(f"FAIL {message}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
