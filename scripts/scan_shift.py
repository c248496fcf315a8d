#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import deque
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
KIT_NAME = re.compile(r"^(\w+_ASAP7_75t)_(L|SL)$")

MIN_COMPARED = 64
EXTRA_CYCLES = 128
SDC_UNIT_NS = 0.001          # the constraints are in picoseconds, as the kit's libraries
TESTBENCH_TOP = "scan_shift_tb"

RUN_LINE = re.compile(r"^SCAN run (\d+) chains (\d+) cycles seed (\d+)$")
CHAIN_LINE = re.compile(
    r"^SCAN chain (\d+) clock (\w+) length (\d+) (inverted|direct) compared (\d+) wrong (\d+) unknown (\d+) "
    r"(PASS|FAIL)(?: observed (no delay|delay \d+ (?:inverted|direct)))?$")
FINAL_LINE = re.compile(r"^SCAN (PASS|FAIL) (\d+) of (\d+) chains$")


class NetlistError(Exception):
    pass


# NETLIST READER

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{};:,.=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class Instance:
    __slots__ = ("cell", "pins", "si_span")

    def __init__(self, cell):
        self.cell = cell
        self.pins = {}
        self.si_span = None


class Netlist:
    def __init__(self, text):
        self.text = text
        self.module = None
        self.ports = {}          # name -> (direction, msb, lsb) with msb None for a scalar
        self.port_order = []
        self.instances = {}      # plain name -> Instance
        self.aliases = {}
        self._tokens = self._scan()
        self._lookahead = next(self._tokens, None)
        self._parse()

    def _scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "other":
                self._fail(match.start(), f"unexpected character {match.group()!r}")
            yield kind, match.group(), match.start(), match.end()

    def _fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"line {line}: {message}")

    def _peek(self):
        if self._lookahead is None:
            self._fail(len(self.text), "unexpected end of file")
        return self._lookahead

    def _take(self, expected=None):
        token = self._peek()
        if expected is not None and token[1] != expected:
            self._fail(token[2], f"expected {expected!r}, found {token[1]!r}")
        self._lookahead = next(self._tokens, None)
        return token

    def _identifier(self):
        kind, text, start, _ = self._take()
        if kind == "name":
            return text
        if kind == "escaped":
            return text
        self._fail(start, f"expected a name, found {text!r}")

    def _number(self):
        kind, text, start, _ = self._take()
        if kind != "number" or not text.isdigit():
            self._fail(start, f"expected a number, found {text!r}")
        return int(text)

    def _net(self):
        """Reads one net: a name, a bit of a bus or a constant."""
        kind, text, start, _ = self._peek()
        if kind == "number":
            self._take()
            return text
        name = self._identifier()
        if self._peek()[1] == "[":
            self._take("[")
            index = self._number()
            if self._peek()[1] == ":":
                self._fail(start, f"part select of {name} is not read")
            self._take("]")
            return f"{name}[{index}]"
        return name

    def _expression(self):
        if self._peek()[1] == "{":
            self._take("{")
            bits = [self._net()]
            while self._peek()[1] == ",":
                self._take(",")
                bits.append(self._net())
            self._take("}")
            return tuple(bits)
        return self._net()

    def _parse(self):
        self._take("module")
        self.module = self._identifier()
        self._take("(")
        while self._peek()[1] != ")":
            self.port_order.append(self._identifier())
            if self._peek()[1] == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        while True:
            kind, text, start, _ = self._peek()
            if text == "endmodule":
                self._take()
                break
            if text in ("input", "output", "inout", "wire"):
                self._declaration()
            elif text == "assign":
                self._assign()
            elif kind in ("name", "escaped"):
                self._instance()
            else:
                self._fail(start, f"unexpected {text!r}")
        if self._lookahead is not None:
            self._fail(self._lookahead[2], "the netlist must hold one flat module")
        missing = [name for name in self.port_order if name not in self.ports]
        if missing:
            raise NetlistError(f"ports without a direction: {', '.join(missing[:5])}")

    def _declaration(self):
        direction = self._take()[1]
        msb = lsb = None
        if self._peek()[1] == "[":
            self._take("[")
            msb = self._number()
            self._take(":")
            lsb = self._number()
            self._take("]")
        while True:
            name = self._identifier()
            if direction != "wire":
                self.ports[name] = (direction, msb, lsb)
            if self._peek()[1] != ",":
                break
            self._take(",")
        self._take(";")

    def _assign(self):
        self._take("assign")
        target = self._net()
        self._take("=")
        source = self._net()
        self._take(";")
        self.aliases[target] = source

    def _instance(self):
        cell = self._identifier()
        name_token = self._peek()
        name = self._identifier()
        instance = Instance(cell)
        self._take("(")
        while self._peek()[1] != ")":
            self._take(".")
            pin = self._identifier()
            self._take("(")
            if self._peek()[1] == ")":
                net = None
                span = (self._peek()[2], self._peek()[2])
            else:
                first = self._peek()[2]
                net = self._expression()
                span = (first, self._peek()[2])
            self._take(")")
            if net is not None:
                instance.pins[pin] = net
                if pin == "SI":
                    instance.si_span = span
            if self._peek()[1] == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        plain = plain_name(name)
        if plain in self.instances:
            self._fail(name_token[2], f"instance {plain} is defined twice")
        self.instances[plain] = instance


