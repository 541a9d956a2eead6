#!/usr/bin/env python3
"""Compare two LEF abstracts of a block in their pins, outline and obstructions."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
SHOWN = 8
EDGES = ("west", "east", "south", "north")
ASTRAY = {"outside": "lies outside the outline", "no shape": "has no shape", "corner": "reaches two edges"}

# a pin counts as on an edge within 1 um of it
NEAR = 1000


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        text = Path(path).read_text()
        self.words = re.sub(r"#[^\n]*", " ", text).replace(";", " ; ").split()
        self.index = 0
        self.path = path

    def next(self):
        if self.index >= len(self.words):
            raise LefError(f"{self.path}: ends inside a statement")
        self.index += 1
        return self.words[self.index - 1]

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def end(self, name):
        words = self.statement() if name is None else [self.next()]
        if name is not None and words != [name]:
            raise LefError(f"{self.path}: END {words[0]} closes {name}")


def microns(word, path):
    try:
        return round(float(word) * 1000)
    except ValueError:
        raise LefError(f"{path}: '{word}' is not a number") from None


def geometry(tokens):
    """Shapes of a PORT or OBS block as (layer, kind, points), up to its END."""
    shapes = set()
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{tokens.path}: {word} before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            if "ITERATE" in words:
                raise LefError(f"{tokens.path}: {word} ITERATE is not read by this comparison")
            values = [microns(value, tokens.path) for value in words]
            points = list(zip(values[0::2], values[1::2]))
            if word == "RECT":
                if len(values) != 4:
                    raise LefError(f"{tokens.path}: RECT with {len(values)} numbers")
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            shapes.add((layer, word, tuple(points)))
        elif word == "VIA":
            values = [value for value in words if value != "MASK"]
            shapes.add((layer, "VIA", tuple(values)))
        elif word not in ("CLASS", "WIDTH", "PATH", "EXCEPTPGNET", "DESIGNRULEWIDTH", "SPACING"):
            raise LefError(f"{tokens.path}: unknown geometry statement {word}")


def read_lef(path, macro=None):
    try:
        tokens = Tokens(path)
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}") from None
    macros = {}
    while (word := tokens.peek()) is not None:
        tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        elif word == "END" and tokens.peek() == "LIBRARY":
            break
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            name = tokens.next() if word not in ("UNITS", "PROPERTYDEFINITIONS") else word
            while tokens.next() != "END" or tokens.peek() != name:
                pass
            tokens.next()
        else:
            tokens.statement()
    if not macros:
        raise LefError(f"{path}: no MACRO")
    if macro is None:
        if len(macros) != 1:
            raise LefError(f"{path}: several macros ({', '.join(macros)}), name one with --macro")
        macro = next(iter(macros))
    if macro not in macros:
        raise LefError(f"{path}: no MACRO {macro}")
    return macro, macros[macro]


def read_macro(tokens, name):
    macro = {"outline": {key: None for key in OUTLINE}, "pins": {}, "obstructions": set(),
             "size": None, "origin": (0, 0)}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.end(name)
            return macro
        if word == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                raise LefError(f"{tokens.path}: pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif word == "OBS":
            macro["obstructions"] |= geometry(tokens)
        elif word in OUTLINE:
            words = tokens.statement()
            if word == "SIZE" and (len(words) != 3 or words[1] != "BY"):
                raise LefError(f"{tokens.path}: SIZE {' '.join(words)}")
            if word == "SIZE":
                macro["size"] = (microns(words[0], tokens.path), microns(words[2], tokens.path))
            if word == "ORIGIN":
                macro["origin"] = tuple(microns(value, tokens.path) for value in words) if len(words) == 2 else None
            if word in ("ORIGIN", "SIZE"):
                words = [f"{microns(value, tokens.path) / 1000:g}" if value != "BY" else "x" for value in words]
            macro["outline"][word] = " ".join(words)
        else:
            tokens.statement()


def read_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": "SIGNAL", "shapes": set(), "antenna": []}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.end(name)
            return pin
        if word == "PORT":
            pin["shapes"] |= geometry(tokens)
            continue
        words = tokens.statement()
        if word in ("DIRECTION", "USE"):
            pin[word] = " ".join(words)
        elif word.startswith("ANTENNA"):
            pin["antenna"].append(" ".join([word] + words))


def point_text(points):
    return " ".join(f"({x / 1000:g} {y / 1000:g})" for x, y in points)


def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} {kind} {' '.join(points) if kind == 'VIA' else point_text(points)}"


def size_text(size):
    return f"{size[0] / 1000:g} x {size[1] / 1000:g}"


def offset_text(value):
    return f"{value / 1000:.3f}"


def pin_box(name, pin):
    """Corners of the box around every shape of a pin, or None without shapes."""
    points = []
    for _, kind, shape in pin["shapes"]:
        if kind != "VIA":
            points += shape
            continue
        try:
            points.append((round(float(shape[-3]) * 1000), round(float(shape[-2]) * 1000)))
        except (IndexError, ValueError):
            raise LefError(f"pin {name}: VIA {' '.join(shape)} has no point") from None
    if not points:
        return None
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def place(name, pin, macro):
    """The edge that a pin lies on and its offset along that edge."""
    box = pin_box(name, pin)
    if box is None:
        return "no shape", None
    width, height = macro["size"]
    left, bottom = box[0] + macro["origin"][0], box[1] + macro["origin"][1]
    right, top = box[2] + macro["origin"][0], box[3] + macro["origin"][1]
    if min(left, bottom) < -NEAR or right > width + NEAR or top > height + NEAR:
        return "outside", None
    reached = [edge for edge, gap in zip(EDGES, (left, width - right, bottom, height - top)) if gap <= NEAR]
    if not reached:
        return "inside", None
    if len(reached) > 1:
        return "corner", None
    if reached[0] in ("west", "east"):
        return reached[0], (bottom + top) / 2
    return reached[0], (left + right) / 2


def where(edge):
    return f"on the {edge} edge" if edge in EDGES else edge


def compare_edges(first, second):
    """Rows, faults and the offset list for the pins along the edges of a new outline."""
    rows, faults, lines = [], [], []
    for label, macro in (("first", first), ("second", second)):
        if macro["size"] is None or macro["origin"] is None:
            faults.append(f"the {label} has no SIZE or no readable ORIGIN, so its pins cannot be put on edges")
    if faults:
        rows.append(["pin edges", "NOT RUN", "no outline to place the pins against"])
        return rows, faults, lines

    places = [{name: place(name, pin, macro) for name, pin in macro["pins"].items()} for macro in (first, second)]
    common = sorted(set(first["pins"]) & set(second["pins"]))

    # edge of every pin
    for label, each in zip(("first", "second"), places):
        faults += [f"pin {name} {ASTRAY[edge]} in the {label}" for name, (edge, _) in sorted(each.items())
                   if edge in ASTRAY]
    changed = [name for name in common if places[0][name][0] != places[1][name][0]]
    faults += [f"pin {name} lies {where(places[0][name][0])} in the first and {where(places[1][name][0])} "
               f"in the second" for name in changed if not {places[0][name][0], places[1][name][0]} & set(ASTRAY)]
    counts = [Counter(edge for edge, _ in each.values()) for each in places]
    kinds = list(EDGES) + ["inside"] + list(ASTRAY)
    texts = [", ".join(f"{count[kind]} {kind}" for kind in kinds if count[kind]) or "none" for count in counts]
    same = not changed and not (set(counts[0]) | set(counts[1])) & set(ASTRAY)
    rows.append(["pin edges", "same" if same else "DIFFERENT",
                 texts[0] if same else f"{texts[0]}  against  {texts[1]}"])

    # order along each edge
    moved = {}
    disordered = []
    for edge in EDGES:
        names = [name for name in common if places[0][name][0] == edge == places[1][name][0]]
        orders = [sorted(names, key=lambda name: (each[name][1], name)) for each in places]
        moved[edge] = [(name, places[0][name][1], places[1][name][1]) for name in orders[1]]
        if orders[0] == orders[1]:
            continue
        disordered.append(edge)
        apart = [index for index, (one, other) in enumerate(zip(*orders)) if one != other]
        spans = [", ".join(order[apart[0]:apart[-1] + 1][:SHOWN]) for order in orders]
        more = " and more" if apart[-1] + 1 - apart[0] > SHOWN else ""
        faults.append(f"{edge} edge order: {spans[0]}{more} in the first, {spans[1]}{more} in the second")
    rows.append(["pin order", "DIFFERENT" if disordered else "same",
                 f"differs on the {' and '.join(disordered)} edge{'s' * (len(disordered) > 1)}" if disordered
                 else "along every edge"])

    # lane pins of the second
    pins = second["pins"]
    suffixes = [{name[len(prefix):] for name in pins if name.startswith(prefix)} for prefix in ("lane_s_", "lane_n_")]
    lane_faults = [f"lane pin lane_s_{suffix} has no north partner" for suffix in sorted(suffixes[0] - suffixes[1])]
    lane_faults += [f"lane pin lane_n_{suffix} has no south partner" for suffix in sorted(suffixes[1] - suffixes[0])]
    pairs = sorted(suffixes[0] & suffixes[1])
    aligned = 0
    for suffix in pairs:
        south, north = f"lane_s_{suffix}", f"lane_n_{suffix}"
        edges = places[1][south][0], places[1][north][0]
        if set(edges) & set(ASTRAY):
            continue
        if edges != ("south", "north"):
            lane_faults.append(f"lane pins {south} and {north} lie {where(edges[0])} and {where(edges[1])}")
            continue
        boxes = pin_box(south, pins[south]), pin_box(north, pins[north])
        layers = [sorted({shape[0] for shape in pins[name]["shapes"]}) for name in (south, north)]
        if (boxes[0][0], boxes[0][2]) != (boxes[1][0], boxes[1][2]):
            spans = [f"{box[0] / 1000:g} to {box[2] / 1000:g}" for box in boxes]
            lane_faults.append(f"lane pin {north} spans x {spans[1]}, its partner {south} x {spans[0]}")
        elif layers[0] != layers[1]:
            lane_faults.append(f"lane pin {north} is on {' '.join(layers[1])}, "
                               f"its partner {south} on {' '.join(layers[0])}")
        else:
            aligned += 1
    if not pairs:
        lane_faults.append("the second has no lane pins (lane_s_* and lane_n_*) to align")
    faults += lane_faults
    rows.append(["lane offsets", "DIFFERENT" if lane_faults or aligned < len(pairs) else "same",
                 f"{aligned} of {len(pairs)} north lane pins at the x and layer of their south partner"])

    # offsets along each edge
    shifts = {edge: [second_offset - first_offset for _, first_offset, second_offset in moved[edge]] for edge in EDGES}
    total = sum(len(each) for each in shifts.values())
    count = sum(1 for each in shifts.values() for shift in each if shift)
    rows.append(["pin offsets", "not judged", f"{count} of {total} edge pins moved along their edge"])
    summary = [["edge", "pins", "moved", "least change", "most change"]]
    for edge in EDGES:
        changes = [shift for shift in shifts[edge] if shift]
        summary.append([edge, str(len(shifts[edge])), str(len(changes)),
                        *((offset_text(min(changes)), offset_text(max(changes))) if changes else ("", ""))])
    lines += ["", "offsets along each edge in um, west and east by y, south and north by x", ""]
    lines += table(summary, numbers=(1, 2, 3, 4))
    listing = [["pin", "edge", "first", "second", "change"]]
    for edge in EDGES:
        listing += [[name, edge, offset_text(one), offset_text(other), offset_text(other - one) if other != one else ""]
                    for name, one, other in moved[edge]]
    lines += ["", "every edge pin in the order of the second", ""]
    lines += table(listing, numbers=(2, 3, 4))
    return rows, faults, lines


def compare(first, second, new_size=None):
    """Table rows, the differences found, the pins whose antenna figures differ and any further lines."""
    rows = []
    faults = []
    lines = []

    def row(item, one, other, same):
        rows.append([item, "same" if same else "DIFFERENT", one if same else f"{one}  against  {other}"])

    for key in OUTLINE:
        one, other = first["outline"][key], second["outline"][key]
        if key == "SIZE" and new_size is not None:
            given = size_text(new_size)
            right = second["size"] == new_size
            rows.append(["size", "as given" if right else "DIFFERENT",
                         f"{one or 'none'}  to  {other or 'none'}" + ("" if right else f", given {given}")])
            if not right:
                faults.append(f"SIZE: {other or 'none'} against the given {given}")
            continue
        row(key.lower(), one or "none", other or "none", one == other)
        if one != other:
            faults.append(f"{key}: {one or 'none'} against {other or 'none'}")

    pins_one, pins_two = first["pins"], second["pins"]
    common = sorted(set(pins_one) & set(pins_two))
    row("pins", str(len(pins_one)), str(len(pins_two)), set(pins_one) == set(pins_two))
    for name in sorted(set(pins_one) - set(pins_two)):
        faults.append(f"pin {name} is only in the first")
    for name in sorted(set(pins_two) - set(pins_one)):
        faults.append(f"pin {name} is only in the second")

    for key, label in (("DIRECTION", "directions"), ("USE", "uses")):
        counts = [Counter(pins[name][key] for name in pins) for pins in (pins_one, pins_two)]
        differ = [name for name in common if pins_one[name][key] != pins_two[name][key]]
        row(f"pin {label}", *(", ".join(f"{count} {value}" for value, count in sorted(each.items()))
                              for each in counts), not differ and counts[0] == counts[1])
        faults += [f"pin {name}: {key} {pins_one[name][key]} against {pins_two[name][key]}" for name in differ]

    layers = [Counter(layer for pin in pins.values() for layer in {shape[0] for shape in pin["shapes"]})
              for pins in (pins_one, pins_two)]
    differ = [name for name in common
              if {shape[0] for shape in pins_one[name]["shapes"]} != {shape[0] for shape in pins_two[name]["shapes"]}]
    row("pin layers", *(", ".join(f"{count} on {layer}" for layer, count in sorted(each.items())) for each in layers),
        not differ and layers[0] == layers[1])

    shapes = [sum(len(pin["shapes"]) for pin in pins.values()) for pins in (pins_one, pins_two)]
    blocked = [first["obstructions"], second["obstructions"]]
    obstruction_layers = [Counter(shape[0] for shape in each) for each in blocked]
    obstruction_texts = [f"{sum(each.values())} shapes on {' '.join(sorted(each))}" if each else "none"
                         for each in obstruction_layers]

    if new_size is not None:
        # shapes follow the new layout, so only their layers, edges and order are held
        for name in differ:
            layer_sets = [" ".join(sorted({shape[0] for shape in pins[name]["shapes"]})) or "none"
                          for pins in (pins_one, pins_two)]
            faults.append(f"pin {name}: layers {layer_sets[0]} against {layer_sets[1]}")
        edge_rows, edge_faults, lines = compare_edges(first, second)
        rows += edge_rows
        faults += edge_faults
        rows.append(["pin shapes", "not judged", f"{shapes[0]} shapes" if shapes[0] == shapes[1]
                     else f"{shapes[0]}  against  {shapes[1]} shapes"])
        shown = obstruction_texts[0] if obstruction_texts[0] == obstruction_texts[1] else \
            f"{obstruction_texts[0]}  against  {obstruction_texts[1]}"
        rows.append(["obstructions", "not judged", shown + (", same shapes" if blocked[0] == blocked[1]
                                                           else ", shapes differ")])
    else:
        moved = [name for name in common if pins_one[name]["shapes"] != pins_two[name]["shapes"]]
        if moved:
            rows.append(["pin shapes", "DIFFERENT", f"{len(moved)} of {len(common)} pins differ, "
                                                    f"{shapes[0]}  against  {shapes[1]} shapes"])
        else:
            row("pin shapes", f"{shapes[0]} shapes", f"{shapes[1]} shapes", shapes[0] == shapes[1])
        for name in moved:
            only_one = sorted(pins_one[name]["shapes"] - pins_two[name]["shapes"])
            only_two = sorted(pins_two[name]["shapes"] - pins_one[name]["shapes"])
            faults.append(f"pin {name}: " + "; ".join([f"first only {shape_text(shape)}" for shape in only_one] +
                                                      [f"second only {shape_text(shape)}" for shape in only_two]))

        row("obstructions", *obstruction_texts, blocked[0] == blocked[1])
        faults += [f"obstruction only in the first: {shape_text(shape)}" for shape in sorted(blocked[0] - blocked[1])]
        faults += [f"obstruction only in the second: {shape_text(shape)}" for shape in sorted(blocked[1] - blocked[0])]

    # antenna figures follow the nets inside the block and are shown, not judged
    antenna = [name for name in common if pins_one[name]["antenna"] != pins_two[name]["antenna"]]
    rows.append(["antenna figures", "not judged", f"{len(antenna)} of {len(common)} pins differ"])
    return rows, faults, antenna, lines


def table(rows, numbers=()):
    widths = [max(len(cell) for cell in column) for column in zip(*rows)]
    return ["  ".join(cell.rjust(width) if index in numbers else cell.ljust(width)
                      for index, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def size_argument(text):
    match = re.fullmatch(r"\s*([0-9.]+)\s*[xX]\s*([0-9.]+)\s*", text)
    try:
        return tuple(microns(value, "--new-size") for value in match.groups())
    except (AttributeError, LefError):
        raise argparse.ArgumentTypeError(f"'{text}' is not a size such as 2207.52x1103.76") from None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="LEF file, such as the released one")
    parser.add_argument("second", help="LEF file to hold against it")
    parser.add_argument("--macro", help="macro to compare, when a file holds several")
    parser.add_argument("--new-size", type=size_argument, metavar="WIDTHxHEIGHT",
                        help="the second is a new layout of this size in um; pins keep their names, directions, "
                             "uses, layers, edges and order, and may move along their edge")
    parser.add_argument("--out", help="write the table to this file as well")
    args = parser.parse_args()

    try:
        name_one, first = read_lef(args.first, args.macro)
        name_two, second = read_lef(args.second, args.macro)
        rows, faults, antenna, extra = compare(first, second, args.new_size)
    except LefError as error:
        print(f"compare_lef: FAIL {error}")
        return 2
    if name_one != name_two:
        faults.insert(0, f"macro {name_one} against {name_two}")
    lines = [f"first:  {args.first}", f"second: {args.second}", ""]
    if args.new_size is not None:
        lines.insert(2, f"size:   {size_text(args.new_size)} given for the second")
    lines += table([["macro", "same" if name_one == name_two else "DIFFERENT",
                     name_one if name_one == name_two else f"{name_one}  against  {name_two}"]] + rows)
    if antenna:
        lines += ["", f"antenna figures differ on {', '.join(antenna[:SHOWN])}"
                  + (f" and {len(antenna) - SHOWN} more" if len(antenna) > SHOWN else "")]
    lines += extra
    lines.append("")
    if faults:
        lines += [f"  {fault}" for fault in faults[:4 * SHOWN]]
        if len(faults) > 4 * SHOWN:
            lines.append(f"  and {len(faults) - 4 * SHOWN} more")
        if args.new_size is None:
            lines.append(f"FAIL {len(faults)} differences in pins, outline or obstructions")
        else:
            lines.append(f"FAIL {len(faults)} differences in outline, pins, edges, order or lane offsets")
    elif args.new_size is None:
        lines.append("PASS pins, outline and obstructions are equal")
    else:
        lines.append("PASS size as given, pins on the same edges in the same order, lane pins aligned")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
