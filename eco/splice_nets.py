#!/usr/bin/env python3
"""Splices the wiring of the changed nets from the scratch route into the edited DEF."""
import argparse
import sys


def net_entries(lines):
    """Yields (name, first, last) for each entry of the NETS section."""
    inside = False
    name = None
    first = None
    for index, line in enumerate(lines):
        words = line.split()
        if not inside:
            if words[:1] == ["NETS"]:
                inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            if name is not None:
                raise ValueError(f"net {name} has no end before END NETS")
            return
        if name is None:
            if words[:1] != ["-"] or len(words) < 2:
                raise ValueError(f"line {index + 1}: expected a net, read {line.strip()[:60]}")
            name = words[1]
            first = index
        if line.rstrip().endswith(";"):
            yield name, first, index
            name = None
    raise ValueError("no END NETS")


def with_branch(edit_entry, routed_entry, name):
    """The edited entry, with its pins and wires, and the routed entry's wires added to them."""
    routed_text = "".join(routed_entry)
    start = routed_text.find("+ ROUTED")
    if start < 0:
        raise ValueError(f"net {name}: the scratch route gave its branch no wires")
    branch = "NEW" + routed_text[start + len("+ ROUTED"):].rstrip()
    edit_text = "".join(edit_entry).rstrip()
    if "+ ROUTED" not in edit_text or not edit_text.endswith(";") or not branch.endswith(";"):
        raise ValueError(f"net {name}: an entry without wires or without its end")
    return [edit_text[:-1].rstrip() + "\n      " + branch + "\n"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edit", required=True, help="DEF of the edit, with every wire of the base")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="changed nets and their kinds, one a line")
    parser.add_argument("--kinds", nargs="+", required=True, help="kinds of changed net that the scratch route routed")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # An extend_high net keeps its wires, and the scratch route gave it a branch to its new pins.
    with open(args.nets) as file:
        kinds = dict(line.split()[:2] for line in file if line.strip())
    changed = {name for name, kind in kinds.items() if kind in args.kinds}
    with open(args.routed) as file:
        routed_lines = file.readlines()
    routed = {}
    for name, first, last in net_entries(routed_lines):
        if name in changed:
            routed[name] = routed_lines[first:last + 1]
    missing = sorted(changed - routed.keys())
    if missing:
        sys.exit(f"splice: {len(missing)} changed nets are not regular nets of the scratch DEF: {' '.join(missing[:10])}")
    unrouted = sorted(name for name, entry in routed.items() if not any("ROUTED" in line for line in entry))
    with open(args.edit) as file:
        edit_lines = file.readlines()
    output = []
    done = set()
    position = 0
    for name, first, last in net_entries(edit_lines):
        if name not in changed:
            continue
        output.extend(edit_lines[position:first])
        if kinds[name] == "extend_high":
            output.extend(with_branch(edit_lines[first:last + 1], routed[name], name))
        else:
            output.extend(routed[name])
        position = last + 1
        done.add(name)
    output.extend(edit_lines[position:])
    if done != changed:
        sys.exit(f"splice: {len(changed - done)} changed nets are not in the edited DEF")
    with open(args.output, "w") as file:
        file.writelines(output)
    print(f"splice: {len(done)} nets spliced, {len(unrouted)} without wires")
    for name in unrouted:
        print(f"splice: no wires on {name}")


if __name__ == "__main__":
    main()
