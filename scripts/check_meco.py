#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from check_spares import SPARE_CELL, TIE_NET, DefError, read_def, read_lefs


def pin_name(pin):
    return f"{pin[0]}/{pin[1]}"


def listed(names, limit=5):
    return " ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


# Each net is matched by the non-spare pins it holds: a net's successor is
# the other DEF's net holding most of them, the same name winning a tie.
def successors(nets_from, nets_to, net_of_to, spare):
    matched = {}
    for net, connections in nets_from.items():
        votes = Counter(net_of_to[pin] for pin in connections if pin[0] not in spare and pin in net_of_to)
        if votes:
            best = max(votes.values())
            candidates = sorted(name for name, count in votes.items() if count == best)
            matched[net] = net if net in candidates else candidates[0]
    return matched


def main():
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("--base", required=True, help="final DEF of the base layout")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--allow-pin", action="append", default=[], metavar="INST/PIN",
                        help="a non-spare pin that the ECO may move to another net")
    parser.add_argument("--keep-tied", action="append", default=[], metavar="INST/PIN",
                        help="an input of a used spare cell that stays on its tie net")
    args = parser.parse_args()

    failures = []

    def report(ok, text):
        print(("pass " if ok else "FAIL ") + text)
        if not ok:
            failures.append(text)

    try:
        masters = read_lefs(args.lef)
        base = read_def(args.base)
        eco = read_def(args.eco)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"FAIL read: {error}")
        print("MECO FAIL")
        return 1
    allowed = {tuple(item.rsplit("/", 1)) for item in args.allow_pin}
    kept = {tuple(item.rsplit("/", 1)) for item in args.keep_tied}
    print("note: only the DEFs' components, pins and net connections are compared; wiring is not judged")

    # COMPONENTS
    report(base["counts"]["COMPONENTS"] == eco["counts"]["COMPONENTS"],
           f"component count: {'same' if base['counts']['COMPONENTS'] == eco['counts']['COMPONENTS'] else 'differs'}"
           f" (ECO {eco['counts']['COMPONENTS']}, base {base['counts']['COMPONENTS']})")
    added = sorted(set(eco["components"]) - set(base["components"]))
    removed = sorted(set(base["components"]) - set(eco["components"]))
    report(not added and not removed, f"component names: {'differ' if added or removed else 'same'}"
           f" ({len(added)} added{': ' + listed(added) if added else ''},"
           f" {len(removed)} removed{': ' + listed(removed) if removed else ''})")
    common = [name for name in base["components"] if name in eco["components"]]
    remastered = [name for name in common if base["components"][name][0] != eco["components"][name][0]]
    report(not remastered, f"component masters: {'differ' if remastered else 'same'}"
           f" ({len(remastered)} changed{': ' + listed(remastered) if remastered else ''})")
    moved = [name for name in common if base["components"][name][1:] != eco["components"][name][1:]]
    report(not moved, f"component places: {'differ' if moved else 'same'}"
           f" ({len(moved)} with another status, location or orientation{': ' + listed(moved) if moved else ''};"
           f" fill, taps and tie cells included)")
    for name in moved[:10]:
        print(f"  {name}: base {' '.join(map(str, base['components'][name][1:]))},"
              f" ECO {' '.join(map(str, eco['components'][name][1:]))}")

    # PINS
    changed_pins = [name for (name, text), (_, other) in zip(base["pins"], eco["pins"]) if text != other]
    same_pins = base["pins"] == eco["pins"]
    report(same_pins, f"PINS: {'same' if same_pins else 'differ'} ({len(eco['pins'])} pins in the ECO,"
           f" {len(base['pins'])} in the base, {len(changed_pins)} of the same rank differ"
           f"{': ' + listed(changed_pins) if changed_pins else ''})")

    # NON-SPARE PINS
    spare = {name for name in set(base["components"]) | set(eco["components"]) if SPARE_CELL.match(name)}
    base_net = {pin: net for net, connections in base["nets"].items() for pin in connections}
    eco_net = {pin: net for net, connections in eco["nets"].items() for pin in connections}
    forward = successors(base["nets"], eco["nets"], eco_net, spare)
    backward = successors(eco["nets"], base["nets"], base_net, spare)

    def same_net(pin):
        before, after = base_net.get(pin), eco_net.get(pin)
        if before is None or after is None:
            return before is None and after is None
        if before in forward:
            return forward[before] == after and backward.get(after) == before
        return before == after

    renamed = sorted(net for net, other in forward.items() if other != net and backward.get(other) == net)
    print(f"note: nets are matched by the non-spare pins they hold, not by name;"
          f" {len(renamed)} matched nets have a new name{': ' + listed(renamed) if renamed else ''}")
    moved_pins = sorted(pin for pin in set(base_net) | set(eco_net) if pin[0] not in spare and not same_net(pin))
    unallowed = [pin for pin in moved_pins if pin not in allowed]
    report(not unallowed, f"non-spare pins: {'changed net without an allowance' if unallowed else 'no change but the allowed'}"
           f" ({len(unallowed)} of {len(moved_pins)} changed pins not allowed"
           f"{': ' + listed([pin_name(pin) for pin in unallowed]) if unallowed else ''})")
    for pin in unallowed[:10]:
        print(f"  {pin_name(pin)}: base {base_net.get(pin)}, ECO {eco_net.get(pin)}")
    for pin in sorted(allowed):
        if pin not in base_net and pin not in eco_net:
            report(False, f"allowed pin {pin_name(pin)}: on no net of either DEF")
        elif pin in moved_pins:
            report(True, f"allowed pin {pin_name(pin)}: moved (base {base_net.get(pin)}, ECO {eco_net.get(pin)})")
        else:
            print(f"note: allowed pin {pin_name(pin)} kept its net {base_net.get(pin)}")

    # USED SPARE CELLS
    used = {}
    for pin in set(base_net) | set(eco_net):
        if pin[0] in spare and not same_net(pin):
            used.setdefault(pin[0], set()).add(pin[1])
    components = eco["components"]
    print(f"{'instance':<22} {'master':<22} {'group':<12} pins and their nets in the ECO")
    for name in sorted(used):
        pins = masters.get(components.get(name, ("",))[0], {"pins": {}})["pins"]
        signal = sorted(pin for pin, info in pins.items() if info["use"] not in ("POWER", "GROUND")) or sorted(used[name])
        print(f"{name:<22} {components.get(name, ('?',))[0]:<22} {SPARE_CELL.match(name).group(1):<12} "
              + " ".join(f"{pin}={eco_net.get((name, pin), '-')}" for pin in signal))
    undriving = sorted(name for name in used if name in components and any(
        info["direction"] == "OUTPUT" and (name, pin) not in eco_net
        for pin, info in masters.get(components[name][0], {"pins": {}})["pins"].items()))
    report(bool(used) and not undriving,
           f"used spare cells: {len(used)}, {'some with an open output' if undriving else 'each driving a net'}"
           f"{' (' + listed(undriving) + ')' if undriving else ''}" if used else "used spare cells: none")

    # TIES OF USED SPARE CELLS
    still_tied = []
    for name in sorted(used):
        if name not in components or SPARE_CELL.match(name).group(2):
            continue
        for pin, info in sorted(masters.get(components[name][0], {"pins": {}})["pins"].items()):
            if info["direction"] != "INPUT" or info["use"] in ("POWER", "GROUND"):
                continue
            net = eco_net.get((name, pin))
            if net is None:
                report(False, f"used input {name}/{pin}: on no net")
            elif TIE_NET.match(net):
                still_tied.append((name, pin))
                report((name, pin) in kept, f"used input {name}/{pin}: "
                       f"{'kept tied as listed' if (name, pin) in kept else 'still tied without being listed'} ({net})")
    for pin in sorted(kept - set(still_tied)):
        report(False, f"kept tied {pin_name(pin)}: not a tied input of a used spare cell")
    if used and not still_tied:
        report(True, "used inputs: no input of a used spare cell stays tied")

    # TIE NETS OF THE ECO
    tie_faults = 0
    for net, connections in sorted(eco["nets"].items()):
        match = TIE_NET.match(net)
        if not match:
            continue
        group, tie = match.groups()
        for inst, pin in connections:
            cell = SPARE_CELL.match(inst)
            info = masters.get(components.get(inst, ("",))[0], {"pins": {}})["pins"].get(pin, {})
            if (inst, pin) == (f"{group}_tie{tie}", "H" if tie == "hi" else "L") or (inst, pin) in allowed:
                continue
            if not (cell and cell.group(1) == group and not cell.group(2) and info.get("direction") == "INPUT"):
                report(False, f"tie net {net}: holds a pin that is no spare-cell input of {group} ({inst}/{pin})")
                tie_faults += 1
    if not tie_faults:
        report(True, "tie nets: each holds only its tie cell, its group's spare inputs and allowed pins")

    print("MECO FAIL" if failures else "MECO PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
