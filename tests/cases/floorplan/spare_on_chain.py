#!/usr/bin/env python3
import argparse
import re
import sys


def net_statements(lines, first, last):
    # Line spans of the net statements between the NETS header and END NETS.
    spans = []
    start = None
    for index in range(first, last):
        if start is None and lines[index].lstrip().startswith("- "):
            start = index
        if start is not None and lines[index].rstrip().endswith(";"):
            spans.append((start, index + 1))
            start = None
    return spans


def main():
    parser = argparse.ArgumentParser(description="Writes a DEF in which one spare flop is spliced into a scan chain.")
    parser.add_argument("def_in", help="a tile DEF from the spare stage on")
    parser.add_argument("def_out")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    args = parser.parse_args()

    lines = open(args.def_in).read().splitlines()
    header = next((i for i, line in enumerate(lines) if re.fullmatch(r"NETS \d+ ;", line.strip())), None)
    if header is None or "END NETS" not in lines:
        sys.exit(f"{args.def_in} has no NETS section")
    end = lines.index("END NETS")
    spans = net_statements(lines, header + 1, end)
    if sum(stop - start for start, stop in spans) != end - header - 1:
        sys.exit(f"{args.def_in} has lines in NETS that are no net statement")
    texts = ["\n".join(lines[start:stop]) for start, stop in spans]

    # SPARE FLOP
    # The first spare whose scan input sits on its cluster's tie net.
    spare_input = re.compile(rf"\s*\( ({re.escape(args.prefix)}\S+) SI \)")
    tie = next((i for i, text in enumerate(texts) if spare_input.search(text)), None)
    if tie is None:
        sys.exit(f"no spare flop named {args.prefix}* has a scan input")
    spare = spare_input.search(texts[tie]).group(1)
    if any(f"( {spare} QN )" in text for text in texts):
        sys.exit(f"the output of {spare} is already connected")

    # SPLICE
    # The first scan input of a chain flop now takes the spare's output, and the spare's scan input takes the net
    # that fed it.
    chain_input = re.compile(r"\( (\S+) SI \)")
    found = ((i, match.group(1)) for i, text in enumerate(texts) if i != tie
             for match in chain_input.finditer(text) if not match.group(1).startswith(args.prefix))
    chain, flop = next(found, (None, None))
    if chain is None:
        sys.exit("no flop outside the spares has a scan input")
    texts[tie] = spare_input.sub("", texts[tie], count=1)
    texts[chain] = texts[chain].replace(f"( {flop} SI )", f"( {spare} SI )", 1)
    net = texts[chain].split()[1]
    texts.append(f"    - {spare}_chain ( {spare} QN ) ( {flop} SI ) + USE SIGNAL ;")

    count = int(lines[header].split()[1])
    output = lines[:header] + [f"NETS {count + 1} ;"] + texts + lines[end:]
    open(args.def_out, "w").write("\n".join(output) + "\n")
    print(f"{spare} spliced into net {net} ahead of {flop}")


if __name__ == "__main__":
    main()
