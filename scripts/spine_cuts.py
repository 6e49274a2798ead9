#!/usr/bin/env python3
"""Signal wires and free tracks across a horizontal cut of a routed DEF."""

import argparse
import re
import sys
from collections import Counter

ROUTE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}
NUMBER = re.compile(r"^-?\d+$")


def fail(message):
    sys.exit(f"spine_cuts: {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def segment_points(tokens):
    """The (x, y) points of one segment, with '*' resolved; vias and patches end it."""
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            if tokens[index] == "RECT":
                break
            index += 1
            continue
        close = tokens.index(")", index)
        fields = tokens[index + 1:close]
        if len(fields) not in (2, 3) or not all(f == "*" or NUMBER.match(f) for f in fields):
            raise ValueError("bad point " + " ".join(tokens[index:close + 1]))
        previous = points[-1] if points else None
        coordinates = []
        for axis, field in enumerate(fields[:2]):
            if field == "*":
                if previous is None:
                    raise ValueError("'*' in the first point")
                coordinates.append(previous[axis])
            else:
                coordinates.append(int(field))
        points.append(tuple(coordinates))
        index = close + 1
    return points


def wire_segments(body, layers):
    """Yield (net, layer, width, points) for every wire of a NETS or SPECIALNETS body."""
    for statement in body.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        net = tokens[1]
        starts = [i for i, token in enumerate(tokens) if token in ROUTE_KEYWORDS]
        for number, start in enumerate(starts):
            end = starts[number + 1] if number + 1 < len(starts) else len(tokens)
            piece = tokens[start + 1:end]
            if tokens[start] == "NOSHIELD" or (piece and piece[0] == "+"):
                continue
            # A special wire gives its width after the layer, a signal wire its first point.
            if not piece or piece[0] not in layers:
                fail(f"cannot parse a routed segment of net {net}: {' '.join(tokens[start:end])}")
            width = int(piece[1]) if len(piece) > 1 and NUMBER.match(piece[1]) else 0
            try:
                points = segment_points(piece[1:])
            except ValueError as error:
                fail(f"cannot parse a routed segment of net {net}: {error}")
            if not points:
                fail(f"cannot parse a routed segment of net {net}: {' '.join(tokens[start:end])}")
            yield net, piece[0], width, points


def crosses(points, cut_y, x_low, x_high):
    """The x of the first piece of the path that spans cut_y inside the x range, or None."""
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 == x2 and min(y1, y2) < cut_y < max(y1, y2) and x_low <= x1 <= x_high:
            return x1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--y", type=float, required=True, help="cut height, um")
    parser.add_argument("--x-min", type=float, required=True, help="um")
    parser.add_argument("--x-max", type=float, required=True, help="um")
    parser.add_argument("--layers", default="M3,M5,M7", help="vertical layers to report")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail("no UNITS line")
    scale = int(units.group(1))
    cut_y = round(args.y * scale)
    x_low = round(args.x_min * scale)
    x_high = round(args.x_max * scale)

    # vertical tracks in the range
    tracks = {}
    for start, count, step, layer in re.findall(
            r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        positions = tracks.setdefault(layer, set())
        for index in range(int(count)):
            x = int(start) + index * int(step)
            if x_low <= x <= x_high:
                positions.add(x)
    if not tracks:
        fail("no TRACKS X lines")
    report = args.layers.split(",")
    for layer in report:
        if layer not in tracks:
            fail(f"no TRACKS X line for layer {layer}")
    layers = set(re.findall(r"^TRACKS [XY] \S+ DO \S+ STEP \S+ LAYER (\S+) ;", text, re.M))

    # tracks under supply wires
    covered = {layer: set() for layer in tracks}
    for _, layer, width, points in wire_segments(section(text, "SPECIALNETS"), layers):
        x = crosses(points, cut_y, x_low - width, x_high + width)
        if x is None or layer not in covered:
            continue
        covered[layer].update(t for t in tracks[layer] if abs(t - x) <= width // 2)

    # signal wires
    wires = Counter()
    nets = set()
    for net, layer, _, points in wire_segments(section(text, "NETS"), layers):
        if crosses(points, cut_y, x_low, x_high) is not None:
            wires[layer] += 1
            nets.add(net)

    print(f"cut y = {args.y:.3f} um, x = {args.x_min:.3f} to {args.x_max:.3f} um")
    print(f"{'layer':6} {'wires':>6} {'tracks':>7} {'supply':>7} {'free':>6} {'usage':>7}")
    for layer in report:
        total = len(tracks[layer])
        free = total - len(covered[layer])
        usage = f"{100.0 * wires[layer] / free:.1f}%" if free else "-"
        print(f"{layer:6} {wires[layer]:6d} {total:7d} {len(covered[layer]):7d} {free:6d} {usage:>7}")
    print(f"nets crossing: {len(nets)}")


if __name__ == "__main__":
    main()
