#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan as plan  # noqa: E402

# LANDINGS
# Each rail lands on a square grid and the VSS grid sits half a pitch off
# the VDD grid in x and y. The parent fixes the phase, so both grids are
# centred on the die until it is known.
PITCH = 40.0                 # between landings of one rail, in x and y
LANDING = 16.0               # side of a landing
OFFSET = {"VDD": 0.0, "VSS": PITCH / 2}
POINT_STEP = 4.0             # between source points along a strap
LAYER = "M9"

WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s*\+\s*SHAPE\s+STRIPE\s+"
                  r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s*\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    corners = [tuple(float(v) / units for v in pair)
               for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) != 2:
        sys.exit(f"feed points: the die of {path} is not a rectangle")
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit(f"feed points: {path} has no SPECIALNETS")
    straps = {}
    for block in special.group(0).split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name or name.group(1) not in OFFSET:
            continue
        for layer, width, x1, y1, x2, y2 in WIRE.findall(block):
            if layer != LAYER:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (float(v) / units for v in (x1, y1, x2, y2))
            if x1 != x2:
                sys.exit(f"feed points: {LAYER} strap of {name.group(1)} at y {y1} is not vertical")
            straps.setdefault(name.group(1), []).append((x1, min(y1, y2), max(y1, y2), float(width) / units))
    return corners, straps


def first(low, high, offset):
    centre = (low + high) / 2 - PITCH / 4 + offset
    return centre - PITCH * math.floor((centre - low) / PITCH)


def landings(net, die, notch):
    (left, bottom), (right, top) = die
    half = LANDING / 2
    x = first(left, right, OFFSET[net])
    while x + half <= right:
        y = first(bottom, top, OFFSET[net])
        while y + half <= top:
            clear = x + half <= notch[0] or y + half <= notch[1]
            if x - half >= left and y - half >= bottom and clear:
                yield x, y
            y += PITCH
        x += PITCH


def points(net, die, notch, straps):
    half = LANDING / 2
    found = []
    count = 0
    for center_x, center_y in landings(net, die, notch):
        count += 1
        under = [strap for strap in straps if abs(strap[0] - center_x) + strap[3] / 2 <= half]
        if not under:
            sys.exit(f"feed points: no {LAYER} strap of {net} under the landing at ({center_x}, {center_y})")
        for x, low, high, _ in under:
            y = center_y - half
            while y <= center_y + half + 1e-9:
                if low <= y <= high:
                    found.append((x, round(y, 3)))
                y += POINT_STEP
    return count, found


def main():
    parser = argparse.ArgumentParser(description="Source points of the supply landings on the top straps")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    width = die[1][0] - die[0][0]
    height = die[1][1] - die[0][1]
    notch = (die[0][0] + round(width * (1 - plan.NOTCH_WIDTH), 4), die[0][1] + round(height * (1 - plan.NOTCH_HEIGHT), 4))

    lines = []
    for net in OFFSET:
        if net not in straps:
            sys.exit(f"feed points: {net} has no {LAYER} strap in {args.def_file}")
        count, found = points(net, die, notch, straps[net])
        print(f"{net}: {count} landings, {len(found)} source points on {len(straps[net])} {LAYER} straps")
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in found]
        lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
