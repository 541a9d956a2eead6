#!/usr/bin/env python3
"""Hold a placed gangway_dcr layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import LayoutError, macro_boxes, measure, read_def, read_lef_sizes, unescape  # noqa: E402

MIN_HALO = 20.0
MIN_CHANNEL = 80.0
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_PIN_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
SCAN_CHAINS = 8
CONFIG_CHAIN = 7
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
PLAIN_FLOPS = re.compile(r"^sg13g2_(df|dl(?!ygate))")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp")
SINGLE_INPUT = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SYNC_FIRST_STAGE = "*.stage1*"
MAX_SCAN_ENABLE_FANOUT = 16
# the outline is the die, which chip integration places and abuts
MANUFACTURING_GRID = 0.005
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# targets of releases 1.0 to 1.4, the compact derivative and the four-SRAM derivative
# The compact derivative's placed utilization is held to 68%, not to its
# starting 65%, because the placed layout carries the repair buffers and spares
# as well.
TARGETS = {
    "release": {
        "core_utilization": 0.53,
        "utilization": 0.53,
        "utilization_tolerance": 0.05,
        "region_utilization_max": 0.85,
        "fence_registers": 19,
        "fence_min_width": 40.0,
    },
    "compact": {
        "core_utilization": 0.65,
        "core_size": (2162.40, 1081.08),
        "utilization": 0.68,
        "utilization_tolerance": 0.05,
        "region_utilization_max": 0.75,
        "die": (0.0, 0.0, 2207.52, 1103.76),
        "core": (22.56, 11.34, 2184.96, 1092.42),
        "core_sites": 4505,
        "core_rows": 286,
        "region_widths": {"west_interface": 66.0, "center_channel": 84.0, "east_edge": 60.0},
        "region_heights": {"multiplier_channel_L": 178.0, "multiplier_channel_R": 178.0,
                           "corner_turn_channel_L": 80.0, "corner_turn_channel_R": 80.0},
        "lane_corridor": (66.0, 196.0),
        "region_tolerance": 0.5,
        "west_logic_min_width": 200.0,
        "lane_pin_min_pitch": 0.96,
        "fence_registers": 19,
        "fence_min_width": 40.0,
    },
    # The four-SRAM derivative's settings keep core_utilization 0.65, which its
    # fixed core size overrides. It measures 56.1% at the floorplan stage, 57.2%
    # placed with repair buffers and spares, and 59.4% on the final DEF, so it is
    # held to 58% within 5 points, which release 1.5's placed layout (66.0%) misses.
    "sram4": {
        "core_utilization": 0.65,
        "core_size": (2162.40, 1081.08),
        "sram_stack": "four",
        "utilization": 0.58,
        "utilization_tolerance": 0.05,
        "region_utilization_max": 0.75,
        "die": (0.0, 0.0, 2207.52, 1103.76),
        "core": (22.56, 11.34, 2184.96, 1092.42),
        "core_sites": 4505,
        "core_rows": 286,
        "region_widths": {"west_interface": 66.0, "center_channel": 84.0, "east_edge": 60.0},
        "region_heights": {"multiplier_channel_L": 178.0, "multiplier_channel_R": 178.0},
        "absent_regions": ("corner_turn_channel_L", "corner_turn_channel_R"),
        "lane_corridor": (66.0, 196.0),
        "region_tolerance": 0.5,
        "west_logic_min_width": 200.0,
        "lane_pin_min_pitch": 0.96,
        "release_pins": True,
        "fence_registers": 19,
        "fence_min_width": 40.0,
    },
}
OUTPUT_FENCE = "stream_output"
OUTPUT_PORTS = "m_axis_t*"
FLOPS = re.compile(r"^sg13g2_s?df")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")

# each SRAM slot: column and position in the column, south to north
SRAM_SLOTS = {
    "rowlo": ("L", 0), "rowhi": ("L", 1), "bank0": ("L", 2), "bank1": ("L", 3),
    "collo": ("R", 0), "colhi": ("R", 1), "bank2": ("R", 2), "bank3": ("R", 3),
}
# the lower SRAM of each pair is mirrored so that both face the channel
SLOT_ORIENTATION = {0: "FS", 1: "N", 2: "FS", 3: "N"}
# four-SRAM stack: the coefficient SRAM sits on the core's south edge facing
# north, the frame SRAM on its north edge facing south
FOUR_SRAM_SLOTS = {"rowcoef": ("L", 0), "frame0": ("L", 1), "colcoef": ("R", 0), "frame1": ("R", 1)}
FOUR_SLOT_ORIENTATION = {0: "FS", 1: "N"}
COEFFICIENT_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
FRAME_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
WEST_PORTS = ("cfg_*", "clk", "rst_n", "scan_*")
EAST_PORTS = ("m_axis_*",)


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def lane_order(prefix):
    names = []
    for lane in range(4):
        names += bus(prefix + "data", 64)[16 * lane:16 * lane + 16]
        names += [f"{prefix}{kind}[{lane}]" for kind in ("valid", "first", "last")]
    return names


# pin order along each edge, south to north and west to east
PIN_ORDER = {
    "west": bus("scan_in", 8) + ["scan_en", "scan_mode", "cfg_rst_n", "rst_n", "cfg_clk", "clk", "cfg_req", "cfg_we"]
    + bus("cfg_addr", 8) + bus("cfg_wdata", 32) + ["cfg_ack"] + bus("cfg_rdata", 32) + bus("scan_out", 8),
    "east": ["m_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser"] + bus("m_axis_tdata", 16),
    "south": lane_order("lane_s_"),
    "north": lane_order("lane_n_"),
}


def sram_slot(name, master, stack="pairs"):
    """Slot of an SRAM from its master and the words of its instance path."""
    words = set(re.split(r"[^A-Za-z0-9]+", name))
    if stack == "four":
        if master == FRAME_MASTER:
            match = re.search(r"frame\D*(\d)", name)
            return f"frame{match.group(1)}" if match else None
        if master == COEFFICIENT_MASTER:
            for pass_name in ("row", "col"):
                if pass_name in words:
                    return pass_name + "coef"
        return None
    if master == "RM_IHPSG13_1P_512x64_c2_bm_bist":
        match = re.search(r"bank\D*(\d)", name)
        return f"bank{match.group(1)}" if match else None
    for pass_name in ("row", "col"):
        for half in ("lo", "hi"):
            if pass_name in words and half in words:
                return pass_name + half
    return None


def read_settings(paths):
    """Values set in the settings files, a later file overriding an earlier one."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set (\w+) (\{[^}]*\}|\S+)\s*$", line.strip())
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def check_settings(check, settings, targets):
    required = ["macro_halo", "corner_turn_channel", "core_utilization", "signal_layers"]
    if targets.get("sram_stack") == "four":
        required.remove("corner_turn_channel")
    for name in required:
        if not check.expect(name in settings, f"settings: {name} is not set"):
            return
    check.expect(float(settings["macro_halo"]) >= MIN_HALO,
                 f"settings: macro_halo {settings['macro_halo']} is under {MIN_HALO}")
    if "corner_turn_channel" in required:
        check.expect(float(settings["corner_turn_channel"]) >= MIN_CHANNEL,
                     f"settings: corner_turn_channel {settings['corner_turn_channel']} is under {MIN_CHANNEL}")
    check.expect(float(settings["core_utilization"]) == targets["core_utilization"],
                 f"settings: core_utilization {settings['core_utilization']} is not {targets['core_utilization']}")
    layers = settings["signal_layers"].split("-")
    check.expect(layers[-1] == "Metal5", f"settings: signal layers {settings['signal_layers']} do not end on Metal5")
    if "core_size" in targets:
        expected = " ".join(f"{value:.2f}" for value in targets["core_size"])
        if check.expect("core_size" in settings, f"settings: core_size is not set, expected {expected}"):
            size = tuple(float(value) for value in settings["core_size"].split())
            check.expect(size == targets["core_size"], f"settings: core_size {settings['core_size']} is not {expected}")
    if "sram_stack" in targets:
        expected = targets["sram_stack"]
        if check.expect("sram_stack" in settings, f"settings: sram_stack is not set, expected {expected}"):
            check.expect(settings["sram_stack"] == expected,
                         f"settings: sram_stack {settings['sram_stack']} is not {expected}")


