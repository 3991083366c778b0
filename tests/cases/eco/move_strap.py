#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a DEF in which the first strap of a layer in the special "
                                                 "nets is moved by one database unit.")
    parser.add_argument("--layer", required=True)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    args = parser.parse_args()

    strap = re.compile(rf"(\s(?:NEW|ROUTED)\s+{re.escape(args.layer)}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*)(-?\d+)")
    inside = False
    moved = None
    with open(args.def_in) as source, open(args.def_out, "w") as target:
        for line in source:
            if re.match(r"SPECIALNETS \d+ ;", line):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            elif inside and moved is None:
                match = strap.search(line)
                if match:
                    moved = line.strip()
                    line = line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]
            target.write(line)
    if moved is None:
        sys.exit(f"{args.def_in} has no strap on {args.layer} in SPECIALNETS")
    print(f"moved by one unit: {moved}")


if __name__ == "__main__":
    main()
