#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

# OUTLINE TARGETS
UTILIZATION = 0.52
NOTCH_WIDTH = 1 / 4          # of W
NOTCH_HEIGHT = 2 / 5         # of H
SOUTH_BAND = 1 / 4           # of H, about 36 um at the planned outline
CORE_MARGIN = 1.08           # four rows
HEIGHT_STEP = 2.7            # keeps 0.6 H on rows and 0.75 W on sites

# Scan flops, the clock tree, taps and repair come after synthesis. Scan is
# counted from the netlist's flops; the rest is a share of the cell area.
SCAN_MASTERS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
REPAIR_ALLOWANCE = 0.15

# MACRO SPACING
HALO = 2.0                   # sides without pins
PIN_GAP = 1.08               # rows before the pins, twenty sites
PAIR_CHANNEL = 10.0          # between the pin edges of a facing pair
PIN_CHANNEL = 6.0            # in front of a single bank's pins
AXI_COLUMN = 14.0            # logic between the west edge and the staging macros
MAX_LOGIC_DENSITY = 0.70

# PIN LAYERS
PIN_LAYERS = {"south": ("M5", "M7"), "north": ("M5", "M7"), "west": ("M4", "M6"), "east": ("M4", "M6")}
PIN_LENGTH = 0.6

X_GRID = 0.054               # placement site width
M5_TRACKS = (0.012, 0.048)   # offset and pitch of the platform's M5 tracks
Y_GRID = 2.16                # rows (0.27) and M4 tracks (0.048) together


class Library:
    def __init__(self):
        self.site = None
        self.layers = {}
        self.macros = {}


class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}             # name -> direction
        self.pin_rects = defaultdict(list)


def read_lef(path, library):
    master = None
    layer = None
    pin = None
    pin_layer = None
    section = None
    for raw in Path(path).read_text().splitlines():
        words = raw.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if section == "properties":
            section = None if key == "END" else section
            continue
        if master is None and layer is None:
            if key == "PROPERTYDEFINITIONS":
                section = "properties"
            elif key == "MACRO":
                master = Master(words[1])
            elif key == "LAYER" and len(words) == 2 and section is None:
                layer = {"name": words[1]}
            elif key == "SITE" and len(words) == 2:
                section = "site"
            elif key == "SIZE" and section == "site":
                library.site = (float(words[1]), float(words[3]))
            elif key == "END" and section == "site":
                section = None
            continue
        if layer is not None:
            if key in ("TYPE", "DIRECTION"):
                layer[key.lower()] = words[1]
            elif key in ("PITCH", "WIDTH") and key.lower() not in layer:
                layer[key.lower()] = float(words[1])
            elif key == "END" and len(words) == 2 and words[1] == layer["name"]:
                library.layers[layer["name"]] = layer
                layer = None
            continue
        if key == "CLASS" and pin is None:
            master.cls = words[1]
        elif key == "SIZE":
            master.width, master.height = float(words[1]), float(words[3])
        elif key == "PIN":
            pin = words[1]
        elif key == "DIRECTION" and pin is not None:
            master.pins[pin] = words[1]
        elif key == "LAYER" and pin is not None:
            pin_layer = words[1]
        elif key == "RECT" and pin is not None:
            master.pin_rects[pin].append((pin_layer, *map(float, words[1:5])))
        elif key == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif key == "END" and len(words) == 2 and words[1] == master.name:
            library.macros[master.name] = master
            master = None


class Netlist:
    def __init__(self):
        self.ports = []            # (name, direction, [bits])
        self.instances = {}        # name -> master
        self.connections = {}      # name -> [(pin, [nets])]
        self.aliases = []


def split_top(text, separator):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def net_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1], ","):
            bits.extend(net_bits(part))
        return bits
    if not expression or re.match(r"^\d+'[bhd]", expression):
        return []
    return [expression.lstrip("\\").strip()]


