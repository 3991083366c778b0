#!/usr/bin/env python3
import argparse
import collections
import os
import re
import struct
import sys
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

# UNITS BY LEVEL
# Synthesis flattens the design, so only registers and a few named cells keep their hierarchical names. The others
# take the unit of the named cells that they connect to (see assign_units).
SRAM_KINDS = {
    "fakeram_256x64": ("activation buffer 256x64", 0x1f8a83),
    "fakeram_256x128": ("output-gradient buffer 256x128", 0x7c5cc4),
    "fakeregfile_128x64": ("gradient bank 128x64", 0xa8742a),
}

ENGINE_UNITS = [
    ("stream input", 0xff9f1c, r"u_input_stream\."),
    ("feeders", 0x35d45a, r"u_feeder\."),
    ("reduction", 0x2f9bff, r"u_accumulate\.g_channel\[\d+\]\.u_channel\.u_reduce\."),
    ("FP32 add and banks", 0xff4f9a, r"u_accumulate\."),
    ("sequencer, registers, crossings", 0xf2e14c,
     r"(u_sequencer|u_registers|u_job_control|u_\w+_crossing|u_\w+_sync)\.|[a-z]\w*\$_"),
]

CHANNEL_COLOURS = [0x2f9bff, 0xff4f9a, 0x35d45a, 0xff9f1c, 0xb07cff, 0x25d9d0, 0xd0d66b, 0xff6b5b]

TILE_SHARED = ("capture, gradients, output", 0xf2f2f2)

BUFFER_NAMES = re.compile(r"(rebuffer|max_length|load_slew|input|output|wire|split|hold|clkbuf|clkload|cts|delay)\w*$")
UNNAMED = re.compile(r"_\d+_$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PHYSICAL_CELLS = re.compile(r"TAPCELL|FILLER|DECAP|FILLCELL")
BUFFER = ("buffers, repair and ports", 0x6e6e6e)

# Clock, scan and enable pins would tie every unit together.
SKIPPED_PINS = {"CLK", "SI", "SE", "ENA", "GCLK"}
MAXIMUM_FANOUT = 32


# DEF AND LEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    die = None
    component_lines = []
    nets = []
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS":
                component_lines.append(line)
            else:
                # Pins come before the first "+" of a net; its routing follows and is skipped.
                if words[0] == "-":
                    nets.append([])
                    routing = False
                if not routing:
                    pins, plus, rest = line.partition("+")
                    nets[-1] += [(name.replace("\\", ""), pin) for name, pin in PIN.findall(pins)]
                    routing = bool(plus)
    components = [parse_component(text) for text in statements(component_lines)]
    if units is None or die is None or not components or not nets:
        sys.exit(f"{path}: no UNITS, DIEAREA, COMPONENTS or NETS")
    return units, die, components, nets


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def parse_component(text):
    words = text.split()
    if words[0] != "-" or "(" not in words:
        sys.exit(f"unparsed component: {text[:120]}")
    place = words.index("(")
    return {
        "name": words[1].replace("\\", ""),
        "cell": words[2],
        "x": int(words[place + 1]),
        "y": int(words[place + 2]),
        "orient": words[place + 4],
    }


# UNIT ASSIGNMENT
def seed_unit(name, rules):
    if BUFFER_NAMES.match(name) or UNNAMED.match(name):
        return None
    for label, colour, pattern in rules:
        if pattern.match(name):
            return label
    return None


def assign_units(cells, nets, rules):
    # Each round, every open cell takes the unit that holds most of its labelled neighbours, weighted by the size of
    # the net. Cells without a labelled cell within reach stay open.
    index = {cell["name"]: number for number, cell in enumerate(cells)}
    unit = [seed_unit(cell["name"], rules) for cell in cells]
    members = []
    for net in nets:
        pins = [index[name] for name, pin in net if name in index and pin not in SKIPPED_PINS]
        if 2 <= len(pins) <= MAXIMUM_FANOUT:
            members.append(pins)
    rank = {label: number for number, (label, colour, pattern) in enumerate(rules)}
    while True:
        votes = collections.defaultdict(collections.Counter)
        for pins in members:
            labels = [unit[pin] for pin in pins if unit[pin] is not None]
            if not labels or len(labels) == len(pins):
                continue
            weight = 1.0 / (len(pins) - 1)
            for pin in pins:
                if unit[pin] is None:
                    for label in labels:
                        votes[pin][label] += weight
        if not votes:
            break
        # A tie waits for a round that settles nothing else, so that the order of the rules does not bias it.
        clear = {}
        for pin, counter in votes.items():
            ranked = counter.most_common(2)
            if len(ranked) == 1 or ranked[0][1] > ranked[1][1] * (1 + 1e-9):
                clear[pin] = ranked[0][0]
        if not clear:
            clear = {pin: max(counter, key=lambda label: (counter[label], -rank[label]))
                     for pin, counter in votes.items()}
        for pin, label in clear.items():
            unit[pin] = label
    return unit


# DRAWING
class Drawing:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, colour, fill=True, width=1, frame=None):
        number = len(self.layers) + 1
        index = self.layout.layer(number, 0)
        self.layers.append((number, colour, fill, width, frame if frame is not None else colour))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.Box(left, bottom, right, top))

    def text(self, layer, string, x, y, height, rotate=False, centre=True):
        # Glyphs of the built-in font are 0.7 um tall at magnification one.
        region = self.font.text(string, self.layout.dbu, height * self.layout.dbu / 0.7)
        box = region.bbox()
        shift = db.Trans(-box.center().x, -box.center().y) if centre else db.Trans(0, -box.bottom)
        region.transform(shift)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        region.transform(db.Trans(int(x), int(y)))
        self.top.shapes(layer).insert(region)

    def text_width(self, string, height):
        return self.font.text(string, self.layout.dbu, height * self.layout.dbu / 0.7).bbox().width()

    def render(self, area, size, path, colours, comment):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.clear_layers()
        for number, colour, fill, line_width, frame in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = colour
            node.frame_color = frame
            node.dither_pattern = 0 if fill else 1
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        scale = size / max(area.width(), area.height())
        width, height = int(round(area.width() * scale)), int(round(area.height() * scale))
        pixels = view.get_pixels_with_options(width, height, 0, 2, 0.0, area.to_dtype(self.layout.dbu))
        write_png(path, pixels_to_rgb(pixels), colours, comment)


