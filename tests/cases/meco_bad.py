#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = "SDFHx1_ASAP7_75t_L"
ADDED = "eco_extra_buf"
CONNECTION = re.compile(r" \( \S+ \S+ \)")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("-o", dest="out", required=True)
parser.add_argument("--args", required=True, help="file for the ECO check's --allow-pin and --keep-tied options")
parser.add_argument("--eco-only", action="store_true", help="make the ECO edits alone, with no fault")
args = parser.parse_args()

with open(args.def_file) as source:
    lines = source.readlines()


def find(prefix, begin=0):
    return next(index for index in range(begin, len(lines)) if lines[index].startswith(prefix))


# COMPONENTS
row = next(line.split() for line in lines if line.startswith("ROW "))
site = int(row[row.index("STEP") + 1])
start = find("COMPONENTS ")
end = find("END COMPONENTS", start)
flop = first = None
groups = set()
for index in range(start + 1, end):
    words = lines[index].split()
    if words[1].startswith("spare_g"):
        groups.add(words[1].split("_")[1])
    elif flop is None and words[2] == FLOP:
        flop = words[1]
        flop_place = re.search(r"\( (-?\d+) (-?\d+) \)", lines[index]).groups()
    elif first is None:
        first = index
if flop is None or not groups:
    sys.exit(f"meco_bad: {args.def_file} has no {FLOP} outside the spare cells or no spare cell")
group = "spare_g" + min(groups)[1:]
and2, inv = f"{group}_and2_0", f"{group}_inv_0"
flop_d = f"( {flop} D )"

# ECO EDITS
# The flop's D pin is re-made through the group's AND2 and INV: the AND2's A
# leaves the high tie for the old D net, its B stays tied high.
nets = find("NETS ", end)
nets_end = find("END NETS", nets)
net = None
done = set()
heads = []
for index in range(nets + 1, nets_end):
    words = lines[index].split()
    if words and words[0] == "-":
        net = words[1]
        heads.append(index)
    line = lines[index]
    if flop_d in line:
        lines[index] = line.replace(flop_d, f"( {and2} A )")
        done.add("d")
        d_net = net
    elif net == f"{group}_hi" and f" ( {and2} A )" in line:
        lines[index] = line.replace(f" ( {and2} A )", "")
        done.add("hi")
    elif net == f"{group}_lo" and f" ( {inv} A )" in line:
        lines[index] = line.replace(f" ( {inv} A )", "")
        done.add("lo")
if done != {"d", "hi", "lo"}:
    sys.exit(f"meco_bad: only {sorted(done)} of the ECO edits were made")
lines[nets_end] = (f"    - eco_net_0 ( {and2} Y ) ( {inv} A ) + USE SIGNAL ;\n"
                   f"    - eco_net_1 ( {inv} Y ) {flop_d} + USE SIGNAL ;\n" + lines[nets_end])
lines[nets] = f"NETS {int(lines[nets].split()[1]) + 2} ;\n"

# FAULTS
# One instance moves by a site, a buffer is added on the flop's place, and
# the last pin on the first line of a three-pin net moves to the next net.
if not args.eco_only:
    match = re.search(r"\( (-?\d+) ", lines[first])
    lines[first] = lines[first][:match.start(1)] + str(int(match.group(1)) + site) + lines[first][match.end(1):]
    lines[end] = f"    - {ADDED} BUFx2_ASAP7_75t_L + PLACED ( {flop_place[0]} {flop_place[1]} ) N ;\n" + lines[end]
    lines[start] = f"COMPONENTS {int(lines[start].split()[1]) + 1} ;\n"
    for rank, index in enumerate(heads[:-1]):
        words = lines[index].split()
        pins = CONNECTION.findall(lines[index])
        following = lines[heads[rank + 1]].split()[1]
        if len(pins) >= 3 and not {words[1], following} & {d_net, f"{group}_hi", f"{group}_lo"} \
                and "spare_" not in lines[index] + lines[heads[rank + 1]]:
            moved = pins[-1]
            lines[index] = lines[index].replace(moved, "", 1)
            lines[heads[rank + 1]] = lines[heads[rank + 1]].replace(f"- {following} ", f"- {following}{moved} ", 1)
            break
    else:
        sys.exit("meco_bad: no net to move a pin from")

with open(args.out, "w") as out:
    out.writelines(lines)
plain_flop = flop.replace("\\", "")
with open(args.args, "w") as options:
    options.write(f"--allow-pin\n{plain_flop}/D\n--keep-tied\n{and2}/B\n")
print(f"meco_bad: {flop} D re-made through {and2} and {inv}, the old D net {d_net} now drives {and2} A"
      + ("" if args.eco_only else f"; moved {lines[first].split()[1]} by {site}, added {ADDED},"
                                    f" moved{moved} from {words[1]} to {following}"))
