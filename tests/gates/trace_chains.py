#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

from netlist import Module, NetlistError, read_cell_ports, read_netlist

SCAN_CELL = re.compile(r"^SDF[HL]x")
FALLING_EDGE_CELL = re.compile(r"^SDFLx")
FLOP_CELL = re.compile(r"^DFF")
ASYNC_RESET_FLOP = re.compile(r"^DFFASR")
LATCH_CELL = re.compile(r"^D[HL]Lx")
BUFFER_CELL = re.compile(r"^(BUF|HB\d)x")
INVERTER_CELL = re.compile(r"^INVx")
CLOCK_GATE_CELL = re.compile(r"^ICGx")
CLOCK_PORTS = ("clk", "axil_clk")
# Spare flops of the layout wait for a metal-only change with their inputs tied; they belong on no chain. Spares of
# the top that a change has used count as ordinary cells.
SPARE_PREFIX = "spare_"


class ChainError(Exception):
    pass


# CONNECTIVITY
class Level:
    def __init__(self, module: Module, cells: dict[str, dict[str, str]], blocks: dict[str, Module]):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.loads = {}
        self.outputs = set(module.output_bits())
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.port_bits(port):
                    self.drivers[bit] = ("port", bit)
        for instance in module.instances:
            directions = self.pin_directions(instance, cells)
            for pin, bits in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise ChainError(f"{module.name}: {instance.cell} {instance.name} has no pin {pin}")
                for name, net in zip(self.pin_bits(instance, pin, len(bits)), bits):
                    if direction == "output":
                        if net in self.drivers:
                            raise ChainError(f"{module.name}: net {net} has two drivers")
                        self.drivers[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
        for target, source in module.aliases:
            self.loads.setdefault(source, []).append(("alias", target))

    def pin_directions(self, instance, cells) -> dict[str, str]:
        if instance.cell in self.blocks:
            return self.blocks[instance.cell].directions
        if instance.cell not in cells:
            raise ChainError(f"{self.module.name}: no model gives the pins of {instance.cell}")
        return cells[instance.cell]

    def pin_bits(self, instance, pin: str, width: int) -> list[str]:
        block = self.blocks.get(instance.cell)
        if block is not None:
            bits = block.port_bits(pin)
            if len(bits) != width:
                raise ChainError(f"{instance.name}.{pin}: {width} bits connected to a {len(bits)}-bit port")
            return bits
        return [pin] if width == 1 else [f"{pin}[{width - 1 - i}]" for i in range(width)]

    def net_of(self, instance, pin: str) -> str:
        port = pin.split("[")[0]
        names = self.pin_bits(instance, port, len(instance.pins[port]))
        return dict(zip(names, instance.pins[port]))[pin]

    # FORWARD THROUGH BUFFERS
    def chain_successors(self, net: str) -> list[tuple]:
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for instance, pin in self.loads.get(current, []):
                if instance == "alias":
                    pending.append((pin, inverted))
                    continue
                cell = instance.cell
                if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                    output = instance.pins["Y"][0]
                    pending.append((output, inverted ^ bool(INVERTER_CELL.match(cell))))
                elif SCAN_CELL.match(cell) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif LATCH_CELL.match(cell) and pin == "D":
                    found.append(("latch", instance, inverted))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inverted))
        return found

    # BACKWARD THROUGH BUFFERS
    def source(self, net: str, through_clock_gates: bool) -> tuple[str, int]:
        inverted = 0
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}", inverted
            instance, pin = driver
            if instance == "port":
                return pin, inverted
            cell = instance.cell
            if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                inverted ^= bool(INVERTER_CELL.match(cell))
                net = instance.pins["A"][0]
            elif through_clock_gates and CLOCK_GATE_CELL.match(cell):
                net = instance.pins["CLK"][0]
            else:
                return f"{cell} {instance.name}.{pin}", inverted
        return f"buffer loop at {net}", inverted


def display_name(name: str) -> str:
    return name[1:] if name.startswith("\\") else name


