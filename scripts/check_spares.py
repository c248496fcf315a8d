#!/usr/bin/env python3
import argparse
import math
import re
import sys

ESCAPE = re.compile(r"\\(.)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ONE_LINE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
            "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "GROUPS", "BLOCKAGES",
           "SPECIALNETS", "FILLS", "SCANCHAINS", "PINPROPERTIES"}
CONTROL_UNITS = ("u_ctrl.u_spill.", "u_ctrl.u_allocator.", "u_regs.")
SPARE_MIX = [("xnor2", "XNOR2x1", 2), ("xor2", "XOR2x1", 1), ("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2),
             ("nand3", "NAND3x1", 1), ("nor3", "NOR3x1", 1), ("and4", "AND4x1", 1), ("and2", "AND2x2", 1),
             ("or2", "OR2x2", 1), ("aoi22", "AOI22x1", 1), ("oai22", "OAI22x1", 1), ("inv", "INVx2", 2),
             ("buf", "BUFx4f", 1), ("sdfh", "SDFHx1", 1)]
TIES = {"lo": ("TIELOx1", "L"), "hi": ("TIEHIx1", "H")}
SPARE_CELL = re.compile(r"^(spare_g\d{3,})_(?:(tielo|tiehi)|([a-z0-9]+)_(\d+))$")
TIE_NET = re.compile(r"^(spare_g\d{3,})_(lo|hi)$")


class DefError(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def expected_group():
    cells = {}
    for kind, master, count in SPARE_MIX:
        for index in range(count):
            cells[f"{kind}_{index}"] = master + "_ASAP7_75t_L"
    for tie, (master, _) in TIES.items():
        cells["tie" + tie] = master + "_ASAP7_75t_L"
    return cells


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro_name = words[1]
                    macro = masters[macro_name] = {"class": "", "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif key == "PIN":
                    pin_name = words[1]
                    pin = macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL"}
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] == macro_name:
                        macro = None
                elif pin is not None:
                    if key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                elif key == "CLASS" and not macro["class"]:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
    return masters


def statements(lines, section, path):
    words = []
    start = None
    for number, line in lines:
        parts = line.split()
        if not parts:
            continue
        if not words:
            if parts[0] == "END":
                if parts[1:] != [section]:
                    raise DefError(f"{path}:{number}: '{line.strip()}' inside {section}")
                return
            if parts[0] != "-":
                raise DefError(f"{path}:{number}: expected a '-' statement in {section}, found '{line.strip()[:80]}'")
            start = number
        words.extend(parts)
        if parts[-1] == ";":
            yield start, words
            words = []
    raise DefError(f"{path}: {section} has no END")


def read_component(words, number, path):
    index = 3
    place = None
    while words[index] != ";":
        keyword = words[index + 1] if words[index] == "+" else None
        if keyword in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                raise DefError(f"{path}:{number}: bad placement of {words[1]}")
            place = (keyword, int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 7
        elif keyword == "UNPLACED":
            place = ("UNPLACED", None, None, None)
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif keyword == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        elif keyword == "ROUTEHALO":
            index += 5
        else:
            raise DefError(f"{path}:{number}: cannot read '{' '.join(words[index:index + 3])}' of {words[1]}")
    if place is None:
        raise DefError(f"{path}:{number}: {words[1]} has no placement status")
    return place


def read_nets(lines, path, nets):
    connections = None
    routing = False
    for number, line in lines:
        if routing:
            if line.rstrip().endswith(";"):
                routing = False
                connections = None
            continue
        parts = line.split()
        if not parts:
            continue
        index = 0
        if connections is None:
            if parts[0] == "END":
                if parts[1:] != ["NETS"]:
                    raise DefError(f"{path}:{number}: '{line.strip()}' inside NETS")
                return
            if parts[0] != "-" or len(parts) < 2:
                raise DefError(f"{path}:{number}: expected a net, found '{line.strip()[:80]}'")
            name = plain(parts[1])
            if name in nets:
                raise DefError(f"{path}:{number}: net {name} given twice")
            connections = nets[name] = []
            index = 2
        while index < len(parts):
            word = parts[index]
            if word == "(":
                try:
                    inst, pin, close = parts[index + 1:index + 4]
                except ValueError:
                    raise DefError(f"{path}:{number}: a connection of net {name} is split over lines")
                if close != ")":
                    raise DefError(f"{path}:{number}: cannot read connection '{' '.join(parts[index:index + 4])}'")
                connections.append((plain(inst), plain(pin)))
                index += 4
            elif word == ";":
                if index != len(parts) - 1:
                    raise DefError(f"{path}:{number}: text after ';'")
                connections = None
                break
            elif word == "+":
                if parts[-1] == ";":
                    connections = None
                else:
                    routing = True
                break
            else:
                raise DefError(f"{path}:{number}: cannot read '{word}' in net {name}")
    raise DefError(f"{path}: NETS has no END")


def read_def(path):
    design = {"units": None, "components": {}, "pins": [], "nets": {}, "counts": {}}
    ended = False
    with open(path) as source:
        lines = enumerate(source, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key in ONE_LINE:
                if words[-1] != ";":
                    raise DefError(f"{path}:{number}: {key} statement does not end on its line")
                if key == "UNITS":
                    design["units"] = int(words[3])
                continue
            if key == "END" and words[1:] == ["DESIGN"]:
                ended = True
                break
            if key in SKIPPED:
                for number, line in lines:
                    if line.split() == ["END", key]:
                        break
                else:
                    raise DefError(f"{path}: {key} has no END")
                continue
            if key not in ("COMPONENTS", "PINS", "NETS") or len(words) != 3 or words[2] != ";":
                raise DefError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            if key in design["counts"]:
                raise DefError(f"{path}:{number}: a second {key} section")
            design["counts"][key] = int(words[1])
            if key == "COMPONENTS":
                components = design["components"]
                for start, statement in statements(lines, key, path):
                    name = plain(statement[1])
                    if name in components:
                        raise DefError(f"{path}:{start}: component {name} given twice")
                    components[name] = (statement[2],) + read_component(statement, start, path)
                found = len(components)
            elif key == "PINS":
                for start, statement in statements(lines, key, path):
                    design["pins"].append((plain(statement[1]), " ".join(statement)))
                found = len(design["pins"])
            else:
                read_nets(lines, path, design["nets"])
                found = len(design["nets"])
            if found != design["counts"][key]:
                raise DefError(f"{path}: {key} says {design['counts'][key]} and holds {found}")
    if not ended:
        raise DefError(f"{path}: no END DESIGN")
    for key in ("COMPONENTS", "PINS", "NETS"):
        if key not in design["counts"]:
            raise DefError(f"{path}: no {key} section")
    if design["units"] is None:
        raise DefError(f"{path}: no UNITS")
    return design


def pin_nets(design, keep):
    nets = {}
    doubled = []
    for net, connections in design["nets"].items():
        for connection in connections:
            if keep(connection[0]):
                if connection in nets:
                    doubled.append(connection)
                nets[connection] = net
    return nets, doubled


def spare_groups(components):
    groups = {}
    strangers = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_CELL.match(name)
        if match is None:
            strangers.append(name)
            continue
        group = match.group(1)
        groups.setdefault(group, {})[name[len(group) + 1:]] = name
    return groups, strangers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--share", nargs=2, type=float, default=[1.0, 1.5], metavar=("LOW", "HIGH"),
                        help="spare cells in percent of the standard cells")
    parser.add_argument("--cells", nargs=2, type=int, metavar=("LOW", "HIGH"), help="spare cells, instead of --share")
    parser.add_argument("--groups", nargs=2, type=int, metavar=("LOW", "HIGH"))
    parser.add_argument("--distance", type=float, default=25.0, help="um from a control cell to the nearest group")
    args = parser.parse_args()

    failures = []

    def report(ok, text):
        print(("pass " if ok else "FAIL ") + text)
        if not ok:
            failures.append(text)

    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"FAIL read: {error}")
        print("SPARES FAIL")
        return 1
    units = design["units"]
    components = design["components"]
    nets = design["nets"]
    group_cells = expected_group()

    # CELL CLASSES
    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    report(not unknown, f"masters: every component's master is in the LEFs" +
           (f" ({len(unknown)} are not: {' '.join(unknown[:5])})" if unknown else ""))
    kinds = {"standard": 0, "fill": 0, "decap": 0, "tap": 0, "macro": 0, "other": 0}
    for master, *_ in components.values():
        cell_class = masters.get(master, {}).get("class", "")
        if cell_class in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            kinds["standard"] += 1
        elif cell_class == "CORE SPACER":
            kinds["decap" if master.startswith("DECAP") else "fill"] += 1
        elif cell_class == "CORE WELLTAP":
            kinds["tap"] += 1
        elif cell_class.startswith("BLOCK"):
            kinds["macro"] += 1
        else:
            kinds["other"] += 1
    standard = kinds["standard"]
    print(f"note: {standard} standard cells, counted as the components of LEF class CORE, CORE TIEHIGH or CORE TIELOW, "
          f"spare and tie cells included; left out are {kinds['fill']} fill and {kinds['decap']} decap (CORE SPACER), "
          f"{kinds['tap']} taps (CORE WELLTAP), {kinds['macro']} macros (BLOCK) and {kinds['other']} others")

    # GROUPS AND COUNTS
    groups, strangers = spare_groups(components)
    report(not strangers, "names: every spare_ instance is named spare_gNNN_TYPE_K or spare_gNNN_tielo/tiehi" +
           (f" ({len(strangers)} are not: {' '.join(strangers[:5])})" if strangers else ""))
    spare_count = sum(len(cells) for cells in groups.values())
    if args.cells:
        low_cells, high_cells = args.cells
        bounds = f"{low_cells} to {high_cells}"
    else:
        low_cells = math.ceil(args.share[0] / 100 * standard)
        high_cells = math.floor(args.share[1] / 100 * standard)
        bounds = f"{args.share[0]:.2f}% to {args.share[1]:.2f}%, {low_cells} to {high_cells}"
    share = 100.0 * spare_count / standard if standard else 0.0
    report(low_cells <= spare_count <= high_cells and spare_count > 0,
           f"spare-cell count: {'within' if low_cells <= spare_count <= high_cells else 'out of'} bounds"
           f" ({spare_count} spare cells with their tie cells, {share:.2f}% of {standard} standard cells,"
           f" bounds {bounds})")
    standard_area = sum(masters[master]["size"][0] * masters[master]["size"][1]
                        for master, *_ in components.values()
                        if masters.get(master, {}).get("class", "") in ("CORE", "CORE TIEHIGH", "CORE TIELOW"))
    spare_area = sum(masters[components[name][0]]["size"][0] * masters[components[name][0]]["size"][1]
                     for cells in groups.values() for name in cells.values() if components[name][0] in masters)
    print(f"note: spare cells take {spare_area:.1f} um2, {100.0 * spare_area / standard_area:.2f}% of the "
          f"{standard_area:.1f} um2 of standard cells" if standard_area else "note: no standard-cell area")
    low_groups, high_groups = args.groups or (math.ceil(low_cells / len(group_cells)),
                                              math.floor(high_cells / len(group_cells)))
    report(low_groups <= len(groups) <= high_groups and bool(groups),
           f"group count: {'within' if low_groups <= len(groups) <= high_groups else 'out of'} bounds"
           f" ({len(groups)} groups, bounds {low_groups} to {high_groups})")

    # MIX
    mix_faults = 0
    for group in sorted(groups):
        cells = groups[group]
        for role, master in group_cells.items():
            if role not in cells:
                report(False, f"mix {group}: no {group}_{role} ({master})")
                mix_faults += 1
            elif components[cells[role]][0] != master:
                report(False, f"mix {group}: {cells[role]} is a {components[cells[role]][0]} ({master} planned)")
                mix_faults += 1
        for role in sorted(set(cells) - set(group_cells)):
            report(False, f"mix {group}: {cells[role]} is not in the plan ({components[cells[role]][0]})")
            mix_faults += 1
    if groups and not mix_faults:
        report(True, f"mix: each of the {len(groups)} groups holds the {len(group_cells)} planned cells")
    elif not groups:
        report(False, "mix: no spare-cell group to check")

    unplaced = sorted(name for cells in groups.values() for name in cells.values()
                      if components[name][1] not in ("PLACED", "FIXED"))
    if groups:
        report(not unplaced, f"placed: every spare cell is PLACED or FIXED" +
               (f" ({len(unplaced)} are not: {' '.join(unplaced[:5])})" if unplaced else ""))

    # CONNECTIONS
    strange_nets = sorted({inst for connections in nets.values() for inst, _ in connections
                           if inst not in components and inst not in ("PIN", "*")})
    report(not strange_nets, "nets: every connection names a component of the DEF" +
           (f" ({len(strange_nets)} do not: {' '.join(strange_nets[:5])})" if strange_nets else ""))
    spare_names = {name for cells in groups.values() for name in cells.values()}
    spare_pins, doubled = pin_nets(design, lambda inst: inst in spare_names)
    report(not doubled, "pins: no spare-cell pin is on two nets" +
           (f" ({' '.join(f'{inst}/{pin}' for inst, pin in doubled[:5])})" if doubled else ""))

    tie_faults = open_faults = inputs = outputs = 0
    for group in sorted(groups):
        for role, name in sorted(groups[group].items()):
            if role.startswith("tie") or components[name][0] not in masters:
                continue
            pins = masters[components[name][0]]["pins"]
            for pin, info in sorted(pins.items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = spare_pins.get((name, pin))
                if info["direction"] == "INPUT":
                    inputs += 1
                    if net not in (f"{group}_lo", f"{group}_hi"):
                        report(False, f"tied {name}/{pin}: " + (f"on a net of no tie of {group} ({net})" if net
                                                               else "on no net"))
                        tie_faults += 1
                else:
                    outputs += 1
                    if net is not None:
                        report(False, f"open {name}/{pin}: on a net ({net})")
                        open_faults += 1
    stray = sorted(f"{inst}/{pin}" for inst, pin in spare_pins
                   if components[inst][0] in masters and pin not in masters[components[inst][0]]["pins"])
    report(not stray, "pin names: every spare-cell pin on a net is a pin of its LEF master" +
           (f" ({' '.join(stray[:5])})" if stray else ""))
    if groups and not tie_faults:
        report(True, f"tied: all {inputs} spare-cell inputs, clocks included, are on their group's tie nets")
    if groups and not open_faults:
        report(True, f"open: all {outputs} spare-cell outputs are on no net")
    if not groups:
        report(False, "tied and open: no spare cell to check")

    tie_net_faults = 0
    for group in sorted(groups):
        for tie, (_, tie_pin) in TIES.items():
            net = f"{group}_{tie}"
            if net not in nets:
                report(False, f"tie net {net}: not in the DEF")
                tie_net_faults += 1
                continue
            tie_cell = f"{group}_tie{tie}"
            if (tie_cell, tie_pin) not in nets[net]:
                report(False, f"tie net {net}: {tie_cell}/{tie_pin} is not on it")
                tie_net_faults += 1
            for inst, pin in nets[net]:
                if (inst, pin) == (tie_cell, tie_pin):
                    continue
                master = masters.get(components.get(inst, ("",))[0], {"pins": {}})
                is_input = master["pins"].get(pin, {}).get("direction") == "INPUT"
                if not (inst.startswith(group + "_") and inst in spare_names and is_input and
                        not inst[len(group) + 1:].startswith("tie")):
                    report(False, f"tie net {net}: holds a pin that is no spare-cell input of {group} ({inst}/{pin})")
                    tie_net_faults += 1
    if groups and not tie_net_faults:
        report(True, f"tie nets: the {2 * len(groups)} tie nets hold only their tie cell and their group's inputs")
    elif not groups:
        report(False, "tie nets: no spare-cell group to check")
    print("note: dont_touch is not kept in DEF, so the combinational spare cells' dont_touch is not checked here")

    # SPREAD
    def centre(name):
        master, _, x, y, orient = components[name]
        width, height = masters[master]["size"] if master in masters and masters[master]["size"] else (0.0, 0.0)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    centres = {}
    for group in sorted(groups):
        places = [centre(name) for name in groups[group].values() if components[name][2] is not None]
        if places:
            centres[group] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    control = {prefix: [name for name in components if name.startswith(prefix) and components[name][2] is not None]
               for prefix in CONTROL_UNITS}
    for prefix, cells in control.items():
        report(bool(cells), f"control unit {prefix}*: {'has' if cells else 'no'} placed cells ({len(cells)})")
    distances = []
    for cells in control.values():
        for name in cells:
            x, y = centre(name)
            distance, group = min((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in centres.items()) \
                if centres else (math.inf, None)
            distances.append((distance, name, group))
    if distances and centres:
        distances.sort()
        worst, worst_cell, worst_group = distances[-1]
        percentile = distances[max(0, math.ceil(0.95 * len(distances)) - 1)][0]
        report(worst <= args.distance,
               f"distance: largest from a control cell to the nearest group centre within {args.distance:.1f} um"
               f" ({worst:.1f} um, {worst_cell} to {worst_group})")
        print(f"distance: {worst:.1f} um largest, {percentile:.1f} um at the 95th percentile, "
              f"over {len(distances)} control cells")
    else:
        report(False, "distance: no group or no control cell to measure")

    print(f"{'group':<12} {'x um':>8} {'y um':>8} {'cells':>6}")
    for group in sorted(groups):
        x, y = centres.get(group, (math.nan, math.nan))
        print(f"{group:<12} {x:8.1f} {y:8.1f} {len(groups[group]):6d}")

    print("SPARES FAIL" if failures else "SPARES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
