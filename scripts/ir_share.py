#!/usr/bin/env python3
"""Hold one rail's static drop from a sign-off report to the share that the level may take."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run that ran ir")
    parser.add_argument("--net", required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL {args.report}: no ir items ({error})")

    name = f"drop/{args.net}"
    item = next((item for item in items if item.get("name") == name), None)
    if item is None:
        sys.exit(f"FAIL {args.report}: no item {name}")
    match = re.match(r"^\s*([\d.]+) %", item.get("text", ""))
    if not match:
        sys.exit(f"FAIL {args.report}: {name} not read: {item.get('text')}")

    drop = float(match.group(1))
    verdict = "PASS" if drop <= args.max_pct else "FAIL"
    print(f"{verdict} {args.net} drop {drop:.4f} % (share at most {args.max_pct} %): {item['text']}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
