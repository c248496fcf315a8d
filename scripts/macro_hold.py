#!/usr/bin/env python3
"""Worst hold slack at the inputs of each macro, from a sign-off timing run's fact table."""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    macro_pins = set()
    holds = {}
    with open(args.facts) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin":
                macro_pins.add(fields[1])
            elif fields[:3] == ["slack", "min", "hold"]:
                holds[fields[5]] = (float(fields[4]) * 1e3, fields[6] if len(fields) > 6 else "")
    checked = {pin: holds[pin] for pin in macro_pins if pin in holds}
    if not checked:
        sys.exit(f"macro_hold: no hold check at a macro pin in {args.facts}")

    by_macro = collections.defaultdict(list)
    for pin, (slack, start) in checked.items():
        by_macro[pin.rpartition("/")[0]].append((slack, pin.rpartition("/")[2], start))
    rows = []
    for macro in sorted(by_macro):
        slack, pin, start = min(by_macro[macro])
        rows.append([macro, str(len(by_macro[macro])), f"{slack:+.1f}", pin, start])
    header = ["Macro", "Inputs timed", "Worst hold (ps)", "Pin", "From"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(args.title)
    print("~" * len(args.title))
    print()
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    worst = min(slack for slack, _ in checked.values())
    print(f"{len(checked)} macro inputs are timed for hold, the worst at {worst:+.1f} ps.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
