#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import json
import math
import re
import sys
import time
import tomllib
from pathlib import Path

TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]
TOLERANCE = 0.01
FLOOR_MW = 0.001  # figures below this are compared in absolute terms

SRAM_CELL = re.compile(r"(fakeram|fakeregfile)")
PHYSICAL_CELL = re.compile(r"(FILLER|TAPCELL|DECAP|TIEHI|TIELO)")
BUFFER_CELL = re.compile(r"(BUF|HB\d)")
CLOCK_GATE_CELL = re.compile(r"ICG")
INVERTER_CELL = re.compile(r"INV")
REPAIR_NAME = re.compile(r"(load_slew|rebuffer|max_length|split|wire)\d")
HOLD_NAME = re.compile(r"hold\d")
PORT_NAME = re.compile(r"(input|output)\d")
SPARE_NAME = re.compile(r"spare_")
SPARE_FLOP_NAME = re.compile(r"spare_.*flop")

# Top-level units of the engine, by the first name of the hierarchy
UNITS = {
    "u_feeder": "feeder",
    "u_input_stream": "input stream",
    "u_sequencer": "sequencer",
    "u_job_control": "job control",
    "u_registers": "engine registers",
    "u_activation_ram": "activation RAM",
    "u_gradient_ram": "gradient RAM",
}
CROSSING_NAME = re.compile(r"u_\w+_(crossing|sync)")
UNIT_SCOPES = {
    "feeder": "u_feeder",
    "input stream": "u_input_stream",
    "reduction": "u_accumulate.g_channel[*].u_channel.u_reduce*",
    "accumulate": "u_accumulate.g_channel[*] (the rest)",
    "accumulate control": "u_accumulate (outside channels, banks and drain)",
    "banks": "u_accumulate.g_bank[*]",
    "drain": "u_accumulate.u_drain",
    "sequencer": "u_sequencer",
    "job control": "u_job_control",
    "engine registers": "u_registers",
    "crossings": "u_*_crossing, u_*_sync",
    "activation RAM": "u_activation_ram",
    "gradient RAM": "u_gradient_ram",
    "tiles": "tile copies",
    "top level": "flat registers of the top",
    "tile ports": "flat cells that drive tile pins",
    "ports": "flat cells that drive top ports",
    "clock tree": "flat clock-network cells",
    "spare cells": "spare_*",
    "tie, fill and tap cells": "physical cells",
    "unattributed": "flat cells without loads",
}


class ReadError(Exception):
    pass


class CheckError(Exception):
    pass


def plain(name):
    """Instance or pin name with escapes dropped and '.' as the only hierarchy separator."""
    return name.replace("\\", "").replace("/", ".")


def hierarchical(name):
    return "." in name


# SIGN-OFF FILES


def require(path):
    if not path.is_file():
        raise ReadError(f"missing file {path}")
    return path


