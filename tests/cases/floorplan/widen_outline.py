#!/usr/bin/env python3
# Writes a copy of a placed DEF whose outline is grown by a share of its height, with rows added to fill it.
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Writes a DEF with a taller outline than the one placed.")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--grow", type=float, default=0.1, help="share of the die height added")
    args = parser.parse_args()

    lines = open(args.def_in).read().splitlines()
    die = next(i for i, line in enumerate(lines) if line.startswith("DIEAREA"))
    x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", lines[die]))
    added = round((y1 - y0) * args.grow)
    lines[die] = f"DIEAREA ( {x0} {y0} ) ( {x1} {y1 + added} ) ;"

    rows = [i for i, line in enumerate(lines) if line.startswith("ROW ")]
    if rows:
        first = lines[rows[0]].split()
        second = lines[rows[1]].split()
        pitch = int(second[4]) - int(first[4])
        top = max(int(lines[i].split()[4]) for i in rows)
        extra = []
        for step in range(1, added // pitch + 1):
            words = lines[rows[(len(rows) - 1 + step) % 2]].split()
            words[1] = f"ROW_GROWN_{step}"
            words[4] = str(top + step * pitch)
            extra.append(" ".join(words))
        lines[rows[-1] + 1:rows[-1] + 1] = extra
    open(args.def_out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
