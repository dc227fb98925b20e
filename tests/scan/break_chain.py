#!/usr/bin/env python3
# Broken scan chain

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with the scan input of one listed flop tied low.")
parser.add_argument("netlist")
parser.add_argument("listing")
parser.add_argument("out")
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--position", type=int, required=True)
args = parser.parse_args()

# find the flop in the listing
flop = None
for line in open(args.listing):
    fields = line.rstrip("\n").split("\t")
    if len(fields) == 7 and fields[0] == str(args.chain) and fields[1] == str(args.position):
        flop = re.sub(r"\\(.)", r"\1", fields[2])
if flop is None:
    print(f"break_chain: chain {args.chain} has no position {args.position}")
    sys.exit(1)

# find its statement, whose name is escaped unless it is a plain identifier
text = open(args.netlist).read()
if re.fullmatch(r"[A-Za-z_][\w$]*", flop):
    name = re.escape(flop) + r"\s"
else:
    name = re.escape("\\" + flop + " ")
match = re.search(r"\s" + name + r"\s*\((.*?)\);", text, re.S)
if not match:
    print(f"break_chain: {flop} is not in {args.netlist}")
    sys.exit(1)

# tie its SI in a copy of the netlist
body = match.group(1)
changed, count = re.subn(r"\.SI\((?:\\\S+\s*|[^()])*\)", ".SI(1'b0)", body)
if count != 1:
    print(f"break_chain: {flop} has {count} SI pins")
    sys.exit(1)
with open(args.out, "w") as out:
    out.write(text[:match.start(1)] + changed + text[match.end(1):])
print(f"break_chain: tied SI of {flop} (chain {args.chain}, position {args.position}) low in {args.out}")
