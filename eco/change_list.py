#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_spares import ONE_LINE, SKIPPED, DefError, plain, statements

LEVEL = "svu_lp_meco"
BASE_LEVEL = "svu_lp"
LEF_NOISE = re.compile(r'"[^"]*"|#[^\n]*')
LEF_NAMED = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY"}
LEF_UNNAMED = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_VALUES = {"USE", "SOURCE", "WEIGHT", "XTALK", "ESTCAP", "FREQUENCY", "ORIGINAL", "PATTERN",
              "NONDEFAULTRULE", "SHIELDNET", "VOLTAGE", "SHAPE"}
SKIPPED_SECTIONS = (SKIPPED - {"VIAS", "SPECIALNETS", "FILLS"}) | {"COMPONENTS", "PINS"}
RULE_SECTIONS = {"NONDEFAULTRULES", "STYLES"}
SPARE_LINE = re.compile(r"^spare: (\S+) (\S+) at (-?[\d.]+) (-?[\d.]+)$")
CONNECT_LINE = re.compile(r"^connect: (\S+)/(\S+?)(?: \((\S+)\))? to (\S+)(?: \(was (\S+)\))?$")
TOTAL_LINE = re.compile(r"^spares used: (\d+), nets changed: (\d+)$")


# TECHNOLOGY LEF
def read_tech_lef(path):
    with open(path) as source:
        words = LEF_NOISE.sub(" ", source.read()).split()
    layers = []
    vias = {}
    index = 0

    def block_end(start, name):
        for at in range(start, len(words) - 1):
            if words[at] == "END" and words[at + 1] == name:
                return at
        raise DefError(f"{path}: {name} has no END")

    while index < len(words):
        word = words[index]
        if word == "END" and words[index + 1:index + 2] == ["LIBRARY"]:
            break
        if word in LEF_NAMED:
            name = words[index + 1]
            end = block_end(index + 2, name)
            body = words[index + 2:end]
            if word == "LAYER":
                kind = body[body.index("TYPE") + 1] if "TYPE" in body else None
                layers.append((name, kind))
            elif word == "VIA":
                found = [body[at + 1] for at, item in enumerate(body) if item == "LAYER"]
                for at, item in enumerate(body):
                    if item == "LAYERS":
                        found.extend(body[at + 1:at + 4])
                vias[name] = found
            index = end + 2
        elif word in LEF_UNNAMED:
            index = block_end(index + 1, word) + 2
        else:
            while index < len(words) and words[index] != ";":
                index += 1
            index += 1
    routing = [name for name, kind in layers if kind == "ROUTING"]
    if not routing:
        raise DefError(f"{path}: no routing layer")
    first = next(at for at, (_, kind) in enumerate(layers) if kind == "ROUTING")
    stack = [(name, kind) for name, kind in layers[first:] if kind in ("ROUTING", "CUT")]
    return stack, vias


def via_layers(name, layers, kinds, where):
    unknown = [layer for layer in layers if layer not in kinds]
    if unknown:
        raise DefError(f"{where}: via {name} names layers that the tech LEF does not hold ({' '.join(unknown)})")
    ordered = tuple(layer for layer in kinds if layer in layers)
    metals = [layer for layer in ordered if kinds[layer] == "ROUTING"]
    if len(metals) != 2:
        raise DefError(f"{where}: via {name} joins {len(metals)} routing layers, not two")
    return ordered, tuple(metals)


