#!/usr/bin/env python3
"""Compare two LEF abstracts of a block in their pins, outline and obstructions."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
SHOWN = 8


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
    macro = {"outline": {key: None for key in OUTLINE}, "pins": {}, "obstructions": set()}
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


def compare(first, second):
    """Table rows and the differences found."""
    rows = []
    faults = []

    def row(item, one, other, same):
        rows.append([item, "same" if same else "DIFFERENT", one if same else f"{one}  against  {other}"])

    for key in OUTLINE:
        one, other = first["outline"][key], second["outline"][key]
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

    blocked = [first["obstructions"], second["obstructions"]]
    obstruction_layers = [Counter(shape[0] for shape in each) for each in blocked]
    row("obstructions", *(f"{sum(each.values())} shapes on {' '.join(sorted(each))}" if each else "none"
                          for each in obstruction_layers), blocked[0] == blocked[1])
    faults += [f"obstruction only in the first: {shape_text(shape)}" for shape in sorted(blocked[0] - blocked[1])]
    faults += [f"obstruction only in the second: {shape_text(shape)}" for shape in sorted(blocked[1] - blocked[0])]

    # antenna figures follow the nets inside the block and are shown, not judged
    antenna = [name for name in common if pins_one[name]["antenna"] != pins_two[name]["antenna"]]
    rows.append(["antenna figures", "not judged", f"{len(antenna)} of {len(common)} pins differ"])
    return rows, faults, antenna


def table(rows):
    widths = [max(len(cell) for cell in column) for column in zip(*rows)]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="LEF file, such as the released one")
    parser.add_argument("second", help="LEF file to hold against it")
    parser.add_argument("--macro", help="macro to compare, when a file holds several")
    parser.add_argument("--out", help="write the table to this file as well")
    args = parser.parse_args()

    try:
        name_one, first = read_lef(args.first, args.macro)
        name_two, second = read_lef(args.second, args.macro)
    except LefError as error:
        print(f"compare_lef: FAIL {error}")
        return 2
    rows, faults, antenna = compare(first, second)
    if name_one != name_two:
        faults.insert(0, f"macro {name_one} against {name_two}")
    lines = [f"first:  {args.first}", f"second: {args.second}", ""]
    lines += table([["macro", "same" if name_one == name_two else "DIFFERENT",
                     name_one if name_one == name_two else f"{name_one}  against  {name_two}"]] + rows)
    if antenna:
        lines += ["", f"antenna figures differ on {', '.join(antenna[:SHOWN])}"
                  + (f" and {len(antenna) - SHOWN} more" if len(antenna) > SHOWN else "")]
    lines.append("")
    if faults:
        lines += [f"  {fault}" for fault in faults[:4 * SHOWN]]
        if len(faults) > 4 * SHOWN:
            lines.append(f"  and {len(faults) - 4 * SHOWN} more")
        lines.append(f"FAIL {len(faults)} differences in pins, outline or obstructions")
    else:
        lines.append("PASS pins, outline and obstructions are equal")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