def check_utilization(check, layout, floorplan, sizes, targets):
    result = measure(layout, floorplan, sizes)
    target = targets["utilization"]
    tolerance = targets["utilization_tolerance"]
    check.expect(abs(result["utilization"] - target) <= tolerance,
                 f"utilization {100 * result['utilization']:.1f}% is not within "
                 f"{100 * tolerance:.0f} points of {100 * target:.0f}%")
    for name, region in result["regions"].items():
        check.expect(region["utilization"] <= targets["region_utilization_max"],
                     f"region {name}: utilization {100 * region['utilization']:.1f}% is over "
                     f"{100 * targets['region_utilization_max']:.0f}%")
    core = floorplan["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    check.expect(abs(width / height - 2.0) < 0.02, f"core {width:.1f} x {height:.1f} um is not twice as wide as tall")


def check_die(check, layout):
    """The die, the outline that chip integration abuts, is exactly twice as wide as tall."""
    die = layout["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    check.expect(abs(width - 2.0 * height) <= MANUFACTURING_GRID + 1e-9,
                 f"die {width:.3f} x {height:.3f} um is not twice as wide as tall "
                 f"(width off by {width - 2.0 * height:+.3f} um, allowed {MANUFACTURING_GRID} um)")
    for name, value in (("width", width), ("height", height)):
        steps = value / MANUFACTURING_GRID
        check.expect(abs(steps - round(steps)) < 1e-6,
                     f"die {name} {value} um is off the {MANUFACTURING_GRID} um manufacturing grid")


def box_text(box):
    return "(" + ", ".join(f"{value:.3f}" for value in box) + ")"


def whole(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def check_outline(check, layout, floorplan, targets):
    """Die and core of an outline that is fixed in the settings rather than derived."""
    die = layout["die"]
    check.expect(all(abs(value - expected) < 1e-6 for value, expected in zip(die, targets["die"])),
                 f"die {box_text(die)} is not {box_text(targets['die'])}")

    core = floorplan["core"]
    check.expect(all(abs(value - expected) < 1e-6 for value, expected in zip(core, targets["core"])),
                 f"core {box_text(core)} is not {box_text(targets['core'])}")
    width = core[2] - core[0]
    height = core[3] - core[1]
    for name, value, step in (("west edge", core[0] - die[0], SITE_WIDTH), ("width", width, SITE_WIDTH),
                              ("south edge", core[1] - die[1], ROW_HEIGHT), ("height", height, ROW_HEIGHT)):
        check.expect(whole(value, step), f"core {name} {value:.3f} um is not a whole number of {step} um "
                                         f"{'sites' if step == SITE_WIDTH else 'rows'}")
    sites = round(width / SITE_WIDTH)
    rows = round(height / ROW_HEIGHT)
    check.expect((sites, rows) == (targets["core_sites"], targets["core_rows"]),
                 f"core is {sites} sites by {rows} rows, expected {targets['core_sites']} by {targets['core_rows']}")


def check_macros(check, layout, floorplan, sizes, stack="pairs"):
    """Check the SRAMs and their keep-outs, and return the box of each SRAM slot."""
    slot_table, orientations, channel_positions = STACKS[stack]
    boxes = macro_boxes(layout, sizes)
    slots = {}
    slot_boxes = {}
    for slot_name, slot in slot_table.items():
        found = [name for name in boxes if sram_slot(name, layout["components"][name]["master"], stack) == slot_name]
        if check.expect(len(found) == 1, f"sram slot {slot_name}: {len(found)} instances found"):
            slots[slot] = found[0]
            slot_boxes[slot_name] = boxes[found[0]]
    check.expect(len(boxes) == len(slot_table), f"{len(boxes)} macros placed, expected {len(slot_table)}")

    for (column, position), name in slots.items():
        item = layout["components"][name]
        check.expect(item["status"] == "FIXED", f"sram {name} is {item['status']}, not FIXED")
        expected = orientations[position]
        check.expect(item["orient"] == expected, f"sram {name} has orientation {item['orient']}, expected {expected}")
        below = slots.get((column, position - 1))
        if below:
            check.expect(boxes[name][1] > boxes[below][3], f"sram {name} does not lie north of {below}")
        if position in channel_positions and below:
            gap = boxes[name][1] - boxes[below][3]
            check.expect(gap >= MIN_CHANNEL - 0.001, f"channel between {below} and {name} is {gap:.1f} um, under {MIN_CHANNEL}")
        east = slots.get(("R", position))
        if column == "L" and east:
            gap = boxes[east][0] - boxes[name][2]
            check.expect(gap >= MIN_CHANNEL - 0.001, f"center channel beside {name} is {gap:.1f} um, under {MIN_CHANNEL}")

    # four-SRAM columns on the core edges
    if stack == "four":
        core = floorplan["core"]
        for (column, position), name in sorted(slots.items()):
            edge = 1 if position == 0 else 3
            offset = boxes[name][edge] - core[edge]
            check.expect(abs(offset) < 1e-6, f"sram {name}: its {EDGE_NAMES[edge]} lies {offset:+.3f} um from "
                                             f"the {EDGE_NAMES[edge]} of the core")
            below = slots.get((column, 0))
            if position == 1 and below:
                check.expect(abs(boxes[name][0] - boxes[below][0]) < 1e-6,
                             f"sram {name} at x {boxes[name][0]:.3f} is not in the column of {below} "
                             f"at x {boxes[below][0]:.3f}")

    # keep-outs
    halo = floorplan["halo"]
    check.expect(halo >= MIN_HALO, f"floorplan halo {halo} um is under {MIN_HALO}")
    intruders = defaultdict(int)
    for name, item in layout["components"].items():
        width, height, macro_class = sizes[item["master"]]
        if macro_class == "BLOCK" or item["x"] is None:
            continue
        cell = (item["x"], item["y"], item["x"] + width, item["y"] + height)
        for macro, box in boxes.items():
            keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            if min(cell[2], keepout[2]) - max(cell[0], keepout[0]) > 1e-6 and \
               min(cell[3], keepout[3]) - max(cell[1], keepout[1]) > 1e-6:
                intruders[macro] += 1
    for macro, count in intruders.items():
        check.expect(False, f"{count} cells lie inside the halo of {macro}")
    unplaced = [name for name, item in layout["components"].items() if item["status"] not in ("PLACED", "FIXED", "FIRM")]
    check.expect(not unplaced, f"{len(unplaced)} cells are not placed, such as {unplaced[:3]}")
    return slot_boxes


# region edges that an SRAM must meet: slot, edge of the SRAM, region, edge of the region
SRAM_REGION_EDGES = [
    ("rowlo", 0, "west_logic", 2), ("rowlo", 2, "center_channel", 0),
    ("collo", 0, "center_channel", 2), ("collo", 2, "east_edge", 0),
    ("rowlo", 3, "multiplier_channel_L", 1), ("rowhi", 1, "multiplier_channel_L", 3),
    ("bank0", 3, "corner_turn_channel_L", 1), ("bank1", 1, "corner_turn_channel_L", 3),
    ("collo", 3, "multiplier_channel_R", 1), ("colhi", 1, "multiplier_channel_R", 3),
    ("bank2", 3, "corner_turn_channel_R", 1), ("bank3", 1, "corner_turn_channel_R", 3),
]
EDGE_NAMES = ("west edge", "south edge", "east edge", "north edge")

# The four-SRAM stack has no corner-turn channel. Its multiplier channel starts
# at the coefficient SRAM, and its middle band runs from there to the frame SRAM.
FOUR_SRAM_REGION_EDGES = [
    ("rowcoef", 0, "west_logic", 2), ("rowcoef", 2, "center_channel", 0),
    ("frame0", 0, "west_logic", 2), ("frame0", 2, "center_channel", 0),
    ("colcoef", 0, "center_channel", 2), ("colcoef", 2, "east_edge", 0),
    ("frame1", 0, "center_channel", 2), ("frame1", 2, "east_edge", 0),
    ("rowcoef", 3, "multiplier_channel_L", 1), ("frame0", 1, "middle_band_L", 3),
    ("colcoef", 3, "multiplier_channel_R", 1), ("frame1", 1, "middle_band_R", 3),
]
# region edges that meet: region, its edge, neighboring region, its edge
FOUR_SRAM_BAND_EDGES = [
    ("middle_band_L", 1, "multiplier_channel_L", 3), ("middle_band_R", 1, "multiplier_channel_R", 3),
]

# slots, orientation by position and positions above a channel, by sram_stack
STACKS = {
    "pairs": (SRAM_SLOTS, SLOT_ORIENTATION, (1, 3)),
    "four": (FOUR_SRAM_SLOTS, FOUR_SLOT_ORIENTATION, ()),
}


def check_regions(check, floorplan, slot_boxes, targets):
    regions = floorplan["regions"]
    core = floorplan["core"]
    tolerance = targets["region_tolerance"]
    four = targets.get("sram_stack") == "four"
    needed = set(targets["region_widths"]) | set(targets["region_heights"]) | {"lane_corridor", "west_logic"}
    if four:
        needed |= {"middle_band_L", "middle_band_R"}
    for name in sorted(needed - set(regions)):
        check.expect(False, f"floorplan has no region {name}")

    # sizes
    for name, width in targets["region_widths"].items():
        if name in regions:
            actual = regions[name][2] - regions[name][0]
            check.expect(abs(actual - width) <= tolerance,
                         f"region {name} is {actual:.2f} um wide, expected {width} um within {tolerance} um")
    for name, height in targets["region_heights"].items():
        if name in regions:
            actual = regions[name][3] - regions[name][1]
            check.expect(abs(actual - height) <= tolerance,
                         f"region {name} is {actual:.2f} um tall, expected {height} um within {tolerance} um")
    if "lane_corridor" in regions:
        span = (regions["lane_corridor"][0] - core[0], regions["lane_corridor"][2] - core[0])
        expected = targets["lane_corridor"]
        check.expect(all(abs(value - target) <= tolerance for value, target in zip(span, expected)),
                     f"region lane_corridor runs from {span[0]:.2f} to {span[1]:.2f} um of the core, "
                     f"expected {expected[0]} to {expected[1]} um")
    if "west_logic" in regions:
        width = regions["west_logic"][2] - regions["west_logic"][0]
        check.expect(width >= targets["west_logic_min_width"],
                     f"region west_logic is {width:.2f} um wide, under {targets['west_logic_min_width']} um")

    # SRAMs on the region edges
    # The SRAMs snap to the site grid, so they may sit up to half a site off the regions' edges.
    for slot, sram_edge, name, region_edge in FOUR_SRAM_REGION_EDGES if four else SRAM_REGION_EDGES:
        if slot not in slot_boxes or name not in regions:
            check.expect(False, f"sram {slot} cannot be held to region {name}")
            continue
        offset = slot_boxes[slot][sram_edge] - regions[name][region_edge]
        check.expect(abs(offset) <= tolerance,
                     f"sram {slot}: its {EDGE_NAMES[sram_edge]} lies {offset:+.2f} um from the "
                     f"{EDGE_NAMES[region_edge]} of region {name}")
    if not four:
        return

    # bands of the four-SRAM columns
    for name, edge, neighbor, neighbor_edge in FOUR_SRAM_BAND_EDGES:
        if name in regions and neighbor in regions:
            offset = regions[name][edge] - regions[neighbor][neighbor_edge]
            check.expect(abs(offset) <= tolerance,
                         f"region {name}: its {EDGE_NAMES[edge]} lies {offset:+.2f} um from the "
                         f"{EDGE_NAMES[neighbor_edge]} of region {neighbor}")
    for name in targets["absent_regions"]:
        check.expect(name not in regions, f"floorplan has region {name}, which the four-SRAM stack does not hold")


def check_pins(check, layout, floorplan, targets):
    die = layout["die"]
    corridor = floorplan["regions"].get("lane_corridor")
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        if not check.expect(pin["x"] is not None, f"pin {name} is not placed"):
            continue
        check.expect(pin["layer"] in SIGNAL_LAYERS, f"pin {name} is on {pin['layer']}, above the signal layers")
        if name.startswith("lane_s_"):
            side = "south"
        elif name.startswith("lane_n_"):
            side = "north"
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in EAST_PORTS):
            side = "east"
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in WEST_PORTS):
            side = "west"
        else:
            check.expect(False, f"pin {name} has no side in the plan")
            continue
        position = {"south": pin["y"] - die[1], "north": die[3] - pin["y"],
                    "west": pin["x"] - die[0], "east": die[2] - pin["x"]}[side]
        check.expect(position <= 1.0, f"pin {name} is not on the {side} edge")
        if side in ("south", "north") and corridor:
            check.expect(corridor[0] <= pin["x"] <= corridor[2], f"pin {name} lies outside the lane corridor")
        if side == "south":
            partner = layout["pins"].get("lane_n_" + name[len("lane_s_"):])
            if check.expect(partner is not None, f"pin {name} has no north partner"):
                check.expect(partner["x"] == pin["x"] and partner["layer"] == pin["layer"],
                             f"pin {name} at x {pin['x']} on {pin['layer']} does not match its north partner "
                             f"at x {partner['x']} on {partner['layer']}")
    if "lane_pin_min_pitch" in targets:
        pitch = targets["lane_pin_min_pitch"]
        for prefix in ("lane_s_", "lane_n_"):
            placed = sorted((pin["x"], name) for name, pin in signal_pins.items()
                            if name.startswith(prefix) and pin["x"] is not None)
            for (x, name), (next_x, next_name) in zip(placed, placed[1:]):
                check.expect(next_x - x >= pitch - 1e-6,
                             f"pins {name} and {next_name} are {next_x - x:.2f} um apart, under {pitch} um")
    clock = layout["pins"].get("clk")
    if check.expect(clock is not None and clock["y"] is not None, "clk has no pin"):
        middle = (die[1] + die[3]) / 2
        check.expect(abs(clock["y"] - middle) <= 5.0, f"clk enters at y {clock['y']}, not at mid-height {middle:.1f}")
    supply = [pin for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    for pin in supply:
        check.expect(pin["layer"] == SUPPLY_PIN_LAYER, f"a supply pin is on {pin['layer']}, not {SUPPLY_PIN_LAYER}")
    check.expect(FORBIDDEN_LAYER not in layout["special_layers"], f"the power grid uses {FORBIDDEN_LAYER}")
    check.expect(FORBIDDEN_LAYER not in layout["net_layers"], f"signal wires use {FORBIDDEN_LAYER}")
    check.expect(not (layout["net_layers"] - SIGNAL_LAYERS - {"Metal1"}),
                 f"signal wires use {sorted(layout['net_layers'] - SIGNAL_LAYERS)}")


def check_pin_order(check, layout):
    pins = layout["pins"]
    for edge, order in PIN_ORDER.items():
        missing = [name for name in order if name not in pins or pins[name]["x"] is None]
        if not check.expect(not missing, f"{edge} edge: pins {missing[:4]} are missing or not placed"):
            continue
        axis = "y" if edge in ("west", "east") else "x"
        placed = [name for _, name in sorted((pins[name][axis], name) for name in order)]
        direction = "south to north" if axis == "y" else "west to east"
        for index, (name, expected) in enumerate(zip(placed, order)):
            if not check.expect(name == expected, f"{edge} edge: pin {index + 1} {direction} is {name}, "
                                                  f"expected {expected}"):
                break


# pin places of release 1.5, which the four-SRAM derivative keeps
LANE_PIN_LAYER = "Metal4"
EDGE_PIN_LAYER = "Metal3"
LANE_PIN_GRID = 0.48
EDGE_PIN_GRID = 0.42
EDGE_PIN_PITCH = 4.2
# a pin's center lies half its 0.72 um length inside the die edge
PIN_INSET = 0.36


def nearest(value, step):
    """Nearest multiple of step, halves rounded up as the floorplan script rounds them."""
    return math.floor(value / step + 0.5) * step


def release_pin_places(targets):
    """{pin: (layer, x, y)} of release 1.5, from its die, core and lane corridor."""
    die = targets["die"]
    core = targets["core"]
    corridor = targets["lane_corridor"]
    places = {}

    # lanes spread evenly over the corridor, north over south
    step = (corridor[1] - corridor[0]) / len(PIN_ORDER["south"])
    for index, (south, north) in enumerate(zip(PIN_ORDER["south"], PIN_ORDER["north"])):
        x = nearest(core[0] + corridor[0] + (index + 0.5) * step, LANE_PIN_GRID)
        places[south] = (LANE_PIN_LAYER, x, die[1] + PIN_INSET)
        places[north] = (LANE_PIN_LAYER, x, die[3] - PIN_INSET)

    # west pins around clk at mid-height, east pins centered on it
    middle = nearest((core[1] + core[3]) / 2, EDGE_PIN_GRID)
    clock = PIN_ORDER["west"].index("clk")
    for index, name in enumerate(PIN_ORDER["west"]):
        places[name] = (EDGE_PIN_LAYER, die[0] + PIN_INSET, middle + (index - clock) * EDGE_PIN_PITCH)
    first = -(len(PIN_ORDER["east"]) // 2)
    for index, name in enumerate(PIN_ORDER["east"], first):
        places[name] = (EDGE_PIN_LAYER, die[2] - PIN_INSET, middle + index * EDGE_PIN_PITCH)
    return places


def check_release_pins(check, layout, targets):
    """Every signal pin at release 1.5's place and layer, to the nanometre."""
    places = release_pin_places(targets)
    pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(places) - set(pins)):
        check.expect(False, f"pin {name} of release 1.5 is missing")
    for name in sorted(set(pins) - set(places)):
        check.expect(False, f"pin {name} is not a pin of release 1.5")
    for name, (layer, x, y) in places.items():
        pin = pins.get(name)
        if pin is None or pin["x"] is None:
            continue
        same = pin["layer"] == layer and round(pin["x"] * 1000) == round(x * 1000) and \
            round(pin["y"] * 1000) == round(y * 1000)
        check.expect(same, f"pin {name} is at ({pin['x']:.3f}, {pin['y']:.3f}) on {pin['layer']}, "
                           f"not at ({x:.3f}, {y:.3f}) on {layer} as in release 1.5")


def connectivity(layout):
    """Pin to net, the loads and driver of each net, and the net of each port."""
    pin_net = {}
    net_loads = defaultdict(list)
    net_driver = {}
    port_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
                continue
            pin_net[(inst, pin)] = net
            if pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO", "Q_N"):
                net_driver[net] = (inst, pin)
            else:
                net_loads[net].append((inst, pin))
    return pin_net, net_loads, net_driver, port_net


def read_fences(path):
    """{region: {"boxes", "type", "members"}} from the REGIONS and GROUPS of a DEF, or None without them."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise LayoutError(f"{path}: no UNITS")
    scale = float(units.group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else None

    if section("REGIONS") is None or section("GROUPS") is None:
        return None
    fences = {}
    for statement in section("REGIONS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise LayoutError(f"{path}: cannot read region '{statement.strip()}'")
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        kind = re.search(r"\+ TYPE (\w+)", statement)
        fences[words[1]] = {"boxes": [[int(value) / scale for value in box] for box in boxes],
                            "type": kind.group(1) if kind else None, "members": []}
    for statement in section("GROUPS").split(";"):
        words = statement.split()
        if not words:
            continue
        region = re.search(r"\+ REGION (\S+)", statement)
        if words[0] != "-" or not region or region.group(1) not in fences:
            raise LayoutError(f"{path}: cannot read group '{' '.join(words[:3])} ...'")
        members = statement.split("+")[0].split()[2:]
        fences[region.group(1)]["members"] += [unescape(name) for name in members]
    return fences


def check_output_fence(check, layout, fences, sizes, targets):
    """The registers that drive the stream outputs are placed in an exclusive fence beside their pins."""
    if not check.expect(fences is not None, f"the DEF has no REGIONS or GROUPS, so region {OUTPUT_FENCE} is missing"):
        return
    fence = fences.get(OUTPUT_FENCE)
    if not check.expect(fence is not None, f"the DEF has no region {OUTPUT_FENCE}"):
        return
    check.expect(fence["type"] == "FENCE", f"region {OUTPUT_FENCE} is of type {fence['type']}, not FENCE")
    if not check.expect(len(fence["boxes"]) == 1, f"region {OUTPUT_FENCE} has {len(fence['boxes'])} boxes, not one"):
        return
    box = fence["boxes"][0]
    width = box[2] - box[0]
    check.expect(width >= targets["fence_min_width"] - 1e-6,
                 f"region {OUTPUT_FENCE} is {width:.2f} um wide, under {targets['fence_min_width']} um")

    # members
    components = layout["components"]
    unknown = [name for name in fence["members"] if name not in components]
    check.expect(not unknown, f"group {OUTPUT_FENCE} names cells {unknown[:3]} that are not in the layout")
    # Repair puts the tie cells of these registers into their group, so only the registers are counted.
    flops = {name for name in fence["members"] if name in components and FLOPS.match(components[name]["master"])}
    check.expect(len(flops) == targets["fence_registers"],
                 f"group {OUTPUT_FENCE} holds {len(flops)} registers, expected {targets['fence_registers']}")
    for name in fence["members"]:
        item = components.get(name)
        if item is None:
            continue
        if not check.expect(item["x"] is not None, f"{name} of group {OUTPUT_FENCE} is not placed"):
            continue
        width, height = sizes[item["master"]][:2]
        inside = box[0] - 1e-6 <= item["x"] and item["x"] + width <= box[2] + 1e-6 and \
            box[1] - 1e-6 <= item["y"] and item["y"] + height <= box[3] + 1e-6
        check.expect(inside, f"{name} of group {OUTPUT_FENCE} at ({item['x']}, {item['y']}) is not wholly "
                             f"inside the region {box_text(box)}")

    # output port drivers
    pin_net, _, net_driver, port_net = connectivity(layout)
    drivers = set()
    for port, pin in sorted(layout["pins"].items()):
        if not fnmatch.fnmatchcase(port, OUTPUT_PORTS) or pin["direction"] != "OUTPUT":
            continue
        net = port_net.get(port)
        driver = net_driver.get(net)
        for _ in range(64):
            if not driver or not BUFFERS.match(components[driver[0]]["master"]):
                break
            driver = net_driver.get(pin_net.get((driver[0], "A")))
        if check.expect(driver and FLOPS.match(components[driver[0]]["master"]),
                        f"output {port} is not driven by a register through buffers"):
            drivers.add(driver[0])
    check.expect(drivers <= flops, f"registers {sorted(drivers - flops)[:3]} drive {OUTPUT_PORTS} outputs "
                                   f"but are not in group {OUTPUT_FENCE}")
    check.expect(flops <= drivers, f"registers {sorted(flops - drivers)[:3]} of group {OUTPUT_FENCE} "
                                   f"drive no {OUTPUT_PORTS} output")


def check_scan(check, layout):
    components = layout["components"]
    pin_net, net_loads, net_driver, port_net = connectivity(layout)

    plain = [name for name, item in components.items() if PLAIN_FLOPS.match(item["master"])]
    check.expect(not plain, f"{len(plain)} flops have no scan twin, such as {plain[:3]}")
    flops = {name for name, item in components.items() if SCAN_FLOPS.match(item["master"])}

    def source_net(net):
        """Follow a net back through single-input buffers to the net that feeds them."""
        for _ in range(64):
            driver = net_driver.get(net)
            if not driver or not SINGLE_INPUT.match(components[driver[0]]["master"]):
                return net
            net = pin_net.get((driver[0], "A"), net)
        return net

    def clock_port(net):
        for _ in range(64):
            ports = [pin for pin, port in port_net.items() if port == net]
            if ports:
                return ports[0]
            driver = net_driver.get(net)
            if not driver:
                return None
            master = components[driver[0]]["master"]
            if CLOCK_GATES.match(master):
                net = pin_net.get((driver[0], "CLK"))
            elif SINGLE_INPUT.match(master):
                net = pin_net.get((driver[0], "A"))
            else:
                return None
        return None

    def next_flops(net):
        """Scan data pins reached from a net, through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in net_loads.get(current, []):
                if inst in flops and pin == "SCD":
                    found.append(inst)
                elif SINGLE_INPUT.match(components[inst]["master"]) and pin == "A":
                    output = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return found

    on_chain = defaultdict(list)
    lengths = {}
    for chain in range(SCAN_CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        if not check.expect(start and end, f"chain {chain}: scan_in or scan_out has no net"):
            continue
        end_source = source_net(end)
        order = []
        net = start
        while True:
            following = next_flops(net)
            if not following:
                break
            if not check.expect(len(following) == 1, f"chain {chain}: forks after {order[-1:] or 'scan_in'}"):
                break
            flop = following[0]
            if not check.expect(flop not in order, f"chain {chain}: loops at {flop}"):
                break
            order.append(flop)
            net = pin_net.get((flop, "Q"))
            if net is None:
                break
        if not check.expect(order, f"chain {chain}: scan_in[{chain}] reaches no scan flop"):
            continue
        check.expect(pin_net.get((order[-1], "Q")) == end_source,
                     f"chain {chain}: last flop {order[-1]} does not drive scan_out[{chain}]")
        check.expect(not fnmatch.fnmatchcase(order[-1], SYNC_FIRST_STAGE),
                     f"chain {chain}: ends on the synchronizer first stage {order[-1]}")
        clocks = defaultdict(int)
        for flop in order:
            on_chain[flop].append(chain)
            clocks[clock_port(pin_net.get((flop, "CLK")))] += 1
        expected = "cfg_clk" if chain == CONFIG_CHAIN else "clk"
        check.expect(set(clocks) == {expected}, f"chain {chain}: clocks {dict(clocks)}, expected only {expected}")
        lengths[chain] = len(order)

    missing = sorted(flops - set(on_chain))
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, such as {missing[:3]}")
    twice = sorted(flop for flop, chains in on_chain.items() if len(chains) > 1)
    check.expect(not twice, f"{len(twice)} scan flops are on several chains, such as {twice[:3]}")
    core = [lengths[chain] for chain in range(SCAN_CHAINS) if chain != CONFIG_CHAIN and chain in lengths]
    if core:
        check.expect(max(core) - min(core) <= 1, f"core chains are unbalanced: lengths {core}")

    # scan enable
    enable = port_net.get("scan_en")
    if check.expect(enable is not None, "scan_en has no net"):
        # Repair may put a pair of inverters into the tree, so each net keeps
        # the number of inversions from the port, and a flop must see none.
        tree = {}
        pending = [(enable, False)]
        widest = 0
        while pending:
            net, inverted = pending.pop()
            if net in tree:
                check.expect(tree[net] == inverted, f"scan_en reaches net {net} both inverted and not")
                continue
            tree[net] = inverted
            widest = max(widest, len(net_loads.get(net, [])))
            for inst, pin in net_loads.get(net, []):
                if SINGLE_INPUT.match(components[inst]["master"]) and pin == "A":
                    inverter = components[inst]["master"].startswith("sg13g2_inv")
                    output = pin_net.get((inst, "Y" if inverter else "X"))
                    if output:
                        pending.append((output, inverted != inverter))
        for flop in flops:
            net = pin_net.get((flop, "SCE"))
            if check.expect(net in tree, f"scan enable of {flop} does not come from scan_en"):
                check.expect(not tree[net], f"scan enable of {flop} is scan_en inverted")
        check.expect(widest <= MAX_SCAN_ENABLE_FANOUT,
                     f"scan_en tree has a net with {widest} loads, over {MAX_SCAN_ENABLE_FANOUT}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan stage")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings (setup.tcl), then those of a derivative, each overriding the last")
    parser.add_argument("--targets", choices=sorted(TARGETS), default="release",
                        help="targets of releases 1.0 to 1.4 (release), the compact derivative (compact) "
                             "or the four-SRAM derivative (sram4)")
    args = parser.parse_args()
    targets = TARGETS[args.targets]

    check = Checker()
    try:
        with open(args.floorplan) as handle:
            floorplan = json.load(handle)
        layout = read_def(args.def_file)
        fences = read_fences(args.def_file)
        sizes = read_lef_sizes()
        check_settings(check, read_settings(args.settings), targets)
        check_utilization(check, layout, floorplan, sizes, targets)
        check_die(check, layout)
        if "die" in targets:
            check_outline(check, layout, floorplan, targets)
        slot_boxes = check_macros(check, layout, floorplan, sizes, targets.get("sram_stack", "pairs"))
        if "region_widths" in targets:
            check_regions(check, floorplan, slot_boxes, targets)
        check_output_fence(check, layout, fences, sizes, targets)
        check_pins(check, layout, floorplan, targets)
        check_pin_order(check, layout)
        if targets.get("release_pins"):
            check_release_pins(check, layout, targets)
        check_scan(check, layout)
    except (LayoutError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error!r}", file=sys.stderr)
        return 2

    for message in check.failures:
        print(f"FAIL {message}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
