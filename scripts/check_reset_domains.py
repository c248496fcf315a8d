#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ALLOWED_FILE = Path(__file__).with_name("reset_domains_allowed.txt")

DATA = 1
ENABLE = 2

# Edges of its own clock within which the reset must define a flop. Every
# reset lasts longer than this in every clock.
RESTORE_EDGES = 3

# Control pins of each flop type besides CLK, D and Q
FLOP_PINS = {
    "$dff": (),
    "$dffe": ("EN",),
    "$adff": ("ARST",),
    "$adffe": ("ARST", "EN"),
    "$aldff": ("ALOAD",),
    "$aldffe": ("ALOAD", "EN"),
    "$dffsr": ("SET", "CLR"),
    "$dffsre": ("SET", "CLR", "EN"),
    "$sdff": ("SRST",),
    "$sdffe": ("SRST", "EN"),
    "$sdffce": ("SRST", "EN"),
}
ASYNC_PINS = ("ARST", "ALOAD", "SET", "CLR")

BITWISE = {"$and", "$or", "$xor", "$xnor", "$bweqx"}
UNARY = {"$not", "$pos", "$buf"}
SHIFTS = {"$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx"}
COMBINATIONAL = BITWISE | UNARY | SHIFTS | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$mux", "$pmux", "$bmux", "$demux", "$bwmux", "$lut", "$sop", "$alu", "$lcu", "$macc", "$fa",
}
PASSIVE = {"$meminit_v2", "$print", "$check", "$assert", "$assume", "$cover", "$scopeinfo"}


class CheckError(Exception):
    pass


def number(value):
    if isinstance(value, int):
        return value
    return int(value, 2) if value and set(value) <= {"0", "1"} else 0


def bit_string(value, width):
    if isinstance(value, int):
        value = format(value, f"0{width}b")
    value = value.rjust(width, "0")
    return [value[-1 - index] for index in range(width)]


# DESIGN AND NETLIST
def resolve(name, base):
    path = Path(name)
    if path.is_absolute():
        return path
    for folder in (base, ROOT, Path.cwd()):
        if (folder / path).exists():
            return folder / path
    raise CheckError(f"file {name} of the design is missing")


def read_design(path):
    try:
        design = json.loads(path.read_text())
        top = design["top"]
        files = [resolve(name, path.parent) for name in design["files"]]
        includes = [resolve(name, path.parent) for name in design.get("inc", [])]
        resets = {}
        for entry in [design.get("reset")] + list(design.get("more_resets", [])):
            if entry and not entry.get("sync", False):
                resets[entry["port"]] = "0" if entry.get("active", "low") == "low" else "1"
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise CheckError(f"design description {path}: {error}")
    if not resets:
        raise CheckError(f"design description {path} lists no asynchronous reset")
    return top, files, includes, resets


def synthesize(top, files, includes, build):
    build.mkdir(parents=True, exist_ok=True)
    models = sorted((ROOT / "models").glob("*.sv"))
    gates = [model.stem for model in models if model.stem.startswith("ICG")]
    netlist = build / f"{top}_reset_domains.json"
    log = build / f"{top}_reset_domains.log"
    command = ["read_slang", "-j", "1", "--top", top]
    for gate in gates:
        command += ["--blackboxed-module", gate]
    for folder in includes:
        command += ["-I", str(folder)]
    command += [str(path) for path in files + models]
    script = build / f"{top}_reset_domains.ys"
    script.write_text("\n".join([" ".join(command), f"hierarchy -top {top}", "proc", "flatten", "opt_clean",
                                 f"write_json {netlist}", ""]))
    if netlist.exists():
        netlist.unlink()
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True,
                                timeout=1800, env=dict(os.environ, TMPDIR="/tmp"))
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"yosys: {error}")
    if result.returncode != 0 or not netlist.exists():
        lines = (result.stdout + result.stderr).strip().splitlines()
        if log.exists():
            lines = [line for line in log.read_text(errors="replace").splitlines() if "error" in line.lower()] or lines
        raise CheckError(f"yosys exited {result.returncode} (log {log}): " + " | ".join(lines[:4]))
    try:
        modules = json.loads(netlist.read_text())["modules"]
        return modules[top], set(gates)
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"netlist {netlist}: {error}")