# CHAIN WALK
# A walk returns the chain's sequence of flops (with their clock) and lockup latches, the port it leaves on, and
# whether the port shows the scan input inverted.
class Tracer:
    def __init__(self, blocks: dict[str, Level]):
        self.blocks = blocks
        self.block_chains = {}

    def walk(self, level: Level, start: str, domain_of_port) -> dict:
        net = start
        inverted = 0
        sequence = []
        members = set()
        while True:
            successors = level.chain_successors(net)
            if len(successors) != 1:
                last = next((display_name(item[1]) for item in reversed(sequence) if item[0] == "flop"), start)
                where = f"{level.module.name}: chain from {start}, after {last}"
                if not successors:
                    raise ChainError(f"{where}: the chain is cut (net {net} reaches no scan input or port)")
                names = ", ".join(s[1] if s[0] == "port" else display_name(s[1].name) for s in successors)
                raise ChainError(f"{where}: net {net} forks to {names}")
            successor = successors[0]
            kind = successor[0]
            if kind == "port":
                return {"end": successor[1], "sequence": sequence, "inverted": inverted ^ successor[2]}
            if kind == "flop":
                instance = successor[1]
                if instance.name in members:
                    raise ChainError(f"{level.module.name}: the chain from {start} loops back to "
                                     f"{display_name(instance.name)}")
                members.add(instance.name)
                clock, clock_inverted = level.source(instance.pins["CLK"][0], True)
                clock_inverted ^= bool(FALLING_EDGE_CELL.match(instance.cell))
                domain = domain_of_port(clock) + (" inverted" if clock_inverted else "")
                sequence.append(("flop", instance.name, domain))
                inverted ^= successor[2] ^ 1
                net = instance.pins["QN"][0]
            elif kind == "latch":
                instance = successor[1]
                sequence.append(("latch", instance.name, None))
                inverted ^= successor[2]
                net = instance.pins["Q"][0]
            else:
                instance, pin, inside = successor[1], successor[2], successor[3]
                clock, clock_inverted = level.source(instance.pins["clk"][0], True)
                block_domain = domain_of_port(clock) + (" inverted" if clock_inverted else "")
                chain = self.block_chain(instance.cell, pin)
                for item_kind, name, domain in chain["sequence"]:
                    if item_kind == "flop" and domain != "clk":
                        domain = f"{block_domain} then {domain}"
                    elif item_kind == "flop":
                        domain = block_domain
                    sequence.append((item_kind, f"{display_name(instance.name)}/{display_name(name)}", domain))
                inverted ^= inside ^ chain["inverted"]
                net = level.net_of(instance, pin.replace("scan_in", "scan_out"))

    def block_chain(self, cell: str, pin: str) -> dict:
        key = (cell, pin)
        if key not in self.block_chains:
            level = self.blocks[cell]
            result = self.walk(level, pin, lambda port: "clk" if port == "clk" else f"not the clock pin ({port})")
            expected = pin.replace("scan_in", "scan_out")
            if result["end"] != expected:
                raise ChainError(f"{cell}: chain from {pin} leaves on {result['end']}, not {expected}")
            self.block_chains[key] = result
        return self.block_chains[key]


def summarize(index: int, result: dict) -> dict:
    flops = [item for item in result["sequence"] if item[0] == "flop"]
    crossings = []
    previous = None
    latched = False
    for kind, name, domain in result["sequence"]:
        if kind == "latch":
            latched = True
            continue
        if previous is not None and previous[2] != domain and not latched:
            crossings.append(f"{display_name(previous[1])} ({previous[2]}) to {display_name(name)} ({domain})")
        previous = (kind, name, domain)
        latched = False
    return {"index": index, "length": len(flops), "inverted": result["inverted"],
            "latches": len(result["sequence"]) - len(flops), "domains": sorted({item[2] for item in flops}),
            "unlatched_crossings": crossings,
            "first": display_name(flops[0][1]) if flops else None,
            "last": display_name(flops[-1][1]) if flops else None,
            "flops": [display_name(item[1]) for item in flops],
            "lockup_latches": [display_name(item[1]) for item in result["sequence"] if item[0] == "latch"]}


