#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = "u_ctrl.g_pipe[0].u_pipe.a_valid$"
RESET_DRIVER = "u_core_reset_sync.u_bypass"
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Takes the reset off one flop in a copy of the synthesized svu_b16")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).lstrip("\\").strip()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (master, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    flops = [name for name in instances if name.startswith(FLOP)]
    if len(flops) != 1:
        sys.exit(f"{args.netlist}: {len(flops)} flops named {FLOP}*")
    gate = drivers.get(instances[flops[0]][1].get("D"))
    if gate is None:
        sys.exit(f"{args.netlist}: nothing drives the D pin of {flops[0]}")

    # RESET INPUT OF THE NEXT-STATE GATE
    # Each input is followed back through buffers and inverters. The one that
    # reaches the core reset is tied to its level out of reset.
    master, pins, match = instances[gate]
    tied = []
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            continue
        inversions = 0
        source = drivers.get(net)
        while source is not None and re.match(r"^(BUF|HB|INV)", instances[source][0]):
            inversions += instances[source][0].startswith("INV")
            source = drivers.get(instances[source][1]["A"])
        if source == RESET_DRIVER:
            tied.append((pin, net, "1'b1" if inversions % 2 else "1'b0"))
    if not tied:
        sys.exit(f"{args.netlist}: no input of {gate} ({master}) comes from {RESET_DRIVER}")
    levels = {pin: level for pin, _, level in tied}

    body = PIN.sub(lambda found: f".{found.group(1)}({levels[found.group(1)]})" if found.group(1) in levels
                   else found.group(0), match.group(3))
    with open(args.out, "w") as out:
        out.write(text[:match.start(3)] + body + text[match.end(3):])
    print(f"{args.out}: pins {', '.join(f'{pin} to {level}' for pin, level in levels.items())} of {gate} ({master}), "
          f"the reset of {flops[0]}, tied")


if __name__ == "__main__":
    main()
