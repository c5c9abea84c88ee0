#!/usr/bin/env python3
"""Routing use by layer in boxes of a routed DEF: wire length against track length."""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def parse_box(text):
    try:
        name, coordinates = text.split("=")
        x0, y0, x1, y1 = (float(value) for value in coordinates.split(","))
    except ValueError:
        fail(f"box '{text}' is not NAME=X0,Y0,X1,Y1")
    return name, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def clip(segment, box, scale):
    (x0, y0), (x1, y1) = segment
    bx0, by0, bx1, by1 = (value * scale for value in box)
    if y0 == y1:
        if not by0 <= y0 <= by1:
            return 0.0
        return max(0.0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0))
    if x0 == x1:
        if not bx0 <= x0 <= bx1:
            return 0.0
        return max(0.0, min(max(y0, y1), by1) - max(min(y0, y1), by0))
    return 0.0


def read_def(path):
    scale = None
    tracks = defaultdict(list)             # layer -> [(axis, start, count, step)]
    segments = defaultdict(list)           # layer -> [((x0, y0), (x1, y1))] of signal wires
    special = defaultdict(list)            # layer -> [(segment, width)] of supply wires
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path} has no UNITS line")
    scale = int(match.group(1))
    for match in re.finditer(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        axis, start, count, step, layer = match.groups()
        tracks[layer].append((axis, int(start), int(count), int(step)))
    if not tracks:
        fail(f"{path} has no TRACKS")

    # Statements end with ';'; a route runs from a layer name through its points.
    sections = {}
    for name, begin, end in (("special", r"^SPECIALNETS \d+ ;", r"^END SPECIALNETS"), ("nets", r"^NETS \d+ ;", r"^END NETS")):
        first = re.search(begin, text, re.M)
        last = re.search(end, text, re.M)
        if not first or not last:
            fail(f"{path} has no {name} section")
        sections[name] = text[first.end():last.start()]
    for section, body in sections.items():
        for statement in body.split(";"):
            if "ROUTED" not in statement:
                continue
            for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER|\+ SHIELD", statement)[1:]:
                tokens = part.split()
                if not tokens:
                    continue
                layer = tokens[0]
                width = None
                if section == "special" and len(tokens) > 1 and tokens[1].isdigit():
                    width = int(tokens[1])
                points = []
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                    previous = points[-1] if points else (0, 0)
                    points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                for first, second in zip(points, points[1:]):
                    if section == "nets":
                        segments[layer].append((first, second))
                    elif width:
                        special[layer].append(((first, second), width))
    return scale, tracks, segments, special


def read_directions(path):
    directions = {}
    with open(path) as handle:
        for block in re.split(r"^LAYER ", handle.read(), flags=re.M)[1:]:
            match = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", block.split("\nEND ")[0])
            if match:
                directions[block.split()[0]] = match.group(1)
    if not directions:
        fail(f"{path} gives no layer directions")
    return directions


def preferred_tracks(tracks, direction):
    """The layer's tracks along its direction; of several grids, the coarsest."""
    # TRACKS X gives vertical tracks at those x positions, TRACKS Y horizontal ones.
    axis = "X" if direction == "VERTICAL" else "Y"
    grids = {track for track in tracks if track[0] == axis}
    if not grids:
        return None
    return max(grids, key=lambda track: track[3])


def track_length(grid, box, scale):
    """Length of the grid's tracks inside the box, in database units."""
    axis, start, count, step = grid
    bx0, by0, bx1, by1 = (value * scale for value in box)
    low, high, length = (bx0, bx1, by1 - by0) if axis == "X" else (by0, by1, bx1 - bx0)
    inside = sum(1 for index in range(count) if low <= start + index * step <= high)
    return inside * length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers' directions")
    parser.add_argument("--box", action="append", required=True, help="NAME=X0,Y0,X1,Y1 in um")
    parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5,TopMetal1")
    parser.add_argument("--limit", type=float, default=85.0, help="percent of track length")
    arguments = parser.parse_args()

    scale, tracks, segments, special = read_def(arguments.def_file)
    directions = read_directions(arguments.lef)
    layers = arguments.layers.split(",")
    if not any(segments.values()):
        fail(f"{arguments.def_file} has no routed signal wires")
    over = []
    print(f"{'box':<18} {'layer':<10} {'signal_um':>11} {'supply_um':>11} {'tracks_um':>11} {'use_%':>7}")
    for text in arguments.box:
        name, box = parse_box(text)
        for layer in layers:
            if layer not in directions:
                fail(f"{layer} has no direction in {arguments.lef}")
            grid = preferred_tracks(tracks.get(layer, []), directions[layer])
            if grid is None:
                fail(f"{layer} has no tracks along its direction in {arguments.def_file}")
            capacity = track_length(grid, box, scale)
            if capacity <= 0:
                fail(f"box {name} holds no track of {layer}")
            # A supply wire of width w covers w / pitch tracks along its length.
            pitch = grid[3]
            signal = sum(clip(segment, box, scale) for segment in segments[layer])
            supply = sum(clip(segment, box, scale) * max(1.0, width / pitch) for segment, width in special[layer])
            use = 100.0 * (signal + supply) / capacity
            verdict = "over" if use > arguments.limit else ""
            print(f"{name:<18} {layer:<10} {signal / scale:11.0f} {supply / scale:11.0f} {capacity / scale:11.0f} {use:7.1f} {verdict}")
            if verdict:
                over.append(f"{name} {layer} {use:.1f}%")
    if over:
        print("FAIL routing use over {:.0f}%: {}".format(arguments.limit, ", ".join(over)))
        sys.exit(1)
    print(f"ok   routing use of every layer in every box under {arguments.limit:.0f}%")


if __name__ == "__main__":
    main()
