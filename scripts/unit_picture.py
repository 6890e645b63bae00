#!/usr/bin/env python3
# Floorplan picture by unit

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

START = time.time()

# Units by instance prefix, in legend order, with their colours
UNITS = [
    ("u_intake", "intake", 0x4E79A7),
    ("u_analysis", "curve analysis", 0xF28E2B),
    ("u_contexts", "context table", 0x59A14F),
    ("u_loop", "fit loop", 0xB07AA1),
    ("u_stack", "subdivision stack", 0xE15759),
    ("u_out", "output link", 0x76B7B2),
    ("u_ring", "ring node", 0x9C755F),
    ("spare", "spare islands", 0xFF00CC),
]
TOP_LEVEL = ("top", "top level", 0xC8C8C8)
MACRO_FILL = 0xF4F4F4
MACRO_FRAME = 0x303030
CONGESTION_COLOUR = 0xFF0000
CONGESTION_BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
CLOCK_COLOUR = 0x000000
TAP_COLOUR = 0x555555
BACKGROUND = 0xFFFFFF

# Structure buffers of the clock, as the clock stage names them
CLOCK_BUFFER = re.compile(r"clk_(trunk|h|tap)_\w+$")
CLOCK_PORT = "clk"

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)")


def say(message):
    print(f"unit_picture: [{time.time() - START:6.1f} s] {message}", flush=True)


def fail(message):
    sys.exit(f"unit_picture: error: {message}")


def unit_key(name):
    head = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
    if head.startswith("spare_"):
        return "spare"
    for key, _, _ in UNITS:
        if head == key:
            return key
    return None


# Read cell sizes and classes from the LEFs
def read_lefs(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


# Walk the statements of a DEF section, yielding each one's text
def statements(handle, section, inside=False):
    parts = []
    for line in handle:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(parts)
            parts = []


def connections(text):
    header = text.split("+", 1)[0]
    return CONNECTION.findall(header)


class Design:
    def __init__(self, path, sizes, blocks):
        self.units = 1000
        self.die = None
        self.cells = {}
        self.macros = []
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif line.startswith("COMPONENTS"):
                    break
            for text in statements(handle, "COMPONENTS", inside=True):
                match = COMPONENT.match(text.replace("\n", " "))
                if not match:
                    continue
                name, master, _, x, y, orient = match.groups()
                if master not in sizes:
                    fail(f"no LEF size for {master}")
                width, height = (round(value * self.units) for value in sizes[master])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (int(x), int(y), int(x) + width, int(y) + height)
                if master in blocks:
                    self.macros.append((name, box, orient))
                else:
                    self.cells[name] = box
            self.nets = [connections(text) for text in statements(handle, "NETS")]
        if self.die is None:
            fail(f"{path} has no DIEAREA")


# Give each cell its unit, and each cell that repair inserted without a unit name the unit of most of its neighbours
def assign_units(design):
    owner = {name: unit_key(name) for name in design.cells}
    for name, _, _ in design.macros:
        owner[name] = unit_key(name)
    # Skip the wide nets, such as reset and scan enable, which reach every unit
    neighbours = defaultdict(list)
    for net in design.nets:
        members = [instance for instance, _ in net if instance != "PIN" and instance in owner]
        if len(members) > 64:
            continue
        for instance in members:
            if owner[instance] is None:
                neighbours[instance].extend(member for member in members if member != instance)
    inherited = 0
    for _ in range(4):
        changes = {}
        for instance, others in neighbours.items():
            if owner[instance] is not None:
                continue
            votes = Counter(owner[other] for other in others if owner[other] not in (None, "spare"))
            if votes:
                changes[instance] = votes.most_common(1)[0][0]
        if not changes:
            break
        owner.update(changes)
        inherited += len(changes)
    say(f"{inherited} unnamed cells take the unit of their neighbours")
    return owner


# Read the routed wires and buffers of the clock trunk and H-tree, and the taps' nets to the first tree buffers
def read_clock(path, sizes, units, required=True):
    places = {}
    nets = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
        for text in statements(handle, "COMPONENTS", inside=True):
            match = COMPONENT.match(text.replace("\n", " "))
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                places[match.group(1)] = (int(match.group(4)) + round(width * units / 2),
                                          int(match.group(5)) + round(height * units / 2))
        for text in statements(handle, "NETS"):
            members = connections(text)
            if any(CLOCK_BUFFER.match(instance) or (instance == "PIN" and pin == CLOCK_PORT)
                   for instance, pin in members):
                nets.append((members, text))
    trunk = []
    taps = []
    buffers = set()
    for members, text in nets:
        drivers = [instance for instance, pin in members if instance != "PIN" and pin == "X"]
        tap = any(instance.startswith("clk_tap_") for instance in drivers)
        buffers.update(drivers)
        if not tap:
            buffers.update(instance for instance, _ in members if CLOCK_BUFFER.match(instance))
        for layer, x1, y1, x2, y2 in SEGMENT.findall(text):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            (taps if tap else trunk).append((int(x1), int(y1), int(x2), int(y2)))
    found = {name: places[name] for name in buffers if name in places}
    if not any(CLOCK_BUFFER.match(name) for name in found):
        if required:
            fail(f"{path} has no clock trunk or H-tree buffers")
        say(f"{path} has no clock trunk yet")
    say(f"clock trunk and H-tree: {len(nets)} nets, {len(trunk)} + {len(taps)} wire segments, {len(found)} buffers")
    return trunk, taps, found


# Set text as polygons, its height given in database units of 1 nm
def text_region(text, height):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, 0.001, height * 0.001 / (generator.height() * generator.dbu()))


