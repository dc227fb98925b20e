#!/usr/bin/env python3
# Candidate netlist for the equivalence check

import argparse
import re
import sys


def remove_ports(text, ports):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"no port {' '.join(missing)} in the module header")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Keep each removed port as an internal net
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, 1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text


def change_cell(text, old_cell, new_cell, prefix):
    # Take the first instance of the cell under the prefix, in file order
    instance = re.compile(rf"^(\s*){re.escape(old_cell)}(\s+)(\\?{re.escape(prefix)}\S*)(\s*\()", re.M)
    match = instance.search(text)
    if not match:
        sys.exit(f"no {old_cell} under {prefix}")
    name = match.group(3)
    print(f"changed {name} from {old_cell} to {new_cell}")
    return text[:match.start()] + f"{match.group(1)}{new_cell}{match.group(2)}{name}{match.group(4)}" + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--change-cell", nargs=3, metavar=("OLD", "NEW", "PREFIX"),
                        help="replace the first OLD cell whose instance name starts with PREFIX by NEW")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        sys.exit("the netlist must hold exactly one module")

    if args.remove_port:
        text = remove_ports(text, args.remove_port)
        print(f"removed the ports {' '.join(args.remove_port)}")
    if args.change_cell:
        text = change_cell(text, *args.change_cell)

    with open(args.output, "w") as target:
        target.write(text)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
