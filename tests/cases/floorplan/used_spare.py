#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

from spare_on_chain import net_statements


def add_member(text, member):
    return re.sub(r"(\s*\+ USE \w+)?\s*;$", lambda match: f" {member}{match.group(1) or ''} ;", text, count=1)


def remove_member(text, member):
    return text.replace(f" {member}", "", 1)


def main():
    parser = argparse.ArgumentParser(description="Writes tile DEFs and used-spare lists in which one spare flop is "
                                                 "connected as a metal-only change would connect it.")
    parser.add_argument("def_in", help="a tile DEF from the spare stage on")
    parser.add_argument("folder", type=Path)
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
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) \+", "\n".join(lines), re.MULTILINE))

    # SPARE CELLS
    # The first spare flop whose scan input and scan enable sit on its cluster's tie net, and an inverter of the
    # same cluster on that net.
    spare_input = re.compile(rf"\( ({re.escape(args.prefix)}\S+) SI \)")
    tie = next((i for i, text in enumerate(texts) if spare_input.search(text)), None)
    if tie is None:
        sys.exit(f"no spare flop named {args.prefix}* has a scan input")
    spare = spare_input.search(texts[tie]).group(1)
    cluster = spare.rsplit("_", 1)[0]
    inverter = f"{cluster}_inv0"
    for member in (f"( {spare} SE )", f"( {inverter} A )"):
        if member not in texts[tie]:
            sys.exit(f"{member} is not on the tie net {texts[tie].split()[1]}")
    if any(f"( {spare} QN )" in text or f"( {inverter} Y )" in text for text in texts):
        sys.exit(f"the output of {spare} or {inverter} is already connected")

    # CHAIN FLOP
    # The first flop outside the spares with a scan input; the spare goes ahead of it on its scan enable net.
    chain_input = re.compile(r"\( (\S+) SI \)")
    found = ((i, match.group(1)) for i, text in enumerate(texts) if i != tie
             for match in chain_input.finditer(text) if not match.group(1).startswith(args.prefix))
    chain, flop = next(found, (None, None))
    if chain is None:
        sys.exit("no flop outside the spares has a scan input")
    enable = next((i for i, text in enumerate(texts) if f"( {flop} SE )" in text), None)
    clock = next((i for i, text in enumerate(texts) if f"( {spare} CLK )" in text), None)
    if enable is None or clock is None:
        sys.exit(f"{flop} has no scan enable net or {spare} no clock net")

    # LAYOUTS
    # The spare's output reaches the chain flop through the inverter, as the change does.
    def connect(splice, enabled, clocked=True):
        edited = list(texts)
        if not clocked:
            edited[clock] = remove_member(edited[clock], f"( {spare} CLK )")
            edited[tie] = add_member(edited[tie], f"( {spare} CLK )")
        if enabled:
            edited[tie] = remove_member(edited[tie], f"( {spare} SE )")
            edited[enable] = add_member(edited[enable], f"( {spare} SE )")
        if splice:
            edited[tie] = remove_member(remove_member(edited[tie], f"( {spare} SI )"), f"( {inverter} A )")
            edited[chain] = edited[chain].replace(f"( {flop} SI )", f"( {spare} SI )", 1)
            edited.append(f"    - {spare}_out ( {spare} QN ) ( {inverter} A ) + USE SIGNAL ;")
            edited.append(f"    - {spare}_chain ( {inverter} Y ) ( {flop} SI ) + USE SIGNAL ;")
        return lines[:header] + [f"NETS {len(edited)} ;"] + edited + lines[end:]

    args.folder.mkdir(parents=True, exist_ok=True)
    layouts = {"spliced": connect(True, True), "off_chain": connect(False, True), "tied_enable": connect(True, False),
               "tied_clock": connect(True, True, False)}
    for name, output in layouts.items():
        (args.folder / f"{name}.layout").write_text("\n".join(output) + "\n")

    # CASES
    # Each case has a DEF, a list of used spares and the failure the check must print. A good case expects none, and
    # a case without rows has no list. An expected error names the end of its line only, as the line begins with the
    # list's path.
    unknown = f"{args.prefix}99_99_flop0"
    if unknown in masters:
        sys.exit(f"{unknown} is in the layout")
    flop_row = f"{spare},{masters[spare]},scan test register"
    inverter_row = f"{inverter},{masters[inverter]},scan output inverter"
    cases = {
        "good_used_spare": ("spliced", [flop_row, inverter_row], ""),
        "unlisted_spare": ("spliced", [inverter_row], f"1 spare flops are on a chain, such as {spare}"),
        "used_off_chain": ("off_chain", [flop_row], f"1 scan flops are on no chain, such as {spare}"),
        "used_tied_enable": ("tied_enable", [flop_row, inverter_row],
                             f"used spare flop {spare} takes its scan enable from net {texts[tie].split()[1]}, "
                             f"not from scan_en"),
        "used_tied_clock": ("tied_clock", [flop_row, inverter_row],
                            f"used spare flop {spare} is clocked from no input port, not from clk"),
        "used_unknown": ("spliced", [flop_row, inverter_row, f"{unknown},{masters[spare]},missing register"],
                         f"used spare {unknown} is not in the layout"),
        "used_no_spare": ("spliced", [flop_row, inverter_row, f"{flop},{masters[flop]},chain flop"],
                          f"used spare {flop} is no spare cell"),
        "used_wrong_master": ("spliced", [f"{spare},{masters[inverter]},scan test register", inverter_row],
                              f"used spare {spare} is listed as {masters[inverter]} but placed as {masters[spare]}"),
        "used_bad_header": ("spliced", [flop_row], "ERROR: does not begin with the header instance,master,function"),
        "used_missing_list": ("spliced", None, "ERROR: cannot read used spares"),
    }
    for name, (layout, rows, expected) in cases.items():
        target = args.folder / f"{name}.def"
        target.unlink(missing_ok=True)
        os.symlink(f"{layout}.layout", target)
        (args.folder / f"{name}.csv").unlink(missing_ok=True)
        header = "instance,master" if name == "used_bad_header" else "instance,master,function"
        if rows is not None:
            (args.folder / f"{name}.csv").write_text("\n".join([header, *rows]) + "\n")
        (args.folder / f"{name}.expected").write_text(expected + "\n" if expected else "")
    print(f"{spare} and {inverter} connected ahead of {flop} in {len(cases)} cases")


if __name__ == "__main__":
    main()