def read_report(folder, names=FIGURES):
    path = require(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReadError(f"{path}: not JSON ({error})") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ReadError(f"{path}: no figures")
    values = {}
    for name in names:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise ReadError(f"{path}: no figure {name}")
        values[name] = float(value)
    power = (report.get("checks") or {}).get("power")
    if not isinstance(power, dict):
        raise ReadError(f"{path}: no power check")
    return {"top": report.get("top"), "figures": values, "notes": power.get("notes") or [],
            "status": power.get("status")}


def read_clocks(folder):
    path = require(folder / "power" / "clocks.log")
    groups = {"sequential": set(), "clock": set()}
    clocks = {}
    finished = False
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or line.startswith(("[WARNING", "[INFO")):
                continue
            if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in groups:
                groups[fields[1]].add(plain(fields[2]))
            elif fields[0] == "CLOCK" and len(fields) == 4:
                try:
                    clocks[fields[1]] = (float(fields[2]) * 1e9, int(fields[3]))
                except ValueError:
                    raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'") from None
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not finished:
        raise ReadError(f"{path}: the clock report did not finish")
    if not clocks:
        raise ReadError(f"{path}: no CLOCK line")
    return groups, clocks


def read_number(path, number, text):
    try:
        value = float(text)
    except ValueError:
        raise ReadError(f"{path}:{number}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ReadError(f"{path}:{number}: '{text}' is not a finite power")
    return value


def read_instances(folder):
    """Rows of instances.tsv as (instance, cell, internal, switching, leakage, total) in mW, streamed."""
    path = require(folder / "power" / "instances.tsv")
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            raise ReadError(f"{path}: the header is not {' '.join(TABLE_COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ReadError(f"{path}:{number}: {len(fields)} fields where 6 are expected")
            values = [read_number(path, number, text) * 1e3 for text in fields[2:]]
            yield plain(fields[0]), fields[1], *values


def read_activity(folder):
    path = require(folder / "activity" / "activity.tcl")
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            # The file ends in the loop that applies the table to the pins
            if line.startswith("foreach ") and activity:
                break
            match = pattern.fullmatch(line.rstrip("\n"))
            if not match:
                raise ReadError(f"{path}:{number}: cannot read '{line.strip()[:100]}'")
            rate = read_number(path, number, match.group(2))
            duty = read_number(path, number, match.group(3))
            if rate < 0 or not 0 <= duty <= 1:
                raise ReadError(f"{path}:{number}: toggle rate {rate} or duty {duty} out of range")
            activity[plain(match.group(1))] = (rate, duty)
    if not activity:
        raise ReadError(f"{path}: no pin activity")
    return activity


def read_macro_power(path):
    require(path)
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise ReadError(f"{path}: {error}") from None
    planned = (limits.get("power") or {}).get("macro_mw") or {}
    for kind, value in planned.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0:
            raise ReadError(f"{path}: power.macro_mw.{kind} is no power in mW")
    return {kind: float(value) for kind, value in planned.items()}


# LIBERTY PIN DIRECTIONS


def read_liberty(paths):
    pattern = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')
    directions = {}
    for path in paths:
        require(path)
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in pattern.finditer(text):
            if match.group(1) == "cell":
                cell = match.group(2)
                directions.setdefault(cell, {})
                pin = None
            elif match.group(1):
                pin = re.sub(r"\[.*", "", match.group(2))
            elif cell and pin:
                directions[cell].setdefault(pin, match.group(3))
    return directions


# NETLIST


class Netlist:
    def __init__(self, path, top):
        require(path)
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.path = path
        self.cells = {}
        self.connections = {}
        self.ports = {}
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
        if not match:
            raise ReadError(f"{path}: no module {top}")
        for statement in match.group(1).split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                names = re.sub(r"^\w+\s*(\[[^]]*\])?", "", statement)
                for name in names.split(","):
                    self.ports[plain(name.strip())] = keyword
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                raise ReadError(f"{path}: assign statements are not read ('{statement[:80]}')")
            else:
                self.add_instance(statement)
        if not self.cells:
            raise ReadError(f"{path}: no instances in module {top}")

    def add_instance(self, statement):
        match = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            raise ReadError(f"{self.path}: cannot read '{statement[:100]}'")
        cell, name, body = match.groups()
        name = plain(name)
        pins = []
        position = 0
        connection = re.compile(r"\s*\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(,|$)", flags=re.S)
        while position < len(body.rstrip()):
            found = connection.match(body, position)
            if not found:
                raise ReadError(f"{self.path}: cannot read the connections of {name}")
            pins.append((found.group(1), self.net_bits(found.group(2))))
            position = found.end()
        self.cells[name] = cell
        self.connections[name] = pins

    @staticmethod
    def net_bits(expression):
        if not expression:
            return []
        if expression.startswith("{"):
            parts = [part.strip() for part in expression.strip("{}").split(",")]
        else:
            parts = [expression]
        bits = []
        for part in parts:
            if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", part):
                bits.append(None)
            else:
                bits.append(re.sub(r"\s+", "", plain(part)))
        return bits

    def port_of(self, net):
        return net in self.ports or re.sub(r"\[\d+\]$", "", net) in self.ports

    def build_graph(self, directions):
        """Driver and loads of every net; top ports stand as the pseudo instance None."""
        missing = sorted({self.cells[name] for name, pins in self.connections.items()
                          if self.cells[name] not in directions and any(bits for _, bits in pins)})
        if missing:
            raise ReadError(f"no Liberty view of the cells {' '.join(missing[:10])}")
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for name, pins in self.connections.items():
            cell = self.cells[name]
            for pin, bits in pins:
                if not bits:
                    continue
                direction = directions[cell].get(pin)
                if direction is None:
                    raise ReadError(f"{self.path}: {cell} has no pin {pin} in Liberty ({name})")
                for net in bits:
                    if net is None:
                        continue
                    if direction == "output":
                        self.drivers[net] = name
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append(net)
        for net in set(self.loads) | set(self.drivers):
            if self.port_of(net):
                base = net if net in self.ports else re.sub(r"\[\d+\]$", "", net)
                if self.ports[base] == "input":
                    self.drivers.setdefault(net, None)
                else:
                    self.loads[net].append((None, base))


# CLASSES OF CELLS


class Classes:
    def __init__(self, groups, tile_cell):
        self.sequential = groups["sequential"]
        self.clock = groups["clock"]
        self.tile_cell = tile_cell

    def macro(self, cell):
        return bool(SRAM_CELL.match(cell)) or cell == self.tile_cell

    def buffer(self, name, cell):
        return bool(BUFFER_CELL.match(cell) or REPAIR_NAME.match(name) or HOLD_NAME.match(name)
                    or PORT_NAME.match(name))

    def row(self, name, cell):
        if SRAM_CELL.match(cell):
            return "SRAM views", cell
        if cell == self.tile_cell:
            return "tile copies", cell
        if name in self.clock:
            if CLOCK_GATE_CELL.match(cell):
                return "clock network", "clock gates"
            if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                return "clock network", "clock-tree buffers and inverters"
            return "clock network", "other clock-network cells"
        if SPARE_NAME.match(name):
            return "spare cells", "spare flops" if name in self.sequential else "spare logic"
        if name in self.sequential:
            return "registers", "registers"
        if PHYSICAL_CELL.match(cell):
            return "tie, fill and tap cells", PHYSICAL_CELL.match(cell).group(1).lower()
        if REPAIR_NAME.match(name):
            return "buffers", "repair"
        if HOLD_NAME.match(name):
            return "buffers", "hold"
        if PORT_NAME.match(name):
            return "buffers", "port"
        if BUFFER_CELL.match(cell):
            return "buffers", "other buffers"
        return "combinational logic", "logic (not buffers)"

    def report_group(self, name, cell):
        """The report's own split: clock network, registers, macros, the rest."""
        if name in self.clock:
            return "clock"
        if self.macro(cell):
            return "macro"
        if name in self.sequential:
            return "sequential"
        return "combinational"


# ATTRIBUTION TO UNITS


def unit_of_name(name):
    parts = name.split(".")
    top = parts[0]
    if top == "u_accumulate" and len(parts) > 1:
        second = parts[1]
        if second.startswith("g_channel["):
            if len(parts) > 3 and parts[2] == "u_channel" and parts[3].startswith("u_reduce"):
                return "reduction"
            return "accumulate"
        if second.startswith("g_bank["):
            return "banks"
        if second == "u_drain":
            return "drain"
        return "accumulate control"
    if top in UNITS:
        return UNITS[top]
    if CROSSING_NAME.fullmatch(top):
        return "crossings"
    return top


def majority(votes):
    if not votes:
        return "unattributed"
    return min(votes.items(), key=lambda item: (-item[1], item[0]))[0]


class Attribution:
    """Unit of every flat cell by the cells that it drives, through buffer chains to the first other loads."""

    PORT_UNITS = ("tile ports", "ports")

    def __init__(self, netlist, classes):
        self.netlist = netlist
        self.classes = classes
        self.units = {}
        self.fixed = {}
        open_cells = []
        for name, cell in netlist.cells.items():
            unit = self.fixed_unit(name, cell)
            if unit is None:
                open_cells.append(name)
            else:
                self.fixed[name] = unit
        self.open = set(open_cells)
        self.buffer_votes = {}
        for name in open_cells:
            self.resolve(name)
        self.from_drivers()

    def fixed_unit(self, name, cell):
        if cell == self.classes.tile_cell:
            return "tiles"
        if hierarchical(name):
            return unit_of_name(name)
        if name in self.classes.clock:
            return "clock tree"
        if SPARE_NAME.match(name):
            return "spare cells"
        if PHYSICAL_CELL.match(cell):
            return "tie, fill and tap cells"
        if name in self.classes.sequential or self.classes.macro(cell):
            return "top level"
        return None

    def load_vote(self, name):
        if name is None:
            return "ports"
        if self.netlist.cells[name] == self.classes.tile_cell:
            return "tile ports"
        return self.fixed.get(name) or self.units.get(name)

    def children(self, name):
        for net in self.netlist.outputs.get(name, []):
            for load, _ in self.netlist.loads.get(net, []):
                if load in self.open:
                    yield load

    def resolve(self, root):
        # Walk depth first without recursion, because chains of flat logic can be deeper than Python's limit.
        if root in self.units:
            return
        stack = [(root, self.children(root))]
        active = {root}
        while stack:
            name, pending = stack[-1]
            child = next(pending, None)
            if child is not None:
                if child not in self.units and child not in active:
                    active.add(child)
                    stack.append((child, self.children(child)))
                continue
            stack.pop()
            active.discard(name)
            votes = collections.Counter()
            for net in self.netlist.outputs.get(name, []):
                for load, _ in self.netlist.loads.get(net, []):
                    if load in self.buffer_votes:
                        votes.update(self.buffer_votes[load])
                    else:
                        vote = self.load_vote(load)
                        if vote is not None:
                            votes[vote] += 1
            if self.classes.buffer(name, self.netlist.cells[name]):
                self.buffer_votes[name] = votes
            self.units[name] = majority(votes)

    def from_drivers(self):
        """Logic that drives only ports takes the unit of its drivers instead, so that the feeder's output logic
        stays with the feeder. Buffers keep their port attribution."""
        cells = self.netlist.cells
        for name in [name for name, unit in self.units.items() if unit in self.PORT_UNITS]:
            if self.classes.buffer(name, cells[name]):
                continue
            votes = collections.Counter()
            for net in self.netlist.inputs.get(name, []):
                driver = self.netlist.drivers.get(net)
                seen = 0
                while driver is not None and driver in self.open and self.classes.buffer(driver, cells[driver]) \
                        and seen < 1000:
                    inputs = self.netlist.inputs.get(driver, [])
                    driver = self.netlist.drivers.get(inputs[0]) if inputs else None
                    seen += 1
                if driver is None or cells[driver] == self.classes.tile_cell:
                    continue
                unit = self.fixed.get(driver) or self.units.get(driver)
                if unit and unit not in self.PORT_UNITS and unit not in ("clock tree", "tie, fill and tap cells"):
                    votes[unit] += 1
            if votes:
                self.units[name] = majority(votes)

    def unit(self, name):
        return self.fixed.get(name) or self.units.get(name)


# TABLES


class Sum:
    def __init__(self):
        self.cells = 0
        self.counted = True  # False where the cells are already counted in another row
        self.internal = self.switching = self.leakage = self.added = 0.0

    def add(self, internal, switching, leakage):
        self.cells += 1
        self.internal += internal
        self.switching += switching
        self.leakage += leakage

    @property
    def total(self):
        return self.internal + self.switching + self.leakage + self.added


ROW_ORDER = ["clock network", "registers", "combinational logic", "buffers", "spare cells",
             "tie, fill and tap cells", "SRAM views", "planned macro power", "tile copies"]
BUFFER_ORDER = ["repair", "hold", "port", "other buffers"]


def row_key(key):
    group, row = key
    order = BUFFER_ORDER.index(row) if row in BUFFER_ORDER else 0
    return ROW_ORDER.index(group), order, row


def number(value):
    return f"{value:.3f}"


def write_rst_table(lines, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")


def table_rows(entries):
    rows = []
    total = Sum()
    for label, entry in entries:
        rows.append(list(label) + [entry.cells, number(entry.internal), number(entry.switching),
                                   number(entry.leakage), number(entry.added) if entry.added else "",
                                   number(entry.total)])
        total.cells += entry.cells if entry.counted else 0
        total.internal += entry.internal
        total.switching += entry.switching
        total.leakage += entry.leakage
        total.added += entry.added
    rows.append(["total"] + [""] * (len(rows[0]) - 7) + [total.cells, number(total.internal),
                                                         number(total.switching), number(total.leakage),
                                                         number(total.added), number(total.total)])
    return rows, total


# MAIN


def compare(label, report, rows, failures, lines):
    difference = rows - report
    limit = max(TOLERANCE * abs(report), FLOOR_MW)
    verdict = "pass" if abs(difference) <= limit else "FAIL"
    lines.append([label, number(report), number(rows), f"{difference:+.3f}",
                  f"{100 * difference / report:+.2f}" if report else "", verdict])
    if verdict == "FAIL":
        failures.append(f"{label}: the rows give {rows:.3f} mW against {report:.3f} mW in the report "
                        f"(more than {100 * TOLERANCE:g}% apart)")


def breakdown(arguments):
    start = time.monotonic()
    report = read_report(arguments.signoff)
    groups, clocks = read_clocks(arguments.signoff)
    planned = read_macro_power(arguments.limits)
    tile = None
    if arguments.level == "engine":
        if arguments.tile_signoff is None:
            raise ReadError("the engine level needs --tile-signoff")
        tile = read_report(arguments.tile_signoff)
        if not tile["top"]:
            raise ReadError(f"{arguments.tile_signoff / 'report.json'}: no top")
    classes = Classes(groups, tile["top"] if tile else None)
    netlist = Netlist(arguments.netlist, report["top"] or arguments.netlist.stem)

    attribution = None
    if arguments.level == "engine":
        if not arguments.liberty:
            raise ReadError("the engine level needs --liberty for the pin directions of the netlist")
        netlist.build_graph(read_liberty(arguments.liberty))
        attribution = Attribution(netlist, classes)

    rows = collections.defaultdict(Sum)
    units = collections.defaultdict(Sum)
    unit_buffers = collections.defaultdict(float)
    report_groups = collections.defaultdict(float)
    kinds = collections.Counter()
    spare_flops = []
    seen = set()
    totals = Sum()
    missing = []
    for name, cell, internal, switching, leakage, total in read_instances(arguments.signoff):
        seen.add(name)
        totals.add(internal, switching, leakage)
        key = classes.row(name, cell)
        rows[key].add(internal, switching, leakage)
        report_groups[classes.report_group(name, cell)] += total
        if classes.macro(cell):
            kinds[cell] += 1
        if SPARE_FLOP_NAME.match(name) and name in classes.sequential:
            spare_flops.append(total)
        if name not in netlist.cells and not PHYSICAL_CELL.match(cell):
            missing.append(name)
        if attribution:
            unit = attribution.unit(name)
            if unit is None:
                unit = "tie, fill and tap cells" if PHYSICAL_CELL.match(cell) else "unattributed"
            units[unit].add(internal, switching, leakage)
            if key[0] == "buffers":
                unit_buffers[unit] += total
    if missing:
        raise ReadError(f"{len(missing)} instances of instances.tsv are not in {netlist.path} "
                        f"(first {missing[0]}): the netlist is not the one that was signed off")
    for group in groups.values():
        absent = sorted(group - seen)
        if absent:
            raise ReadError(f"{len(absent)} instances of clocks.log are not in instances.tsv (first {absent[0]})")
    absent = [name for name, cell in netlist.cells.items() if name not in seen]
    if absent:
        raise ReadError(f"{len(absent)} netlist instances are not in instances.tsv (first {absent[0]})")

    # Power that the table does not hold
    # The tile copies carry their run's power in the added column; their own rows in instances.tsv are zero.
    added = 0.0
    for cell, count in sorted(kinds.items()):
        if cell in planned:
            entry = rows[("planned macro power", cell)]
            entry.cells = count
            entry.counted = False
            entry.added = count * planned[cell]
            added += entry.added
        elif cell == classes.tile_cell:
            entry = rows[("tile copies", cell)]
            entry.added = count * tile["figures"]["power_mw"]
            added += entry.added
    unused = sorted(set(planned) - set(kinds))
    if attribution:
        for name, cell in netlist.cells.items():
            if cell in planned:
                units[attribution.unit(name)].added += planned[cell]
            elif cell == classes.tile_cell:
                units["tiles"].added += tile["figures"]["power_mw"]

    # Checks against the report
    figures = report["figures"]
    failures = []
    checks = []
    compare("power_mw", figures["power_mw"], totals.total + added, failures, checks)
    compare("internal_power_mw", figures["internal_power_mw"], totals.internal, failures, checks)
    compare("switching_power_mw", figures["switching_power_mw"], totals.switching, failures, checks)
    compare("leakage_power_mw", figures["leakage_power_mw"], totals.leakage, failures, checks)
    compare("clock_power_mw", figures["clock_power_mw"], report_groups["clock"], failures, checks)
    compare("sequential_power_mw", figures["sequential_power_mw"], report_groups["sequential"], failures, checks)
    compare("combinational_power_mw", figures["combinational_power_mw"], report_groups["combinational"],
            failures, checks)
    compare("macro_power_mw", figures["macro_power_mw"], report_groups["macro"] + added, failures, checks)
    energy = (totals.total + added) * figures["workload_ns"] * 1e-3
    compare("workload_energy_nj", figures["workload_energy_nj"], energy, failures, checks)
    notes = []
    if tile:
        for note in report["notes"]:
            match = re.search(rf"each {re.escape(classes.tile_cell)} counts with the ([\d.]+) mW", note)
            if match:
                stated = float(match.group(1))
                precision = 10 ** -len(match.group(1).partition(".")[2])
                if abs(stated - tile["figures"]["power_mw"]) > precision:
                    failures.append(f"the report counts each {classes.tile_cell} with {stated} mW, the tile run "
                                    f"gives {tile['figures']['power_mw']:.3f} mW")
                else:
                    notes.append(f"The report's note agrees with the tile run: \"{note}\".")
    if unused:
        notes.append(f"The limits plan power for {', '.join(unused)}, which has no instance here.")

    # Register clock pins
    registers = rows[("registers", "registers")]
    if not spare_flops:
        raise ReadError("no spare flops (spare_*flop*) to estimate the register clock pins from")
    spare_mean = sum(spare_flops) / len(spare_flops)
    clock_pins = spare_mean * registers.cells
    clock_lines = [
        ["spare flops", len(spare_flops), f"{spare_mean * 1e3:.3f} uW each"],
        ["registers", registers.cells, f"{registers.total:.3f} mW"],
        ["clock pins (estimate)", registers.cells,
         f"{clock_pins:.3f} mW, {100 * clock_pins / registers.total:.0f}% of the registers"
         if registers.total else f"{clock_pins:.3f} mW"],
    ]

    # Output
    header = ["group", "row", "cells", "internal_mw", "switching_mw", "leakage_mw", "added_mw", "total_mw"]
    for row in BUFFER_ORDER:
        rows[("buffers", row)]
    row_table, _ = table_rows([(key, rows[key]) for key in sorted(rows, key=row_key)])
    unit_table = []
    if attribution:
        unit_names = sorted(units, key=lambda unit: (-units[unit].total, unit))
        unit_table, _ = table_rows([((unit, UNIT_SCOPES.get(unit, unit)), units[unit]) for unit in unit_names])
        for row, unit in zip(unit_table, unit_names + [None]):
            row.append(number(unit_buffers[unit] if unit else sum(unit_buffers.values())))

    arguments.csv.parent.mkdir(parents=True, exist_ok=True)
    with arguments.csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table"] + header + ["buffers_mw"])
        for row in row_table:
            writer.writerow(["rows"] + row + [""])
        for row in unit_table:
            writer.writerow(["units"] + row)

    title = f"Power of {report['top']} ({arguments.level})"
    lines = [title, "=" * len(title), ""]
    lines += [f"Sign-off folder {arguments.signoff}, {figures['power_mw']:.2f} mW over a workload of "
              f"{figures['workload_ns']:g} ns. Powers are in mW. The added column holds power that instances.tsv "
              f"does not list: the planned macro power of the limits and the tile copies' own runs.", ""]
    lines += ["Rows", "----", ""]
    lines += ["Every instance is in exactly one row. Spare flops are in the report's sequential power and clock "
              "gates and clock-tree buffers in its clock power. Buffers of the clock tree are in the clock network "
              "rows only.", ""]
    write_rst_table(lines, header, row_table)
    if unit_table:
        lines += ["Units", "-----", ""]
        lines += ["Named instances go to the unit of their hierarchical name. A flat buffer takes the majority "
                  "unit of the first other cells that its chain drives, and flat logic the majority unit of its "
                  "loads. Flat logic that drives only tile or top ports takes the unit of its drivers. The buffers "
                  "column is the part of the total in repair, hold, port and other buffers.", ""]
        write_rst_table(lines, ["unit", "scope"] + header[2:] + ["buffers_mw"], unit_table)
    lines += ["Check against the report", "------------------------", ""]
    write_rst_table(lines, ["figure", "report", "rows", "difference", "percent", "verdict"], checks)
    lines += ["Register clock pins", "-------------------", ""]
    lines += ["The spare flops' data never changes, so their power is that of the clock pin and leakage. Their mean "
              "times the register count estimates the registers' clock-pin power as if every register saw every "
              "clock edge, which overstates it for registers behind clock gates.", ""]
    write_rst_table(lines, ["item", "cells", "power"], clock_lines)
    lines += notes + ([""] if notes else [])
    arguments.rst.parent.mkdir(parents=True, exist_ok=True)
    arguments.rst.write_text("\n".join(lines))

    for row in checks:
        print(f"{row[5]} {row[0]}: report {row[1]}, rows {row[2]}" + (f" ({row[4]}%)" if row[4] else ""))
    print(f"register clock pins: {clock_pins:.3f} mW estimated from {len(spare_flops)} spare flops")
    print(f"wrote {arguments.csv} and {arguments.rst} in {time.monotonic() - start:.1f} s")
    if failures:
        raise CheckError("; ".join(failures))


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off power of one level into rows and units, and "
                                                 "check the sum against the report.")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder of the level")
    parser.add_argument("--level", choices=["tile", "engine"], required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="routed Verilog netlist of the level")
    parser.add_argument("--limits", type=Path, required=True, help="limits TOML of the level (power.macro_mw)")
    parser.add_argument("--tile-signoff", type=Path, help="sign-off output folder of the tile (engine only)")
    parser.add_argument("--liberty", type=Path, nargs="+", help="Liberty files of every cell in the netlist, for "
                                                                "pin directions (engine only)")
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--rst", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        breakdown(arguments)
    except ReadError as error:
        print(f"ERROR: {error}")
        return 2
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
