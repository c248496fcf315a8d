#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan as plan  # noqa: E402

EDGE_LAYERS = {edge: set(layers) for edge, layers in plan.PIN_LAYERS.items()}
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SLVT_SHARE = 0.25
CHAIN_COUNT = 16
PIPE_COUNT = 4
CLOCK_PORTS = {"clk_core", "clk_axi", "clk_reg"}
UTILIZATION_FLOOR = 0.45     # below this the outline is larger than the cells need
EDGE_TOLERANCE = 0.5         # um, pins within this of their edge


class Layout:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}       # name -> (master, x, y, orient)
        self.pins = {}             # name -> (layer, x, y, direction)
        self.supply_pins = set()
        self.placement_blockages = []
        self.layer_blockages = defaultdict(list)
        self.special_shapes = []   # (net, layer, x1, y1, x2, y2)
        self.nets = {}             # name -> [(component or PIN, pin)]
        self.wire_layers = defaultdict(set)
        self.wire_points = []      # (net, x, y) of routed signal wires


def statements(path):
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            buffer.extend(words)
            if words[-1] == ";":
                yield section, buffer[:-1]
                buffer = []


def points(words, start):
    """Reads ( x y ) pairs from start, where * repeats the coordinate before."""
    result = []
    index = start
    last = (0, 0)
    while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
        x = last[0] if words[index + 1] == "*" else int(words[index + 1])
        y = last[1] if words[index + 2] == "*" else int(words[index + 2])
        last = (x, y)
        result.append(last)
        index += 4
    return result, index