def cell_box(component, sizes, units):
    width, height = sizes[component["cell"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = component["x"], component["y"]
    return left, bottom, left + int(round(width * units)), bottom + int(round(height * units))


def label_macro(drawing, label, left, bottom, right, top, text_height):
    # Narrow macros take their label along the long side, on two lines where one is too long.
    across, along = sorted((right - left, top - bottom))
    rotate = top - bottom > right - left
    splits = [[label], label.rsplit(" ", 1), label.split()]
    for height in [int(text_height * factor) for factor in (1, 0.8, 0.7, 0.6, 0.5)]:
        for lines in splits:
            pitch = int(height * 1.25)
            if len(lines) * pitch <= across * 0.9 and \
                    max(drawing.text_width(line, height) for line in lines) <= along * 0.9:
                for number, line in enumerate(lines):
                    offset = (number - (len(lines) - 1) / 2) * pitch
                    x, y = ((left + right) / 2 + offset, (bottom + top) / 2) if rotate else \
                        ((left + right) / 2, (bottom + top) / 2 - offset)
                    drawing.text(drawing.text_layer, line, x, y, height, rotate=rotate)
                return
    sys.exit(f"no room for the label {label}")


def draw_legend(drawing, rows, left, top, right, text_height):
    # An entry is (layer, label) or (layer, label, (width, height)), the last scaling the swatch. An entry without a
    # layer is text alone.
    swatch = int(text_height * 1.4)
    gap = int(text_height * 2.5)
    y = top
    for entries in rows:
        x = left
        for layer, label, *shape in entries:
            width = swatch + text_height + drawing.text_width(label, text_height) if layer is not None else \
                drawing.text_width(label, text_height)
            if x > left and x + width > right:
                x = left
                y -= int(swatch * 1.8)
            text_x = x
            if layer is not None:
                across, up = shape[0] if shape else (1, 1)
                middle_x, middle_y = x + swatch / 2, y - swatch / 2
                drawing.box(layer, int(middle_x - swatch * across / 2), int(middle_y - swatch * up / 2),
                            int(middle_x + swatch * across / 2), int(middle_y + swatch * up / 2))
                text_x += swatch + text_height * 0.6
            drawing.text(drawing.text_layer, label, text_x, y - swatch / 2 - text_height / 2, text_height,
                         centre=False)
            x += width + gap
        y -= int(swatch * 1.8)
    return y + int(swatch * 0.8)


def tile_rules(components):
    channels = sorted({int(match.group(1)) for component in components
                       for match in [re.match(r"g_channel\[(\d+)\]\.", component["name"])] if match})
    if not channels:
        sys.exit("no cells under g_channel[*]")
    rules = [(f"channel {channel}", CHANNEL_COLOURS[channel % len(CHANNEL_COLOURS)],
              re.compile(rf"g_channel\[{channel}\]\.")) for channel in channels]
    rules.append((TILE_SHARED[0], TILE_SHARED[1], re.compile(r"")))
    return rules


def placement(arguments):
    sizes = read_sizes(arguments.lef)
    units, die, components, nets = read_def(arguments.def_file)
    for component in components:
        if component["cell"] not in sizes:
            sys.exit(f"no LEF size for {component['cell']} ({component['name']})")

    if arguments.level == "engine":
        rules = [(label, colour, re.compile(pattern)) for label, colour, pattern in ENGINE_UNITS]
    else:
        rules = tile_rules(components)

    # UNITS OF THE STANDARD CELLS
    cells = [component for component in components
             if not PHYSICAL_CELLS.search(component["cell"])
             and component["cell"] not in SRAM_KINDS and component["cell"] != arguments.block]
    macros = [component for component in components
              if component["cell"] in SRAM_KINDS or component["cell"] == arguments.block]
    assigned = assign_units(cells, nets, rules)
    counts = collections.Counter()
    drawing = Drawing(units)
    unit_layers = {label: drawing.layer(colour) for label, colour, pattern in rules}
    buffer_layer = drawing.layer(BUFFER[1])
    open_layer = drawing.layer(0x3a3a3a)
    for cell, unit in zip(cells, assigned):
        if BUFFER_NAMES.match(cell["name"]):
            unit = BUFFER[0]
            layer = buffer_layer
        else:
            layer = unit_layers.get(unit, open_layer)
        counts[unit or "no unit"] += 1
        drawing.box(layer, *cell_box(cell, sizes, units))
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit}: {count} cells")

    # MACROS AND DIE
    die_layer = drawing.layer(0x000000, fill=False, frame=0x9a9a9a)
    sram_layers = {cell: drawing.layer(colour, frame=0xffffff) for cell, (label, colour) in SRAM_KINDS.items()}
    block_layer = drawing.layer(0x2a313b, frame=0xd8d8d8, width=2)
    drawing.text_layer = drawing.layer(0xffffff)
    drawing.box(die_layer, *die)
    die_width = die[2] - die[0]
    text_height = int(max(die_width, die[3] - die[1]) / 100)
    for macro in macros:
        left, bottom, right, top = cell_box(macro, sizes, units)
        if macro["cell"] == arguments.block:
            drawing.box(block_layer, left, bottom, right, top)
            drawing.text(drawing.text_layer, macro["name"], (left + right) / 2, (bottom + top) / 2, 1.4 * text_height)
        else:
            drawing.box(sram_layers[macro["cell"]], left, bottom, right, top)
            label_macro(drawing, SRAM_KINDS[macro["cell"]][0], left, bottom, right, top, text_height)
    print(f"macros: {len(macros)}")

    # LEGEND
    rows = [[(unit_layers[label], label) for label, colour, pattern in rules]]
    kinds = [kind for kind in SRAM_KINDS if any(macro["cell"] == kind for macro in macros)]
    rows.append([(buffer_layer, BUFFER[0])] + [(sram_layers[kind], SRAM_KINDS[kind][0]) for kind in kinds])
    if any(macro["cell"] == arguments.block for macro in macros):
        rows[-1].append((block_layer, f"{arguments.block} instances"))
    margin = 2 * text_height
    bottom = draw_legend(drawing, rows, die[0], die[1] - margin, die[2], text_height)
    area = db.Box(die[0] - margin, bottom - margin, die[2] + margin, die[3] + margin)
    drawing.render(area, arguments.size, arguments.png, arguments.colours, generator(arguments))


# CONGESTION
OVERFLOW_COLOURS = [("overflow 1 track", 0xffe14c), ("2 tracks", 0xff8c1a), ("3 tracks or more", 0xff2a2a)]
DIRECTIONS = ("Horizontal", "Vertical")

VIOLATION = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"srcs:(\s+\S+)*$")
COMMENT = re.compile(r"comment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)$")
NUMBER = r"\s*(-?\d+(?:\.\d*)?)\s*"
BOUNDS = re.compile(rf"bbox = \({NUMBER},{NUMBER}\) - \({NUMBER},{NUMBER}\) on Layer \S+$")


