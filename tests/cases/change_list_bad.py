#!/usr/bin/env python3
import argparse
import re
import sys

SEGMENT = re.compile(r"^(\s*NEW (M\d) \( )(\d+) (\d+)( \) \( )(\S+) (\S+)( \)\s*)$")
VIA = re.compile(r"^(\s*NEW M3 \( )(\d+) (\d+)( \) VIA34\s*)$")
POWER_VIA = re.compile(r"^\s*NEW M4 0 \+ SHAPE STRIPE \( \d+ \d+ \) VIA45_\S+\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="final DEF of the base")
parser.add_argument("-o", dest="out", required=True, help="DEF with the routing of four nets changed")
parser.add_argument("--report", required=True, help="edit report to go with it")
parser.add_argument("--nets", required=True, help="file for the changed nets, one 'kind name' a line")
parser.add_argument("--garbled", required=True, help="DEF with one routing line cut short")
args = parser.parse_args()

with open(args.def_file) as source:
    lines = source.readlines()


def section(name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return start, end


def nets_in(start, end):
    head = None
    for index in range(start + 1, end + 1):
        if lines[index].startswith("    - ") or index == end:
            if head is not None:
                yield lines[head].split()[1], head, index
            head = index


# A line may be changed only where the net holds it once and it does not
# end the net, so that each edit changes the net's set of elements.
def editable(block, index):
    return block.count(lines[index]) == 1 and not lines[index].rstrip().endswith(";")


# EDITS
# An M2 stub is added ahead of a net's M2 segment, a net's VIA34 moves up
# by one M4 pitch, a net's M3 segment is deleted and one VIA45 of VDD is
# deleted.
start, end = section("NETS")
edits = {}
for net, head, tail in nets_in(start, end):
    block = lines[head:tail]
    for index in range(head + 1, tail):
        line = lines[index]
        if "added" not in edits and line.lstrip().startswith("NEW M2 ") and editable(block, index):
            match = SEGMENT.match(line)
            if match and match[6] != "*" and match[7] == "*":
                stub = f"{match[1]}{int(match[3]) - 108} {match[4]}{match[5]}{match[3]} *{match[8]}"
                if stub not in block:
                    edits["added"] = (net, index, line + stub)
                    break
        if "moved" not in edits and VIA.match(line) and editable(block, index):
            match = VIA.match(line)
            moved = f"{match[1]}{match[2]} {int(match[3]) + 48}{match[4]}"
            if moved not in block:
                edits["moved"] = (net, index, moved)
                break
        if "deleted" not in edits and line.lstrip().startswith("NEW M3 ") and editable(block, index):
            match = SEGMENT.match(line)
            if match:
                edits["deleted"] = (net, index, "")
                break
    if len(edits) == 3:
        break
if len(edits) != 3 or len({net for net, _, _ in edits.values()}) != 3:
    sys.exit(f"change_list_bad: found only the edits {sorted(edits)} on three nets of {args.def_file}")

special_start, special_end = section("SPECIALNETS")
for net, head, tail in nets_in(special_start, special_end):
    if net != "VDD":
        continue
    block = lines[head:tail]
    for index in range(head + 1, tail):
        if POWER_VIA.match(lines[index]) and editable(block, index):
            edits["power"] = (net, index, "")
            break
if "power" not in edits:
    sys.exit(f"change_list_bad: VDD of {args.def_file} has no VIA45 to delete")

# GARBLED COPY
# The first wire segment of the first net loses its last coordinate, on a
# line that does not end the net.
garbled = None
for net, head, tail in nets_in(start, end):
    for index in range(head + 1, tail):
        if SEGMENT.match(lines[index]) and not lines[index].rstrip().endswith(";"):
            garbled = (net, index, lines[index].rstrip().rsplit(" ", 2)[0] + "\n")
            break
    if garbled:
        break
if garbled is None:
    sys.exit(f"change_list_bad: {args.def_file} has no wire segment to cut short")
original = lines[garbled[1]]
lines[garbled[1]] = garbled[2]
with open(args.garbled, "w") as out:
    out.writelines(lines)
lines[garbled[1]] = original

# ECO COPY
for net, index, text in edits.values():
    lines[index] = text
with open(args.out, "w") as out:
    out.writelines(lines)
with open(args.nets, "w") as out:
    for kind, (net, _, _) in edits.items():
        name = net.replace("\\", "")
        out.write(f"{'special' if kind == 'power' else 'regular'} {name}\n")

# EDIT REPORT
components_start, components_end = section("COMPONENTS")
cells = [lines[index].split() for index in range(components_start + 1, components_end)]
spares = ([words for words in cells if words[1].startswith("spare_g")]
          or [words for words in cells if re.match(r"(XNOR2|NAND2|INV)x", words[2])])[:2]
units = int(next(line.split()[3] for line in lines if line.startswith("UNITS ")))
with open(args.report, "w") as report:
    report.write("polarity: u_ctrl.u_spill.fill_page_request$_SDFF_PP0_ D carries the request\n")
    report.write(f"tap: {spares[0][1]} from net {edits['added'][0]} (true)\n")
    for words in spares:
        report.write(f"connect: {words[1]}/A ({words[2]}) to {edits['added'][0]}\n")
    report.write(f"connect: {spares[1][1]}/Y to {edits['moved'][0]} (was {edits['deleted'][0]})\n")
    for words in spares:
        x, y = (int(value) for value in words[words.index("(") + 1:words.index("(") + 3])
        report.write(f"spare: {words[1]} {words[2]} at {x / units:.2f} {y / units:.2f}\n")
    report.write(f"spares used: {len(spares)}, nets changed: {len(edits)}\n")

for kind, (net, index, _) in edits.items():
    print(f"change_list_bad: {kind} on net {net} at line {index + 1}")
print(f"change_list_bad: {garbled[0]} cut short at line {garbled[1] + 1} of {args.garbled}")