def read_netlist(path, top):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if body is None:
        sys.exit(f"floorplan: module {top} not found in {path}")
    netlist = Netlist()
    statements = body.group(1).split(";")[1:]
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            direction, _, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = name.strip()
                if msb is None:
                    bits = [name]
                else:
                    step = -1 if int(msb) >= int(lsb) else 1
                    bits = [f"{name}[{i}]" for i in range(int(msb), int(lsb) + step, step)]
                netlist.ports.append((name, direction, bits))
            continue
        if statement.startswith(("wire", "reg ")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            netlist.aliases.append((net_bits(left), net_bits(right)))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if instance is None:
            sys.exit(f"floorplan: cannot read netlist statement: {statement[:80]}")
        master, name, pins = instance.groups()
        connections = []
        for part in split_top(pins, ","):
            part = part.strip()
            if not part:
                continue
            pin = re.match(r"^\.(\w+)\s*\((.*)\)$", part, re.S)
            if pin is None:
                sys.exit(f"floorplan: cannot read connection {part[:60]} of {name}")
            connections.append((pin.group(1), net_bits(pin.group(2))))
        name = name.lstrip("\\")
        netlist.instances[name] = master
        netlist.connections[name] = connections
    return netlist


# UNITS

def unit_of(name):
    if re.fullmatch(r"_\d+_", name):
        return None
    path = name.split(".")
    if len(path) == 1:
        return "svu"
    if path[0] == "u_ctrl" and len(path) > 2:
        return "u_ctrl." + path[1]
    if path[0].startswith("g_bank["):
        return "g_bank"
    return path[0]


def is_pipe(unit):
    return re.fullmatch(r"u_ctrl\.(g_pipe\[\d\]|u_pipe\d)", unit) is not None


def assign_units(netlist, library):
    """Gives each generated gate the unit of the nearest named cell in its fan-out, else in its fan-in."""
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in netlist.aliases:
        for a, b in zip(left, right):
            if root(a) != root(b):
                alias[root(a)] = root(b)
    drivers, loads = {}, defaultdict(list)
    for name, connections in netlist.connections.items():
        master = library.macros.get(netlist.instances[name])
        for pin, nets in connections:
            direction = master.pins.get(pin) if master else None
            if direction is None and master is not None:
                direction = master.pins.get(f"{pin}[0]")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[root(net)] = name
                else:
                    loads[root(net)].append(name)
    units = {name: unit_of(name) for name in netlist.instances}
    queue = deque(name for name, unit in units.items() if unit)
    while queue:
        name = queue.popleft()
        for pin, nets in netlist.connections[name]:
            for net in nets:
                driver = drivers.get(root(net))
                if driver and units[driver] is None:
                    units[driver] = units[name]
                    queue.append(driver)
    queue = deque(name for name, unit in units.items() if unit)
    while queue:
        name = queue.popleft()
        for pin, nets in netlist.connections[name]:
            for net in nets:
                if drivers.get(root(net)) != name:
                    continue
                for load in loads[root(net)]:
                    if units[load] is None:
                        units[load] = units[name]
                        queue.append(load)
    return {name: unit or "svu" for name, unit in units.items()}


# MACRO ROWS

class Item:
    def __init__(self, names, widths, orients, inner_gaps, centre, height):
        self.names = names
        self.orients = orients
        self.offsets = []
        x = 0.0
        for index, width in enumerate(widths):
            self.offsets.append(x)
            x += width + (inner_gaps[index] if index < len(inner_gaps) else 0.0)
            if index < len(widths) - 1:
                x = math.ceil(round(x / X_GRID, 6)) * X_GRID
        self.width = x
        self.centre = centre
        self.height = height
        self.left = 0.0


def legalize(items, gaps, low, high):
    """Places items in order between low and high, nearest to their centres, with the gaps between them."""
    offsets, total = [], 0.0
    for index, item in enumerate(items):
        offsets.append(total)
        total += item.width + (gaps[index] if index < len(gaps) else 0.0)
    if total > high - low + 1e-6:
        return total - (high - low)
    blocks = []
    for index, item in enumerate(items):
        blocks.append([item.centre - item.width / 2 - offsets[index], 1, [index]])
        while len(blocks) > 1 and blocks[-2][0] > blocks[-1][0]:
            value, count, members = blocks.pop()
            previous = blocks[-1]
            previous[0] = (previous[0] * previous[1] + value * count) / (previous[1] + count)
            previous[1] += count
            previous[2] += members
    upper = high - total
    for value, count, members in blocks:
        shift = min(max(value, low), upper)
        for index in members:
            items[index].left = shift + offsets[index]
    previous_end = None
    for index, item in enumerate(items):
        lowest = low if previous_end is None else math.ceil(round(previous_end / X_GRID, 6)) * X_GRID
        item.left = max(math.ceil(round(item.left / X_GRID, 6)) * X_GRID, lowest)
        if item.left + item.width > high + 1e-6:
            item.left = max(math.floor(round((high - item.width) / X_GRID, 6)) * X_GRID, lowest)
        previous_end = item.left + item.width + (gaps[index] if index < len(gaps) else 0.0)
    overrun = items[-1].left + items[-1].width - high
    return overrun if overrun > 1e-6 else 0.0


def pin_edge(master):
    """Which vertical edge carries the signal pins in R0: west or east."""
    xs = [rect[1] for pin, rects in master.pin_rects.items()
          if master.pins.get(pin) in ("INPUT", "OUTPUT") for rect in rects]
    if not xs:
        sys.exit(f"floorplan: {master.name} has no signal pins")
    return "west" if max(xs) < master.width / 2 else "east"


def facing_orients(master):
    # left macro pins east, right macro pins west
    return ("MY", "R0") if pin_edge(master) == "west" else ("R0", "MY")


def single_orient(master, facing):
    if facing == pin_edge(master):
        return "R0"
    return "MY"


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


# PINS

def pin_order(netlist):
    groups = defaultdict(list)
    for port, direction, bits in netlist.ports:
        if port.startswith("pipe"):
            groups["pipe" + port[4]].extend(bits)
        elif port.startswith("axi_") or port in ("clk_axi", "rst_axi_n"):
            groups["axi"].extend(bits)
        elif port.startswith("reg_") or port in ("clk_reg", "rst_reg_n"):
            groups["reg"].extend(bits)
        elif port.startswith("scan_"):
            groups["scan"].extend(bits)
        elif port in ("clk_core", "rst_core_n"):
            groups["core"].extend(bits)
        else:
            sys.exit(f"floorplan: no edge for port {port}")
    return groups


def spread(bits, edge, start, end, library, placements):
    layers = PIN_LAYERS[edge]
    step = (end - start) / len(bits)
    for index, bit in enumerate(bits):
        layer = layers[index % len(layers)]
        pitch = library.layers[layer]["pitch"]
        if step * len(layers) < 2 * pitch:
            sys.exit(f"floorplan: {len(bits)} pins do not fit on the {edge} edge from {start:.1f} to {end:.1f}")
        placements.append((bit, edge, layer, start + step * (index + 0.5)))


def main():
    parser = argparse.ArgumentParser(description="Floorplan of svu from its synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="svu")
    parser.add_argument("--height", type=float, help="fixed outline height in um, else from the utilization")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = Library()
    read_lef(args.tech_lef, library)
    for lef in args.lef:
        read_lef(lef, library)
    netlist = read_netlist(args.netlist, args.top)

    # CELL AREA BY UNIT
    missing = {master for master in netlist.instances.values() if master not in library.macros}
    if missing:
        sys.exit(f"floorplan: no LEF for {', '.join(sorted(missing))}")
    units = assign_units(netlist, library)
    cell_area = defaultdict(float)
    cell_count = defaultdict(int)
    macros = []
    scan_growth = 0.0
    for name, master_name in netlist.instances.items():
        master = library.macros[master_name]
        if master.cls == "BLOCK":
            macros.append((name, master))
            continue
        area = master.width * master.height
        cell_area[units[name]] += area
        cell_count[units[name]] += 1
        base = master_name.partition("_ASAP7_75t_")[0]
        if base in SCAN_MASTERS:
            scan = library.macros.get(f"{SCAN_MASTERS[base]}_ASAP7_75t_L")
            if scan is None:
                sys.exit(f"floorplan: no LEF for the scan twin of {master_name}")
            scan_growth += scan.width * scan.height - area
    std_area = sum(cell_area.values())
    macro_area = sum(master.width * master.height for _, master in macros)
    placed_estimate = std_area * (1 + REPAIR_ALLOWANCE) + scan_growth

    # MACROS BY ROLE
    banks, tables, depth, stages = {}, {}, None, {}
    for name, master in macros:
        bank = re.match(r"^g_bank\[(\d+)\]\.", name)
        table = re.match(r"^u_ctrl\.u_xlate\.g_table\[(\d+)\]\.", name)
        if bank:
            banks[int(bank.group(1))] = (name, master)
        elif table:
            tables[int(table.group(1))] = (name, master)
        elif name.startswith("u_ctrl.u_spill.u_depth_ram."):
            depth = (name, master)
        elif name.startswith("u_axi.u_spill_stage."):
            stages["spill"] = (name, master)
        elif name.startswith("u_axi.u_fill_stage."):
            stages["fill"] = (name, master)
        else:
            sys.exit(f"floorplan: macro {name} has no place in the plan")
    pipes = 4
    if len(banks) % pipes or sorted(banks) != list(range(len(banks))) or not 12 <= len(banks) <= 16:
        sys.exit(f"floorplan: banks {sorted(banks)} do not form 12 to 16 banks")
    if sorted(tables) != [0, 1] or depth is None or sorted(stages) != ["fill", "spill"]:
        sys.exit("floorplan: translation tables, depth table or staging macros missing")
    group = len(banks) // pipes

    # OUTLINE
    def l_core_area(height):
        width = 2 * height
        notch_x, notch_y = width * (1 - NOTCH_WIDTH), height * (1 - NOTCH_HEIGHT)
        full = (width - 2 * CORE_MARGIN) * (height - 2 * CORE_MARGIN)
        return full - (width - CORE_MARGIN - notch_x) * (height - CORE_MARGIN - notch_y)

    needed = placed_estimate + macro_area
    if args.height:
        height = args.height
        if abs(height / HEIGHT_STEP - round(height / HEIGHT_STEP)) > 1e-6:
            sys.exit(f"floorplan: height {height} is not a multiple of {HEIGHT_STEP} um")
    else:
        height = HEIGHT_STEP
        while needed / l_core_area(height) > UTILIZATION:
            height = round(height + HEIGHT_STEP, 4)
    width = 2 * height
    notch_x = round(width * (1 - NOTCH_WIDTH), 4)
    notch_y = round(height * (1 - NOTCH_HEIGHT), 4)
    core = (CORE_MARGIN, CORE_MARGIN, width - CORE_MARGIN, height - CORE_MARGIN)
    utilization = needed / l_core_area(height)

    # BANDS
    south_top = snap(height * SOUTH_BAND, Y_GRID)
    failures = []
    bank_master = banks[0][1]
    middle_height = notch_y - south_top
    if bank_master.height + 2 * HALO > middle_height:
        failures.append(f"middle band {middle_height:.2f} um is lower than a bank with its halos "
                        f"({bank_master.height + 2 * HALO:.2f} um)")
    top_height = core[3] - notch_y
    if bank_master.height + HALO > top_height:
        failures.append(f"top arm {top_height:.2f} um is lower than a bank with its halo "
                        f"({bank_master.height + HALO:.2f} um)")

    slice_width = width / pipes
    left, right = facing_orients(bank_master)
    fill_name, fill_master = stages["fill"]
    spill_name, spill_master = stages["spill"]
    axi_edge = core[0] + AXI_COLUMN

    def facing(name, orient):
        edge = pin_edge(library.macros[netlist.instances[name]])
        return edge if orient == "R0" else {"west": "east", "east": "west"}[edge]

    # A lone register file puts over 200 pins on a 34 um edge, and at the
    # bank's channel width its pins were hemmed in at detailed routing, so
    # it gets the width of a pair channel.
    def channel_before(name):
        return PAIR_CHANNEL if netlist.instances[name].startswith("fakeregfile") else PIN_CHANNEL

    def row_gaps(items):
        gaps = []
        for before, after in zip(items, items[1:]):
            last, first = before.names[-1], after.names[0]
            right_side = channel_before(last) if facing(last, before.orients[-1]) == "east" else HALO
            left_side = channel_before(first) if facing(first, after.orients[0]) == "west" else HALO
            gaps.append(max(right_side, left_side))
        return gaps

    def end_gap(items):
        return PIN_CHANNEL if facing(items[-1].names[-1], items[-1].orients[-1]) == "east" else HALO

    # MIDDLE BAND
    # One facing pair per pipe, centred on its slice, with the fill staging
    # macro at the AXI column and the tables between slices 1 and 2.
    middle_items = [Item([fill_name], [fill_master.width], [single_orient(fill_master, "west")], [],
                         axi_edge, fill_master.height)]
    middle_pairs = []
    for pipe in range(pipes):
        pair = [banks[pipe * group + index] for index in range(2)]
        item = Item([name for name, _ in pair], [bank_master.width] * 2, [left, right], [PAIR_CHANNEL],
                    (pipe + 0.5) * slice_width, bank_master.height)
        middle_items.append(item)
        middle_pairs.append(item)
        if pipe == 1:
            depth_name, depth_master = depth
            table_master = tables[0][1]
            table_left, table_right = facing_orients(table_master)
            pair_width = 2 * table_master.width + PAIR_CHANNEL
            cluster_left = width / 2 - (depth_master.width + HALO + pair_width) / 2
            middle_items.append(Item([depth_name], [depth_master.width], [single_orient(depth_master, "west")], [],
                                     cluster_left + depth_master.width / 2, depth_master.height))
            middle_items.append(Item([tables[0][0], tables[1][0]], [table_master.width] * 2,
                                     [table_left, table_right], [PAIR_CHANNEL],
                                     cluster_left + depth_master.width + HALO + pair_width / 2, table_master.height))
    overrun = legalize(middle_items, row_gaps(middle_items), axi_edge, core[2] - end_gap(middle_items))
    if overrun:
        failures.append(f"middle band is {overrun:.2f} um too narrow for its macros")

    # TOP ARM
    # With four banks a pipe, the second pair of each pipe is spread over the
    # arm. With three, the third bank stands alone with its pins east, and
    # its pin channel continues the channel of the pipe's own pair, so its
    # wires and bank-side registers run straight south to the slice. Pipe 3's
    # pair lies under the notch, so its bank stands against the notch, where
    # its channel leads into the gap west of that pair.
    top_items = [Item([spill_name], [spill_master.width], [single_orient(spill_master, "west")], [],
                      axi_edge, spill_master.height)]
    top_left = axi_edge + spill_master.width + HALO
    top_span = notch_x - HALO - top_left
    for pipe in range(pipes):
        members = [banks[pipe * group + index] for index in range(2, group)]
        names = [name for name, _ in members]
        if len(members) == 2:
            top_items.append(Item(names, [bank_master.width] * 2, [left, right], [PAIR_CHANNEL],
                                  top_left + (pipe + 0.5) * top_span / pipes, bank_master.height))
        elif members:
            pair = middle_pairs[pipe]
            channel = pair.left + pair.offsets[1] - PAIR_CHANNEL / 2
            channel = min(channel, notch_x - PIN_CHANNEL / 2)
            centre = channel - PIN_CHANNEL / 2 - bank_master.width / 2
            if facing(names[0], left) == "west":
                centre = channel + PIN_CHANNEL / 2 + bank_master.width / 2
            top_items.append(Item(names, [bank_master.width], [left], [], centre, bank_master.height))
    overrun = legalize(top_items, row_gaps(top_items), axi_edge, notch_x - end_gap(top_items))
    if overrun:
        failures.append(f"top arm is {overrun:.2f} um too narrow for its macros")

    # A lone bank's pin channel must run south past the middle band.
    middle_spans = []
    for item in middle_items:
        for name, offset in zip(item.names, item.offsets):
            master = library.macros[netlist.instances[name]]
            middle_spans.append((name, item.left + offset, item.left + offset + master.width))
    for item in top_items:
        if len(item.names) != 1 or not item.names[0].startswith("g_bank"):
            continue
        if facing(item.names[0], item.orients[0]) == "east":
            channel = (item.left + item.width, item.left + item.width + PIN_CHANNEL)
        else:
            channel = (item.left - PIN_CHANNEL, item.left)
        blocked = [name for name, x1, x2 in middle_spans if x1 < channel[1] and channel[0] < x2]
        if blocked:
            failures.append(f"the pin channel of {item.names[0]} at x {channel[0]:.2f} to {channel[1]:.2f} "
                            f"is closed to the south by {blocked[0]}")

    south_area = (south_top - core[1]) * (core[2] - core[0])
    pipe_area = sum(area for unit, area in cell_area.items() if is_pipe(unit))
    pipe_area *= 1 + REPAIR_ALLOWANCE
    if pipe_area > south_area * MAX_LOGIC_DENSITY:
        failures.append(f"south band {south_area:.0f} um2 holds under {pipe_area:.0f} um2 of pipe logic "
                        f"at {MAX_LOGIC_DENSITY:.0%}")

    # REPORT
    print(f"cells {sum(cell_count.values())}, cell area {std_area:.1f} um2, macros {len(macros)} "
          f"({macro_area:.1f} um2)")
    print(f"placed estimate {placed_estimate:.1f} um2 (scan {scan_growth:.1f}, "
          f"repair and tree {std_area * REPAIR_ALLOWANCE:.1f})")
    print(f"outline W {width:.2f} x H {height:.2f} um, notch x >= {notch_x:.2f}, y >= {notch_y:.2f}")
    print(f"L-shaped core {l_core_area(height):.1f} um2, utilization {utilization:.1%}")
    print(f"south band to y {south_top:.2f}, middle band to y {notch_y:.2f}, top arm to y {core[3]:.2f}")
    print()
    print(f"{'unit':28s} {'cells':>8s} {'area um2':>10s}")
    for unit in sorted(cell_area, key=lambda key: -cell_area[key]):
        print(f"{unit:28s} {cell_count[unit]:8d} {cell_area[unit]:10.1f}")
    print()
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit("floorplan: the bands do not fit; no outline written")

    # MACRO PLACES
    places = []
    middle_y = snap(south_top + (middle_height - bank_master.height) / 2, Y_GRID)
    for item in middle_items:
        y = snap(middle_y + (bank_master.height - item.height) / 2, Y_GRID)
        for name, offset, orient in zip(item.names, item.offsets, item.orients):
            places.append((name, item.left + offset, y, orient))
    for item in top_items:
        y = math.floor(round((core[3] - item.height) / Y_GRID, 6)) * Y_GRID
        for name, offset, orient in zip(item.names, item.offsets, item.orients):
            places.append((name, item.left + offset, y, orient))

    # Where an M5 track crosses the pins of a register file, the router
    # reached them by stacked vias from M5, which collided at their pitch.
    # Each macro moves up to five sites towards its side without pins until
    # no M5 track crosses its pin edge, so its pins are reached on M4.
    def clear_of_tracks(name, x, orient):
        master = library.macros[netlist.instances[name]]
        pins = [rect for pin, rects in master.pin_rects.items()
                if master.pins.get(pin) in ("INPUT", "OUTPUT") for rect in rects]
        low, high = min(rect[1] for rect in pins), max(rect[3] for rect in pins)
        if orient == "MY":
            low, high = master.width - high, master.width - low
        offset, pitch = M5_TRACKS
        track = offset + math.ceil(round((x + low - 0.003 - offset) / pitch, 6)) * pitch
        return track > x + high + 0.003

    for index, (name, x, y, orient) in enumerate(places):
        step = X_GRID if facing(name, orient) == "west" else -X_GRID
        for _ in range(6):
            if clear_of_tracks(name, x, orient):
                break
            x = round(x + step, 4)
        else:
            sys.exit(f"floorplan: no place of {name} keeps its pins clear of M5 tracks")
        places[index] = (name, x, y, orient)

    # PIN PLACES
    groups = pin_order(netlist)
    placements = []
    for pipe in range(pipes):
        start = pipe * slice_width + 2.0
        end = (pipe + 1) * slice_width - 2.0
        if pipe in (1, 2):
            # clk_core and rst_core_n sit at the middle of the south edge
            start, end = (start, end - 2.0) if pipe == 1 else (start + 2.0, end)
        spread(groups[f"pipe{pipe}"], "south", start, end, library, placements)
    spread(groups["core"], "south", width / 2 - 1.0, width / 2 + 1.0, library, placements)
    spread(groups["axi"], "west", south_top, core[3] - 1.0, library, placements)
    spread(groups["reg"], "north", core[0] + 1.0, axi_edge + spill_master.width + 1.0 + 0.5 * top_span / pipes,
           library, placements)
    spread(groups["scan"], "east", core[1] + 1.0, notch_y - 1.0, library, placements)

    # WRITE
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    # The row under the notch goes too, since its upper rail would cross the edge.
    keepouts = [(notch_x, notch_y - library.site[1], width, height)]
    for name, x, y, orient in places:
        master = library.macros[netlist.instances[name]]
        x2, y2 = x + master.width, y + master.height
        keepouts += [(x, y - HALO, x2, y), (x, y2, x2, y2 + HALO)]
        # Rows stop short of the pin edge too, and the side cuts reach past
        # the corners. Where rows met an edge or a corner, their M1 and M2
        # rails touched the macro's obstructions.
        if facing(name, orient) == "west":
            keepouts += [(x2, y - HALO, x2 + HALO, y2 + HALO), (x - PIN_GAP, y - HALO, x, y2 + HALO)]
        else:
            keepouts += [(x - HALO, y - HALO, x, y2 + HALO), (x2, y - HALO, x2 + PIN_GAP, y2 + HALO)]

    lines = ["# NOTCH",
             "# Cells, wires and straps stay out of the intersection unit's corner.",
             f"create_blockage -region {{{notch_x:.3f} {notch_y:.3f} {width:.3f} {height:.3f}}}",
             "set block [ord::get_db_block]",
             "set dbu [$block getDbUnitsPerMicron]",
             "foreach layer [[ord::get_db_tech] getLayers] {",
             "  if {[$layer getType] eq \"ROUTING\"} {",
             f"    odb::dbObstruction_create $block $layer [expr {{round({notch_x} * $dbu)}}] "
             f"[expr {{round({notch_y} * $dbu)}}] [expr {{round({width} * $dbu)}}] [expr {{round({height} * $dbu)}}]",
             "  }",
             "}",
             "",
             "# ROWS",
             "# Rows are cut over the notch and over the macro halos on their sides",
             "# without pins. Rows stay up to the pin edges for the channel logic.",
             "proc cut_rows_over {block x1 y1 x2 y2} {",
             "  set dbu [$block getDbUnitsPerMicron]",
             "  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2",
             "  foreach row [$block getRows] {",
             "    set box [$row getBBox]",
             "    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {",
             "      continue",
             "    }",
             "    set site [$row getSite]",
             "    set step [$row getSpacing]",
             "    set name [$row getName]",
             "    set orient [$row getOrient]",
             "    lassign [$row getOrigin] origin_x origin_y",
             "    set count [$row getSiteCount]",
             "    set before [expr {max(0, ($x1 - $origin_x) / $step)}]",
             "    set after [expr {min($count, ($x2 - $origin_x + $step - 1) / $step)}]",
             "    odb::dbRow_destroy $row",
             "    if {$before > 0} {",
             "      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $before $step",
             "    }",
             "    if {$after < $count} {",
             "      odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $after * $step}] $origin_y $orient \\",
             "        HORIZONTAL [expr {$count - $after}] $step",
             "    }",
             "  }",
             "}"]
    for x1, y1, x2, y2 in keepouts:
        lines.append(f"cut_rows_over $block {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}")
    lines += ["", "# PINS"]
    for bit, edge, layer, position in placements:
        if edge in ("south", "north"):
            x, y = position, 0.0 if edge == "south" else height
            size = (library.layers[layer]["width"], PIN_LENGTH)
        else:
            x, y = 0.0 if edge == "west" else width, position
            size = (PIN_LENGTH, library.layers[layer]["width"])
        lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# MACROS"]
    for name, x, y, orient in places:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    with open(out / "macros.rpt", "w") as report:
        for name, x, y, orient in places:
            print(f"{name:40s} {x:9.3f} {y:9.3f} {orient}", file=report)


if __name__ == "__main__":
    main()
