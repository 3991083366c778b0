#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path


class ReadError(Exception):
    pass


# LEF


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)


@dataclass
class Library:
    layers: list = field(default_factory=list)
    pitches: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)
    macros: dict = field(default_factory=dict)


def read_lef(paths):
    library = Library()
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise ReadError(f"cannot read LEF {path}: {error}") from error
        layer = None
        site = None
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                library.sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END" and len(words) == 2 and words[1] == site:
                site = None
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                library.layers.append(layer)
            elif words[0] == "PITCH" and layer in library.layers and layer not in library.pitches:
                library.pitches[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = Macro(words[1])
                library.macros[macro.name] = macro
            elif macro and words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif macro and words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        macro.inputs.append(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        macro.outputs.append(pin["name"])
                pin = None
            elif macro and words[0] == "END" and len(words) == 2 and words[1] == macro.name:
                macro = None
    if not library.macros:
        raise ReadError("the LEF files hold no cells")
    if not library.layers:
        raise ReadError("the LEF files hold no routing layers")
    return library


# DEF


@dataclass
class Pin:
    name: str
    net: str
    use: str
    direction: str = ""
    shapes: list = field(default_factory=list)


@dataclass
class Component:
    master: str
    place: tuple
    orient: str


@dataclass
class Layout:
    units: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    signal_layers: set = field(default_factory=set)
    supply_layers: dict = field(default_factory=dict)

    @property
    def wire_layers(self):
        return self.signal_layers.union(*self.supply_layers.values())


def statements(text):
    words = []
    for word in text.split():
        if word == ";":
            yield words
            words = []
        elif word.endswith(";") and not word.endswith("\\;"):
            words.append(word[:-1])
            yield words
            words = []
        else:
            words.append(word)


def transform(rect, origin, orient):
    x0, y0, x1, y1 = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        raise ReadError(f"unknown orientation {orient}")
    ax, ay = turns[orient](x0, y0)
    bx, by = turns[orient](x1, y1)
    return (min(ax, bx) + origin[0], min(ay, by) + origin[1], max(ax, bx) + origin[0], max(ay, by) + origin[1])


def read_pin(words):
    pin = Pin(words[1], "", "SIGNAL")
    shapes = []
    origin = None
    orient = "N"
    i = 2
    while i < len(words):
        word = words[i]
        if word == "NET":
            pin.net = words[i + 1]
        elif word == "USE":
            pin.use = words[i + 1]
        elif word == "DIRECTION":
            pin.direction = words[i + 1]
        elif word == "PORT":
            for layer, rect in shapes:
                pin.shapes.append((layer, transform(rect, origin, orient)))
            shapes = []
            origin = None
        elif word == "LAYER":
            j = i + 2
            while words[j] != "(":
                j += 1
            rect = (int(words[j + 1]), int(words[j + 2]), int(words[j + 5]), int(words[j + 6]))
            shapes.append((words[i + 1], rect))
            i = j + 7
            continue
        elif word in ("FIXED", "PLACED", "COVER"):
            origin = (int(words[i + 2]), int(words[i + 3]))
            orient = words[i + 5]
        i += 1
    if shapes and origin is None:
        raise ReadError(f"pin {pin.name} has shapes but no place")
    for layer, rect in shapes:
        pin.shapes.append((layer, transform(rect, origin, orient)))
    return pin


def read_connections(words):
    members = []
    i = 2
    while i < len(words) and words[i] == "(":
        members.append((words[i + 1], words[i + 2]))
        i += 4
    return members


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error}") from error
    text = re.sub(r"(?m)^(\s*END\s+\w+)\s*$", r"\1 ;", text)
    layout = Layout()
    section = None
    for words in statements(text):
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS":
                layout.units = int(words[3])
            elif head == "DIEAREA":
                points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = points[0::2], points[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                layout.rows.append((words[2], x, y, count, step))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = head
            continue
        if head == "END" and len(words) == 2 and words[1] == section:
            section = None
        elif head != "-":
            raise ReadError(f"unexpected statement in {section}: {' '.join(words[:6])}")
        elif section == "COMPONENTS":
            place = None
            orient = "N"
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[i + 2]), int(words[i + 3]))
                    orient = words[i + 5]
            layout.components[words[1]] = Component(words[2], place, orient)
        elif section == "PINS":
            pin = read_pin(words)
            layout.pins[pin.name] = pin
        elif section == "NETS":
            layout.nets[words[1]] = read_connections(words)
            layout.signal_layers.update(routed_layers(words))
        elif section == "SPECIALNETS":
            layout.supply_layers.setdefault(words[1], set()).update(routed_layers(words))
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(points) < 4:
                raise ReadError(f"cannot read the blockage {' '.join(words)}")
            hard = not ({"+SOFT", "+PARTIAL", "SOFT", "PARTIAL"} & set(words))
            layout.blockages.append((tuple(points[-4:]), hard))
    if not layout.units or not layout.die:
        raise ReadError(f"{path} has no UNITS or DIEAREA")
    if not layout.rows or not layout.components or not layout.pins:
        raise ReadError(f"{path} has no rows, components or pins")
    return layout


