#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copies a netlist with ports of its top turned into plain wires")
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("-o", "--out", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.port if port not in names]
if missing:
    sys.exit(f"remove_ports: {args.top} has no port {', '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in args.port)
body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]
for port in args.port:
    body, count = re.subn(r"^(\s*)(input|output|inout)(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                          r"\1wire\3", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"remove_ports: no declaration of port {port}")
text = text[:header.start()] + f"module {args.top} ({kept});" + body + text[body_end:]
Path(args.out).write_text(text)
