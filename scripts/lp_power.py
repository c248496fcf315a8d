#!/usr/bin/env python3
"""Power of a run against a reference run: groups, macro clock pins and register groups."""
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import power_groups  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
REGISTER = re.compile(r"^(DFF|SDF)")
INDEX = re.compile(r"\[\d+\]")


def read_activity(run):
    activity = {}
    with open(run / "activity" / "activity.tcl") as source:
        for line in source:
            found = ACTIVITY.match(line.strip())
            if line.startswith("foreach {objects setter}"):
                break
            if not found:
                sys.exit(f"lp_power: unparsed line in {run}/activity/activity.tcl: {line.strip()[:80]}")
            name = found.group(1).replace("\\", "")
            inst, _, pin = name.rpartition(".")
            activity[(inst, pin)] = float(found.group(2))
    return activity


def read_instances(run):
    rows = {}
    with open(run / "power" / "instances.tsv") as source:
        next(source)
        for line in source:
            inst, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows[inst] = (cell, float(internal) * 1e3, float(total) * 1e3)
    return rows


def register_groups(rows, activity, clock_rate):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for inst, (cell, _, total) in rows.items():
        if not REGISTER.match(cell):
            continue
        key = INDEX.sub("[]", inst.split("$")[0])
        group = groups[key]
        group[0] += 1
        group[1] += total
        group[2] += activity.get((inst, "CLK"), 0.0) / clock_rate
        group[3] += max(activity.get((inst, "QN"), 0.0), activity.get((inst, "Q"), 0.0)) / clock_rate
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=pathlib.Path, required=True, help="sign-off folder of the reference run")
    parser.add_argument("--after", type=pathlib.Path, required=True, help="sign-off folder of the run")
    parser.add_argument("--limits", type=pathlib.Path, required=True)
    parser.add_argument("--registers", type=int, default=20, help="register groups to list, largest first")
    parser.add_argument("--clock-mhz", type=float, default=800.0, help="core clock, for rates per cycle")
    args = parser.parse_args()

    out = []
    levels = []
    for name, run in (("before", args.before), ("after", args.after)):
        level, problems = power_groups.read_level(name, run, args.limits)
        if problems:
            sys.exit("lp_power: " + "; ".join(problems))
        levels.append(level)
    rows = []
    for group in power_groups.GROUPS:
        before, after = (sum(level["sums"][group]) for level in levels)
        rows.append([power_groups.GROUP_TITLES[group], f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}"])
    rows.append(["Macros, limits' figures", f"{levels[0]['stated']:.3f}", f"{levels[1]['stated']:.3f}",
                 f"{levels[1]['stated'] - levels[0]['stated']:+.3f}"])
    rows.append(["Total", f"{levels[0]['total']:.3f}", f"{levels[1]['total']:.3f}",
                 f"{levels[1]['total'] - levels[0]['total']:+.3f}"])
    out += power_groups.table(rows, ["Group (mW)", "Before", "After", "Change"]) + [""]

    clock_rate = 2 * args.clock_mhz * 1e6
    instances = [read_instances(run) for run in (args.before, args.after)]
    activities = [read_activity(run) for run in (args.before, args.after)]
    macros = [inst for inst, (cell, _, _) in instances[0].items() if cell in levels[0]["macro_mw"]]
    rows = []
    for inst in sorted(macros):
        for pin in MACRO_CLOCK_PINS:
            if (inst, pin) not in activities[0]:
                continue
            rates = []
            for activity in activities:
                if (inst, pin) not in activity:
                    sys.exit(f"lp_power: no activity on {inst}/{pin} in one of the runs")
                rates.append(activity[(inst, pin)] / 1e6 / 2)
            rows.append([f"{inst}/{pin}", f"{rates[0]:.1f}", f"{rates[1]:.1f}"])
    out += power_groups.table(rows, ["Macro clock pin", "Edges before (M/s)", "Edges after (M/s)"]) + [""]
    rows = []
    for inst in sorted(macros):
        before, after = (table[inst][1] for table in instances)
        rows.append([inst, f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}"])
    out += power_groups.table(rows, ["Macro, Liberty internal (mW)", "Before", "After", "Change"]) + [""]

    groups = [register_groups(table, activity, clock_rate) for table, activity in zip(instances, activities)]
    rows = []
    for key, (count, power, clocks, changes) in sorted(groups[1].items(), key=lambda item: -item[1][1])[:args.registers]:
        before = groups[0].get(key, [0, 0.0, 0.0, 0.0])
        rows.append([key, str(count), f"{before[1]:.3f}", f"{power:.3f}", f"{clocks / count:.3f}",
                     f"{changes / count:.3f}"])
    out += power_groups.table(rows, ["Register group", "Flops", "mW before", "mW after", "Clock edges a cycle",
                                     "Output changes a cycle"]) + [""]
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