def read_congestion(path):
    entries = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if not text:
                continue
            violation = VIOLATION.match(text)
            if violation:
                entries.append({"direction": violation.group(1), "line": where})
                continue
            if not entries:
                sys.exit(f"{where}: no violation type before this line: {text[:120]}")
            entry = entries[-1]
            comment = COMMENT.match(text)
            bounds = BOUNDS.match(text)
            if SOURCES.match(text):
                field, value = "sources", text
            elif comment:
                field, value = "overflow", int(comment.group(3))
                if value < 1:
                    sys.exit(f"{where}: an entry without overflow: {text}")
            elif bounds:
                field, value = "box", [float(bound) for bound in bounds.groups()]
            else:
                sys.exit(f"{where}: unparsed line: {text[:120]}")
            if field in entry:
                sys.exit(f"{where}: a second {field} line in the entry of {entry['line']}")
            entry[field] = value
    for entry in entries:
        for field in ("overflow", "box"):
            if field not in entry:
                sys.exit(f"{entry['line']}: the entry has no {'comment' if field == 'overflow' else 'bbox'} line")
    return entries


def dim(colour, share=0.35):
    return sum(int(((colour >> shift) & 255) * share) << shift for shift in (16, 8, 0))


def congestion(arguments):
    sizes = read_sizes(arguments.lef)
    units, die, components, nets = read_def(arguments.def_file)
    entries = read_congestion(arguments.report)
    macros = [component for component in components
              if component["cell"] in SRAM_KINDS or component["cell"] == arguments.block]
    for macro in macros:
        if macro["cell"] not in sizes:
            sys.exit(f"no LEF size for {macro['cell']} ({macro['name']})")

    # TOTALS
    tracks = collections.Counter()
    edges = collections.Counter()
    for entry in entries:
        tracks[entry["direction"]] += entry["overflow"]
        edges[entry["direction"]] += 1
    totals = {direction: f"{direction.lower()} {tracks[direction]} tracks on {edges[direction]} gcell edges"
              for direction in DIRECTIONS}
    for direction in DIRECTIONS:
        print(totals[direction])
    print(f"macros: {len(macros)}")

    # DIE, MACROS AND TILES
    drawing = Drawing(units)
    die_layer = drawing.layer(0x000000, fill=False, frame=0x9a9a9a)
    sram_layers = {cell: drawing.layer(dim(colour), frame=0x707070) for cell, (label, colour) in SRAM_KINDS.items()}
    block_layer = drawing.layer(0x15181d, frame=0x5a5a5a, width=2)
    drawing.text_layer = drawing.layer(0x6a6a6a)
    drawing.box(die_layer, *die)
    text_height = int(max(die[2] - die[0], die[3] - die[1]) / 100)
    for macro in macros:
        left, bottom, right, top = cell_box(macro, sizes, units)
        if macro["cell"] == arguments.block:
            drawing.box(block_layer, left, bottom, right, top)
            drawing.text(drawing.text_layer, macro["name"], (left + right) / 2, (bottom + top) / 2, 1.4 * text_height)
        else:
            drawing.box(sram_layers[macro["cell"]], left, bottom, right, top)
            label_macro(drawing, SRAM_KINDS[macro["cell"]][0], left, bottom, right, top, text_height)

    # OVERFLOW MARKERS
    # The view draws later layers on top, so the markers come after the macros and the worst overflow last.
    marker_layers = [drawing.layer(colour) for label, colour in OVERFLOW_COLOURS]
    # A gcell edge is a fraction of a micron, so each one is drawn as a bar with the area of a square of --marker um,
    # long along its direction.
    long_side = arguments.marker * units * 2 ** 0.5
    short_side = long_side / 2
    for entry in entries:
        left, bottom, right, top = (int(round(bound * units)) for bound in entry["box"])
        if left < die[0] or bottom < die[1] or right > die[2] or top > die[3]:
            sys.exit(f"{entry['line']}: the bbox lies outside the die of {arguments.def_file}")
        width, height = (long_side, short_side) if entry["direction"] == "Horizontal" else (short_side, long_side)
        x, y = (left + right) / 2, (bottom + top) / 2
        layer = marker_layers[min(entry["overflow"], len(OVERFLOW_COLOURS)) - 1]
        drawing.box(layer, int(x - width / 2), int(y - height / 2), int(x + width / 2), int(y + height / 2))

    # LEGEND
    drawing.text_layer = drawing.layer(0xffffff)
    direction_layer = drawing.layer(0xd8d8d8)
    rows = [[(layer, label) for layer, (label, colour) in zip(marker_layers, OVERFLOW_COLOURS)],
            [(direction_layer, totals["Horizontal"], (1, 0.5)), (direction_layer, totals["Vertical"], (0.5, 1))]]
    if not entries:
        rows.append([(None, "no overflow in the report")])
    margin = 2 * text_height
    bottom = draw_legend(drawing, rows, die[0], die[1] - margin, die[2], text_height)
    area = db.Box(die[0] - margin, bottom - margin, die[2] + margin, die[3] + margin)
    drawing.render(area, arguments.size, arguments.png, arguments.colours, generator(arguments))


