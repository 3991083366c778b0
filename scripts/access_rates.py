#!/usr/bin/env python3
import argparse
import csv
import sys
import time
from pathlib import Path

from power_breakdown import (CLOCK_GATE_CELL, SPARE_NAME, SRAM_CELL, Netlist, ReadError, read_activity, read_clocks,
                             read_liberty, read_report, write_rst_table)

# Enables of the SRAM macros, all asserted high: the models act on a clock edge only while ce_in (fakeram) or
# ren_in and wen_in (fakeregfile) are 1. The Liberty views carry no polarity.
ENABLES = {
    "fakeram": [("ce_in", "chip enable"), ("we_in", "write select (acts with ce_in)")],
    "fakeregfile": [("ren_in", "read enable"), ("wen_in", "write enable")],
}
GATE_PINS = ["ENA", "SE", "GCLK"]


def activity_of(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise ReadError(f"activity.tcl has no activity for {key}")
    return activity[key]


def clock_loads(netlist, gate, classes):
    """Registers, macros and further gates that the gate's output reaches through clock buffers."""
    registers = set()
    macros = set()
    gates = set()
    nets = list(netlist.outputs.get(gate, []))
    seen = set(nets)
    while nets:
        net = nets.pop()
        for load, _ in netlist.loads.get(net, []):
            if load is None:
                continue
            cell = netlist.cells[load]
            if CLOCK_GATE_CELL.match(cell):
                gates.add(load)
            elif SRAM_CELL.match(cell) or cell == classes["tile"]:
                macros.add(load)
            elif load in classes["sequential"]:
                registers.add(load)
            elif load in classes["clock"]:
                for output in netlist.outputs.get(load, []):
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
    return registers, macros, gates


def access_rates(arguments):
    start = time.monotonic()
    report = read_report(arguments.signoff, ["workload_ns"])
    groups, clocks = read_clocks(arguments.signoff)
    if arguments.clock not in clocks:
        raise ReadError(f"clocks.log has no clock {arguments.clock}")
    period = clocks[arguments.clock][0]
    window = report["figures"]["workload_ns"]
    cycles = window / period
    activity = read_activity(arguments.signoff)
    directions = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, report["top"] or arguments.netlist.stem)
    netlist.build_graph(directions)
    tile_cell = arguments.tile_cell
    classes = {"sequential": groups["sequential"], "clock": groups["clock"], "tile": tile_cell}

    # SRAM ENABLES
    sram_rows = []
    for instance in sorted(name for name, cell in netlist.cells.items() if SRAM_CELL.match(cell)):
        cell = netlist.cells[instance]
        kind = SRAM_CELL.match(cell).group(1)
        for pin, role in ENABLES[kind]:
            if directions[cell].get(pin) != "input":
                raise ReadError(f"the Liberty view of {cell} has no input pin {pin}")
            rate, duty = activity_of(activity, instance, pin)
            sram_rows.append([instance, cell, pin, role, f"{duty:.3f}", f"{duty * cycles:.0f}",
                              f"{rate * period * 1e-9:.3f}"])

    # CLOCK GATES
    for group in groups.values():
        absent = sorted(group - set(netlist.cells))
        if absent:
            raise ReadError(f"{len(absent)} instances of clocks.log are not in {netlist.path} (first {absent[0]})")
    registers = {name for name in groups["sequential"] if not SPARE_NAME.match(name)
                 and not SRAM_CELL.match(netlist.cells[name]) and netlist.cells[name] != tile_cell}
    gate_rows = []
    gated = set()
    warnings = []
    weighted = 0.0
    for gate in sorted(name for name, cell in netlist.cells.items() if CLOCK_GATE_CELL.match(cell)):
        enable, scan, output = (activity_of(activity, gate, pin) for pin in GATE_PINS)
        behind, macros, nested = clock_loads(netlist, gate, classes)
        behind &= registers
        gated |= behind
        weighted += enable[1] * len(behind)
        pulses = output[0] * period * 1e-9 / 2
        if scan[1] > 0:
            warnings.append(f"{gate}: scan enable high {scan[1]:.3f} of the time, so the gate opens beyond ENA")
        if abs(pulses - enable[1]) > 0.02:
            warnings.append(f"{gate}: ENA high {enable[1]:.3f} of the time but {pulses:.3f} GCLK pulses a cycle")
        gate_rows.append([gate, netlist.cells[gate], f"{enable[1]:.3f}", f"{enable[1] * cycles:.0f}",
                          f"{pulses:.3f}", len(behind), len(macros), len(nested)])
    if not registers:
        raise ReadError("no registers in the sequential group of clocks.log")
    share = len(gated) / len(registers)
    ungated = len(registers) - len(gated)
    edges = (ungated + weighted) / len(registers)

    # OUTPUT
    sram_header = ["instance", "cell", "pin", "role", "duty", "cycles", "toggles_per_cycle"]
    gate_header = ["instance", "cell", "enable_duty", "cycles", "gclk_pulses_per_cycle", "registers", "macros",
                   "gates"]
    arguments.csv.parent.mkdir(parents=True, exist_ok=True)
    with arguments.csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table"] + gate_header[:2] + ["pin", "role", "duty", "cycles", "toggles_per_cycle",
                                                       "gclk_pulses_per_cycle", "registers", "macros", "gates"])
        for row in sram_rows:
            writer.writerow(["sram"] + row + ["", "", "", ""])
        for row in gate_rows:
            writer.writerow(["gate"] + row[:2] + ["ENA", "clock enable", row[2], row[3], ""] + row[4:])

    title = f"Access rates of {report['top']}"
    lines = [title, "=" * len(title), ""]
    lines += [f"The window is the workload's {window:g} ns, {cycles:.1f} cycles of {arguments.clock} at "
              f"{period:g} ns. The duty is the share of the window in which the pin is high. Enables change on "
              f"clock edges only, so it is also the share of cycles in which the enable is asserted.", ""]
    if sram_rows:
        lines += ["SRAM enables", "------------", ""]
        lines += ["Every enable is asserted high. The write select of a fakeram acts only in cycles with ce_in "
                  "asserted, so its duty is no write rate.", ""]
        write_rst_table(lines, sram_header, sram_rows)
    lines += ["Clock gates", "-----------", ""]
    lines += ["The registers column counts the registers that the gated clock reaches through clock buffers, "
              "without spare flops. The GCLK pulses a cycle, half the output's toggle rate in cycles, confirm "
              "the enable duty.", ""]
    write_rst_table(lines, gate_header, gate_rows)
    summary = [["registers", len(registers)], ["behind a clock gate", f"{len(gated)} ({100 * share:.1f}%)"],
               ["clock edges that reach registers", f"{100 * edges:.1f}%"]]
    write_rst_table(lines, ["item", "value"], summary)
    lines += [f"Warning: {warning}" for warning in warnings] + ([""] if warnings else [])
    arguments.rst.parent.mkdir(parents=True, exist_ok=True)
    arguments.rst.write_text("\n".join(lines))

    print(f"{len(sram_rows)} SRAM enables and {len(gate_rows)} clock gates over {cycles:.1f} cycles")
    print(f"{len(gated)} of {len(registers)} registers ({100 * share:.1f}%) are behind a clock gate; "
          f"{100 * edges:.1f}% of the register clock edges pass")
    for warning in warnings:
        print(f"warning: {warning}")
    print(f"wrote {arguments.csv} and {arguments.rst} in {time.monotonic() - start:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Share of the workload's cycles in which each SRAM enable and "
                                                 "each clock gate is asserted, from the sign-off activity.")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder of the level")
    parser.add_argument("--netlist", type=Path, required=True, help="routed Verilog netlist of the level")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True,
                        help="Liberty files of every cell in the netlist, for pin directions")
    parser.add_argument("--clock", default="clk", help="clock whose period counts the cycles")
    parser.add_argument("--tile-cell", default="wgrad_tile", help="cell of the hardened tile")
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--rst", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        access_rates(arguments)
    except ReadError as error:
        print(f"ERROR: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
