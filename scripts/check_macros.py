#!/usr/bin/env python3
"""Compare the macro places and orientations of a layout with those of a start layout."""
import argparse
import json
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_macros(path, masters):
    units = None
    macros = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(2) in masters:
                    name, master, x, y, orient = match.groups()
                    macros[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if units is None or not inside:
        sys.exit(f"check_macros: {path} has no UNITS or no COMPONENTS section")
    return units, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the layout whose macro places are kept")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", default="design.json", help="design description that lists the macros")
    args = parser.parse_args()

    masters = set(json.load(open(args.design))["macros"])
    start_units, start = read_macros(args.start, masters)
    units, layout = read_macros(args.def_file, masters)
    if not start:
        sys.exit(f"check_macros: {args.start} holds none of the macros {sorted(masters)}")

    def where(entry, scale):
        master, x, y, orient = entry
        return f"{master} at ({x / scale:.3f} {y / scale:.3f}) {orient}"

    failures = 0
    for name in sorted(set(start) | set(layout)):
        if name not in layout:
            print(f"FAIL {name}: missing, the start has {where(start[name], start_units)}")
        elif name not in start:
            print(f"FAIL {name}: not in the start, placed {where(layout[name], units)}")
        elif where(layout[name], units) != where(start[name], start_units):
            print(f"FAIL {name}: {where(layout[name], units)}, the start has {where(start[name], start_units)}")
        else:
            continue
        failures += 1
    if failures:
        print(f"FAILED {failures} of {len(set(start) | set(layout))} macros")
        return 1
    print(f"PASS {len(start)} macros in the places and orientations of the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