def routed_layers(words):
    layers = set()
    for i, word in enumerate(words[:-1]):
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and not words[i + 1].startswith("("):
            layers.add(words[i + 1])
    return layers


# FLOW SETTINGS


def read_settings(path):
    settings = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read settings {path}: {error}") from error
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", line)
        if not match:
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def setting(settings, name):
    if name not in settings:
        raise ReadError(f"the flow settings have no {name}")
    return settings[name]


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadError(f"cannot read limits {path}: {error}") from error
    routing = limits.get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        raise ReadError(f"{path} has no [routing] top_layer and top_supply_layer")
    return routing


def read_used_spares(path):
    # The spare cells that a metal-only change connected, one row each under the header.
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise ReadError(f"cannot read used spares {path}: {error}") from error
    if not rows or [word.strip() for word in rows[0]] != ["instance", "master", "function"]:
        raise ReadError(f"{path} does not begin with the header instance,master,function")
    used = {}
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != 3 or not all(word.strip() for word in row):
            raise ReadError(f"{path}:{number}: cannot read '{','.join(row)}'")
        instance, master = row[0].strip(), row[1].strip()
        if instance in used:
            raise ReadError(f"{path}:{number}: {instance} is listed twice")
        used[instance] = master
    if not used:
        raise ReadError(f"{path} lists no spare cell")
    return used


# GEOMETRY


def core_box(layout, library):
    boxes = []
    for site, x, y, count, step in layout.rows:
        if site not in library.sites:
            raise ReadError(f"no LEF holds the site {site} of the rows")
        height = library.sites[site][1]
        boxes.append((x, y, x + count * step, y + round(height * layout.units)))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def margin_core(layout, settings):
    # The top's rows are cut around the tiles and macros, so its core is the die less the settings' margin.
    margin = round(float(setting(settings, "core_margin")) * layout.units)
    x0, y0, x1, y1 = layout.die
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def row_boxes(layout, library):
    boxes = []
    for site, x, y, count, step in layout.rows:
        if site not in library.sites:
            raise ReadError(f"no LEF holds the site {site} of the rows")
        boxes.append((x, y, x + count * step, y + round(library.sites[site][1] * layout.units)))
    return boxes


def component_box(layout, library, name):
    component = layout.components[name]
    if component.master not in library.macros:
        raise ReadError(f"component {name} is of cell {component.master}, which no LEF holds")
    if component.place is None:
        raise ReadError(f"component {name} is not placed")
    macro = library.macros[component.master]
    width, height = round(macro.width * layout.units), round(macro.height * layout.units)
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component.place
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def microns(layout, value):
    return f"{value / layout.units:.3f}"


def edge_of(layout, rect):
    x0, y0, x1, y1 = layout.die
    edges = []
    if rect[3] == y1:
        edges.append("north")
    if rect[1] == y0:
        edges.append("south")
    if rect[2] == x1:
        edges.append("east")
    if rect[0] == x0:
        edges.append("west")
    return edges


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def signal_pins(layout):
    return {name: pin for name, pin in layout.pins.items() if pin.use not in ("POWER", "GROUND")}