class Netlist:
    def __init__(self, module, gates, resets):
        self.cells = module["cells"]
        self.gates = gates
        self.resets = resets
        self.driver = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.driver[bit] = (None, name, index)
                self.port_bits[name] = port["bits"]
        for name in resets:
            if name not in self.port_bits:
                raise CheckError(f"reset {name} is not an input of the top")

        self.kind = {}
        for name, cell in self.cells.items():
            self.kind[name] = self.classify(name, cell)
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)

        self.names = {}
        for net, info in module["netnames"].items():
            if info.get("hide_name"):
                continue
            bits = info["bits"]
            offset = info.get("offset", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(net if len(bits) == 1 else f"{net}[{index + offset}]")

        self.async_flops = {name for name, kind in self.kind.items() if kind == "flop" and self.async_pins(name)}
        self.clocks = {}
        self.roots = {}
        self.source_memo = {}
        self.interned = {}

    def classify(self, name, cell):
        kind = cell["type"]
        if kind in FLOP_PINS:
            return "flop"
        if kind == "$memwr_v2":
            return "write"
        if kind == "$memrd_v2":
            return "read_sync" if number(cell["parameters"].get("CLK_ENABLE", 0)) else "read"
        if kind in self.gates:
            return "gate"
        if kind in COMBINATIONAL:
            return "comb"
        if kind in PASSIVE:
            return "passive"
        raise CheckError(f"cell {name} of type {kind} cannot be analysed")

    def pins(self, name, pin):
        return self.cells[name]["connections"].get(pin, [])

    def parameter(self, name, key, default=0):
        return number(self.cells[name]["parameters"].get(key, default))

    def async_pins(self, name):
        cell = self.cells[name]
        active = []
        for pin in ASYNC_PINS:
            if pin in FLOP_PINS[cell["type"]]:
                polarity = "1" if self.parameter(name, f"{pin}_POLARITY", 1) else "0"
                if any(bit != ("0" if polarity == "1" else "1") for bit in self.pins(name, pin)):
                    active.append(pin)
        return active

    def flop_name(self, name):
        cell = self.cells[name]
        if self.kind[name] in ("write", "read_sync"):
            memory = cell["parameters"].get("MEMID", name).lstrip("\\")
            return memory if self.kind[name] == "write" else memory + " read port"
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        return self.bit_name(self.pins(name, "Q")[0]) if self.pins(name, "Q") else name

    def bit_name(self, bit, near=""):
        names = self.names.get(bit)
        if not names:
            return None
        scope = near.split(".")

        def closeness(candidate):
            parts = candidate.split(".")
            shared = 0
            while shared < min(len(parts), len(scope)) - 1 and parts[shared] == scope[shared]:
                shared += 1
            return (-shared, len(candidate), candidate)

        return min(names, key=closeness)

    # CLOCKS
    def clock(self, name):
        if name not in self.clocks:
            bits = self.pins(name, "CLK")
            bit = bits[0] if bits else "x"
            gates = []
            root = None
            while root is None:
                if not isinstance(bit, int):
                    root = f"constant {bit}"
                    break
                owner, pin, _ = self.driver.get(bit, (None, None, None))
                if owner is None:
                    root = pin or self.bit_name(bit) or f"net {bit}"
                elif self.kind[owner] == "gate" and pin == "GCLK":
                    gates.append(owner)
                    bit = self.pins(owner, "CLK")[0]
                else:
                    root = self.bit_name(bit) or f"net {bit}"
            self.clocks[name] = (root, gates)
        return self.clocks[name]

    def gate_enables(self, name):
        return [bit for gate in self.clock(name)[1] for pin in ("ENA", "SE") for bit in self.pins(gate, pin)]

    # COMBINATIONAL FAN-IN
    def fanin(self, bit):
        owner, pin, index = self.driver[bit]
        kind = self.cells[owner]["type"]
        pins = self.cells[owner]["connections"]
        width = len(pins.get(pin, []))

        def extended(port):
            bits = pins.get(port, [])
            if index < len(bits):
                return [bits[index]]
            signed = self.parameter(owner, f"{port[0]}_SIGNED")
            return [bits[-1]] if signed and bits else []

        if self.kind[owner] == "read":
            return [(bit, True) for port in ("ADDR", "EN") for bit in pins.get(port, [])]
        if kind in BITWISE:
            return [(item, False) for item in extended("A") + extended("B")]
        if kind in UNARY:
            return [(item, False) for item in extended("A")]
        if kind == "$mux":
            return [(pins["A"][index], False), (pins["B"][index], False)] + [(item, True) for item in pins["S"]]
        if kind == "$bwmux":
            return [(pins["A"][index], False), (pins["B"][index], False), (pins["S"][index], True)]
        if kind == "$pmux":
            data = [pins["A"][index]] + pins["B"][index::width]
            return [(item, False) for item in data] + [(item, True) for item in pins["S"]]
        if kind == "$bmux":
            return [(item, False) for item in pins["A"][index::width]] + [(item, True) for item in pins["S"]]
        if kind == "$demux":
            part = len(pins["A"])
            return [(pins["A"][index % part], False)] + [(item, True) for item in pins["S"]]
        if kind in SHIFTS:
            return [(item, False) for item in pins["A"]] + [(item, True) for item in pins["B"]]
        return [(item, False) for port, direction in self.cells[owner]["port_directions"].items()
                if direction == "input" for item in pins[port]]

    def terminal(self, bit):
        if bit not in self.driver:
            return frozenset()
        owner, pin, _ = self.driver[bit]
        if owner is None:
            return frozenset({(pin, DATA)}) if pin in self.resets else frozenset()
        if self.kind[owner] == "flop":
            return frozenset({(owner, DATA)}) if owner in self.async_flops else frozenset()
        if self.kind[owner] in ("comb", "read"):
            return None
        return frozenset()

    def intern(self, items):
        items = frozenset(items)
        return self.interned.setdefault(items, items)

    # Reset ports and asynchronously cleared flops that reach a bit through
    # combinational logic, each marked as reached through data or through a
    # select, which makes it an enable.
    def sources(self, start):
        memo = self.source_memo
        if not isinstance(start, int):
            return frozenset()
        state = {}
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            ends = self.terminal(bit)
            if ends is not None:
                memo[bit] = ends
                stack.pop()
                continue
            inputs = [(item, select) for item, select in self.fanin(bit) if isinstance(item, int)]
            if bit not in state:
                state[bit] = 1
                for item, _ in inputs:
                    if item not in memo:
                        if state.get(item) == 1:
                            raise CheckError(f"combinational loop through {self.bit_name(item) or item}")
                        stack.append(item)
                continue
            found = set()
            for item, select in inputs:
                if select:
                    found.update((source, ENABLE) for source, _ in memo[item])
                else:
                    found.update(memo[item])
            memo[bit] = self.intern(found)
            stack.pop()
        return memo[start]

    def source_roots(self, source, visiting=()):
        if source in self.resets:
            return {source}
        if source not in self.roots:
            if source in visiting:
                return set()
            roots = set()
            for pin in self.async_pins(source):
                for bit in self.pins(source, pin):
                    for item, _ in self.sources(bit):
                        roots |= self.source_roots(item, visiting + (source,))
            if not roots and not visiting:
                raise CheckError(f"asynchronous control of {self.flop_name(source)} comes from no listed reset")
            self.roots[source] = roots
        return self.roots[source]

    def source_name(self, source):
        return source if source in self.resets else self.flop_name(source)

    def source_clock(self, source):
        return None if source in self.resets else self.clock(source)[0]

    def path(self, starts, source, near):
        parents = {}
        queue = deque()
        for bit in sorted(item for item in starts if isinstance(item, int)):
            if bit not in parents and any(item == source for item, _ in self.sources(bit)):
                parents[bit] = None
                queue.append(bit)
        end = None
        while queue:
            bit = queue.popleft()
            owner, pin, _ = self.driver[bit]
            if owner == source or (owner is None and pin == source):
                end = bit
                break
            if self.terminal(bit) is not None:
                continue
            for item, _ in self.fanin(bit):
                if isinstance(item, int) and item not in parents and \
                        any(found == source for found, _ in self.sources(item)):
                    parents[item] = bit
                    queue.append(item)
        names = []
        while end is not None:
            name = self.bit_name(end, near)
            if name and name not in names:
                names.append(name)
            end = parents[end]
        return names[::-1]


# THREE-VALUED EVALUATION WITH ONE RESET ASSERTED
# The state starts unknown, except in the flops that the reset clears
# asynchronously, and is stepped over the first edges of the reset. A flop
# bit that holds a constant after them keeps nothing that it captured at the
# edge at which the reset fell.
class Asserted:
    def __init__(self, netlist, reset, modes, edges):
        self.netlist = netlist
        self.reset = reset
        self.modes = modes
        self.known = {}
        flops = [name for name, kind in netlist.kind.items() if kind == "flop"]
        for _ in range(edges):
            self.memo = {}
            self.cell_memo = {}
            known = {}
            for name in flops:
                for index in range(len(netlist.pins(name, "Q"))):
                    value = self.next_value(name, index)
                    if value != "x":
                        known[(name, index)] = value
            self.known = known

    def value(self, item):
        if not isinstance(item, int):
            return item if item in ("0", "1") else "x"
        if item in self.memo:
            return self.memo[item]
        self.memo[item] = "x"
        netlist = self.netlist
        owner, pin, index = netlist.driver.get(item, (None, None, None))
        if owner is None:
            result = netlist.resets[self.reset] if pin == self.reset else self.modes.get(pin, "x")
        elif netlist.kind[owner] == "flop":
            result = self.reset_value(owner, index)
            if result == "x":
                result = self.known.get((owner, index), "x")
        elif netlist.kind[owner] == "comb":
            result = self.cell(owner)[pin][index]
        else:
            result = "x"
        self.memo[item] = result
        return result

    def active(self, owner, pin):
        polarity = "1" if self.netlist.parameter(owner, f"{pin}_POLARITY", 1) else "0"
        values = [self.value(bit) for bit in self.netlist.pins(owner, pin)]
        return ["x" if value == "x" else ("1" if value == polarity else "0") for value in values]

    # Value that an asynchronous control holds the flop at, or x
    def reset_value(self, owner, index):
        netlist = self.netlist
        if owner not in netlist.async_flops:
            return "x"
        kind = netlist.cells[owner]["type"]
        width = len(netlist.pins(owner, "Q"))
        if "ARST" in FLOP_PINS[kind] and self.active(owner, "ARST")[0] == "1":
            return bit_string(netlist.cells[owner]["parameters"]["ARST_VALUE"], width)[index]
        if "ALOAD" in FLOP_PINS[kind] and self.active(owner, "ALOAD")[0] == "1":
            return self.value(netlist.pins(owner, "AD")[index])
        if "CLR" in FLOP_PINS[kind]:
            if self.active(owner, "CLR")[index] == "1":
                return "0"
            if self.active(owner, "SET")[index] == "1":
                return "1"
        return "x"

    def next_value(self, owner, index):
        netlist = self.netlist
        held = self.reset_value(owner, index)
        if held != "x":
            return held
        current = self.known.get((owner, index), "x")
        clocked = "1"
        for gate in netlist.clock(owner)[1]:
            enable = [self.value(netlist.pins(gate, pin)[0]) for pin in ("ENA", "SE")]
            opened = "1" if "1" in enable else ("0" if enable == ["0", "0"] else "x")
            clocked = "0" if "0" in (clocked, opened) else ("1" if clocked == opened == "1" else "x")
        kind = netlist.cells[owner]["type"]
        if "EN" in FLOP_PINS[kind]:
            enable = self.active(owner, "EN")[0]
            clocked = "0" if "0" in (clocked, enable) else ("1" if clocked == enable == "1" else "x")
        if clocked == "0":
            return current
        loaded = self.value(netlist.pins(owner, "D")[index])
        if "SRST" in FLOP_PINS[kind]:
            cleared = self.active(owner, "SRST")[0]
            width = len(netlist.pins(owner, "Q"))
            value = bit_string(netlist.cells[owner]["parameters"]["SRST_VALUE"], width)[index]
            loaded = value if cleared == "1" else (loaded if cleared == "0" or loaded == value else "x")
        if clocked == "1":
            return loaded
        return loaded if loaded == current else "x"

    def forced(self, owner, index):
        return (owner, index) in self.known

    def cell(self, owner):
        if owner not in self.cell_memo:
            self.cell_memo[owner] = self.evaluate(owner)
        return self.cell_memo[owner]

    def evaluate(self, owner):
        netlist = self.netlist
        cell = netlist.cells[owner]
        kind = cell["type"]
        pins = cell["connections"]
        width = len(pins.get("Y", []))

        def word(port, size=None):
            bits = [self.value(bit) for bit in pins.get(port, [])]
            if size is None:
                return bits
            signed = netlist.parameter(owner, f"{port[0]}_SIGNED")
            fill = bits[-1] if signed and bits else "0"
            return (bits + [fill] * size)[:size]

        def merge(first, second):
            return [a if a == b else "x" for a, b in zip(first, second)]

        def logic(bits):
            if "1" in bits:
                return "1"
            return "0" if all(bit == "0" for bit in bits) else "x"

        def flag(value):
            return {"1": ["1"] + ["0"] * (width - 1), "0": ["0"] * width}.get(value, ["x"] + ["0"] * (width - 1))

        def invert(value):
            return {"0": "1", "1": "0"}.get(value, "x")

        if kind in ("$not", "$pos", "$buf"):
            bits = word("A", width)
            return {"Y": [invert(bit) for bit in bits] if kind == "$not" else bits}
        if kind in BITWISE:
            first, second = word("A", width), word("B", width)
            result = []
            for a, b in zip(first, second):
                if kind == "$and":
                    result.append("0" if "0" in (a, b) else ("1" if a == b == "1" else "x"))
                elif kind == "$or":
                    result.append("1" if "1" in (a, b) else ("0" if a == b == "0" else "x"))
                elif "x" in (a, b):
                    result.append("x")
                else:
                    same = "1" if a == b else "0"
                    result.append(invert(same) if kind == "$xor" else same)
            return {"Y": result}
        if kind in ("$reduce_or", "$reduce_bool"):
            return {"Y": flag(logic(word("A")))}
        if kind == "$reduce_and":
            bits = word("A")
            return {"Y": flag("0" if "0" in bits else ("1" if all(bit == "1" for bit in bits) else "x"))}
        if kind == "$logic_not":
            return {"Y": flag(invert(logic(word("A"))))}
        if kind in ("$logic_and", "$logic_or"):
            first, second = logic(word("A")), logic(word("B"))
            if kind == "$logic_and":
                value = "0" if "0" in (first, second) else ("1" if first == second == "1" else "x")
            else:
                value = "1" if "1" in (first, second) else ("0" if first == second == "0" else "x")
            return {"Y": flag(value)}
        if kind in ("$eq", "$ne", "$eqx", "$nex"):
            size = max(len(pins["A"]), len(pins["B"]))
            pairs = list(zip(word("A", size), word("B", size)))
            if any(a != b and "x" not in (a, b) for a, b in pairs):
                value = "0"
            elif all("x" not in (a, b) for a, b in pairs):
                value = "1"
            else:
                value = "x"
            return {"Y": flag(value if kind in ("$eq", "$eqx") else invert(value))}
        if kind == "$mux":
            select = self.value(pins["S"][0])
            if select == "0":
                return {"Y": word("A")}
            if select == "1":
                return {"Y": word("B")}
            return {"Y": merge(word("A"), word("B"))}
        if kind == "$bwmux":
            selects = word("S")
            first, second = word("A"), word("B")
            return {"Y": [a if s == "0" else b if s == "1" else (a if a == b else "x")
                          for a, b, s in zip(first, second, selects)]}
        if kind == "$pmux":
            selects = word("S")
            choices = [pins["B"][part * width:(part + 1) * width] for part in range(len(selects))]
            live = [part for part, select in enumerate(selects) if select != "0"]
            if all(select != "x" for select in selects) and len(live) <= 1:
                return {"Y": word("A") if not live else [self.value(bit) for bit in choices[live[0]]]}
            result = word("A") if not any(select == "1" for select in selects) else None
            for part in live:
                values = [self.value(bit) for bit in choices[part]]
                result = values if result is None else merge(result, values)
            return {"Y": result}
        if kind == "$bmux":
            selects = word("S")
            parts = [pins["A"][part * width:(part + 1) * width] for part in range(2 ** len(selects))]
            if "x" not in selects:
                chosen = int("".join(reversed(selects)), 2) if selects else 0
                return {"Y": [self.value(bit) for bit in parts[chosen]]}
            result = None
            for part in parts:
                values = [self.value(bit) for bit in part]
                result = values if result is None else merge(result, values)
            return {"Y": result}
        if kind in ("$add", "$sub", "$lt", "$le", "$gt", "$ge"):
            size = max(len(pins["A"]), len(pins["B"]), width)
            first, second = word("A", size), word("B", size)
            if "x" in first + second:
                return {"Y": ["x"] * width}
            signed = netlist.parameter(owner, "A_SIGNED") and netlist.parameter(owner, "B_SIGNED")

            def integer(bits):
                value = int("".join(reversed(bits)), 2)
                return value - (1 << size) if signed and bits[-1] == "1" else value

            a, b = integer(first), integer(second)
            if kind in ("$add", "$sub"):
                total = (a + b if kind == "$add" else a - b) % (1 << width)
                return {"Y": bit_string(total, width)}
            truth = {"$lt": a < b, "$le": a <= b, "$gt": a > b, "$ge": a >= b}[kind]
            return {"Y": flag("1" if truth else "0")}
        outputs = {}
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                outputs[port] = ["x"] * len(pins[port])
        return outputs


# ANALYSIS
def sinks(netlist):
    for name, kind in netlist.kind.items():
        if kind == "flop":
            controls = [bit for pin in ("EN", "SRST") if pin in FLOP_PINS[netlist.cells[name]["type"]]
                        for bit in netlist.pins(name, pin)] + netlist.gate_enables(name)
            for index in range(len(netlist.pins(name, "Q"))):
                yield name, index, [(netlist.pins(name, "D")[index], DATA)] + [(item, ENABLE) for item in controls]
        elif kind in ("write", "read_sync"):
            controls = [bit for pin in ("EN", "ADDR", "SRST") for bit in netlist.pins(name, pin)]
            controls += netlist.gate_enables(name)
            data = netlist.pins(name, "DATA") if kind == "write" else []
            yield name, 0, [(item, DATA) for item in data] + [(item, ENABLE) for item in controls]


# Inputs other than resets that steer an asynchronous control, such as the
# scan bypass of a reset synchronizer. The reset must force a flop under
# every setting of them, since three values alone lose the correlation of a
# select with its complement.
def mode_ports(netlist):
    found = set()
    seen = set()
    stack = [bit for name in netlist.async_flops for pin in netlist.async_pins(name) for bit in netlist.pins(name, pin)]
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen or bit not in netlist.driver:
            continue
        seen.add(bit)
        owner, pin, _ = netlist.driver[bit]
        if owner is None:
            if pin not in netlist.resets:
                found.add(pin)
        elif netlist.kind[owner] in ("comb", "read"):
            stack.extend(item for item, _ in netlist.fanin(bit))
    if len(found) > 6:
        raise CheckError(f"{len(found)} inputs steer the asynchronous controls: {', '.join(sorted(found))}")
    return sorted(found)


def settings(ports):
    return [dict(zip(ports, format(value, f"0{len(ports)}b"))) for value in range(2 ** len(ports))] if ports else [{}]


# A first synchronizer stage samples the other clock's flop with no logic
# between them, and its metastability is the synchronizer's to absorb.
def synchronizer(netlist, name, index, source):
    if netlist.kind[name] != "flop" or netlist.cells[name]["type"] != "$dff" or netlist.clock(name)[1]:
        return False
    owner, pin, _ = netlist.driver.get(netlist.pins(name, "D")[index], (None, None, None))
    return owner == source and pin == "Q"


def analyse(netlist):
    modes = mode_ports(netlist)
    asserted = {reset: [Asserted(netlist, reset, setting, RESTORE_EDGES) for setting in settings(modes)]
                for reset in netlist.resets}
    findings = {}
    crossings = set()
    sink_count = set()
    for name, index, inputs in sinks(netlist):
        sink_count.add(name)
        clock = netlist.clock(name)[0]
        reached = {}
        for bit, role in inputs:
            for source, how in netlist.sources(bit):
                reached.setdefault(source, set()).add(ENABLE if role == ENABLE else how)
        for source, hows in reached.items():
            source_clock = netlist.source_clock(source)
            if source_clock is not None and source_clock != clock and synchronizer(netlist, name, index, source):
                crossings.add((source, name))
                continue
            for reset in netlist.source_roots(source):
                if all(case.forced(name, index) for case in asserted[reset]):
                    continue
                entry = findings.setdefault((name, reset), {"bits": set(), "sources": {}, "inputs": set()})
                entry["bits"].add(index)
                entry["sources"].setdefault(source, set()).update(hows)
                entry["inputs"].update(bit for bit, _ in inputs)
    return findings, crossings, len(sink_count), modes


def pattern(text):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in text) + "$")


