#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.MULTILINE | re.DOTALL)


def pin_net(body, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", body)
    return match.group(1) if match else None


def set_pin(body, pin, net):
    if pin_net(body, pin) is None:
        return f"{body},\n    .{pin}({net})"
    return re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", body, count=1)


def main():
    parser = argparse.ArgumentParser(description="Writes tile netlists and used-spare lists in which one spare flop "
                                                 "is connected as a metal-only change would connect it.")
    parser.add_argument("netlist", help="the tile's netlist with its spare cells")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {match.group(2).strip(): match for match in INSTANCE.finditer(text)}
    module = re.search(r"^module (\w+)", text, re.MULTILINE)
    if module is None or not instances:
        sys.exit(f"{args.netlist} has no module or no instances")

    # SPARE CELLS
    # The first spare flop whose scan input and scan enable sit on its cluster's tie net, and an inverter of the
    # same cluster on that net.
    spare = next((name for name, match in instances.items() if name.startswith(args.prefix)
                  and match.group(1).startswith("SDF") and pin_net(match.group(3), "SI")), None)
    if spare is None:
        sys.exit(f"no spare flop named {args.prefix}* has a scan input")
    cluster = spare.rsplit("_", 1)[0]
    inverter = f"{cluster}_inv0"
    tie = pin_net(instances[spare].group(3), "SI")
    if inverter not in instances or pin_net(instances[inverter].group(3), "A") != tie:
        sys.exit(f"{inverter} is not on the tie net {tie}")
    if pin_net(instances[spare].group(3), "SE") != tie or pin_net(instances[spare].group(3), "QN"):
        sys.exit(f"{spare} has its scan enable off the tie net or its output connected")

    # CHAIN FLOP
    # The first flop outside the spares with a scan input; the spare goes ahead of it on its scan enable net.
    flop = next((name for name, match in instances.items() if not name.startswith(args.prefix)
                 and match.group(1).startswith("SDF") and pin_net(match.group(3), "SI")), None)
    if flop is None:
        sys.exit("no flop outside the spares has a scan input")
    chain_net = pin_net(instances[flop].group(3), "SI")
    enable_net = pin_net(instances[flop].group(3), "SE")

    # NETLISTS
    # The spare's output reaches the chain flop through the inverter, as the change does.
    def connect(splice, enabled):
        bodies = {name: instances[name].group(3) for name in (spare, inverter, flop)}
        wires = []
        if enabled:
            bodies[spare] = set_pin(bodies[spare], "SE", enable_net)
        if splice:
            bodies[spare] = set_pin(set_pin(bodies[spare], "SI", chain_net), "QN", f"{spare}_out")
            bodies[inverter] = set_pin(set_pin(bodies[inverter], "A", f"{spare}_out"), "Y", f"{spare}_chain")
            bodies[flop] = set_pin(bodies[flop], "SI", f"{spare}_chain")
            wires = [f" wire {spare}_out;", f" wire {spare}_chain;"]
        edits = sorted((instances[name].span(3), body) for name, body in bodies.items())
        pieces = []
        position = 0
        for (start, stop), body in edits:
            pieces += [text[position:start], body]
            position = stop
        edited = "".join(pieces) + text[position:]
        first_wire = edited.index("\n wire ") + 1
        return edited[:first_wire] + "".join(f"{wire}\n" for wire in wires) + edited[first_wire:]

    args.folder.mkdir(parents=True, exist_ok=True)
    netlists = {"spliced": connect(True, True), "off_chain": connect(False, True), "tied_enable": connect(True, False)}
    for name, output in netlists.items():
        (args.folder / f"{name}.v").write_text(output)

    # CASES
    # Each case has the trace's options, a list of used spares and the problem the trace must print. A good case
    # expects none, a case without rows names a list that is not written, and spare_on_chain runs without a list.
    unknown = f"{args.prefix}99_99_flop0"
    if unknown in instances:
        sys.exit(f"{unknown} is in the netlist")
    tie_cell = f"{cluster}_tie0"
    if tie_cell not in instances or pin_net(instances[tie_cell].group(3), "L") != tie:
        sys.exit(f"{tie_cell} does not drive the tie net {tie}")
    masters = {name: instances[name].group(1) for name in (spare, inverter, flop, tie_cell)}
    listed_flop = flop.lstrip("\\")
    flop_row = f"{spare},{masters[spare]},scan test register"
    inverter_row = f"{inverter},{masters[inverter]},scan output inverter"
    cases = {
        "good_used_spare": ("spliced", [flop_row, inverter_row], ""),
        "spare_on_chain": ("spliced", None, f"1 spare flops are on a chain, e.g. {spare}"),
        "unlisted_spare": ("spliced", [inverter_row], f"1 spare flops are on a chain, e.g. {spare}"),
        "used_off_chain": ("off_chain", [flop_row], f"1 scan flops are on no chain, e.g. {spare}"),
        "used_tied_enable": ("tied_enable", [flop_row, inverter_row],
                             f"{module.group(1)}: {spare}.SE comes from {masters[tie_cell]} {tie_cell}.L, not from "
                             f"scan_en"),
        "used_unknown": ("spliced", [flop_row, inverter_row, f"{unknown},{masters[spare]},missing register"],
                         f"used spare {unknown} is not in {module.group(1)}"),
        "used_no_spare": ("spliced", [flop_row, inverter_row, f"{listed_flop},{masters[flop]},chain flop"],
                          f"used spare {listed_flop} is no spare cell"),
        "used_wrong_master": ("spliced", [f"{spare},{masters[inverter]},scan test register", inverter_row],
                              f"used spare {spare} is listed as {masters[inverter]} but is a {masters[spare]}"),
        "used_bad_header": ("spliced", [flop_row], "does not begin with the header instance,master,function"),
        "used_missing_list": ("spliced", [], "cannot read used spares"),
    }
    for name, (netlist, rows, expected) in cases.items():
        listing = args.folder / f"{name}.csv"
        listing.unlink(missing_ok=True)
        header = "instance,master" if name == "used_bad_header" else "instance,master,function"
        if rows:
            listing.write_text("\n".join([header, *rows]) + "\n")
        options = "" if rows is None else f"--used-spares {listing}"
        (args.folder / f"{name}.args").write_text(f"--top {args.folder / netlist}.v {options}\n")
        (args.folder / f"{name}.expected").write_text(expected + "\n" if expected else "")
    print(f"{spare} and {inverter} connected ahead of {flop} in {len(cases)} cases")


if __name__ == "__main__":
    main()