def plain_name(name):
    """Instance names as the chain list writes them, without escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# CONNECTIVITY

class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}          # net -> [(instance name, pin)]
        for name, instance in netlist.instances.items():
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                pins = ("A",)
            elif SCAN_FLOP.match(instance.cell):
                pins = ("SI", "SE", "CLK")
            elif CLOCK_GATE.match(instance.cell):
                pins = ("CLK",)
            else:
                continue
            for pin in pins:
                net = instance.pins.get(pin)
                if isinstance(net, str):
                    self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def output(self, name, pin):
        net = self.netlist.instances[name].pins.get(pin)
        return self.find(net) if isinstance(net, str) else None

    def reach(self, start, end_pin, through_gates=False):
        """Ends reached from a net through buffers and inverters, with their inversion."""
        # (instance, pin, inverted) for every end_pin of a scan flop, and
        # (net, None, inverted) for every scan output.
        ends = []
        seen = set()
        queue = deque([(self.find(start), False)])
        while queue:
            net, inverted = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                ends.append((net, None, inverted))
            for name, pin in self.loads.get(net, ()):
                cell = self.netlist.instances[name].cell
                if pin == "A":
                    out = self.output(name, "Y")
                    if out is not None:
                        queue.append((out, inverted ^ bool(INVERTER.match(cell))))
                elif pin == "CLK" and through_gates and CLOCK_GATE.match(cell):
                    out = self.output(name, "GCLK")
                    if out is not None:
                        queue.append((out, inverted))
                elif pin == end_pin and SCAN_FLOP.match(cell):
                    ends.append((name, pin, inverted))
        return ends


# CHAIN TRACE

def read_chain_list(path):
    chains = {}
    clocks = {}
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit():
            raise NetlistError(f"{path} line {number}: expected chain, clock and instance")
        chain, clock, name = int(words[0]), words[1], plain_name(words[2])
        chains.setdefault(chain, []).append(name)
        if clocks.setdefault(chain, clock) != clock:
            problems.append(f"chain {chain} is listed on {clocks[chain]} and {clock}")
    if not chains:
        raise NetlistError(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        problems.append(f"chains listed are {sorted(chains)}, not 0 to {len(chains) - 1}")
    return chains, clocks, problems


def trace_chain(graph, chain):
    """Follows scan_in[chain] to a scan output and returns the flops, the polarity and any fault."""
    net = f"scan_in[{chain}]"
    inverted = False
    order = []
    visited = set()
    place = f"scan_in[{chain}]"
    while True:
        ends = graph.reach(net, "SI")
        if not ends:
            return order, inverted, f"breaks after {place}: no scan input or output follows"
        if len(ends) > 1:
            names = ", ".join(end[0] for end in ends[:3])
            return order, inverted, f"forks after {place} into {names}"
        target, pin, path_inverted = ends[0]
        inverted ^= path_inverted
        if pin is None:
            if target != f"scan_out[{chain}]":
                return order, inverted, f"ends on {target}"
            return order, inverted, None
        if target in visited:
            return order, inverted, f"loops back to {target}"
        order.append(target)
        visited.add(target)
        inverted = not inverted
        net = graph.output(target, "QN")
        place = target
        if net is None:
            return order, inverted, f"{target} has no QN net"


def first_difference(traced, listed):
    for position, (left, right) in enumerate(zip(traced, listed)):
        if left != right:
            return f"first difference at position {position}: traced {left}, listed {right}"
    if len(traced) != len(listed):
        position = min(len(traced), len(listed))
        return f"first difference at position {position}"
    return None


def trace_all(netlist, chains, clocks, clock_ports):
    graph = Graph(netlist)
    enabled = {name for name, pin, inverted in graph.reach("scan_en", "SE") if pin and not inverted}
    clocked = {}
    for clock in sorted(set(clocks.values())):
        port = clock_ports.get(clock)
        if port is None:
            continue
        clocked[clock] = {name for name, pin, inverted in graph.reach(port, "CLK", through_gates=True)
                          if pin and not inverted}
    results = []
    for chain in sorted(chains):
        listed = chains[chain]
        clock = clocks[chain]
        order, inverted, fault = trace_chain(graph, chain)
        problems = []
        if fault:
            problems.append(f"chain {fault}, {len(order)} flops traced")
        elif order != listed:
            problems.append(f"{len(order)} flops traced against {len(listed)} listed, "
                            f"{first_difference(order, listed)}")
        off_enable = [name for name in order if name not in enabled]
        if off_enable:
            problems.append(f"{len(off_enable)} flops take SE off the scan_en tree, such as {off_enable[0]}")
        if clock not in clocked:
            problems.append(f"no clock port for {clock} in the constraints")
        else:
            off_clock = [name for name in order if name not in clocked[clock]]
            if off_clock:
                problems.append(f"{len(off_clock)} flops are not clocked from {clock}, such as {off_clock[0]}")
        results.append({"chain": chain, "clock": clock, "listed": len(listed), "traced": len(order),
                        "inverted": inverted if not fault else bool(len(listed) % 2),
                        "problems": problems})
    listed_names = {name for names in chains.values() for name in names}
    scan_flops = [name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance.cell)]
    unchained = [name for name in scan_flops if name not in listed_names]
    return results, scan_flops, unchained


# FAULT

def apply_fault(text, netlist, chains, case_path):
    """Takes one flop out of a chain: the next flop gets its scan input and it gets its own output."""
    case = tomllib.loads(Path(case_path).read_text())
    if case.get("fault") != "skip":
        raise NetlistError(f"{case_path}: the only fault is skip")
    chain, position = case["chain"], case["position"]
    names = chains.get(chain, [])
    if not 0 <= position < len(names) - 1:
        raise NetlistError(f"{case_path}: chain {chain} has no flops at {position} and {position + 1}")
    dropped = netlist.instances[names[position]]
    following = netlist.instances[names[position + 1]]
    if dropped.si_span is None or following.si_span is None or "QN" not in dropped.pins:
        raise NetlistError(f"{case_path}: a flop of the fault has no SI or QN net")
    source = text[dropped.si_span[0]:dropped.si_span[1]]
    loop = dropped.pins["QN"] + (" " if dropped.pins["QN"].startswith("\\") else "")
    edits = sorted([(following.si_span, source), (dropped.si_span, loop)], reverse=True)
    for (start, end), replacement in edits:
        text = text[:start] + replacement + text[end:]
    return text, f"{names[position]} leaves chain {chain}, {names[position + 1]} takes SI from {source.strip()}"


# CONSTRAINTS

def read_shift_constraints(path):
    clocks = {}
    cases = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].strip()
        if words.startswith("create_clock"):
            match = re.fullmatch(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]",
                                 words)
            if not match:
                raise NetlistError(f"{path} line {number}: clock not read: {words}")
            clocks[match.group(1)] = (match.group(3), float(match.group(2)) * SDC_UNIT_NS)
        elif words.startswith("set_case_analysis"):
            match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\s\[\]]+?)\}?\]", words)
            if not match:
                raise NetlistError(f"{path} line {number}: case not read: {words}")
            for port in match.group(2).split():
                cases[port] = int(match.group(1))
    for port in ("scan_en", "scan_mode"):
        if cases.get(port) != 1:
            raise NetlistError(f"{path}: shift needs {port} cased to 1")
    return clocks, cases


# CELL MODELS

MODULE_BLOCK = re.compile(r"(?:`timescale[^\n]*\n)?(?:`celldefine\n)?module\s+(\w+)\s*\(.*?\nendmodule\n"
                          r"(?:`endcelldefine\n)?", re.DOTALL)
PRIMITIVE_BLOCK = re.compile(r"`ifdef\s+(_udp_def_\w+)\n`else\n.*?\nendprimitive\n`endif\n", re.DOTALL)


def write_cell_models(netlist, kit_folder, model_folder, out_folder):
    project = {}
    for path in sorted(Path(model_folder).glob("*.sv")):
        for name in re.findall(r"^module\s+(\w+)", path.read_text(), re.MULTILINE):
            project[name] = path
    kit = {}
    primitives = {}
    kit_files = sorted(Path(kit_folder).glob("asap7sc7p5t_*.v"))
    if not kit_files:
        raise NetlistError(f"no cell models in {kit_folder}")
    for path in kit_files:
        text = path.read_text()
        for match in MODULE_BLOCK.finditer(text):
            kit.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE_BLOCK.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    cells = sorted({instance.cell for instance in netlist.instances.values()})
    blocks = []
    used_models = set()
    missing = []
    for cell in cells:
        if cell in project:
            used_models.add(project[cell])
            continue
        if PHYSICAL_ONLY.match(cell):
            blocks.append(f"module {cell};\nendmodule\n")
            continue
        match = KIT_NAME.match(cell)
        source = kit.get(f"{match.group(1)}_R") if match else None
        if source is None:
            missing.append(cell)
            continue
        blocks.append(re.sub(r"module\s+\w+", f"module {cell}", source, count=1))
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    path = Path(out_folder) / "cells.v"
    path.write_text("".join(blocks) + "\n" + "".join(primitives.values()))
    return path, sorted(used_models)


# TESTBENCH

def port_connection(name, direction, msb, clocks, cases):
    if direction != "input":
        return "scan_out" if name == "scan_out" else ""
    if name in clocks or name == "scan_in":
        return name
    # Resets that the constraints leave free are held inactive
    if name in cases:
        value = cases[name]
    elif name.startswith("rst_"):
        value = 1 if name.endswith("_n") else 0
    else:
        value = 0
    if msb is None:
        return f"1'b{value}"
    return "'1" if value else "'0"


def write_testbench(netlist, results, clock_periods, cases, seed, out_folder):
    chain_count = len(results)
    clock_names = sorted({result["clock"] for result in results})
    unknown = [clock for clock in clock_names if clock not in clock_periods]
    if unknown:
        raise NetlistError(f"no clock {', '.join(unknown)} in the shift constraints")
    cycles = max(result["listed"] for result in results) + EXTRA_CYCLES
    scan_in = netlist.ports.get("scan_in")
    scan_out = netlist.ports.get("scan_out")
    for port, direction in ((scan_in, "input"), (scan_out, "output")):
        if port is None or port[0] != direction or port[1] is None or port[1] - port[2] + 1 != chain_count:
            raise NetlistError(f"scan ports do not match {chain_count} chains")

    lengths = ", ".join(str(result["listed"]) for result in results)
    polarities = ", ".join("1'b1" if result["inverted"] else "1'b0" for result in results)
    domains = ", ".join(str(clock_names.index(result["clock"])) for result in results)
    names = ", ".join(f'"{name}"' for name in clock_names)
    lines = [
        "`timescale 1ns/1ps",
        f"module {TESTBENCH_TOP};",
        "",
        f"  localparam int CHAINS = {chain_count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int MIN_COMPARED = {MIN_COMPARED};",
        f"  localparam logic [31:0] SEED = 32'd{seed};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{polarities}}};",
        f"  localparam int DOMAIN [CHAINS] = '{{{domains}}};",
        f"  localparam string CLOCK [{len(clock_names)}] = '{{{names}}};",
        "",
        "  // CLOCKS",
    ]
    for clock in clock_names:
        port, period = clock_periods[clock]
        lines.append(f"  logic {port} = 1'b0;")
        lines.append(f"  always #{period / 2:.3f} {port} = !{port};")
    lines += [
        "",
        "  // DESIGN IN SHIFT MODE",
        f"  logic [{chain_count - 1}:0] scan_in = '0;",
        f"  wire [{chain_count - 1}:0] scan_out;",
        "",
        f"  {netlist.module} dut (",
    ]
    clock_ports = {port for port, _ in clock_periods.values()}
    connections = []
    for name in netlist.port_order:
        direction, msb, _ = netlist.ports[name]
        if direction == "inout":
            raise NetlistError(f"inout port {name} is not driven")
        connections.append(f"    .{name} ({port_connection(name, direction, msb, clock_ports, cases)})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // STREAMS",
        "  logic applied [CHAINS][CYCLES];",
        "  logic observed [CHAINS][CYCLES];",
        "",
        "  function automatic logic [31:0] next_state(input logic [31:0] state);",
        "    state ^= state << 13;",
        "    state ^= state >> 17;",
        "    state ^= state << 5;",
        "    return state;",
        "  endfunction",
        "",
        "  task automatic wait_falling(input int domain);",
        "    case (domain)",
    ]
    for index, clock in enumerate(clock_names):
        lines.append(f"      {index}: @(negedge {clock_periods[clock][0]});")
    lines += [
        "    endcase",
        "  endtask",
        "",
        "  // Each bit goes in at a falling edge, where the bit of the rising edge before is",
        "  // also read, so the output of a chain of n flops repeats the input n bits later.",
        "  task automatic shift(input int domain);",
        "    logic [31:0] state [CHAINS];",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] = SEED ^ (32'h9e3779b9 * (chain + 1));",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      wait_falling(domain);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (DOMAIN[chain] == domain) begin",
        "          observed[chain][cycle] = scan_out[chain];",
        "          state[chain] = next_state(state[chain]);",
        "          applied[chain][cycle] = state[chain][0];",
        "          scan_in[chain] = state[chain][0];",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  // RESULTS",
        "  function automatic string observed_delay(input int chain);",
        "    for (int delay = 0; delay <= CYCLES - MIN_COMPARED; delay++) begin",
        "      for (int inverted = 0; inverted < 2; inverted++) begin",
        "        bit match = 1'b1;",
        "        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin",
        "          if (observed[chain][cycle] !== (applied[chain][cycle - delay] ^ inverted[0])) begin",
        "            match = 1'b0;",
        "          end",
        "        end",
        "        if (match) begin",
        '          return $sformatf(" observed delay %0d %s", delay, inverted ? "inverted" : "direct");',
        "        end",
        "      end",
        "    end",
        '    return " observed no delay";',
        "  endfunction",
        "",
        "  initial begin",
        "    int failed;",
        '    $display("SCAN run %0d chains %0d cycles seed %0d", CHAINS, CYCLES, SEED);',
        "    fork",
    ]
    for index in range(len(clock_names)):
        lines.append(f"      shift({index});")
    lines += [
        "    join",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      int compared;",
        "      int wrong;",
        "      int unknown;",
        "      compared = 0;",
        "      wrong = 0;",
        "      unknown = 0;",
        "      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin",
        "        compared++;",
        "        if ($isunknown(observed[chain][cycle])) begin",
        "          unknown++;",
        "        end else if (observed[chain][cycle] !== (applied[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin",
        "          wrong++;",
        "        end",
        "      end",
        "      if (compared >= MIN_COMPARED && wrong == 0 && unknown == 0) begin",
        '        $display("SCAN chain %0d clock %s length %0d %s compared %0d wrong %0d unknown %0d PASS",',
        '                 chain, CLOCK[DOMAIN[chain]], LENGTH[chain], INVERTED[chain] ? "inverted" : "direct",',
        "                 compared, wrong, unknown);",
        "      end else begin",
        "        failed++;",
        '        $display("SCAN chain %0d clock %s length %0d %s compared %0d wrong %0d unknown %0d FAIL%s",',
        '                 chain, CLOCK[DOMAIN[chain]], LENGTH[chain], INVERTED[chain] ? "inverted" : "direct",',
        "                 compared, wrong, unknown, observed_delay(chain));",
        "      end",
        "    end",
        "    if (failed == 0) begin",
        '      $display("SCAN PASS %0d of %0d chains", CHAINS, CHAINS);',
        "    end else begin",
        '      $display("SCAN FAIL %0d of %0d chains", CHAINS - failed, CHAINS);',
        '      $error("scan shift failed on %0d chains", failed);',
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = Path(out_folder) / f"{TESTBENCH_TOP}.sv"
    path.write_text("\n".join(lines))
    return path, cycles


# PREPARE

def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    record = out / "chains.json"
    if record.exists():
        record.unlink()

    netlist_path = Path(arguments.netlist)
    text = netlist_path.read_text()
    netlist = Netlist(text)
    chains, clocks, problems = read_chain_list(arguments.chains)
    fault = None
    if arguments.fault:
        text, fault = apply_fault(text, netlist, chains, arguments.fault)
        netlist_path = out / "netlist.v"
        netlist_path.write_text(text)
        netlist = Netlist(text)
        print(f"fault: {fault}")
    if netlist.module != arguments.top:
        raise NetlistError(f"the netlist holds {netlist.module}, not {arguments.top}")

    clock_periods, cases = read_shift_constraints(arguments.sdc)
    clock_ports = {clock: port for clock, (port, _) in clock_periods.items()}
    results, scan_flops, unchained = trace_all(netlist, chains, clocks, clock_ports)
    # A spare flop joins a chain only when an ECO uses it
    spare_flops = [flop for flop in unchained if re.fullmatch(r"spare_g\d+_sdfh_\d+", flop.replace("\\", ""))]
    unchained = [flop for flop in unchained if flop not in spare_flops]
    if spare_flops:
        print(f"note: {len(spare_flops)} spare flops are outside the chains")
    if unchained:
        problems.append(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    cell_path, models = write_cell_models(netlist, arguments.kit_models, arguments.models, out)
    bench_path, cycles = write_testbench(netlist, results, clock_periods, cases, arguments.seed, out)
    files = [str(cell_path), *(str(path) for path in models), str(netlist_path), str(bench_path)]
    (out / "files.f").write_text("\n".join(files) + "\n")

    record.write_text(json.dumps({
        "netlist": str(netlist_path), "fault": fault, "cycles": cycles, "seed": arguments.seed,
        "scan_flops": len(scan_flops), "problems": problems, "chains": results, "complete": True,
    }, indent=1) + "\n")
    failed = len(problems) + sum(1 for result in results if result["problems"])
    print(f"traced {len(results)} chains over {len(scan_flops)} scan flops, {failed} faults; "
          f"{cycles} shift cycles in {bench_path}")
    return 1 if failed else 0


# CHECK

def check(arguments):
    out = Path(arguments.out)
    verdicts = []

    def verdict(passed, item, detail):
        verdicts.append(f"{'PASS' if passed else 'FAIL'} {item} ({detail})")

    try:
        record = json.loads((out / "chains.json").read_text())
        if not record.get("complete"):
            raise ValueError("incomplete")
    except (OSError, ValueError) as error:
        verdict(False, "trace", f"no complete trace record in {out}: {error}")
        record = {"chains": [], "problems": [], "cycles": 0, "seed": None, "scan_flops": 0}

    expected = {result["chain"]: result for result in record["chains"]}
    for problem in record["problems"]:
        verdict(False, "trace", problem)
    for chain, result in sorted(expected.items()):
        polarity = "inverted" if result["inverted"] else "direct"
        if result["problems"]:
            verdict(False, f"trace chain {chain}", "; ".join(result["problems"]))
        else:
            verdict(True, f"trace chain {chain}", f"{result['clock']}, {result['traced']} flops, {polarity}")

    try:
        log = (out / "sim.log").read_text(errors="replace").splitlines()
    except OSError as error:
        log = []
        verdict(False, "log", f"no simulation log: {error}")
    seen = {}
    run = final = None
    for line in log:
        if not line.startswith("SCAN"):
            continue
        if match := CHAIN_LINE.match(line):
            chain = int(match.group(1))
            if chain in seen:
                verdict(False, "log", f"chain {chain} reported twice")
            seen[chain] = match
        elif match := RUN_LINE.match(line):
            run = match
        elif match := FINAL_LINE.match(line):
            final = match
        else:
            verdict(False, "log", f"line not read: {line[:120]}")
    if run is None:
        verdict(False, "log", "no run line, the testbench did not start")
    elif int(run.group(2)) != record["cycles"] or int(run.group(1)) != len(expected):
        verdict(False, "log", f"run of {run.group(1)} chains and {run.group(2)} cycles, "
                              f"prepared {len(expected)} and {record['cycles']}")

    failed_chains = 0
    for chain, result in sorted(expected.items()):
        match = seen.get(chain)
        item = f"shift chain {chain}"
        if match is None:
            verdict(False, item, "no result in the log")
            failed_chains += 1
            continue
        clock, length, polarity = match.group(2), int(match.group(3)), match.group(4)
        compared, wrong, unknown = (int(match.group(index)) for index in (5, 6, 7))
        wanted = "inverted" if result["inverted"] else "direct"
        if (clock, length, polarity) != (result["clock"], result["listed"], wanted):
            verdict(False, item, f"tested {clock}, {length} flops, {polarity}; prepared {result['clock']}, "
                                 f"{result['listed']} flops, {wanted}")
            failed_chains += 1
        elif match.group(8) == "PASS" and wrong == 0 and unknown == 0 and compared >= MIN_COMPARED \
                and compared == record["cycles"] - length:
            verdict(True, item, f"{compared} bits at delay {length}, {polarity}")
        else:
            observed = f"observed {match.group(9)}" if match.group(9) else "no delay searched"
            verdict(False, item, f"{wrong} wrong and {unknown} unknown of {compared} bits at delay {length} "
                                 f"{polarity}; {observed}")
            failed_chains += 1
    for chain in sorted(set(seen) - set(expected)):
        verdict(False, "log", f"chain {chain} was not prepared")

    if final is None:
        verdict(False, "log", f"no final line, the simulation ended early with exit {arguments.exit_status}")
    else:
        passed = int(final.group(2))
        if passed != len(expected) - failed_chains or int(final.group(3)) != len(expected) \
                or (final.group(1) == "PASS") != (failed_chains == 0):
            verdict(False, "log", f"final line {final.group(0)!r} disagrees with the chain results")
        wanted_exit = 0 if final.group(1) == "PASS" else 1
        if arguments.exit_status != wanted_exit:
            verdict(False, "log", f"simulator exit {arguments.exit_status}, {wanted_exit} expected")

    failures = sum(1 for line in verdicts if line.startswith("FAIL"))
    if failures:
        verdicts.append(f"FAIL scan shift ({failures} of {len(verdicts)} checks failed)")
    else:
        verdicts.append(f"PASS scan shift ({len(expected)} chains over {record['scan_flops']} flops)")
    print("\n".join(verdicts))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift test of a routed netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains and write the testbench")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True, help="chain list: chain, clock and instance a line")
    setup.add_argument("--sdc", required=True, help="shift-mode constraints")
    setup.add_argument("--kit-models", required=True, help="folder of the kit's Verilog cell models")
    setup.add_argument("--models", required=True, help="folder of the project's own models")
    setup.add_argument("--out", required=True)
    setup.add_argument("--top", default="svu")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--fault", help="fault case applied to a copy of the netlist")
    verify = commands.add_parser("check", help="read the simulation log against the trace")
    verify.add_argument("--out", required=True)
    verify.add_argument("--exit-status", type=int, required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else check(arguments)
    except (NetlistError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