# USED SPARES
def read_used_spares(path: Path) -> dict[str, str]:
    try:
        with path.open(newline="") as handle:
            rows = list(csv.reader(handle))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise ChainError(f"cannot read used spares {path}: {error}") from error
    if not rows or [word.strip() for word in rows[0]] != ["instance", "master", "function"]:
        raise ChainError(f"{path} does not begin with the header instance,master,function")
    used = {}
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != 3 or not all(word.strip() for word in row):
            raise ChainError(f"{path}:{number}: cannot read '{','.join(row)}'")
        name, master = row[0].strip(), row[1].strip()
        if name in used:
            raise ChainError(f"{path}:{number}: {name} is listed twice")
        used[name] = master
    if not used:
        raise ChainError(f"{path} lists no spare cell")
    return used


def used_spare_faults(level: Level, used: dict[str, str]) -> list[str]:
    cells = {display_name(instance.name): instance.cell for instance in level.module.instances}
    faults = []
    for name, master in sorted(used.items()):
        if not name.startswith(SPARE_PREFIX):
            faults.append(f"used spare {name} is no spare cell, as its name does not begin with {SPARE_PREFIX}")
        elif name not in cells:
            faults.append(f"used spare {name} is not in {level.module.name}")
        elif cells[name] != master:
            faults.append(f"used spare {name} is listed as {master} but is a {cells[name]}")
    return faults


# COVERAGE
def is_spare(instance, used=()) -> bool:
    name = display_name(instance.name)
    return name.startswith(SPARE_PREFIX) and name not in used


def scan_flops(level: Level, prefix: str, blocks: dict[str, Level], spares: bool = False, used=()) -> list[str]:
    names = []
    for instance in level.module.instances:
        if SCAN_CELL.match(instance.cell) and is_spare(instance, used) == spares:
            names.append(prefix + display_name(instance.name))
        elif instance.cell in blocks:
            names += scan_flops(blocks[instance.cell], f"{prefix}{display_name(instance.name)}/", blocks, spares)
    return names


def other_sequentials(level: Level, prefix: str, blocks: dict[str, Level]) -> list[str]:
    names = []
    for instance in level.module.instances:
        if FLOP_CELL.match(instance.cell) or LATCH_CELL.match(instance.cell):
            names.append((f"{prefix}{display_name(instance.name)}", instance.cell))
        elif instance.cell in blocks:
            names += other_sequentials(blocks[instance.cell], f"{prefix}{display_name(instance.name)}/", blocks)
    return names