def components_of(layout, master):
    # Components of one master in index order, by the number that ends each name.
    found = [name for name, component in layout.components.items() if component.master == master]
    return sorted(found, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


# CONNECTIVITY


class Connectivity:
    def __init__(self, layout, library, scan_cell):
        self.layout = layout
        self.library = library
        self.scan_cell = scan_cell
        self.members = layout.nets
        self.net_of = {}
        for net, members in layout.nets.items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net

    def master(self, inst):
        component = self.layout.components[inst]
        if component.master not in self.library.macros:
            raise ReadError(f"component {inst} is of cell {component.master}, which no LEF holds")
        return self.library.macros[component.master]

    def is_scan(self, inst):
        return inst in self.layout.components and re.match(self.scan_cell, self.layout.components[inst].master)

    def is_repeater(self, inst):
        cell = self.master(inst)
        return len(cell.inputs) == 1 and len(cell.outputs) == 1 and not self.is_scan(inst)

    def reach(self, net, blocks=()):
        # Scan inputs, pins of the given blocks and ports that a net reaches directly or through buffers and
        # inverters.
        found_inputs, found_blocks, found_ports, seen, todo = [], [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.members.get(current, []):
                if inst == "PIN":
                    if pin not in self.layout.pins or self.layout.pins[pin].direction != "INPUT":
                        found_ports.append(pin)
                elif inst not in self.layout.components:
                    continue
                elif self.layout.components[inst].master in blocks:
                    if pin in self.master(inst).inputs:
                        found_blocks.append((inst, pin))
                elif self.is_scan(inst) and pin == "SI":
                    found_inputs.append(inst)
                elif self.is_repeater(inst) and pin in self.master(inst).inputs:
                    out = self.net_of.get((inst, self.master(inst).outputs[0]))
                    if out:
                        todo.append(out)
        return found_inputs, found_blocks, found_ports

    def source(self, net, through_gates):
        # The input port that a net traces back to through buffers and inverters, and through clock gates if asked,
        # with the number of inverters on the way.
        inverters = 0
        for _ in range(200):
            if net is None:
                return None, inverters
            driver = None
            for member, pin in self.members.get(net, []):
                if member == "PIN":
                    if self.layout.pins.get(pin) and self.layout.pins[pin].direction == "INPUT":
                        return pin, inverters
                elif member in self.layout.components and pin in self.master(member).outputs:
                    driver = (member, pin)
            if driver is None:
                return None, inverters
            cell = self.master(driver[0])
            if self.is_repeater(driver[0]):
                inverters += cell.name.startswith("INV")
                net = self.net_of.get((driver[0], cell.inputs[0]))
            elif through_gates and "CLK" in cell.inputs and driver[1] == "GCLK":
                net = self.net_of.get((driver[0], "CLK"))
            else:
                return None, inverters
        return None, inverters

    def clock_source(self, inst):
        # The port that a flop's clock pin traces back to, through buffers, inverters and clock gates.
        return self.source(self.net_of.get((inst, "CLK")), True)[0]

    def follow_chain(self, start, end, on_chain, chain, failures):
        # Flops from a scan input port's net to a scan output port, in order.
        net = start
        members = []
        while True:
            inputs, _, ports = self.reach(net)
            if len(inputs) > 1:
                failures.append(f"chain {chain} forks after {len(members)} flops into {len(inputs)} scan inputs")
                break
            if inputs:
                if end in ports:
                    failures.append(f"chain {chain} reaches {end} after {len(members)} flops but goes on")
                flop = inputs[0]
                if flop in on_chain:
                    failures.append(f"chain {chain} reaches {flop}, which is already on chain {on_chain[flop]}")
                    break
                on_chain[flop] = chain
                members.append(flop)
                net = self.net_of.get((flop, "QN")) or self.net_of.get((flop, "Q"))
                if net is None:
                    failures.append(f"chain {chain} ends at {flop}, whose output is open")
                    break
                continue
            if end not in ports:
                failures.append(f"chain {chain} stops after {len(members)} flops without reaching {end}")
            break
        return members


# CHECKS
# Each check returns what it found and a list of failures; an empty list passes.


def check_utilization(layout, library, core, target, tolerance):
    # Standard cells, taps and macros count; fillers do not.
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / layout.units**2
    used = 0.0
    for name, component in layout.components.items():
        if component.master not in library.macros:
            raise ReadError(f"component {name} is of cell {component.master}, which no LEF holds")
        macro = library.macros[component.master]
        if (macro.kind.startswith("CORE") and "SPACER" not in macro.kind) or macro.kind.startswith("BLOCK"):
            used += macro.width * macro.height
    utilization = 100.0 * used / core_area
    detail = f"{utilization:.1f}% of a core of {core_area:.0f} um2, target {target:g}% +- {tolerance:g}"
    return detail, [f"utilization {detail}"] if abs(utilization - target) > tolerance else []


def check_threshold_share(layout, library, pattern, limit):
    # Standard cells other than fillers and taps count; the kit's SLVT cells end in _SL.
    cells = 0
    matched = 0
    for name, component in layout.components.items():
        if component.master not in library.macros:
            raise ReadError(f"component {name} is of cell {component.master}, which no LEF holds")
        kind = library.macros[component.master].kind
        if not kind.startswith("CORE") or "SPACER" in kind or "WELLTAP" in kind:
            continue
        cells += 1
        matched += bool(re.search(pattern, component.master))
    if not cells:
        raise ReadError("the layout holds no standard cell")
    share = 100.0 * matched / cells
    detail = f"{matched} of {cells} cells, {share:.1f}%, at most {limit:g}%"
    return detail, [f"SLVT share {detail}"] if share > limit else []


def check_aspect_ratio(layout, library, settings, tolerance):
    core = core_box(layout, library)
    ratio = (core[3] - core[1]) / (core[2] - core[0])
    target = float(setting(settings, "aspect_ratio"))
    detail = f"the core is {ratio:.3f} times as tall as wide, target {target:g} +- {tolerance:g}"
    return detail, [detail] if abs(ratio - target) > tolerance else []


def check_pin_edges(layout, settings):
    failures = []
    expected = {}
    for edge in ("north", "east", "west", "south"):
        for base in settings.get(f"{edge}_ports", []):
            expected[base] = (edge, setting(settings, "north_pin_layer" if edge == "north" else "side_pin_layer"))
    for name, pin in sorted(signal_pins(layout).items()):
        base = base_name(name)
        if base not in expected:
            failures.append(f"port {name} has no edge in the flow settings")
            continue
        edge, layer = expected[base]
        if not pin.shapes:
            failures.append(f"port {name} is not placed")
            continue
        for shape_layer, rect in pin.shapes:
            if edge not in edge_of(layout, rect):
                failures.append(f"port {name} is not on the {edge} edge")
            if shape_layer != layer:
                failures.append(f"port {name} is on {shape_layer}, not {layer}")
    return f"{len(signal_pins(layout))} ports", failures


def check_north_pins(layout, settings):
    # At the top every signal port stands on the north edge, on the settings' pin layer.
    failures = []
    layer = setting(settings, "pin_layer")
    pins = signal_pins(layout)
    for name, pin in sorted(pins.items()):
        if not pin.shapes:
            failures.append(f"port {name} is not placed")
        for shape_layer, rect in pin.shapes:
            if "north" not in edge_of(layout, rect):
                failures.append(f"port {name} is not on the north edge")
            if shape_layer != layer:
                failures.append(f"port {name} is on {shape_layer}, not {layer}")
    if not pins:
        failures.append("the layout has no signal ports")
    return f"{len(pins)} ports on the north edge on {layer}", failures


def check_twin_offsets(layout, settings):
    failures = []
    pins = signal_pins(layout)
    east = setting(settings, "east_ports")
    west = setting(settings, "west_ports")
    if len(east) != len(west):
        return "", [f"the east ports {east} and west ports {west} do not pair up"]
    for east_base, west_base in zip(east, west):
        east_pins = {bit_of(n): p for n, p in pins.items() if base_name(n) == east_base}
        west_pins = {bit_of(n): p for n, p in pins.items() if base_name(n) == west_base}
        if not east_pins or set(east_pins) != set(west_pins):
            failures.append(f"{east_base} and {west_base} have different bits")
            continue
        for bit in sorted(east_pins):
            east_ys = {(r[1], r[3]) for _, r in east_pins[bit].shapes}
            west_ys = {(r[1], r[3]) for _, r in west_pins[bit].shapes}
            if east_ys != west_ys:
                failures.append(f"{east_base}[{bit}] at y {sorted(east_ys)} and {west_base}[{bit}] at y "
                                f"{sorted(west_ys)} differ")
    return f"{' '.join(east)} against {' '.join(west)}", failures


def check_clock_pin(layout, library, settings):
    name = setting(settings, "clock_port")
    pin = layout.pins.get(name)
    if pin is None or not pin.shapes:
        return "", [f"the clock port {name} is missing or not placed"]
    layer = setting(settings, "north_pin_layer")
    pitch = round(library.pitches.get(layer, 0) * layout.units)
    rect = pin.shapes[0][1]
    center = (rect[0] + rect[2]) / 2
    die_center = (layout.die[0] + layout.die[2]) / 2
    detail = f"{name} is {abs(center - die_center) / layout.units:.3f} um from the centre of the north edge"
    return detail, [f"{detail}, more than one {layer} track"] if abs(center - die_center) > pitch else []


def check_layers(layout, library, settings, limits, signal_range):
    failures = []
    order = {layer: i for i, layer in enumerate(library.layers)}
    top = limits["top_layer"]
    supply = limits["top_supply_layer"]
    low, high = signal_range or (library.layers[0], top)
    for layer in (low, high):
        if layer not in order:
            failures.append(f"{layer} is no routing layer")
    for name in ("min_routing_layer", "max_routing_layer"):
        layer = setting(settings, name)
        if layer not in order:
            failures.append(f"{name} {layer} is no routing layer")
        elif layer in order and low in order and high in order and not order[low] <= order[layer] <= order[high]:
            failures.append(f"{name} is {layer}, outside {low} to {high}")
    if failures:
        return "", failures
    if order[setting(settings, "max_routing_layer")] > order[top]:
        failures.append(f"signals are routed up to {setting(settings, 'max_routing_layer')}, above {top}")
    for name, pin in layout.pins.items():
        allowed = supply if pin.use in ("POWER", "GROUND") else top
        for layer, _ in pin.shapes:
            if layer not in order or order[layer] > order[allowed]:
                failures.append(f"pin {name} is on {layer}, above {allowed}")
    for layer in sorted(layout.signal_layers):
        if layer in order and not order[low] <= order[layer] <= min(order[high], order[top]):
            failures.append(f"signal wires on {layer}, outside {low} to {high}")
    for layer in sorted(set().union(*layout.supply_layers.values())):
        if layer in order and order[layer] > order[supply]:
            failures.append(f"supply wires on {layer}, above {supply}")
    detail = (f"signals on {low} to {high}, settings {setting(settings, 'min_routing_layer')} to "
              f"{setting(settings, 'max_routing_layer')}, supplies up to {supply}; signal wires on "
              f"{' '.join(sorted(layout.signal_layers, key=lambda l: order.get(l, 99))) or 'no layer yet'}")
    return detail, failures


def check_supply_pins(layout, settings):
    failures = []
    layer = setting(settings, "supply_pin_layer")
    width = layout.die[2] - layout.die[0]
    supplies = {name: pin for name, pin in layout.pins.items() if pin.use in ("POWER", "GROUND")}
    if {pin.use for pin in supplies.values()} != {"POWER", "GROUND"}:
        return "", ["the layout lacks a power or a ground pin"]
    for name, pin in supplies.items():
        across = [r for l, r in pin.shapes if l == layer and r[0] <= layout.die[0] and r[2] - r[0] >= width]
        if not across:
            failures.append(f"supply pin {name} has no {layer} shape across the full width")
    return f"{' '.join(sorted(supplies))} on {layer}", failures


def check_power_mesh(layout, limits, mesh_layers):
    # The top's supplies reach the outside through a mesh on the upper layers, with pins on the topmost.
    failures = []
    supply = limits["top_supply_layer"]
    supplies = {name: pin for name, pin in layout.pins.items() if pin.use in ("POWER", "GROUND")}
    if {pin.use for pin in supplies.values()} != {"POWER", "GROUND"}:
        return "", ["the layout lacks a power or a ground pin"]
    for name, pin in sorted(supplies.items()):
        layers = layout.supply_layers.get(pin.net, set())
        missing = [layer for layer in mesh_layers if layer not in layers]
        if missing:
            failures.append(f"the supply net {pin.net} has no wires on {' '.join(missing)}")
        if not pin.shapes or any(layer != supply for layer, _ in pin.shapes):
            failures.append(f"supply pin {name} is not on {supply} alone")
    nets = " ".join(sorted({pin.net for pin in supplies.values()}))
    return f"{nets} meshed on {' '.join(mesh_layers)}, pins on {supply}", failures


def check_tile_row(layout, library, settings, core):
    failures = []
    master = setting(settings, "tile_master")
    tiles = components_of(layout, master)
    if not tiles:
        return "", [f"the layout has no {master}"]
    boxes = [component_box(layout, library, name) for name in tiles]
    for name, box in zip(tiles, boxes):
        if layout.components[name].orient != "N":
            failures.append(f"{name} is {layout.components[name].orient}, not R0")
        if box[1] != core[1]:
            failures.append(f"{name} stands at y {microns(layout, box[1])}, not on the core's south edge "
                            f"{microns(layout, core[1])}")
    if boxes[0][0] != core[0]:
        failures.append(f"{tiles[0]} does not start the row at the core's west edge")
    if boxes[-1][2] != core[2]:
        failures.append(f"{tiles[-1]} does not end the row at the core's east edge")
    for j in range(len(tiles) - 1):
        if boxes[j + 1][0] != boxes[j][2]:
            failures.append(f"{tiles[j + 1]} does not abut {tiles[j]} on its east side")

    # Tile j's east inputs take tile j + 1's west outputs on two-pin nets, with nothing between.
    cell = library.macros[master]
    links = [pin for pin in cell.inputs if re.match(r"(sh_in|scan_in)\[", pin)]
    if not links:
        failures.append(f"{master} has no sh_in or scan_in pins")
    net_of = {}
    for net, members in layout.nets.items():
        for member in members:
            net_of[member] = net
    for j in range(len(tiles) - 1):
        for pin in links:
            twin = pin.replace("_in[", "_out[")
            net = net_of.get((tiles[j], pin))
            members = set(layout.nets[net]) if net else None
            if members != {(tiles[j], pin), (tiles[j + 1], twin)}:
                failures.append(f"{tiles[j]} {pin} does not meet {tiles[j + 1]} {twin} alone")
                break
    return f"{len(tiles)} tiles, {tiles[0]} west, {len(links)} abutted pins between neighbours", failures


def check_macro_orientation(layout, library, settings, core):
    # Output-gradient macros face the center, MY on the west and R0 on the east; activation macros are MY and
    # banks R0, both flush with the top of the core.
    failures = []
    center = (core[0] + core[2]) / 2
    rows = components_of(layout, setting(settings, "row_buffer_master"))
    activations = components_of(layout, setting(settings, "activation_master"))
    banks = components_of(layout, setting(settings, "bank_master"))
    if not rows or not activations or not banks:
        return "", ["the layout lacks output-gradient, activation or bank macros"]
    west = 0
    for name in rows:
        box = component_box(layout, library, name)
        expected = "FN" if (box[0] + box[2]) / 2 < center else "N"
        west += expected == "FN"
        if layout.components[name].orient != expected:
            failures.append(f"{name} is {layout.components[name].orient}, not {'MY' if expected == 'FN' else 'R0'}")
    if 2 * west != len(rows):
        failures.append(f"{west} of {len(rows)} output-gradient macros stand west of the center")
    for names, expected in ((activations, "FN"), (banks, "N")):
        for name in names:
            box = component_box(layout, library, name)
            if layout.components[name].orient != expected:
                failures.append(f"{name} is {layout.components[name].orient}, not {'MY' if expected == 'FN' else 'R0'}")
            if box[3] != core[3]:
                failures.append(f"{name} ends at y {microns(layout, box[3])}, not at the core's top "
                                f"{microns(layout, core[3])}")
    return f"{len(rows)} output-gradient, {len(activations)} activation and {len(banks)} bank macros", failures


def check_channels(layout, library, settings, limit):
    # Between neighbouring macros along the top, all gaps but the widest, which holds the logic and the pins,
    # are channels: each at most the limit wide, covered by a hard placement blockage, and without rows.
    failures = []
    tile_master = setting(settings, "tile_master")
    macros = [name for name, component in layout.components.items()
              if component.master != tile_master and library.macros.get(component.master, Macro("")).kind.startswith("BLOCK")]
    if len(macros) < 2:
        return "", ["the layout has fewer than two macros"]
    boxes = sorted((component_box(layout, library, name), name) for name in macros)
    gaps = [(boxes[i + 1][0][0] - boxes[i][0][2], i) for i in range(len(boxes) - 1)]
    widest = max(gaps)[1]
    rows = row_boxes(layout, library)
    hard = [rect for rect, is_hard in layout.blockages if is_hard]
    widths = []
    for gap, i in gaps:
        (west, west_name), (east, east_name) = boxes[i], boxes[i + 1]
        if gap < 0:
            failures.append(f"{west_name} and {east_name} overlap")
            continue
        if i == widest or gap == 0:
            continue
        widths.append(gap)
        if gap > round(limit * layout.units):
            failures.append(f"the channel between {west_name} and {east_name} is {microns(layout, gap)} um wide")
        channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        if channel[1] >= channel[3]:
            continue
        if not any(contains(rect, channel) for rect in hard):
            failures.append(f"no hard blockage fills the channel between {west_name} and {east_name}")
        if any(overlaps(row, channel) for row in rows):
            failures.append(f"a row runs through the channel between {west_name} and {east_name}")
    detail = (f"{len(widths)} channels up to {max(widths) / layout.units if widths else 0:.3f} um, limit {limit:g} um; "
              f"the center gap is {microns(layout, gaps[widest][0])} um")
    return detail, failures


def check_used_spares(net, used, prefix, flop_cell, on_chain, enable_port, clock=None):
    # Listed spares must be spares of the layout with the listed cell. A listed flop on a chain must take its scan
    # enable from the port through buffers or pairs of inverters, and its clock from the given port if one is given.
    failures = []
    for inst, master in sorted(used.items()):
        component = net.layout.components.get(inst)
        if not inst.startswith(prefix):
            failures.append(f"used spare {inst} is no spare cell, as its name does not begin with {prefix}")
        elif component is None:
            failures.append(f"used spare {inst} is not in the layout")
        elif component.master != master:
            failures.append(f"used spare {inst} is listed as {master} but placed as {component.master}")
        elif re.match(flop_cell, master) and inst in on_chain:
            enable = net.net_of.get((inst, "SE"))
            source, inverters = net.source(enable, False)
            if source != enable_port or inverters % 2:
                failures.append(f"used spare flop {inst} takes its scan enable from net {enable}, not from "
                                f"{enable_port}")
            source = net.clock_source(inst) if clock else None
            if clock and source != clock:
                failures.append(f"used spare flop {inst} is clocked from {source or 'no input port'}, not from {clock}")

    # A spare gate or flop that drives a net must be listed too. Tie cells, which have no input, drive their
    # cluster's tie net, and an unlisted spare flop on a chain is refused as such.
    unlisted = []
    for inst in sorted(net.layout.components):
        if not inst.startswith(prefix) or inst in used or inst in on_chain or not net.master(inst).inputs:
            continue
        for pin in net.master(inst).outputs:
            driven = net.net_of.get((inst, pin))
            if driven is not None and len(net.members.get(driven, [])) > 1:
                unlisted.append(f"{inst} ({driven})")
    if unlisted:
        failures.append(f"{len(unlisted)} spare cells drive a net but are not listed as used, such as {unlisted[0]}")
    return failures


def used_detail(used):
    return "" if used is None else f"; {len(used)} used spare cells taken as ordinary cells"


def check_scan_chains(layout, library, settings, scan_cell, flop_cell, used=None):
    failures = []
    chains = int(setting(settings, "scan_chains"))
    pins = signal_pins(layout)
    net = Connectivity(layout, library, scan_cell)
    on_chain = {}
    for chain in range(chains):
        start = pins.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None or end not in pins:
            failures.append(f"chain {chain} has no scan_in[{chain}] or {end} port")
            continue
        net.follow_chain(start.net, end, on_chain, chain, failures)
    # Spare flops wait for a metal-only change with their inputs tied, so they belong on no chain. The flow's spare
    # stage names them with the settings' prefix. Spares that a change has used count as ordinary cells.
    prefix = setting(settings, "spare_prefix")
    flops = [inst for inst, component in layout.components.items() if re.match(flop_cell, component.master)]
    spares = [inst for inst in flops if inst.startswith(prefix) and inst not in (used or {})]
    flops = [inst for inst in flops if inst not in spares]
    if used is not None:
        failures += check_used_spares(net, used, prefix, flop_cell, on_chain, setting(settings, "scan_enable_port"),
                                      setting(settings, "clock_port"))
    plain = [inst for inst in flops if not net.is_scan(inst)]
    if plain:
        failures.append(f"{len(plain)} flops are no scan flops, such as {plain[0]}")
    off_chain = [inst for inst in flops if net.is_scan(inst) and inst not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    chained = [inst for inst in spares if inst in on_chain]
    if chained:
        failures.append(f"{len(chained)} spare flops are on a chain, such as {chained[0]}")
    if not flops:
        failures.append("the layout has no flops")
    lengths = [sum(1 for c in on_chain.values() if c == chain) for chain in range(chains)]
    detail = (f"{len(flops)} flops, chains of {' '.join(map(str, lengths))}; {len(spares) - len(chained)} spare flops "
              f"off the chains{used_detail(used)}")
    return detail, failures


def check_top_scan(layout, library, settings, tile_chains, chain_clocks, off_chain_pattern, scan_cell, flop_cell,
                   used=None):
    # Chains of the tile row run from tile 7 to tile 0 with no flop of the top between; each of the top's own
    # chains holds the flops of one clock domain.
    failures = []
    pins = signal_pins(layout)
    net = Connectivity(layout, library, scan_cell)
    master = setting(settings, "tile_master")
    tiles = components_of(layout, master)
    settings_clocks = {int(c): "clk" for c in setting(settings, "scan_clk_chains")}
    settings_clocks[int(setting(settings, "scan_axil_chain"))] = "axil_clk"
    if settings_clocks != chain_clocks:
        failures.append(f"the settings give the chains {settings_clocks}, not {chain_clocks}")
    for chain in tile_chains:
        start = pins.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None or end not in pins:
            failures.append(f"chain {chain} has no scan_in[{chain}] or {end} port")
            continue
        current = start.net
        for tile in reversed(tiles):
            inputs, blocks, ports = net.reach(current, (master,))
            if inputs or ports or blocks != [(tile, f"scan_in[{chain}]")]:
                failures.append(f"chain {chain} does not run straight into {tile} scan_in[{chain}]")
                break
            current = net.net_of.get((tile, f"scan_out[{chain}]"))
        else:
            inputs, blocks, ports = net.reach(current, (master,))
            if inputs or blocks or ports != [end]:
                failures.append(f"chain {chain} does not run from {tiles[0]} straight to {end}")
    on_chain = {}
    lengths = []
    for chain, clock in sorted(chain_clocks.items()):
        start = pins.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None or end not in pins:
            failures.append(f"chain {chain} has no scan_in[{chain}] or {end} port")
            continue
        members = net.follow_chain(start.net, end, on_chain, chain, failures)
        lengths.append(f"{chain}:{len(members)}")
        if not members:
            failures.append(f"chain {chain} holds no flop")
        sources = [(flop, net.clock_source(flop)) for flop in members]
        foreign = [(flop, source) for flop, source in sources if source != clock]
        if foreign:
            flop, source = foreign[0]
            failures.append(f"{len(foreign)} flops of chain {chain} are not on {clock}, such as {flop} on {source}")
    # Spare flops wait for a metal-only change with their inputs tied, so they belong on no chain. The flow's spare
    # stage names them with the settings' prefix. Spares that a change has used count as ordinary cells, and the
    # chains' clocks are checked above.
    prefix = setting(settings, "spare_prefix")
    flops = [inst for inst, component in layout.components.items() if re.match(flop_cell, component.master)]
    spares = [inst for inst in flops if inst.startswith(prefix) and inst not in (used or {})]
    flops = [inst for inst in flops if inst not in spares]
    if used is not None:
        failures += check_used_spares(net, used, prefix, flop_cell, on_chain, setting(settings, "scan_enable_port"))
    plain = [inst for inst in flops if not net.is_scan(inst) and not re.search(off_chain_pattern, inst)]
    if plain:
        failures.append(f"{len(plain)} flops are no scan flops, such as {plain[0]}")
    left = [inst for inst in flops if net.is_scan(inst) and inst not in on_chain]
    if left:
        failures.append(f"{len(left)} scan flops are on no chain, such as {left[0]}")
    chained = [inst for inst in spares if inst in on_chain]
    if chained:
        failures.append(f"{len(chained)} spare flops are on a chain, such as {chained[0]}")
    kept_off = [inst for inst in flops if re.search(off_chain_pattern, inst)]
    detail = (f"chains {' '.join(map(str, tile_chains))} through {len(tiles)} tiles; top chains of "
              f"{' '.join(lengths)} flops; {len(kept_off)} synchronizer flops and {len(spares) - len(chained)} spare "
              f"flops off the chains{used_detail(used)}")
    return detail, failures


# MAIN


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--level", choices=("tile", "engine"), default="tile")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow settings of the level")
    parser.add_argument("--limits", required=True, help="the level's locked limits (TOML)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--signal-layers", nargs=2, metavar=("LOWEST", "HIGHEST"),
                        help="the range of signal layers; by default up to the limits' top layer")
    parser.add_argument("--utilization", type=float, help="target in percent; by default the settings'")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="percentage points")
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest share of SLVT cells, in percent")
    parser.add_argument("--slvt-cell", default=r"_SL$", help="pattern of SLVT cells")
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel between macros, um")
    parser.add_argument("--mesh-layers", nargs="+", default=["M8", "M9"], help="layers of the top's supply mesh")
    parser.add_argument("--tile-chains", type=int, nargs="+", default=[0, 1, 2, 3])
    parser.add_argument("--chain-clocks", nargs="+", default=["4:clk", "5:clk", "6:clk", "7:axil_clk"],
                        help="the top's own chains as CHAIN:CLOCK")
    parser.add_argument("--off-chain", default=r"^u_\w*reset\w*_sync\.",
                        help="pattern of flop instances that stay off the chains at the top")
    parser.add_argument("--scan-cell", default=r"SDFH", help="pattern of scan flop cells")
    parser.add_argument("--flop-cell", default=r"(DFF|SDF)", help="pattern of all flop cells")
    parser.add_argument("--used-spares", help="CSV of the spare cells that a metal-only change connected")
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        settings = read_settings(args.config)
        limits = read_limits(args.limits)
        layout = read_def(args.def_file)
        used = None if args.used_spares is None else read_used_spares(args.used_spares)
        layers = tuple(args.signal_layers) if args.signal_layers else None
        if args.level == "tile":
            target = args.utilization or float(setting(settings, "core_utilization"))
            checks = {
                "utilization": lambda: check_utilization(layout, library, core_box(layout, library), target,
                                                         args.utilization_tolerance),
                "slvt_share": lambda: check_threshold_share(layout, library, args.slvt_cell, args.max_slvt),
                "aspect_ratio": lambda: check_aspect_ratio(layout, library, settings, args.aspect_tolerance),
                "pin_edges": lambda: check_pin_edges(layout, settings),
                "twin_offsets": lambda: check_twin_offsets(layout, settings),
                "clock_pin": lambda: check_clock_pin(layout, library, settings),
                "layers": lambda: check_layers(layout, library, settings, limits, layers),
                "supply_pins": lambda: check_supply_pins(layout, settings),
                "scan_chains": lambda: check_scan_chains(layout, library, settings, args.scan_cell, args.flop_cell,
                                                          used),
            }
        else:
            if args.utilization is None:
                raise ReadError("the top needs --utilization")
            core = margin_core(layout, settings)
            chain_clocks = {int(c): clock for c, _, clock in (entry.partition(":") for entry in args.chain_clocks)}
            checks = {
                "utilization": lambda: check_utilization(layout, library, core, args.utilization,
                                                         args.utilization_tolerance),
                "slvt_share": lambda: check_threshold_share(layout, library, args.slvt_cell, args.max_slvt),
                "tile_row": lambda: check_tile_row(layout, library, settings, core),
                "macro_orientation": lambda: check_macro_orientation(layout, library, settings, core),
                "channels": lambda: check_channels(layout, library, settings, args.channel),
                "north_pins": lambda: check_north_pins(layout, settings),
                "layers": lambda: check_layers(layout, library, settings, limits, layers),
                "power_mesh": lambda: check_power_mesh(layout, limits, args.mesh_layers),
                "scan_chains": lambda: check_top_scan(layout, library, settings, args.tile_chains, chain_clocks,
                                                      args.off_chain, args.scan_cell, args.flop_cell, used),
            }
        results = {name: check() for name, check in checks.items()}
    except (ReadError, KeyError, IndexError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2

    failed = 0
    for name, (detail, failures) in results.items():
        if failures:
            failed += 1
            print(f"FAIL {name}: {detail}")
            for failure in failures[:20]:
                print(f"    {failure}")
            if len(failures) > 20:
                print(f"    and {len(failures) - 20} more")
        else:
            print(f"PASS {name}: {detail}")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