def read_def(path):
    layout = Layout()
    for section, words in statements(path):
        if section is None:
            if words[0] == "UNITS":
                layout.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                corners, _ = points(words, 1)
                xs, ys = [p[0] for p in corners], [p[1] for p in corners]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                layout.rows.append((x, y, x + count * step))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            if "PLACED" in words or "FIXED" in words:
                index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                layout.components[name] = (master, int(words[index + 2]), int(words[index + 3]), words[index + 5])
            else:
                layout.components[name] = (master, None, None, None)
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                layout.supply_pins.add(name)
                continue
            place = None
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    index = words.index(key)
                    place = (int(words[index + 2]), int(words[index + 3]))
            layout.pins[name] = (layer, place[0] if place else None, place[1] if place else None, direction)
        elif section == "BLOCKAGES" and words[0] == "-":
            corners, _ = points(words, words.index("RECT") + 1)
            rect = (*corners[0], *corners[1])
            if words[1] == "PLACEMENT":
                layout.placement_blockages.append(rect)
            elif words[1] == "LAYER":
                layout.layer_blockages[words[2]].append(rect)
        elif section == "SPECIALNETS" and words[0] == "-":
            net = words[1]
            layer = width = last = None
            index = 2
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    layer, width, last = words[index + 1], int(words[index + 2]), None
                    index += 3
                elif layer is None:
                    index += 1
                elif word == "+":
                    index += 3 if words[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
                elif word == "(":
                    x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                    y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                    if last is not None:
                        half = width // 2
                        if y == last[1]:
                            shape = (min(x, last[0]), y - half, max(x, last[0]), y + half)
                        else:
                            shape = (x - half, min(y, last[1]), x + half, max(y, last[1]))
                        layout.special_shapes.append((net, layer, *shape))
                    last = (x, y)
                    index += 4
                else:
                    if last is not None:
                        layout.special_shapes.append((net, word, last[0], last[1], last[0], last[1]))
                    index += 1
        elif section == "NETS" and words[0] == "-":
            name = words[1]
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            layout.nets[name] = connections
            last = None
            for position, word in enumerate(words[index:], index):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    layout.wire_layers[name].add(words[position + 1])
                    last = None
                elif word == "(" and position + 3 < len(words) and words[position + 3] == ")":
                    x = last[0] if words[position + 1] == "*" else int(words[position + 1])
                    y = last[1] if words[position + 2] == "*" else int(words[position + 2])
                    last = (x, y)
                    layout.wire_points.append((name, x, y))
    return layout


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bare(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text, details=()):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            for detail in list(details)[:5]:
                print(f"     {detail}")
            self.failures += 1


def cell_box(layout, library, name):
    master_name, x, y, orient = layout.components[name]
    master = library.macros[master_name]
    width, height = master.width * layout.dbu, master.height * layout.dbu
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width), y + round(height))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed svu to its floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the flow's make settings")
    parser.add_argument("--banks", type=int, choices=(16,),
                        help="the level's bank count, which holds the two pairs of each pipe to their bands")
    args = parser.parse_args()

    library = plan.Library()
    plan.read_lef(args.tech_lef, library)
    for lef in args.lef:
        plan.read_lef(lef, library)
    layout = read_def(args.def_file)
    report = Report()
    dbu = layout.dbu

    unknown = sorted({master for master, *_ in layout.components.values() if master not in library.macros})
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {', '.join(unknown[:5])}")
    if layout.die is None:
        sys.exit("check_floorplan: the DEF has no die area")

    # OUTLINE AND NOTCH
    x0, y0, x1, y1 = layout.die
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    report.check(abs(width - 2 * height) < 0.01, f"outline {width:.2f} x {height:.2f} um is a 2:1 rectangle")
    notch = (round(x0 + width * (1 - plan.NOTCH_WIDTH) * dbu), round(y0 + height * (1 - plan.NOTCH_HEIGHT) * dbu),
             x1, y1)
    inside = [name for name in layout.components if layout.components[name][1] is not None
              and overlaps(cell_box(layout, library, name), notch)]
    report.check(not inside, f"no cell in the notch ({len(inside)} found)", inside)
    rows_in = [row for row in layout.rows if row[1] >= notch[1] and row[2] > notch[0]]
    report.check(not rows_in, f"no row in the notch ({len(rows_in)} found)")
    straps_in = [shape for shape in layout.special_shapes if overlaps(shape[2:], notch)
                 or (shape[2] == shape[4] and notch[0] < shape[2] < notch[2] and notch[1] < shape[3] < notch[3])]
    report.check(not straps_in, f"no supply wire or via in the notch ({len(straps_in)} found)",
                 [f"{net} {layer} {box}" for net, layer, *box in straps_in])
    wires_in = sorted({net for net, x, y in layout.wire_points if notch[0] < x < notch[2] and notch[1] < y < notch[3]})
    report.check(not wires_in, f"no signal wire in the notch ({len(wires_in)} nets found)", wires_in)
    pins_in = [name for name, (layer, x, y, _) in layout.pins.items()
               if x is not None and notch[0] < x < notch[2] and notch[1] < y < notch[3]]
    report.check(not pins_in, f"no pin in the notch ({len(pins_in)} found)", pins_in)
    covered = any(b[0] <= notch[0] and b[1] <= notch[1] and b[2] >= notch[2] and b[3] >= notch[3]
                  for b in layout.placement_blockages)
    report.check(covered, "a placement blockage covers the notch")
    routing = [name for name, layer in library.layers.items() if layer.get("type") == "ROUTING"]
    open_layers = [name for name in routing if not any(
        b[0] <= notch[0] and b[1] <= notch[1] and b[2] >= notch[2] and b[3] >= notch[3]
        for b in layout.layer_blockages.get(name, []))]
    report.check(not open_layers, "routing blockages cover the notch on every routing layer", open_layers)

    # UTILIZATION
    core_rows = layout.rows
    core = (min(r[0] for r in core_rows), min(r[1] for r in core_rows),
            max(r[2] for r in core_rows), max(r[1] for r in core_rows) + round(library.site[1] * dbu))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    core_area -= max(0, core[2] - notch[0]) * max(0, core[3] - notch[1]) / dbu ** 2
    cell_area = macro_area = 0.0
    cells = slvt = 0
    for name, (master_name, *_) in layout.components.items():
        master = library.macros[master_name]
        area = master.width * master.height
        if master.cls == "BLOCK":
            macro_area += area
            continue
        cell_area += area
        if master_name.startswith(("FILLER", "DECAP")):
            continue
        cells += 1
        slvt += master_name.endswith("_ASAP7_75t_SL")
    utilization = (cell_area + macro_area) / core_area
    report.check(UTILIZATION_FLOOR <= utilization <= plan.UTILIZATION,
                 f"utilization {utilization:.1%} of the L-shaped core ({core_area:.0f} um2) lies in "
                 f"{UTILIZATION_FLOOR:.0%} to {plan.UTILIZATION:.0%}")
    report.check(cells and slvt <= SLVT_SHARE * cells, f"SLVT cells {slvt} of {cells} ({slvt / max(cells, 1):.1%}), "
                 f"at most {SLVT_SHARE:.0%}")

    # MACROS AND KEEP-OUTS
    macros = {name: value for name, value in layout.components.items()
              if library.macros[value[0]].cls == "BLOCK"}
    wrong = [f"{name} {value[3]}" for name, value in macros.items() if value[3] not in ("N", "FN")]
    report.check(macros and not wrong, f"{len(macros)} macros, each R0 or MY", wrong)
    def pin_side(name):
        master_name, x, y, orient = macros[name]
        box = cell_box(layout, library, name)
        if (plan.pin_edge(library.macros[master_name]) == "west") == (orient == "N"):
            return "west", box[0]
        return "east", box[2]

    halos = []
    for name in macros:
        box = cell_box(layout, library, name)
        halo = round(plan.HALO * dbu)
        halos += [(name, (box[0], box[1] - halo, box[2], box[1])), (name, (box[0], box[3], box[2], box[3] + halo))]
        if pin_side(name)[0] == "west":
            halos.append((name, (box[2], box[1], box[2] + halo, box[3])))
        else:
            halos.append((name, (box[0] - halo, box[1], box[0], box[3])))
    # A bank faces its partner across a pair channel. With an odd number of
    # banks a pipe, each pipe's last bank stands alone in the top arm, and its
    # pin channel must run south with no macro in the way.
    banks = [name for name, value in macros.items() if value[0] == "fakeram_256x64"]
    lone_expected = PIPE_COUNT * (len(banks) // PIPE_COUNT % 2)
    unpaired = []
    lone = 0
    for name in banks:
        side, pin_x = pin_side(name)
        partners = [other for other in banks if other != name and macros[other][2] == macros[name][2]
                    and pin_side(other)[0] != side
                    and abs(pin_side(other)[1] - pin_x) <= (plan.PAIR_CHANNEL + 1) * dbu]
        if partners:
            continue
        lone += 1
        box = cell_box(layout, library, name)
        if box[1] < notch[1]:
            unpaired.append(f"{name} has no partner and stands below the top arm")
            continue
        width = round(plan.PIN_CHANNEL * dbu)
        channel = (pin_x, y0, pin_x + width, box[3]) if side == "east" else (pin_x - width, y0, pin_x, box[3])
        blockers = [other for other in macros if other != name
                    and overlaps(channel, cell_box(layout, library, other))]
        if blockers:
            unpaired.append(f"{name} has no partner and its pin channel is closed to the south by {blockers[0]}")
    if lone != lone_expected:
        unpaired.append(f"{lone} banks stand alone where {len(banks)} banks leave {lone_expected}")
    report.check(not unpaired, "every bank faces its partner across a channel of about "
                 f"{plan.PAIR_CHANNEL:.0f} um, or stands alone in the top arm before a channel open to the south",
                 unpaired)

    # BANKS BY PIPE
    # At 16 banks, bank b belongs to pipe b // 4. A pair must face within its
    # own pipe, which the test above cannot see, since every bank has the
    # same master and orientations alternate along a band.
    if args.banks:
        group = args.banks // PIPE_COUNT
        south_top = y0 + round(plan.snap(height * plan.SOUTH_BAND, plan.Y_GRID) * dbu)
        indexed = {}
        for name in banks:
            match = re.match(r"^g_bank\[(\d+)\]\.", bare(name))
            if match:
                indexed[int(match.group(1))] = name

        def faces(west, east):
            west_side, west_pins = pin_side(west)
            east_side, east_pins = pin_side(east)
            return (macros[west][2] == macros[east][2] and west_side == "east" and east_side == "west"
                    and 0 < east_pins - west_pins <= (plan.PAIR_CHANNEL + 1) * dbu)

        def band(name):
            box = cell_box(layout, library, name)
            if box[1] >= notch[1]:
                return "top arm"
            return "middle band" if box[1] >= south_top and box[3] <= notch[1] else "south band"

        arrangement = []
        centres = defaultdict(dict)
        if len(banks) != args.banks or sorted(indexed) != list(range(args.banks)):
            arrangement.append(f"{len(banks)} banks, {len(indexed)} of them numbered, where the level has "
                               f"{args.banks}")
        else:
            for pipe in range(PIPE_COUNT):
                members = [indexed[pipe * group + index] for index in range(group)]
                pairs = [(west, east) for west in members for east in members if faces(west, east)]
                if len(pairs) != 2:
                    numbers = [str(pipe * group + index) for index, name in enumerate(members)
                               if not any(name in pair for pair in pairs)]
                    arrangement.append(f"pipe {pipe}: banks {', '.join(numbers[:-1])} and {numbers[-1]} "
                                       "face no bank of the pipe")
                    continue
                places = sorted((band(west), (cell_box(layout, library, west)[0]
                                              + cell_box(layout, library, east)[2]) / 2) for west, east in pairs)
                bands = [place[0] for place in places]
                if bands != ["middle band", "top arm"]:
                    arrangement.append(f"pipe {pipe}: pairs in the {' and the '.join(bands)}")
                    continue
                for place_band, centre in places:
                    centres[place_band][pipe] = centre
            for place_band, by_pipe in centres.items():
                pipes = sorted(by_pipe)
                order = sorted(pipes, key=lambda pipe: by_pipe[pipe])
                if order != pipes:
                    arrangement.append(f"pipes in the {place_band} stand {', '.join(map(str, order))} west to east")
        report.check(not arrangement, f"the {group} banks of each pipe form a facing pair in the middle band and "
                     "one in the top arm, pipes west to east", arrangement)

    intruders = []
    for name, (master_name, x, y, orient) in layout.components.items():
        master = library.macros[master_name]
        if master.cls == "BLOCK" or x is None:
            continue
        box = cell_box(layout, library, name)
        for macro, halo in halos:
            if overlaps(box, halo):
                intruders.append(f"{name} in the halo of {macro}")
                break
        else:
            for macro in macros:
                if overlaps(box, cell_box(layout, library, macro)):
                    intruders.append(f"{name} over {macro}")
                    break
    report.check(not intruders, f"no cell over a macro or in a halo on its sides without pins "
                 f"({len(intruders)} found)", intruders)

    # PINS
    sides = defaultdict(list)
    misplaced = []
    for name, (layer, x, y, _) in layout.pins.items():
        if x is None:
            misplaced.append(f"{name} unplaced")
            continue
        tolerance = EDGE_TOLERANCE * dbu
        edge = ("south" if y - y0 <= tolerance else "north" if y1 - y <= tolerance else
                "west" if x - x0 <= tolerance else "east" if x1 - x <= tolerance else None)
        if edge is None or layer not in EDGE_LAYERS[edge]:
            misplaced.append(f"{name} on {edge or 'no edge'} in {layer}")
        sides[edge].append((name, x, y))
    report.check(not misplaced, "every pin lies on an edge in that edge's layers", misplaced)
    expected = []
    for name, x, y in sides["south"]:
        if not (bare(name).startswith("pipe") or bare(name) in ("clk_core", "rst_core_n")):
            expected.append(f"{name} on the south edge")
    for name, x, y in sides["west"]:
        if not (bare(name).startswith("axi_") or bare(name) in ("clk_axi", "rst_axi_n")):
            expected.append(f"{name} on the west edge")
    for name, x, y in sides["north"]:
        if not (bare(name).startswith("reg_") or bare(name) in ("clk_reg", "rst_reg_n")) or x > notch[0]:
            expected.append(f"{name} on the north edge")
    for name, x, y in sides["east"]:
        if not bare(name).startswith("scan_") or y > notch[1]:
            expected.append(f"{name} on the east edge")
    report.check(not expected, "traversal pins south, AXI west, register port north of the west arm, "
                 "scan east below the notch", expected)
    order = []
    previous = None
    for pipe in range(4):
        xs = [x for name, x, y in sides["south"] if bare(name).startswith(f"pipe{pipe}_")]
        if not xs:
            order.append(f"pipe{pipe} has no pins")
            continue
        if previous is not None and min(xs) < previous:
            order.append(f"pipe{pipe} starts at {min(xs) / dbu:.1f} um, west of pipe{pipe - 1}")
        previous = max(xs)
    clock = [x for name, x, y in sides["south"] if bare(name) == "clk_core"]
    if not clock or abs(clock[0] - (x0 + x1) / 2) > 5 * dbu:
        order.append("clk_core is not at the middle of the south edge")
    report.check(not order, "traversal pins in pipe order, clk_core at the middle of the south edge", order)

    # ROUTING LAYERS
    settings = Path(args.config).read_text()
    top = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", settings, re.M)
    report.check(top is not None and top.group(1) == "M7", "the flow routes signals up to M7 "
                 f"(MAX_ROUTING_LAYER {top.group(1) if top else 'unset'})")
    high = sorted({layer for net, layers in layout.wire_layers.items() for layer in layers} - SIGNAL_LAYERS)
    high_pins = [name for name, (layer, *_) in layout.pins.items() if layer not in SIGNAL_LAYERS]
    report.check(not high and not high_pins, "no signal wire or pin above M7", high + high_pins)
    supplies = {shape[0] for shape in layout.special_shapes if shape[1] in ("M8", "M9")}
    report.check(supplies <= {"VDD", "VSS"}, "M8 and M9 carry supply nets only", sorted(supplies))

    # SCAN CHAINS
    loads = defaultdict(list)
    drivers = {}
    net_of = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            if component == "PIN":
                if layout.pins.get(pin, (None, None, None, "INPUT"))[3] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = library.macros[layout.components[component][0]]
            if master.pins.get(pin) == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))

    def is_repeater(component):
        return re.match(r"^(BUF|INV|HB|CKINV)", layout.components[component][0]) is not None

    def clock_of(component):
        net = net_of.get((component, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return bare(driver[1]) if bare(driver[1]) in CLOCK_PORTS else None
            master = layout.components[driver[0]][0]
            if master.startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
            elif is_repeater(driver[0]):
                net = net_of.get((driver[0], "A"))
            else:
                return None
        return None

    def next_stage(net):
        """Scan inputs and scan output ports reached from a net through buffers and inverters."""
        found, queue, seen = [], deque([net]), {net}
        while queue:
            current = queue.popleft()
            for component, pin in loads[current]:
                if component == "PIN":
                    found.append((component, pin))
                elif pin == "SI":
                    found.append((component, pin))
                elif is_repeater(component) and net_of.get((component, "Y")) not in seen | {None}:
                    seen.add(net_of[(component, "Y")])
                    queue.append(net_of[(component, "Y")])
        return [item for item in found if item[0] != "PIN" or bare(item[1]).startswith("scan_out")]

    scan_flops = {name for name, (master, *_) in layout.components.items() if master.startswith("SDF")}
    chains = []
    problems = []
    stitched = set()
    for index in range(CHAIN_COUNT):
        start = f"scan_in[{index}]"
        net = next((n for n, conns in layout.nets.items() if ("PIN", start) in conns), None)
        if net is None:
            problems.append(f"{start} drives no net")
            continue
        members = []
        end = None
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                problems.append(f"chain {index} branches or stops after {len(members)} flops ({len(stages)} next)")
                break
            component, pin = stages[0]
            if component == "PIN":
                end = bare(pin)
                break
            if component in stitched:
                problems.append(f"chain {index} meets {component} twice")
                break
            stitched.add(component)
            members.append(component)
            net = net_of.get((component, "QN"))
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        clocks = {clock_of(member) for member in members}
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {index} has clocks {sorted(str(c) for c in clocks)}")
        if members and "sync_stage1" in bare(members[-1]).split(".")[-1]:
            problems.append(f"chain {index} ends on a first synchronizer stage {members[-1]}")
        chains.append((index, next(iter(clocks)) if len(clocks) == 1 else None, len(members)))
    # A spare flop joins a chain only when an ECO uses it
    spare_flops = {flop for flop in scan_flops - stitched if re.fullmatch(r"spare_g\d+_sdfh_\d+", bare(flop))}
    missing = scan_flops - stitched - spare_flops
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    lengths = defaultdict(list)
    for index, clock, length in chains:
        lengths[clock].append(length)
    for clock, values in lengths.items():
        if max(values) - min(values) > 1:
            problems.append(f"chains of {clock} range from {min(values)} to {max(values)} flops")
    report.check(len(chains) == CHAIN_COUNT and not problems,
                 f"{len(chains)} scan chains over {len(stitched)} flops, one clock each, balanced, none ending "
                 "on a first synchronizer stage", problems)
    for clock, values in sorted(lengths.items(), key=lambda item: str(item[0])):
        print(f"     {clock}: {len(values)} chains of {min(values)} to {max(values)} flops")
    if spare_flops:
        print(f"     {len(spare_flops)} spare flops outside the chains")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} of the floorplan and scan checks failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
