#!/usr/bin/env python3
import argparse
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
    shapes: list = field(default_factory=list)


@dataclass
class Layout:
    units: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    wire_layers: set = field(default_factory=set)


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
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
            continue
        if head == "END" and len(words) == 2 and words[1] == section:
            section = None
        elif head != "-":
            raise ReadError(f"unexpected statement in {section}: {' '.join(words[:6])}")
        elif section == "COMPONENTS":
            place = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[i + 2]), int(words[i + 3]))
            layout.components[words[1]] = (words[2], place)
        elif section == "PINS":
            pin = read_pin(words)
            layout.pins[pin.name] = pin
        elif section == "NETS":
            layout.nets[words[1]] = read_connections(words)
            layout.wire_layers.update(routed_layers(words))
        elif section == "SPECIALNETS":
            layout.wire_layers.update(routed_layers(words))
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


# GEOMETRY


def core_box(layout, library):
    boxes = []
    for site, x, y, count, step in layout.rows:
        if site not in library.sites:
            raise ReadError(f"no LEF holds the site {site} of the rows")
        height = library.sites[site][1]
        boxes.append((x, y, x + count * step, y + round(height * layout.units)))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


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


# CHECKS
# Each check returns what it found and a list of failures; an empty list passes.


def check_utilization(layout, library, settings, tolerance):
    core = core_box(layout, library)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / layout.units**2
    cell_area = 0.0
    for name, (master, place) in layout.components.items():
        if master not in library.macros:
            raise ReadError(f"component {name} is of cell {master}, which no LEF holds")
        macro = library.macros[master]
        if macro.kind.startswith("CORE") and "SPACER" not in macro.kind:
            cell_area += macro.width * macro.height
    target = float(setting(settings, "core_utilization"))
    utilization = 100.0 * cell_area / core_area
    detail = f"{utilization:.1f}% of a core of {core_area:.0f} um2, target {target:.0f}% +- {tolerance:g}"
    return detail, [f"utilization {detail}"] if abs(utilization - target) > tolerance else []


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


def check_layers(layout, library, settings, limits):
    failures = []
    order = {layer: i for i, layer in enumerate(library.layers)}
    top = limits["top_layer"]
    supply = limits["top_supply_layer"]
    for name in ("min_routing_layer", "max_routing_layer"):
        layer = setting(settings, name)
        if layer not in order:
            failures.append(f"{name} {layer} is no routing layer")
    if not failures and order[setting(settings, "max_routing_layer")] > order[top]:
        failures.append(f"signals are routed up to {setting(settings, 'max_routing_layer')}, above {top}")
    highest = max(order[top], order[supply])
    for name, pin in layout.pins.items():
        allowed = supply if pin.use in ("POWER", "GROUND") else top
        for layer, _ in pin.shapes:
            if layer not in order or order[layer] > order[allowed]:
                failures.append(f"pin {name} is on {layer}, above {allowed}")
    for layer in sorted(layout.wire_layers):
        if layer in order and order[layer] > highest:
            failures.append(f"wires on {layer}, above {top} and {supply}")
    return f"signals up to {top}, supplies up to {supply}", failures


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


def check_scan_chains(layout, library, settings, scan_cell, flop_cell):
    failures = []
    chains = int(setting(settings, "scan_chains"))
    pins = signal_pins(layout)
    loads = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net

    def master(inst):
        return library.macros[layout.components[inst][0]]

    def is_scan(inst):
        return inst in layout.components and re.match(scan_cell, layout.components[inst][0])

    def is_repeater(inst):
        cell = master(inst)
        return len(cell.inputs) == 1 and len(cell.outputs) == 1 and not is_scan(inst)

    def reach(net):
        # Scan inputs and ports that a net reaches directly or through buffers and inverters.
        found_inputs, found_ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found_ports.append(pin)
                elif inst not in layout.components:
                    continue
                elif is_scan(inst) and pin == "SI":
                    found_inputs.append(inst)
                elif is_repeater(inst) and pin in master(inst).inputs:
                    out = net_of.get((inst, master(inst).outputs[0]))
                    if out:
                        todo.append(out)
        return found_inputs, found_ports

    on_chain = {}
    for chain in range(chains):
        start = pins.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None or end not in pins:
            failures.append(f"chain {chain} has no scan_in[{chain}] or {end} port")
            continue
        net = start.net
        count = 0
        while True:
            inputs, ports = reach(net)
            if len(inputs) > 1:
                failures.append(f"chain {chain} forks after {count} flops into {len(inputs)} scan inputs")
                break
            if inputs:
                if end in ports:
                    failures.append(f"chain {chain} reaches {end} after {count} flops but goes on")
                flop = inputs[0]
                if flop in on_chain:
                    failures.append(f"chain {chain} reaches {flop}, which is already on chain {on_chain[flop]}")
                    break
                on_chain[flop] = chain
                count += 1
                net = net_of.get((flop, "QN")) or net_of.get((flop, "Q"))
                if net is None:
                    failures.append(f"chain {chain} ends at {flop}, whose output is open")
                    break
                continue
            if end not in ports:
                failures.append(f"chain {chain} stops after {count} flops without reaching {end}")
            break
    flops = [inst for inst, (cell, _) in layout.components.items() if re.match(flop_cell, cell)]
    plain = [inst for inst in flops if not is_scan(inst)]
    if plain:
        failures.append(f"{len(plain)} flops are no scan flops, such as {plain[0]}")
    off_chain = [inst for inst in flops if is_scan(inst) and inst not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    if not flops:
        failures.append("the layout has no flops")
    lengths = [sum(1 for c in on_chain.values() if c == chain) for chain in range(chains)]
    return f"{len(flops)} flops, chains of {' '.join(map(str, lengths))}", failures


# MAIN


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow settings of the level")
    parser.add_argument("--limits", required=True, help="the level's locked limits (TOML)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--utilization-tolerance", type=float, default=6.0, help="percentage points")
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    parser.add_argument("--scan-cell", default=r"SDFH", help="pattern of scan flop cells")
    parser.add_argument("--flop-cell", default=r"(DFF|SDF)", help="pattern of all flop cells")
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        settings = read_settings(args.config)
        limits = read_limits(args.limits)
        layout = read_def(args.def_file)
        checks = {
            "utilization": lambda: check_utilization(layout, library, settings, args.utilization_tolerance),
            "aspect_ratio": lambda: check_aspect_ratio(layout, library, settings, args.aspect_tolerance),
            "pin_edges": lambda: check_pin_edges(layout, settings),
            "twin_offsets": lambda: check_twin_offsets(layout, settings),
            "clock_pin": lambda: check_clock_pin(layout, library, settings),
            "layers": lambda: check_layers(layout, library, settings, limits),
            "supply_pins": lambda: check_supply_pins(layout, settings),
            "scan_chains": lambda: check_scan_chains(layout, library, settings, args.scan_cell, args.flop_cell),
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
