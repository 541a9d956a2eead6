#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines in a DEF or GDS layout.

Every TopMetal2 line wider than 5 um must keep 5 um from any other TopMetal2
shape that runs beside it for more than 50 um (the kit's rule TM2.bR).
"""
import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def read_shapes(path, lef, layer_map):
    layout = db.Layout()
    if path.endswith(".def"):
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.map_file = layer_map
        config.lef_files = [lef]
        config.read_lef_with_def = False
        config.dbu = 0.001
        layout.read(path, options)
    else:
        layout.read(path)
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        return layout.dbu, db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec(layer))
    return layout.dbu, region.merged()


def edges_of(polygon):
    points = list(polygon.each_point_hull())
    for index, start in enumerate(points):
        end = points[(index + 1) % len(points)]
        yield start, end


def facing_edges(polygon):
    """Edges by the side their outside faces: the hull runs clockwise, so the
    inside of each edge lies to its right."""
    faces = {"north": [], "south": [], "east": [], "west": []}
    for start, end in edges_of(polygon):
        if start.y == end.y and start.x < end.x:
            faces["north"].append((start.y, start.x, end.x))
        elif start.y == end.y and start.x > end.x:
            faces["south"].append((start.y, end.x, start.x))
        elif start.x == end.x and start.y > end.y:
            faces["east"].append((start.x, end.y, start.y))
        elif start.x == end.x and start.y < end.y:
            faces["west"].append((start.x, start.y, end.y))
        elif start != end:
            raise ValueError(f"edge {start} to {end} is not Manhattan")
    return faces


def longest_run(intervals):
    best = 0
    current = None
    for low, high in sorted(intervals):
        if current is None or low > current[1]:
            if current is not None:
                best = max(best, current[1] - current[0])
            current = [low, high]
        else:
            current[1] = max(current[1], high)
    if current is not None:
        best = max(best, current[1] - current[0])
    return best


def check(path, width, space, run, lef, layer_map):
    dbu, merged = read_shapes(path, lef, layer_map)
    polygons = list(merged.each())
    if not polygons:
        print(f"FAIL {path}: no TopMetal2 shape found")
        return 1

    # the parts of each line wider than the limit, by shrinking and growing
    # back by half the limit: a line of exactly the limit vanishes
    half = round(width / 2 / dbu)
    limit_space = round(space / dbu)
    limit_run = round(run / dbu)
    opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}
    faces = [facing_edges(polygon) for polygon in polygons]
    wide_count = 0
    pairs = 0
    closest = None
    faults = []
    for index, polygon in enumerate(polygons):
        wide = db.Region(polygon).sized(-half).sized(half) & db.Region(polygon)
        for part in wide.each():
            wide_count += 1
            part_faces = facing_edges(part)
            for other_index, other_faces in enumerate(faces):
                if other_index == index:
                    continue
                for side, edges in part_faces.items():
                    intervals = {}
                    for position, low, high in edges:
                        for other_position, other_low, other_high in other_faces[opposite[side]]:
                            gap = other_position - position if side in ("north", "east") else position - other_position
                            overlap_low = max(low, other_low)
                            overlap_high = min(high, other_high)
                            if gap <= 0 or gap >= limit_space or overlap_high <= overlap_low:
                                continue
                            intervals.setdefault(gap, []).append((overlap_low, overlap_high))
                    for gap, spans in intervals.items():
                        length = longest_run(spans)
                        if length <= limit_run:
                            continue
                        pairs += 1
                        if closest is None or gap < closest:
                            closest = gap
                        box = part.bbox()
                        faults.append(f"  wide line at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
                                      f"({box.right * dbu:.2f}, {box.top * dbu:.2f}): {gap * dbu:.2f} um to its "
                                      f"{side} neighbour over {length * dbu:.2f} um")

    print(f"{path}: {len(polygons)} TopMetal2 shapes, {wide_count} wider than {width} um")
    if faults:
        print(f"FAIL {len(faults)} runs over {run} um closer than {space} um, closest {closest * dbu:.2f} um")
        print("\n".join(faults[:20]))
        return 1
    print(f"PASS no run over {run} um beside a wide line is closer than {space} um")
    return 0


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layouts", nargs="+", help="DEF or GDS files")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this (um) are checked")
    parser.add_argument("--space", type=float, default=5.0, help="least spacing (um)")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run beyond which the spacing holds (um)")
    parser.add_argument("--lef", default=os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--map", default=os.path.join(flow_home, "platforms/ihp-sg13g2/sg13g2.map"))
    args = parser.parse_args()
    status = 0
    for path in args.layouts:
        if not os.path.isfile(path):
            print(f"FAIL {path}: no such file")
            status = 1
            continue
        status |= check(path, args.width, args.space, args.run, args.lef, args.map)
    return status


if __name__ == "__main__":
    sys.exit(main())
