#!/usr/bin/env python3
"""Redraw the M7 obstructions of the block's LEF abstract so that the reserved tracks stay open."""

import argparse
import re
import sys

from m7_tracks import M7, TrackPlan


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF abstract as the layout tool wrote it")
    parser.add_argument("output", help="LEF abstract to ship")
    parser.add_argument("--settings", required=True, help="layout settings with the reserved-track pattern")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the M7 width and spacing")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the die and M7 tracks")
    return parser.parse_args()


def pin_rects(lines, layer, units):
    """Rectangles on the layer in the ports of every pin, in database units."""
    rects = []
    in_port = False
    on_layer = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PORT":
            in_port = True
        elif words[0] == "OBS":
            break
        elif not in_port:
            continue
        elif words == ["END"]:
            in_port = on_layer = False
        elif words[0] == "LAYER":
            on_layer = words[1] == layer
        elif words[0] == "VIA" or (on_layer and words[0] != "RECT"):
            raise ValueError(f"cannot redraw around a pin shape given as: {line.strip()}")
        elif on_layer:
            rects.append(tuple(round(float(word) * units) for word in words[1:5]))
    return rects


def subtract(rect, holes):
    """Rectangle minus holes, as a list of rectangles."""
    pieces = [rect]
    for hx0, hy0, hx1, hy1 in holes:
        remaining = []
        for x0, y0, x1, y1 in pieces:
            if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
                remaining.append((x0, y0, x1, y1))
                continue
            if hx0 > x0:
                remaining.append((x0, y0, hx0, y1))
            if hx1 < x1:
                remaining.append((hx1, y0, x1, y1))
            mid0, mid1 = max(x0, hx0), min(x1, hx1)
            if hy0 > y0:
                remaining.append((mid0, y0, mid1, hy0))
            if hy1 < y1:
                remaining.append((mid0, hy1, mid1, y1))
        pieces = remaining
    return pieces


def own_spans(plan):
    """X ranges to obstruct between reserved zones. Each ends a wide shape's spacing short of the nearest
    reserved wire, so that every reserved track keeps a legal wire, and so close to the outermost own
    track that no wire fits there."""
    x0, _, x1, _ = plan.die
    half = plan.width // 2
    spans = []
    edges = [x0] + [edge for zone in plan.zones for edge in zone] + [x1]
    for start, end in zip(edges[0::2], edges[1::2]):
        if end <= start:
            continue
        before = [x for x in plan.reserved if x < start]
        after = [x for x in plan.reserved if x >= end]
        left = max(before) + half + plan.wide_spacing if before else x0
        right = min(after) - half - plan.wide_spacing if after else x1
        left, right = max(left, x0), min(right, x1)
        if right > left:
            spans.append((left, right))
    return spans


def main():
    args = parse_args()
    plan = TrackPlan(args.settings, args.tech_lef, args.def_path)
    with open(args.abstract) as source:
        lines = source.readlines()

    units = plan.units
    header = "".join(lines)
    match = re.search(r"DATABASE MICRONS (\d+)", header)
    if match and int(match.group(1)) != units:
        sys.exit(f"{args.abstract} counts {match.group(1)} units per um, the DEF {units}")

    _, y0, _, y1 = plan.die
    decimals = len(str(units)) - 1
    pins = pin_rects(lines, M7, units)
    obstructions = []
    for left, right in own_spans(plan):
        obstructions.extend(subtract((left, y0, right, y1), pins))

    # Old M7 obstructions out, new ones in at the head of the OBS section
    output = []
    in_obs = False
    skipping = False
    placed = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
            output.append(line)
            output.append(f"    LAYER {M7} ;\n")
            for rect in sorted(obstructions):
                output.append("     RECT  " + " ".join(f"{value / units:.{decimals}f}" for value in rect) + " ;\n")
            placed = True
            continue
        if in_obs and words[:1] == ["LAYER"]:
            skipping = words[1] == M7
        if in_obs and words == ["END"]:
            in_obs = skipping = False
        if not skipping:
            output.append(line)
    if not placed:
        sys.exit(f"{args.abstract} has no OBS section to redraw")

    with open(args.output, "w") as target:
        target.writelines(output)
    print(f"{args.output}: {len(obstructions)} M7 obstructions over {len(plan.own)} own tracks, "
          f"{len(plan.reserved)} reserved tracks left open, {len(pins)} M7 pin shapes kept")


if __name__ == "__main__":
    main()