# ROUTING OF ONE NET
# A net's wiring is kept as a set of elements: a wire segment (layer, width
# or rule, style, mask, its two end points sorted with their extensions), a
# via (name, point, mask, orientation, array) or a patch or polygon (layer,
# mask, absolute corners). Virtual points move the path and draw nothing.
def read_net(words, special, vias, metals):
    name = plain(words[1])
    elements = set()
    count = len(words)
    rule = ""
    if "NONDEFAULTRULE" in words:
        at = words.index("NONDEFAULTRULE")
        if words[at - 1] == "+":
            rule = words[at + 1]
    index = 2
    try:
        while True:
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                if close - index not in (3, 5) or (close - index == 5 and words[index + 3:index + 5] != ["+", "SYNTHESIZED"]):
                    raise DefError("a connection is not ( INSTANCE PIN )")
                index = close + 1
                continue
            if word == ";":
                if index != count - 1:
                    raise DefError("text after ';'")
                return name, elements
            if word != "+":
                raise DefError(f"'{word}' where a connection or a '+' was expected")
            keyword = words[index + 1]
            index += 2
            if keyword in NET_VALUES:
                index += 1
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while words[index] not in ("+", ";"):
                    index += 1
            elif special and keyword == "RECT":
                layer = words[index]
                if layer not in metals:
                    raise DefError(f"unknown routing layer {layer}")
                mask = None
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    mask = int(words[index + 2])
                    index += 3
                if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                    raise DefError("a RECT is not two points")
                x1, y1 = int(words[index + 1]), int(words[index + 2])
                x2, y2 = int(words[index + 5]), int(words[index + 6])
                elements.add(("R", layer, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 8
            elif special and keyword == "POLYGON":
                layer = words[index]
                if layer not in metals:
                    raise DefError(f"unknown routing layer {layer}")
                mask = None
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    mask = int(words[index + 2])
                    index += 3
                corners = []
                last = None
                while words[index] == "(":
                    x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                    y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                    if words[index + 3] != ")":
                        raise DefError("a polygon point is not ( X Y )")
                    last = (x, y)
                    corners.append(last)
                    index += 4
                if len(corners) < 3:
                    raise DefError("a POLYGON of fewer than three points")
                start = corners.index(min(corners))
                elements.add(("P", layer, mask, tuple(corners[start:] + corners[:start])))
            elif special and keyword == "VIA":
                via = words[index]
                if via not in vias:
                    raise DefError(f"unknown via {via}")
                mask = None
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    mask = int(words[index + 2])
                    index += 3
                orient = words[index]
                if orient not in ORIENTS:
                    raise DefError(f"'{orient}' is no orientation of + VIA {via}")
                index += 1
                placed = 0
                while words[index] == "(":
                    if words[index + 3] != ")":
                        raise DefError("a + VIA point is not ( X Y )")
                    elements.add(("V", via, int(words[index + 1]), int(words[index + 2]), mask, orient, None))
                    index += 4
                    placed += 1
                if not placed:
                    raise DefError(f"+ VIA {via} has no point")
            elif keyword in WIRING or (special and keyword == "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                layer = words[index]
                index += 1
                while True:
                    if layer not in metals:
                        raise DefError(f"unknown routing layer {layer}")
                    style = None
                    if special:
                        wire_rule = str(int(words[index]))
                        index += 1
                        while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE"):
                            if words[index + 1] == "STYLE":
                                style = int(words[index + 2])
                            index += 3
                    else:
                        wire_rule = rule
                        while True:
                            word = words[index]
                            if word == "TAPER":
                                wire_rule = ""
                                index += 1
                            elif word == "TAPERRULE":
                                wire_rule = words[index + 1]
                                index += 2
                            elif word == "STYLE":
                                style = int(words[index + 1])
                                index += 2
                            else:
                                break
                    if words[index] != "(":
                        raise DefError("a path does not start with a point")
                    x, y = int(words[index + 1]), int(words[index + 2])
                    if words[index + 3] == ")":
                        last = (x, y)
                        index += 4
                    elif words[index + 4] == ")":
                        last = (x, y, int(words[index + 3]))
                        index += 5
                    else:
                        raise DefError("a point is not ( X Y [EXTENSION] )")
                    mask = None
                    items = 0
                    while True:
                        word = words[index]
                        if word == "(":
                            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                            if words[index + 3] == ")":
                                point = (x, y)
                                index += 4
                            elif words[index + 4] == ")":
                                point = (x, y, int(words[index + 3]))
                                index += 5
                            else:
                                raise DefError("a point is not ( X Y [EXTENSION] )")
                            if last <= point:
                                elements.add(("W", layer, wire_rule, style, mask, last, point))
                            else:
                                elements.add(("W", layer, wire_rule, style, mask, point, last))
                            last = point
                            mask = None
                            items += 1
                        elif word == "MASK":
                            mask = int(words[index + 1])
                            index += 2
                        elif word == "RECT":
                            if words[index + 1] != "(" or words[index + 6] != ")":
                                raise DefError("a RECT patch is not ( DX1 DY1 DX2 DY2 )")
                            x1 = last[0] + int(words[index + 2])
                            y1 = last[1] + int(words[index + 3])
                            x2 = last[0] + int(words[index + 4])
                            y2 = last[1] + int(words[index + 5])
                            elements.add(("R", layer, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                            mask = None
                            items += 1
                            index += 7
                        elif word == "VIRTUAL":
                            if words[index + 1] != "(" or words[index + 4] != ")":
                                raise DefError("a VIRTUAL point is not ( X Y )")
                            x = last[0] if words[index + 2] == "*" else int(words[index + 2])
                            y = last[1] if words[index + 3] == "*" else int(words[index + 3])
                            last = (x, y)
                            items += 1
                            index += 5
                        elif word == "NEW" or word == "+" or word == ";":
                            break
                        else:
                            if word not in vias:
                                raise DefError(f"'{word}' is no via and no routing keyword")
                            index += 1
                            orient = ""
                            if words[index] in ORIENTS:
                                orient = words[index]
                                index += 1
                            array = None
                            if special and words[index] == "DO":
                                if words[index + 2] != "BY" or words[index + 4] != "STEP":
                                    raise DefError(f"via array of {word} is not DO X BY Y STEP DX DY")
                                array = tuple(int(words[index + at]) for at in (1, 3, 5, 6))
                                index += 7
                            elements.add(("V", word, last[0], last[1], mask, orient, array))
                            mask = None
                            items += 1
                            bottom, top = vias[word][1]
                            if layer == bottom:
                                layer = top
                            elif layer == top:
                                layer = bottom
                            else:
                                raise DefError(f"via {word} does not touch {layer}")
                    if not items:
                        raise DefError("a path of a single point")
                    if words[index] != "NEW":
                        break
                    layer = words[index + 1]
                    index += 2
            else:
                raise DefError(f"'+ {keyword}' is not read by this list")
    except DefError as error:
        raise DefError(f"net {name}: {error} at '{' '.join(words[max(2, index - 6):index + 8])}'")
    except (ValueError, IndexError, TypeError) as error:
        raise DefError(f"net {name}: cannot read the routing at '{' '.join(words[max(2, index - 6):index + 8])}'"
                       f" ({type(error).__name__}: {error})")


# ONE DEF
# The base is read first. While the ECO is read, each net whose elements
# equal the base's is dropped at once, so that only one DEF's wiring is
# held in memory. A via that the ECO defines otherwise than the base gets a
# name of its own, so that every use of it counts as changed.
def read_routing(path, kinds, lef_vias, reference=None):
    result = {"units": None, "nets": {}, "same": set(), "vias": {}, "definitions": {}, "redefined": [],
              "rules": {}, "counts": {}, "elements": 0}
    vias = {name: via_layers(name, layers, kinds, "tech LEF") for name, layers in lef_vias.items()}
    metals = {layer for layer, kind in kinds.items() if kind == "ROUTING"}
    alias = {}
    ended = False
    with open(path) as source:
        lines = enumerate(source, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key in ONE_LINE or key == "COMPONENTMASKSHIFT":
                if words[-1] != ";":
                    raise DefError(f"{path}:{number}: {key} statement does not end on its line")
                if key == "UNITS":
                    result["units"] = int(words[3])
                continue
            if key == "END" and words[1:] == ["DESIGN"]:
                ended = True
                break
            if key == "FILLS":
                raise DefError(f"{path}:{number}: a FILLS section holds metal shapes that this list does not read")
            # Wires name their rules and styles, so these sections must match the base's
            if key in SKIPPED_SECTIONS:
                held = [line.split()] if key in RULE_SECTIONS else None
                for number, line in lines:
                    if line.startswith("END") and line.split() == ["END", key]:
                        break
                    if held is not None:
                        held.append(line.split())
                else:
                    raise DefError(f"{path}: {key} has no END")
                if held is not None:
                    result["rules"][key] = held
                    if reference is not None and reference["rules"].get(key) != held:
                        raise DefError(f"{path}: the {key} section differs from the base's, and wires that name"
                                       f" a rule or style are compared by its name only")
                continue
            if key not in ("VIAS", "SPECIALNETS", "NETS") or len(words) != 3 or words[2] != ";":
                raise DefError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            if key in result["counts"]:
                raise DefError(f"{path}:{number}: a second {key} section")
            result["counts"][key] = int(words[1])
            found = 0

            if key == "VIAS":
                for start, statement in statements(lines, key, path):
                    name = statement[1]
                    layers = [statement[at + 1] for at, item in enumerate(statement)
                              if item in ("RECT", "POLYGON") and statement[at - 1] == "+"]
                    for at, item in enumerate(statement):
                        if item == "LAYERS" and statement[at - 1] == "+":
                            layers.extend(statement[at + 1:at + 4])
                    if name in result["definitions"]:
                        raise DefError(f"{path}:{start}: via {name} defined twice")
                    definition = " ".join(statement[2:])
                    result["definitions"][name] = definition
                    vias[name] = via_layers(name, set(layers), kinds, f"{path}:{start}")
                    if reference is not None and reference["definitions"].get(name, definition) != definition:
                        alias[name] = name + " (redefined)"
                        result["redefined"].append(name)
                    found += 1
                if found != result["counts"][key]:
                    raise DefError(f"{path}: {key} says {result['counts'][key]} and holds {found}")
                continue

            special = key == "SPECIALNETS"
            kind = "special" if special else "regular"
            for start, statement in statements(lines, key, path):
                if statement[1] == "MUSTJOIN":
                    raise DefError(f"{path}:{start}: MUSTJOIN nets are not read by this list")
                try:
                    name, elements = read_net(statement, special, vias, metals)
                except DefError as error:
                    raise DefError(f"{path}:{start}: {error}")
                if alias:
                    elements = {(item[0], alias.get(item[1], item[1])) + item[2:] if item[0] == "V" else item
                                for item in elements}
                net = (kind, name)
                if net in result["nets"] or net in result["same"]:
                    raise DefError(f"{path}:{start}: {kind} net {name} given twice")
                result["elements"] += len(elements)
                if reference is not None and reference["nets"].get(net) == elements:
                    result["same"].add(net)
                else:
                    result["nets"][net] = frozenset(elements)
                found += 1
            if found != result["counts"][key]:
                raise DefError(f"{path}: {key} says {result['counts'][key]} and holds {found}")
    if not ended:
        raise DefError(f"{path}: no END DESIGN")
    if reference is not None and set(reference["rules"]) != set(result["rules"]):
        raise DefError(f"{path}: holds the sections {' '.join(sorted(result['rules'])) or 'none'} of rules and styles,"
                       f" the base {' '.join(sorted(reference['rules'])) or 'none'}")
    if "NETS" not in result["counts"]:
        raise DefError(f"{path}: no NETS section")
    if result["units"] is None:
        raise DefError(f"{path}: no UNITS")
    result["vias"] = dict(vias)
    for name, use in alias.items():
        result["vias"][use] = vias[name]
    return result


# EDIT REPORT
def read_edit_report(path):
    spares, connections, notes = [], [], []
    total = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if text.startswith("spare: "):
                match = SPARE_LINE.match(text)
                if not match:
                    raise DefError(f"{path}:{number}: cannot read '{text}'")
                spares.append({"name": match[1], "master": match[2], "x": float(match[3]), "y": float(match[4])})
            elif text.startswith("connect: "):
                match = CONNECT_LINE.match(text)
                if not match:
                    raise DefError(f"{path}:{number}: cannot read '{text}'")
                connections.append({"instance": match[1], "pin": match[2], "master": match[3], "net": match[4],
                                    "previous": match[5]})
            elif text.startswith("tap: ") or text.startswith("polarity: "):
                notes.append(text)
            elif text.startswith("spares used: "):
                match = TOTAL_LINE.match(text)
                if not match:
                    raise DefError(f"{path}:{number}: cannot read '{text}'")
                total = (int(match[1]), int(match[2]))
            else:
                raise DefError(f"{path}:{number}: unknown line '{text[:80]}'")
    if total is None:
        raise DefError(f"{path}: no 'spares used' line, so the edit did not finish")
    if total[0] != len(spares):
        raise DefError(f"{path}: 'spares used' gives {total[0]} and {len(spares)} spare lines are listed")
    return spares, connections, notes, total[1]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``" if name else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help=f"final DEF of {BASE_LEVEL}")
    parser.add_argument("--eco", required=True, help=f"final DEF of {LEVEL}")
    parser.add_argument("--edit-report", required=True, help="report of the edit script")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("-o", dest="out", required=True, help="change list (.rst), with a .json beside it")
    args = parser.parse_args()

    started = time.monotonic()
    out = Path(args.out)
    for stale in (out, out.with_suffix(".json")):
        stale.unlink(missing_ok=True)
    try:
        stack, lef_vias = read_tech_lef(args.tech_lef)
        kinds = dict(stack)
        spares, connections, notes, edit_nets = read_edit_report(args.edit_report)
        base = read_routing(args.base, kinds, lef_vias)
        print(f"change list: read {args.base}, {len(base['nets'])} nets, {base['elements']} routing elements")
        eco = read_routing(args.eco, kinds, lef_vias, reference=base)
        print(f"change list: read {args.eco}, {len(eco['nets']) + len(eco['same'])} nets,"
              f" {eco['elements']} routing elements")
    except (OSError, DefError) as error:
        print(f"change list FAIL: {error}", file=sys.stderr)
        return 1
    except (ValueError, IndexError) as error:
        print(f"change list FAIL: a DEF or the tech LEF cannot be read ({type(error).__name__}: {error})",
              file=sys.stderr)
        return 1
    if base["units"] != eco["units"]:
        print(f"change list FAIL: the base has {base['units']} DBU per um and the ECO {eco['units']}", file=sys.stderr)
        return 1
    units = base["units"]
    order = {layer: rank for rank, (layer, _) in enumerate(stack)}

    # CHANGED NETS
    def layers_of(item, vias):
        return vias[item[1]][0] if item[0] == "V" else (item[1],)

    def length(elements):
        total = sum(abs(item[6][0] - item[5][0]) + abs(item[6][1] - item[5][1]) for item in elements if item[0] == "W")
        return total / units

    def layer_list(elements, vias):
        used = {layer for item in elements for layer in layers_of(item, vias)}
        return sorted(used, key=order.get)

    changed = sorted(set(eco["nets"]) | (set(base["nets"]) - eco["same"]), key=lambda net: (net[1], net[0]))
    per_layer = {layer: {"removed": 0, "added": 0, "nets": set()} for layer, _ in stack}
    nets = []
    for net in changed:
        before = base["nets"].get(net)
        after = eco["nets"].get(net)
        removed = (before or frozenset()) - (after or frozenset())
        added = (after or frozenset()) - (before or frozenset())
        for elements, side, vias in ((removed, "removed", base["vias"]), (added, "added", eco["vias"])):
            for item in elements:
                for layer in layers_of(item, vias):
                    per_layer[layer][side] += 1
                    per_layer[layer]["nets"].add(net)
        nets.append({"name": net[1], "kind": net[0],
                     "status": "changed" if before is not None and after is not None
                     else "ECO only" if before is None else "base only",
                     "layers_before": layer_list(before, base["vias"]) if before is not None else None,
                     "layers_after": layer_list(after, eco["vias"]) if after is not None else None,
                     "length_before_um": round(length(before), 3) if before is not None else None,
                     "length_after_um": round(length(after), 3) if after is not None else None,
                     "elements_removed": len(removed), "elements_added": len(added)})
    layers_changed = [layer for layer, _ in stack if per_layer[layer]["removed"] or per_layer[layer]["added"]]
    layers_unchanged = [layer for layer, _ in stack if layer not in layers_changed]
    summary = (f"change list: {len(spares)} spare cells, {len(nets)} nets rewired,"
               f" layers changed: {' '.join(layers_changed) or 'none'}; unchanged: {' '.join(layers_unchanged) or 'none'}")

    # DOCUMENT
    title = f"Change list of {LEVEL}"
    text = [title, "=" * len(title), ""]
    text.append("Written by ``make meco-change-list`` (``eco/change_list.py``); do not edit.")
    text.append("")
    text.append(f"This list compares the routing of {LEVEL}'s final DEF (``{args.eco}``) with that of {BASE_LEVEL}"
                f" (``{args.base}``), and lists the spare cells and connections that the edit script reports"
                f" (``{args.edit_report}``). Nets are matched by name and kind, regular or special. A net's wiring"
                f" is the set of its wire segments, vias and patches, read from the NETS and SPECIALNETS sections."
                f" A segment is known by its layer, width or rule, style, mask and its two end points with their"
                f" extensions, in either order, and a via by its name, point, mask and orientation. A via counts on"
                f" its cut layer and on both metal layers of its enclosures, with its layers taken from the tech LEF"
                f" and the DEF's VIAS section.")
    text.append("")
    if eco["redefined"]:
        text.append(f"The ECO defines these vias otherwise than the base, so each of their uses counts as changed:"
                    f" {' '.join(literal(name) for name in eco['redefined'])}.")
        text.append("")

    text += ["Spare instances used", "-" * 20, ""]
    if spares:
        text.append(table(["Instance", "Master", "X (um)", "Y (um)"],
                          [[literal(spare["name"]), literal(spare["master"]), f"{spare['x']:.2f}", f"{spare['y']:.2f}"]
                           for spare in spares]))
    else:
        text += ["The edit report lists no spare cell.", ""]

    text += ["New connections", "-" * 15, ""]
    if connections:
        text.append(table(["Instance", "Pin", "Master", "Net", "Previous net"],
                          [[literal(item["instance"]), item["pin"], literal(item["master"]), literal(item["net"]),
                            literal(item["previous"])] for item in connections]))
    else:
        text += ["The edit report lists no new connection.", ""]

    text += ["Notes of the edit", "-" * 17, ""]
    if notes:
        text += ["The edit script's notes on polarity and taps, as it wrote them::", ""]
        text += [f"    {note}" for note in notes]
        text.append("")
    else:
        text += ["The edit report holds no note on polarity or taps.", ""]

    text += ["Nets whose wiring changed", "-" * 25, ""]
    both = sum(net["status"] == "changed" for net in nets)
    text.append(f"The wiring of {len(nets)} nets differs between the two DEFs. Of these, {both} are in both DEFs,"
                f" {sum(net['status'] == 'ECO only' for net in nets)} are in the ECO only and"
                f" {sum(net['status'] == 'base only' for net in nets)} in the base only. The edit script names"
                f" {edit_nets} changed nets. Lengths are the sums of the segments' centre lines, without extensions.")
    text.append("")
    if nets:
        text.append(table(["Net", "Kind", "Change", "Layers before", "Layers after", "Length before (um)",
                           "Length after (um)", "Removed", "Added"],
                          [[literal(net["name"]), net["kind"], net["status"], " ".join(net["layers_before"] or "-"),
                            " ".join(net["layers_after"] or "-"),
                            "-" if net["length_before_um"] is None else f"{net['length_before_um']:.3f}",
                            "-" if net["length_after_um"] is None else f"{net['length_after_um']:.3f}",
                            net["elements_removed"], net["elements_added"]] for net in nets]))

    text += ["Layers changed", "-" * 14, ""]
    text.append("Removed and added count the routing elements with a shape on the layer, and nets counts the nets"
                " with such an element.")
    text.append("")
    text.append(table(["Layer", "Type", "Removed", "Added", "Nets"],
                      [[layer, "metal" if kind == "ROUTING" else "via", per_layer[layer]["removed"],
                        per_layer[layer]["added"], len(per_layer[layer]["nets"])] for layer, kind in stack]))
    if layers_changed:
        text.append(f"The fix changes {len(layers_changed)} layers, which is its mask count"
                    f" ({' '.join(layers_changed)}), and leaves "
                    + (f"{' '.join(layers_unchanged)} unchanged." if layers_unchanged else "no layer unchanged."))
    else:
        text.append(f"The fix changes no metal or via layer ({' '.join(layers_unchanged)} are unchanged).")
    text += ["", "Summary", "-" * 7, "", "::", "", f"    {summary}", ""]

    facts = {"level": LEVEL, "base": args.base, "eco": args.eco, "edit_report": args.edit_report,
             "units": units, "spares": spares, "connections": connections, "notes": notes,
             "edit_changed_nets": edit_nets, "redefined_vias": eco["redefined"], "nets": nets,
             "layers": {layer: {"type": "metal" if kind == "ROUTING" else "via",
                                "removed": per_layer[layer]["removed"], "added": per_layer[layer]["added"],
                                "nets": len(per_layer[layer]["nets"])} for layer, kind in stack},
             "layers_changed": layers_changed, "layers_unchanged": layers_unchanged, "summary": summary}
    try:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(text))
        out.with_suffix(".json").write_text(json.dumps(facts, indent=2) + "\n")
    except OSError as error:
        print(f"change list FAIL: {error}", file=sys.stderr)
        return 1
    print(f"change list: wrote {out} and {out.with_suffix('.json')} in {time.monotonic() - started:.1f} s")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