def enable_faults(level: Level, blocks: dict[str, Level], used=()) -> list[str]:
    faults = []
    for instance in level.module.instances:
        if SCAN_CELL.match(instance.cell) and is_spare(instance, used):
            continue
        if SCAN_CELL.match(instance.cell) or CLOCK_GATE_CELL.match(instance.cell):
            pin = "SE"
        elif instance.cell in blocks:
            pin = "scan_en"
        else:
            continue
        source, inverted = level.source(instance.pins[pin][0], False)
        if source != "scan_en" or inverted:
            faults.append(f"{level.module.name}: {display_name(instance.name)}.{pin} comes from {source}"
                          f"{' inverted' if inverted else ''}, not from scan_en")
    return faults


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True)
    parser.add_argument("--block", type=Path, action="append", default=[])
    parser.add_argument("--models", type=Path, nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--json", type=Path, required=True)
    parser.add_argument("--expected", type=Path, required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="CHAIN=PORT")
    parser.add_argument("--used-spares", type=Path, help="CSV of the top's spare cells that a metal-only change used")
    arguments = parser.parse_args()
    arguments.expected.unlink(missing_ok=True)
    clocks = {int(chain): port for chain, port in (item.split("=") for item in arguments.clock)}

    try:
        used = None if arguments.used_spares is None else read_used_spares(arguments.used_spares)
        cells = read_cell_ports(arguments.models)
        block_modules = {}
        for path in arguments.block:
            block_modules.update(read_netlist(path))
        top_modules = read_netlist(arguments.top)
        if len(top_modules) != 1:
            raise ChainError(f"{arguments.top}: expected one module, found {', '.join(top_modules)}")
        top_module = next(iter(top_modules.values()))
        blocks = {name: Level(module, cells, block_modules) for name, module in block_modules.items()}
        top = Level(top_module, cells, block_modules)
        tracer = Tracer(blocks)

        chains = []
        for index in range(arguments.chains):
            start = f"scan_in[{index}]"
            result = tracer.walk(top, start, lambda port: port if port in CLOCK_PORTS else f"unclocked ({port})")
            expected = f"scan_out[{index}]"
            if result["end"] != expected:
                raise ChainError(f"chain {index} leaves on {result['end']}, not {expected}")
            chains.append(summarize(index, result))
    except (ChainError, NetlistError) as error:
        print(f"chain trace: FAIL: {error}")
        return 1

    problems = used_spare_faults(top, used) if used is not None else []
    expected_flops = scan_flops(top, "", blocks, used=used or ())
    spare_flops = [display_name(name) for name in scan_flops(top, "", blocks, spares=True, used=used or ())]
    seen = {}
    for chain in chains:
        if chain["length"] == 0:
            problems.append(f"chain {chain['index']} holds no scan flop")
        for flop in chain["flops"]:
            seen[flop] = seen.get(flop, 0) + 1
        for first, second in chain["unlatched_crossings"]:
            problems.append(f"chain {chain['index']} changes clock from {first} to {second} without a lockup latch")
        for domain in chain["domains"]:
            if domain not in CLOCK_PORTS:
                problems.append(f"chain {chain['index']} holds flops clocked from {domain}")
        wanted = clocks.get(chain["index"])
        if wanted is not None and chain["domains"] != [wanted]:
            problems.append(f"chain {chain['index']} runs on {', '.join(chain['domains'])}, not on {wanted} alone")
    expected_names = [display_name(name) for name in expected_flops]
    missing = [name for name in expected_names if name not in seen]
    repeated = [name for name, count in seen.items() if count > 1]
    unknown = set(seen) - set(expected_names) - set(spare_flops)
    chained_spares = [name for name in spare_flops if name in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, e.g. {', '.join(missing[:5])}")
    if repeated:
        problems.append(f"{len(repeated)} scan flops are on more than one chain, e.g. {', '.join(repeated[:5])}")
    if unknown:
        problems.append(f"{len(unknown)} chain members are not scan flops of the hierarchy")
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops are on a chain, e.g. {', '.join(chained_spares[:5])}")
    problems += enable_faults(top, blocks, used or ())[:10]
    for level in blocks.values():
        problems += enable_faults(level, blocks)[:10]

    lockup_latches = {name for chain in chains for name in chain["lockup_latches"]}
    off_chain_cells = [(name, cell) for name, cell in other_sequentials(top, "", blocks) if name not in lockup_latches]
    off_chain = [f"{name} ({cell})" for name, cell in off_chain_cells]
    non_synchronizer = [name for name, cell in off_chain_cells if not ASYNC_RESET_FLOP.match(cell)]
    if non_synchronizer:
        problems.append(f"sequential cells off every chain that are no asynchronous-reset flops: "
                        f"{', '.join(non_synchronizer[:10])}")

    # REPORT
    arguments.json.parent.mkdir(parents=True, exist_ok=True)
    arguments.json.write_text(json.dumps({"chains": chains, "scan_flops": len(expected_names),
                                          "spare_flops": len(spare_flops), "off_chain": off_chain,
                                          "problems": problems}, indent=1) + "\n")
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8} {'latches':>7}  clocks    first -> last")
    for chain in chains:
        print(f"{chain['index']:>5} {chain['length']:>6} {chain['inverted']:>8} {chain['latches']:>7}  "
              f"{','.join(chain['domains']):<9} {chain['first']} -> {chain['last']}")
    used_text = "" if used is None else f", used spares taken as ordinary cells: {len(used)}"
    print(f"scan flops in the hierarchy: {len(expected_names)}, on chains: {sum(seen.values())}, "
          f"spare flops off the chains: {len(spare_flops)}{used_text}")
    print(f"sequential cells off the chains: {len(off_chain)}")
    for name in off_chain:
        print(f"  {name}")
    for problem in problems:
        print(f"chain trace: {problem}")
    if problems:
        print("chain trace: FAIL")
        return 1
    arguments.expected.write_text("".join(f"{c['length']} {c['inverted']}\n" for c in chains))
    print("chain trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
