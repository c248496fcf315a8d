#!/usr/bin/env python3
import argparse
import math
import re
import sys

REMOVED = "spare_g003_nand2_1"
OPENED = ("spare_g005_inv_0", "Y")
UNTIED = ("spare_g007_lo", "spare_g007_xnor2_0", "A")
SHIFT = 100.0
REACH = 30.0
PLACE = re.compile(r"^(\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) .*)$")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("-o", dest="out", required=True)
args = parser.parse_args()

with open(args.def_file) as source:
    lines = source.readlines()

# COMPONENTS
units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
die_width = next(int(line.split()[6]) for line in lines if line.startswith("DIEAREA"))
start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = next(index for index in range(start, len(lines)) if lines[index].startswith("END COMPONENTS"))
places = {}
groups = {}
for index in range(start + 1, end):
    match = PLACE.match(lines[index])
    if match:
        name = match.group(2).replace("\\", "")
        places[name] = (index, int(match.group(3)), int(match.group(4)))
        group = re.match(r"^(spare_g\d+)_", name)
        if group:
            groups.setdefault(group.group(1), []).append(name)
if REMOVED not in places or OPENED[0] not in places:
    sys.exit(f"spares_bad: {args.def_file} has no {REMOVED} or {OPENED[0]}")

# Every group within REACH of one register-port cell moves SHIFT um towards the
# die's middle, so that this cell has no group within REACH - SHIFT of it.
control = min(name for name in places if name.startswith("u_regs."))
_, cx, cy = places[control]
shift = round(SHIFT * units) * (1 if cx < die_width / 2 else -1)
moved = []
for group, cells in sorted(groups.items()):
    gx = sum(places[name][1] for name in cells) / len(cells)
    gy = sum(places[name][2] for name in cells) / len(cells)
    if math.hypot(gx - cx, gy - cy) < REACH * units:
        moved.append(group)
        for name in cells:
            match = PLACE.match(lines[places[name][0]])
            lines[places[name][0]] = (f"{match.group(1)}{int(match.group(3)) + shift} {match.group(4)}"
                                      f"{match.group(5)}\n")
if not moved:
    sys.exit(f"spares_bad: no group within {REACH} um of {control}")
lines[places[REMOVED][0]] = None
count = lines[start].split()
lines[start] = f"COMPONENTS {int(count[1]) - 1} ;\n"

# NETS
nets = next(index for index in range(end, len(lines)) if lines[index].startswith("NETS "))
done = set()
net = None
removed = re.compile(r" \( " + REMOVED + r" \S+ \)")
for index in range(nets + 1, len(lines)):
    line = lines[index]
    if line.startswith("END NETS"):
        break
    if REMOVED in line:
        lines[index] = line = removed.sub("", line)
        done.add("removed")
    words = line.split()
    if words and words[0] == "-":
        net = words[1]
        if "opened" not in done and not net.startswith("spare_"):
            lines[index] = line = line.replace(f"- {net} ", f"- {net} ( {OPENED[0]} {OPENED[1]} ) ", 1)
            done.add("opened")
    tied = f" ( {UNTIED[1]} {UNTIED[2]} )"
    if net == UNTIED[0] and tied in line:
        lines[index] = line.replace(tied, "", 1)
        done.add("untied")
if done != {"removed", "opened", "untied"}:
    sys.exit(f"spares_bad: only {sorted(done)} of the net edits were made")

with open(args.out, "w") as out:
    out.writelines(line for line in lines if line is not None)
print(f"spares_bad: removed {REMOVED}, connected {OPENED[0]}/{OPENED[1]}, untied {UNTIED[1]}/{UNTIED[2]},"
      f" moved {' '.join(moved)} by {shift / units:.0f} um in x away from {control}")