class Picture:
    def __init__(self, design):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design.units
        self.top = self.layout.create_cell("stroker")
        self.layers = []

    def layer(self, name, fill, frame, pattern=0, width=1):
        index = self.layout.layer(db.LayerInfo(len(self.layers) + 1, 0, name))
        self.layers.append((index, name, fill, frame, pattern, width))
        return self.top.shapes(index)

    def show(self):
        self.view = lay.LayoutView()
        self.view.set_config("background-color", f"#{BACKGROUND:06x}")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("text-visible", "false")
        self.view.show_layout(self.layout, False)
        self.view.max_hier()
        self.view.clear_layers()
        self.nodes = {}
        for index, name, fill, frame, pattern, line in self.layers:
            node = lay.LayerPropertiesNode()
            node.source_cellview = 0
            node.source_layer_index = index
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            self.nodes[name] = self.view.insert_layer(self.view.end_layers(), node)

    def render(self, path, width, hidden, area):
        for name, node in self.nodes.items():
            node.visible = name not in hidden
        box = area.to_dtype(self.layout.dbu)
        height = round(width * box.height() / box.width())
        self.view.save_image_with_options(path, width, height, 0, 1, 0, box, False)
        say(f"wrote {path}, {width} x {height} px")


def read_congestion(path, units):
    boxes = []
    with open(path) as handle:
        for line in handle:
            match = CONGESTION_BOX.search(line)
            if match:
                boxes.append(tuple(round(float(value) * units) for value in match.groups()))
    return boxes