def read_allowed(path):
    allowed = []
    if not path.exists():
        return allowed
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise CheckError(f"{path}:{number_}: each line is a flop pattern, a reset and a reason")
        allowed.append((fields[0], fields[1], fields[2], pattern(fields[0])))
    return allowed


def width_text(netlist, name, bits):
    if netlist.kind[name] != "flop":
        return ""
    total = len(netlist.pins(name, "Q"))
    return "" if total == 1 else f" ({len(bits)} of {total} bits)"


def report(netlist, findings, crossings, sink_total, allowed, verbose):
    failed = []
    excused = {}
    races = {}
    flagged = set()
    for (name, reset), entry in sorted(findings.items(), key=lambda item: (netlist.flop_name(item[0][0]), item[0][1])):
        flop = netlist.flop_name(name)
        rule = next((rule for rule in allowed if rule[1] == reset and rule[3].match(flop)), None)
        if rule:
            excused.setdefault(rule[:3], set()).add(flop)
            continue
        sources = sorted(entry["sources"], key=lambda source: (source in netlist.resets, netlist.source_name(source)))
        hows = set().union(*entry["sources"].values())
        how = "+".join(label for flag, label in ((ENABLE, "enable"), (DATA, "data")) if flag in hows)
        clock = netlist.clock(name)[0]
        named = [netlist.source_name(source) + ("" if netlist.source_clock(source) in (None, clock)
                                                 else f" of {netlist.source_clock(source)}") for source in sources]
        listed = ", ".join(named[:3]) + (f" and {len(named) - 3} more" if len(named) > 3 else "")
        path = netlist.path(entry["inputs"], sources[0], flop)
        failed.append(f"FAIL {flop}{width_text(netlist, name, entry['bits'])} on {clock}: {reset} "
                      f"reaches its {how} from {listed}" + (f"; path {' < '.join(path)}" if path else ""))
        flagged.add(flop)
        for source in sources:
            if source not in netlist.resets:
                races.setdefault(source, set()).add(flop)
    for line in failed:
        print(line)
    for source, readers in sorted(races.items(), key=lambda item: netlist.flop_name(item[0])):
        names = sorted(readers)
        print(f"FAIL clear of {netlist.flop_name(source)} on {netlist.clock(source)[0]} races {len(names)} "
              f"flop{'s' if len(names) > 1 else ''} without that reset: {', '.join(names[:4])}"
              + (f" and {len(names) - 4} more" if len(names) > 4 else ""))
    for rule in allowed:
        flops = excused.get(rule[:3])
        if flops:
            print(f"allowed {rule[0]} for {rule[1]} ({len(flops)} flop{'s' if len(flops) > 1 else ''}): {rule[2]}")
        else:
            print(f"note: allowed {rule[0]} for {rule[1]} matched no finding")
    if verbose:
        for rule in allowed:
            for flop in sorted(excused.get(rule[:3], ())):
                print(f"allowed {flop} for {rule[1]}")
        for source, sink in sorted(crossings, key=lambda item: (netlist.source_name(item[0]), item[1])):
            print(f"crossing {netlist.source_name(source)} on {netlist.source_clock(source)} into "
                  f"{netlist.flop_name(sink)} on {netlist.clock(sink)[0]}")
    print(f"note: {sink_total} flops and memory ports, {len(netlist.async_flops)} asynchronously cleared flops, "
          f"resets {', '.join(sorted(netlist.resets))}; {len(failed)} findings on {len(flagged)} flops and memories, "
          f"{len(races)} racing clears, {sum(len(flops) for flops in excused.values())} allowed, "
          f"{len(crossings)} synchronizer stages from another clock left to the crossing checks")
    return bool(failed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default=str(ROOT / "design.json"), help="design description")
    parser.add_argument("--build", default=os.path.join(os.environ.get("BUILD", str(ROOT / "build")), "reset_domains"),
                        help="folder for the netlist and the log")
    parser.add_argument("--allowed", default=str(ALLOWED_FILE), help="allowed findings")
    parser.add_argument("--verbose", action="store_true", help="list the paths from other clocks too")
    args = parser.parse_args()

    start = time.time()
    outcome = {}

    def run():
        try:
            design = Path(args.design)
            top, files, includes, resets = read_design(design)
            allowed = read_allowed(Path(args.allowed))
            print(f"note: {design}, top {top}, {len(files)} files")
            module, gates = synthesize(top, files, includes, Path(args.build))
            netlist = Netlist(module, gates, resets)
            findings, crossings, sink_total, modes = analyse(netlist)
            if modes:
                print(f"note: a reset must hold each flop at every setting of {', '.join(modes)}")
            outcome["failed"] = report(netlist, findings, crossings, sink_total, allowed, args.verbose)
        except CheckError as error:
            print(f"FAIL cannot check: {error}")
            outcome["error"] = True

    # The cones are followed recursively, deeper than the default stack allows
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    print(f"note: {time.time() - start:.1f} s")
    if outcome.get("error") or "failed" not in outcome:
        print("RESET DOMAINS FAIL (not checked)")
        return 2
    print("RESET DOMAINS FAIL" if outcome["failed"] else "RESET DOMAINS PASS")
    return 1 if outcome["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
