#!/usr/bin/env python3
"""Power by group and leakage by threshold-voltage class, from sign-off power runs."""

import argparse
import csv
import json
import pathlib
import re
import sys
import tomllib

TOLERANCE_MW = 1e-6                  # 1 nW; the report sums the same rows
GROUPS = ("macro", "sequential", "combinational", "clock")
GROUP_TITLES = {"macro": "Macros, Liberty", "sequential": "Sequential",
                "combinational": "Combinational", "clock": "Clock network"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^clkbuf")
VT_CLASS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t(_L|_R|_SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def group_of(instance, cell, macros):
    if cell in macros:
        return "macro"
    if CLOCK_GATE.match(cell) or CLOCK_BUFFER.match(instance):
        return "clock"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "combinational"


def read_level(name, run, limits):
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]
    macro_mw = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    sums = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    leakage = {}
    counts = {}
    macro_count = dict.fromkeys(macro_mw, 0)
    problems = []
    with open(run / "power" / "instances.tsv", newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        for row in rows:
            cell = row["cell"]
            values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
            group = group_of(row["instance"], cell, macro_mw)
            for index, value in enumerate(values):
                sums[group][index] += value
            if group == "macro":
                macro_count[cell] += 1
                vt = "macro"
            elif PHYSICAL.match(cell):
                vt = "physical"
            else:
                found = VT_SUFFIX.search(cell)
                if not found:
                    problems.append(f"{name}: cell {cell} has no threshold-voltage class")
                    continue
                vt = VT_CLASS[found.group(1)]
            leakage[vt] = leakage.get(vt, 0.0) + values[2]
            counts[vt] = counts.get(vt, 0) + 1
    stated = sum(macro_mw[cell] * count for cell, count in macro_count.items())
    for group in ("sequential", "combinational", "clock"):
        expected = figures[f"{group}_power_mw"]
        if abs(sum(sums[group]) - expected) > TOLERANCE_MW:
            problems.append(f"{name}: {group} sums to {sum(sums[group]):.6f} mW, the report gives {expected:.6f}")
    macros = sum(sums["macro"]) + stated
    if abs(macros - figures["macro_power_mw"]) > TOLERANCE_MW:
        problems.append(f"{name}: macros sum to {macros:.6f} mW with the limits' "
                        f"{stated:.1f}, the report gives {figures['macro_power_mw']:.6f}")
    total = sum(sum(values) for values in sums.values()) + stated
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        problems.append(f"{name}: the groups sum to {total:.6f} mW, the report gives {figures['power_mw']:.6f}")
    power_items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
    return {"name": name, "run": run, "release": report.get("release"), "version": report.get("version"),
            "verdict": report.get("verdict"), "total_text": power_items.get("total", ""),
            "sums": sums, "stated": stated, "macro_count": macro_count, "macro_mw": macro_mw,
            "leakage": leakage, "counts": counts, "total": total}, problems


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_level(level):
    lines = [level["name"], "~" * len(level["name"]), ""]
    kind = "release run" if level["release"] else "run"
    lines.append(f"From the sign-off {kind} in {level['run'].as_posix()} (signoff {level['version']}, "
                 f"{level['verdict']}): {level['total_text']}.")
    lines.append("")
    rows = []
    for group in GROUPS:
        internal, switching, leak = level["sums"][group]
        rows.append([GROUP_TITLES[group], f"{internal:.3f}", f"{switching:.3f}", f"{leak:.3f}",
                     f"{internal + switching + leak:.3f}"])
    stated = ", ".join(f"{count} x {level['macro_mw'][cell]:g}" for cell, count in level["macro_count"].items())
    rows.append(["Macros, limits' figures", "", "", "", f"{level['stated']:.3f}"])
    rows.append(["Total", "", "", "", f"{level['total']:.3f}"])
    lines += table(rows, ["Group (mW)", "Internal", "Switching", "Leakage", "Total"])
    lines += ["", f"The limits' figures are {stated} mW for the macros ("
              + ", ".join(f"{cell} {count}" for cell, count in level["macro_count"].items()) + ").", ""]
    rows = []
    titles = {"LVT": "LVT", "RVT": "RVT", "SLVT": "SLVT", "physical": "Fill, decap, tap", "macro": "Macros"}
    for vt, title in titles.items():
        if vt in level["counts"]:
            rows.append([title, str(level["counts"][vt]), f"{level['leakage'][vt] * 1e3:.1f}"])
    lines += table(rows, ["Class", "Instances", "Leakage (uW)"])
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "RUN", "LIMITS"),
                        help="a level's name, sign-off folder and limits file")
    parser.add_argument("--out", type=pathlib.Path, help="RST file to write; standard output if left out")
    args = parser.parse_args()
    levels, problems = [], []
    for name, run, limits in args.level:
        try:
            level, found = read_level(name, pathlib.Path(run), pathlib.Path(limits))
        except (OSError, KeyError, ValueError) as error:
            problems.append(f"{name}: cannot read the power run: {error!r}")
            continue
        levels.append(level)
        problems += found
    if problems:
        for problem in problems:
            print(f"FAIL {problem}", file=sys.stderr)
        return 1
    lines = [".. Generated by scripts/power_groups.py (make power-groups) from the sign-off",
             "   runs' power reports; do not edit.", ""]
    for level in levels:
        lines += write_level(level)
    text = "\n".join(lines)
    if args.out:
        args.out.write_text(text)
    else:
        print(text)
    for level in levels:
        print(f"PASS {level['name']}: groups sum to {level['total']:.3f} mW as the report gives", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
