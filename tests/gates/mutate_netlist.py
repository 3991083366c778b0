#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from netlist import NetlistError, read_cell_ports, read_netlist
from trace_chains import ASYNC_RESET_FLOP, BUFFER_CELL, ChainError, Level, display_name

SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|D[HL]L|ICG)")
NEGATIVE_CELL = re.compile(r"^(INV|NAND|NOR|AOI|OAI|A2O1A1I|O2A1O1I|A2O1A1O1I|MAJI)")
POSITIVE_CELL = re.compile(r"^(BUF|HB\d|AND|OR|AO|OA|MAJx)")


class MutationError(Exception):
    pass


# TEXT EDITS
def instance_span(text: str, name: str) -> tuple[int, int]:
    pattern = re.compile(rf"^ \S+ \\?{re.escape(name)}\s+\(", re.MULTILINE)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise MutationError(f"found {len(matches)} instances named {name}")
    end = text.index(");", matches[0].end())
    return matches[0].start(), end + 2


def pin_connection(text: str, name: str, pin: str) -> tuple[int, int, str]:
    start, end = instance_span(text, name)
    match = re.search(rf"\.{re.escape(pin)}\(([^()]*)\)", text[start:end])
    if not match:
        raise MutationError(f"{name} has no connection on pin {pin}")
    return start + match.start(1), start + match.end(1), match.group(1)


def reconnect(text: str, name: str, pin: str, net: str) -> str:
    start, end, _ = pin_connection(text, name, pin)
    return text[:start] + net + text[end:]


# CHAIN SELECTION
def middle_flop(chains: dict, index: int) -> str:
    flops = [flop for flop in chains["chains"][index]["flops"] if "/" not in flop]
    if not flops:
        raise MutationError(f"chain {index} holds no flop of the top level")
    return flops[len(flops) // 2]


# RESET POLARITY
# A net of the reset tree is tied to the value it holds once the reset is released: an active-low reset port is
# then 1, and a synchronizer flop's inverted output 0. Each inverting gate on the way flips that value; a gate
# that is neither inverting nor non-inverting in all inputs leaves the polarity unknown.
def reset_fanout(level: Level, ports: list[str]) -> set[str]:
    reached = set()
    pending = list(ports)
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in level.loads.get(net, []):
            if instance == "alias":
                pending.append(pin)
                continue
            cell = instance.cell
            if ASYNC_RESET_FLOP.match(cell):
                if pin == "RESETN":
                    pending.append(instance.pins["QN"][0])
            elif not SEQUENTIAL_CELL.match(cell) and "Y" in instance.pins:
                pending.append(instance.pins["Y"][0])
    return reached


def released_values(level: Level, net: str, fanout: set[str], ports: list[str], memo: dict) -> set[int]:
    if net in memo:
        return memo[net]
    if net in ports:
        memo[net] = {1}
        return memo[net]
    instance, pin = level.drivers[net]
    cell = instance.cell
    if ASYNC_RESET_FLOP.match(cell) and pin == "QN":
        values = {0}
    elif NEGATIVE_CELL.match(cell) or POSITIVE_CELL.match(cell):
        flip = 1 if NEGATIVE_CELL.match(cell) else 0
        values = set()
        for input_pin, bits in instance.pins.items():
            if input_pin != "Y" and bits and bits[0] in fanout:
                values |= {value ^ flip for value in released_values(level, bits[0], fanout, ports, memo)}
    else:
        raise MutationError(f"reset polarity unknown through {cell} {display_name(instance.name)}")
    memo[net] = values
    return values


def untie_reset(level: Level, register: str, ports: list[str]) -> tuple[str, str, str]:
    matches = [instance for instance in level.module.instances
               if display_name(instance.name).split("$")[0] == register]
    if len(matches) != 1:
        raise MutationError(f"found {len(matches)} registers named {register}")
    net = matches[0].pins["D"][0]
    while True:
        driver = level.drivers.get(net)
        if driver is None or driver[0] == "port":
            raise MutationError(f"{register}: data input reaches {net} before any gate")
        gate = driver[0]
        if not BUFFER_CELL.match(gate.cell):
            break
        net = gate.pins["A"][0]
    fanout = reset_fanout(level, ports)
    candidates = [pin for pin, bits in gate.pins.items() if pin != "Y" and bits and bits[0] in fanout]
    if len(candidates) != 1:
        raise MutationError(f"{register}: gate {display_name(gate.name)} has {len(candidates)} inputs from the "
                            f"reset tree ({', '.join(candidates)})")
    pin = candidates[0]
    values = released_values(level, gate.pins[pin][0], fanout, ports, {})
    if len(values) != 1:
        raise MutationError(f"{register}: the reset at {display_name(gate.name)}.{pin} has no single polarity")
    return display_name(gate.name), pin, f"1'b{values.pop()}"


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--cut-chain", type=int)
    parser.add_argument("--swap-chains", type=int, nargs=2)
    parser.add_argument("--untie-reset")
    parser.add_argument("--models", type=Path, nargs="+", default=[])
    parser.add_argument("--block", type=Path, action="append", default=[])
    parser.add_argument("--resets", nargs="+", default=["rst_n", "axil_rst_n"])
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    try:
        if arguments.cut_chain is not None:
            flop = middle_flop(json.loads(arguments.chains.read_text()), arguments.cut_chain)
            _, _, net = pin_connection(text, flop, "SI")
            text = reconnect(text, flop, "SI", "")
            print(f"cut chain {arguments.cut_chain}: {flop}.SI left open (was {net})")
        if arguments.swap_chains is not None:
            chains = json.loads(arguments.chains.read_text())
            first, second = (middle_flop(chains, index) for index in arguments.swap_chains)
            _, _, first_net = pin_connection(text, first, "SI")
            _, _, second_net = pin_connection(text, second, "SI")
            text = reconnect(text, first, "SI", second_net)
            text = reconnect(text, second, "SI", first_net)
            print(f"swapped the scan inputs of {first} and {second}")
        if arguments.untie_reset is not None:
            blocks = {}
            for path in arguments.block:
                blocks.update(read_netlist(path))
            module = next(iter(read_netlist(arguments.netlist).values()))
            level = Level(module, read_cell_ports(arguments.models), blocks)
            gate, pin, value = untie_reset(level, arguments.untie_reset, arguments.resets)
            _, _, net = pin_connection(text, gate, pin)
            text = reconnect(text, gate, pin, value)
            print(f"reset of {arguments.untie_reset}: {gate}.{pin} tied to {value} (was {net})")
    except (MutationError, ChainError, NetlistError) as error:
        print(f"mutation: FAIL: {error}")
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
