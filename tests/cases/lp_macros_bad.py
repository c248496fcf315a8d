#!/usr/bin/env python3
"""Spoil a copy of svu's DEF for make check-macros-lp-bad: one bank moved, the depth table turned, a staging macro gone."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("-o", dest="out", required=True)
args = parser.parse_args()

done = set()
with open(args.def_file) as source, open(args.out, "w") as out:
    for line in source:
        if re.match(r"^\s*- g_bank\\\[3\\\]\.u_bank\.u_ram\.u_macro ", line):
            line = re.sub(r"\( (\d+) ", lambda m: f"( {int(m.group(1)) + 216} ", line, count=1)
            done.add("moved")
        elif re.match(r"^\s*- u_ctrl\.u_spill\.u_depth_ram\.u_macro ", line):
            line = re.sub(r"\) (FN|N) ;", lambda m: ") " + ("N" if m.group(1) == "FN" else "FN") + " ;", line)
            done.add("turned")
        elif re.match(r"^\s*- u_axi\.u_fill_stage\.u_macro ", line):
            done.add("removed")
            continue
        out.write(line)
if done != {"moved", "turned", "removed"}:
    raise SystemExit(f"lp_macros_bad: only {sorted(done)} of the three changes were made")