# PNG
def pixels_to_rgb(pixels):
    raw = numpy.frombuffer(pixels.to_bytes(), dtype=numpy.uint32)
    width, height = pixels.width(), pixels.height()
    argb = raw[len(raw) - width * height:].reshape(height, width)
    return numpy.stack([(argb >> 16) & 255, (argb >> 8) & 255, argb & 255], axis=-1).astype(numpy.uint8)


def nearest(colours, palette, chunk=65536):
    result = numpy.empty(len(colours), dtype=numpy.int64)
    centres = palette.astype(numpy.float32)
    norms = (centres * centres).sum(1)
    for start in range(0, len(colours), chunk):
        block = colours[start:start + chunk].astype(numpy.float32)
        result[start:start + chunk] = (norms[None, :] - 2 * block @ centres.T).argmin(1)
    return result


def make_palette(colours, counts, size, rounds=8):
    # Weighted k-means, started from the most frequent colours.
    if len(colours) <= size:
        return colours.copy()
    order = numpy.argsort(-counts, kind="stable")
    centres = colours[order[:size]].astype(numpy.float64)
    samples = colours.astype(numpy.float64)
    weights = counts.astype(numpy.float64)
    for _ in range(rounds):
        index = nearest(samples, centres)
        total = numpy.bincount(index, weights=weights, minlength=size)
        used = total > 0
        for channel in range(3):
            sums = numpy.bincount(index, weights=weights * samples[:, channel], minlength=size)
            centres[used, channel] = sums[used] / total[used]
    return numpy.clip(numpy.rint(centres), 0, 255).astype(numpy.uint8)