def build(design, owner, clock, formats, congestion):
    picture = Picture(design)
    um = lambda value: round(value * design.units)
    die = db.Box(*design.die)

    # Draw the rows' cells by unit, unnamed top-level cells first
    groups = [TOP_LEVEL] + UNITS
    boxes = {key: db.Region() for key, _, _ in groups}
    for name, box in design.cells.items():
        boxes[owner.get(name) or "top"].insert(db.Box(*box))
    counts = Counter(owner.get(name) or "top" for name in design.cells)
    for key, label, colour in groups:
        region = boxes[key]
        shapes = picture.layer(key, colour, colour)
        if key == "spare":
            # Draw the spare cells grown and framed, because single cells vanish at this scale
            shapes.insert(region.sized(um(4)).merged())
            frame = picture.layer("spare_frame", colour, 0x000000, pattern=1, width=1)
            frame.insert(region.sized(um(12)).merged().hulls())
        else:
            shapes.insert(region.merged())
        say(f"{label}: {counts[key]} cells")

    # Draw the macros over the cells, with a bar on the pin edge, the bottom one in R0
    macros = picture.layer("macros", MACRO_FILL, MACRO_FRAME, width=2)
    edges = picture.layer("pin_edges", MACRO_FRAME, MACRO_FRAME)
    labels = picture.layer("macro_labels", MACRO_FRAME, MACRO_FRAME)
    names = {key: label for key, label, _ in UNITS}
    for name, box, orient in design.macros:
        shape = db.Box(*box)
        macros.insert(shape)
        if orient in ("N", "FN"):
            edges.insert(db.Box(shape.left, shape.bottom, shape.right, shape.bottom + um(8)))
        elif orient in ("S", "FS"):
            edges.insert(db.Box(shape.left, shape.top - um(8), shape.right, shape.top))
        index = re.search(r"\[(\d+)\]", name.replace("\\", ""))
        text = names.get(unit_key(name), "macro") + (f" {index.group(1)}" if index else "")
        glyphs = text_region(text, um(24))
        labels.insert(glyphs.moved(shape.center().x - glyphs.bbox().center().x,
                                   shape.center().y - glyphs.bbox().center().y))

    # Draw the clock trunk and H-tree with their buffers on top, the taps' nets thinner
    trunk, taps, buffers = clock
    layers = {"tap_nets": picture.layer("tap_nets", TAP_COLOUR, TAP_COLOUR),
              "clock": picture.layer("clock", CLOCK_COLOUR, CLOCK_COLOUR)}
    for name, wires, width in (("tap_nets", taps, 3), ("clock", trunk, 7)):
        for x1, y1, x2, y2 in wires:
            path = db.Path([db.Point(x1, y1), db.Point(x2, y2)], um(width), um(width / 2), um(width / 2))
            layers[name].insert(path.polygon())
    for name, (x, y) in buffers.items():
        size = um(36) if CLOCK_BUFFER.match(name) else um(22)
        layers["clock"].insert(db.Box(x - size // 2, y - size // 2, x + size // 2, y + size // 2))

    # Mark the global router's gcells over capacity, grown so that single gcells show at this scale
    if congestion is not None:
        marks = db.Region()
        for box in congestion:
            marks.insert(db.Box(*box))
        picture.layer("congestion", CONGESTION_COLOUR, CONGESTION_COLOUR).insert(marks.sized(um(10)).merged())

    # Frame the die
    outline = picture.layer("die", BACKGROUND, 0x000000, pattern=1, width=2)
    outline.insert(db.Region(die) - db.Region(die).sized(-um(1)))

    # Draw one legend for each picture size, to the right of the die or in columns below it, and choose the scale
    # so that the die and legend fill the picture's width
    entries = [(label, colour, "cells") for _, label, colour in UNITS] + [
        (TOP_LEVEL[1], TOP_LEVEL[2], "cells"), ("macros, pin edge", MACRO_FILL, "macro"),
        ("clock trunk, H-tree", CLOCK_COLOUR, "clock"), ("tap nets", TAP_COLOUR, "clock")]
    if congestion is not None:
        entries.append(("over capacity, global route", CONGESTION_COLOUR, "cells"))
    areas = {}
    for tag, (width, text, columns) in formats.items():
        label_width = max(text_region(label, text * 1000).bbox().width() for label, _, _ in entries) / 1000
        margin, swatch_width = 8, text + 4
        column_width = swatch_width + text / 2 + label_width + 2 * text
        if columns:
            scale = (die.width() / design.units) / (width - 2 * margin)
        else:
            scale = (die.width() / design.units) / (width - 2 * margin - 2 * text - column_width)
        px = lambda value: um(scale * value)
        row = px(1.7 * text)
        swatch = px(swatch_width)
        texts = picture.layer(f"legend_{tag}", 0x000000, 0x000000)
        for number, (label, colour, kind) in enumerate(entries):
            if columns:
                rows = -(-len(entries) // columns)
                left = die.left + (number // rows) * px(column_width)
                top = die.bottom - px(2 * text) - (number % rows + 1) * row
            else:
                left = die.right + px(2 * text)
                top = die.top - (number + 1) * row
            frame = MACRO_FRAME if kind == "macro" else colour
            picture.layer(f"legend_{tag}_{label}", colour, frame, width=2 if kind == "macro" else 1).insert(
                db.Box(left, top, left + swatch, top + swatch))
            if kind == "macro":
                texts.insert(db.Box(left, top, left + swatch, top + px(3)))
            glyphs = text_region(label, px(text))
            glyphs.move(left + swatch + px(text / 2) - glyphs.bbox().left,
                        top + swatch // 2 - glyphs.bbox().center().y)
            texts.insert(glyphs)
        if columns:
            areas[tag] = db.Box(die.left - px(margin), top - px(margin), die.right + px(margin), die.top + px(margin))
        else:
            areas[tag] = db.Box(die.left - px(margin), die.bottom - px(margin),
                                left + px(column_width), die.top + px(margin))
    return picture, areas


def main():
    parser = argparse.ArgumentParser(description="Draw the placed design with each unit in its own colour")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--clock-def", help="DEF with the clock trunk and H-tree routed, if any")
    parser.add_argument("--congestion", help="global route congestion report, whose gcells over capacity are marked")
    parser.add_argument("--out", required=True, help="full-size picture")
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--small-out", help="small picture")
    parser.add_argument("--small-width", type=int, default=600)
    args = parser.parse_args()

    sizes, blocks = read_lefs(args.lef)
    say(f"{len(sizes)} cell sizes, {len(blocks)} macro kinds from {len(args.lef)} LEFs")
    design = Design(args.placed, sizes, blocks)
    say(f"{args.placed}: {len(design.cells)} cells, {len(design.macros)} macros, {len(design.nets)} nets")
    if not design.macros:
        fail("no macros placed")
    owner = assign_units(design)
    clock = read_clock(args.clock_def or args.placed, sizes, design.units, required=not args.congestion)
    congestion = None
    if args.congestion:
        congestion = read_congestion(args.congestion, design.units)
        say(f"{args.congestion}: {len(congestion)} gcells over capacity")

    # Set the legend's text 15 px tall beside the die in the full-size picture, and 10 px in columns below it in
    # the small one
    formats = {"full": (args.width, 15, 0)}
    if args.small_out:
        formats["small"] = (args.small_width, 10, 3)
    picture, areas = build(design, owner, clock, formats, congestion)

    picture.show()
    for tag, path, width in (("full", args.out, args.width), ("small", args.small_out, args.small_width)):
        if path:
            hidden = {name for _, name, _, _, _, _ in picture.layers
                      if name.startswith("legend_") and not name.startswith(f"legend_{tag}")}
            if tag == "small":
                hidden.add("macro_labels")
            picture.render(path, width, hidden, areas[tag])


if __name__ == "__main__":
    main()
