#!/usr/bin/env python3
import argparse
import csv
import re
import sys

LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")
NET_START = re.compile(r"^\s*-\s+(\S+)")


def read_section(path, name):
    """Returns the statements of a DEF section, keyed by the object's name, with their text."""
    statements = {}
    inside = False
    current = None
    lines = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if not inside:
                if re.fullmatch(rf"{name} \d+ ;", stripped):
                    inside = True
                continue
            if stripped == f"END {name}":
                if current is not None:
                    sys.exit(f"{path}: {name} ends inside the statement of {current}")
                return statements
            if current is None:
                match = NET_START.match(line)
                if not match:
                    sys.exit(f"{path}: unparsed line in {name}: {stripped[:80]}")
                current = match.group(1)
                lines = []
            lines.append(stripped)
            if stripped.endswith(";"):
                statements[current] = " ".join(lines)
                current = None
    sys.exit(f"{path}: no {name} section")


def layers(text):
    found = set(LAYER.findall(text))
    found.discard("NONDEFAULTRULE")
    return " ".join(sorted(found))


def routing(text):
    # Wires and vias from the first routing keyword on; the connection list before it is compared apart.
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", text)
    return text[match.start():] if match else ""


def held_segments(text, held):
    # Path segments, each opened by ROUTED, FIXED, COVER or NEW and its layer, on the held layers
    segments = re.split(r"\s(?:\+\s+(?:ROUTED|FIXED|COVER)|NEW)\s", routing(text))
    return sorted(segment.strip() for segment in segments if segment.split()[:1] and segment.split()[0] in held)


def main():
    parser = argparse.ArgumentParser(description="Lists the nets whose pins or wiring differ between two DEFs.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--held-layers", nargs="*", default=[],
                        help="layers whose wiring must not change, in signal and special nets")
    args = parser.parse_args()

    rows = []
    held = set(args.held_layers)
    held_changes = []
    for section in ("NETS", "SPECIALNETS"):
        before = read_section(args.before, section)
        after = read_section(args.after, section)
        for net in sorted(set(before) | set(after)):
            old = before.get(net, "")
            new = after.get(net, "")
            if old == new:
                continue
            if not old:
                change = "added"
            elif not new:
                change = "removed"
            elif routing(old) == routing(new):
                change = "pins"
            else:
                change = "wiring" if old.split("+")[0] == new.split("+")[0] else "pins and wiring"
            rows.append([section, net, change, layers(old), layers(new)])
            if held and held_segments(old, held) != held_segments(new, held):
                held_changes.append(net)

    with open(args.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["section", "net", "change", "layers_before", "layers_after"])
        writer.writerows(rows)

    touched = sorted({layer for row in rows for layer in (row[3] + " " + row[4]).split()})
    print(f"route changes: {len(rows)} nets differ, on layers {' '.join(touched) or 'none'}")
    for change in ("added", "removed", "pins", "wiring", "pins and wiring"):
        count = sum(1 for row in rows if row[2] == change)
        if count:
            print(f"route changes: {count} nets {change if change in ('added', 'removed') else 'with ' + change + ' changed'}")
    if held_changes:
        print(f"route changes: FAIL: wiring on held layers {' '.join(sorted(held))} changed in "
              f"{len(held_changes)} nets, such as {held_changes[0]}")
        return 1
    if held:
        print(f"route changes: wiring on {' '.join(sorted(held))} unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