def write_png(path, rgb, size, comment):
    height, width, _ = rgb.shape
    colours, inverse, counts = numpy.unique(rgb.reshape(-1, 3), axis=0, return_inverse=True, return_counts=True)
    palette = make_palette(colours, counts, size)
    index = nearest(colours, palette)[inverse.ravel()].astype(numpy.uint8).reshape(height, width)
    rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), index], axis=1).tobytes()

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", palette.tobytes()))
        png.write(chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1")))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def generator(arguments):
    script = os.path.relpath(__file__)
    steps = f"{script[:-3]}.tcl and {script}" if arguments.command == "palette" else script
    paths = [arguments.def_file] + ([arguments.report] if arguments.command == "congestion" else [])
    sources = " and ".join(os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))),
                                        os.path.basename(path)) for path in paths)
    target = "make congestion-map" if arguments.command == "congestion" else "make pictures"
    return f"Made by {target} ({steps}) from {sources}"


def palette(arguments):
    pixels = lay.PixelBuffer.read_png(arguments.input)
    write_png(arguments.png, pixels_to_rgb(pixels), arguments.colours, generator(arguments))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    place = commands.add_parser("placement")
    place.add_argument("--level", choices=["engine", "tile"], required=True)
    place.add_argument("--def", dest="def_file", required=True)
    place.add_argument("--lef", nargs="+", required=True)
    place.add_argument("--block", default="wgrad_tile")
    place.add_argument("--size", type=int, default=1600)
    place.add_argument("--colours", type=int, default=64)
    place.add_argument("--png", required=True)
    reduce = commands.add_parser("palette")
    reduce.add_argument("--input", required=True)
    reduce.add_argument("--def", dest="def_file", required=True)
    reduce.add_argument("--colours", type=int, default=64)
    reduce.add_argument("--png", required=True)
    overflow = commands.add_parser("congestion")
    overflow.add_argument("--def", dest="def_file", required=True)
    overflow.add_argument("--report", required=True)
    overflow.add_argument("--lef", nargs="+", required=True)
    overflow.add_argument("--block", default="wgrad_tile")
    overflow.add_argument("--marker", type=float, default=2.0)
    overflow.add_argument("--size", type=int, default=1600)
    overflow.add_argument("--colours", type=int, default=64)
    overflow.add_argument("--png", required=True)
    arguments = parser.parse_args()
    if arguments.command == "placement":
        placement(arguments)
    elif arguments.command == "congestion":
        congestion(arguments)
    else:
        palette(arguments)


if __name__ == "__main__":
    main()
