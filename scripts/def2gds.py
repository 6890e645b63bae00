#!/usr/bin/env python3
# DEF to GDS merge

import argparse
import gzip
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

START = time.time()


def say(message):
    print(f"def2gds: [{time.time() - START:6.1f} s] {message}", flush=True)


def fail(message):
    sys.exit(f"def2gds: error: {message}")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


# Read the facts the checks compare against, straight from the DEF text
def read_def_facts(path):
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
        text = handle.read()
    facts = {}
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not (design and units and die):
        fail(f"{path} lacks DESIGN, UNITS or DIEAREA")
    facts["design"] = design.group(1)
    facts["units"] = int(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    facts["die"] = (min(p[0] for p in points), min(p[1] for p in points),
                    max(p[0] for p in points), max(p[1] for p in points))

    components = section(text, "COMPONENTS")
    facts["masters"] = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
    facts["pins"] = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\b", section(text, "PINS"), re.M))

    # Take every word that follows a route point as a via name, after an optional MASK
    route_vias = Counter()
    keywords = {"NEW", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP"}
    for name in ("SPECIALNETS", "NETS"):
        for via in re.findall(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s()*;+]*)", section(text, name)):
            if via not in keywords:
                route_vias[via] += 1
    facts["route_vias"] = route_vias
    return facts


# Parse the layer map into the metals' drawn, pin and label layers and the via layers
def read_layer_map(path):
    metals, pins, labels, vias = {}, {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit():
                continue
            name, purposes, pair = fields[0], fields[1].split(","), (int(fields[2]), int(fields[3]))
            if "NET" in purposes:
                metals[name] = pair
            elif "PIN" in purposes and "VIA" not in purposes:
                pins.setdefault(name, pair)
            elif name == "NAME" and purposes[0].endswith("/PIN"):
                labels[purposes[0].split("/")[0]] = pair
            elif "VIA" in purposes:
                vias[name] = pair
    pins = {name: pair for name, pair in pins.items() if name in metals}
    if not metals or not vias or not labels:
        fail(f"{path} names no metal, via or pin label layers")
    return metals, pins, labels, vias


# Count shapes per layer as if flattened, optionally leaving out the subtrees of some cells
def flat_counts(layout, top, layers, skip=()):
    multiplicity = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = multiplicity.get(index, 0)
        if count == 0 or index in skip:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            multiplicity[instance.cell_index] += count * size
    result = Counter()
    for index, count in multiplicity.items():
        if index in skip:
            continue
        cell = layout.cell(index)
        for key, layer in layers.items():
            result[key] += count * cell.shapes(layer).size()
    return result


def main():
    parser = argparse.ArgumentParser(description="Merge a DEF with the cells' GDS into one GDS file.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF file, technology LEF first (repeat)")
    parser.add_argument("--gds", action="append", required=True, help="GDS file with cell layouts (repeat)")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the platform")
    parser.add_argument("--lyt", help="KLayout technology whose LEF/DEF reader options are the base")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    # Resolve every input against the working folder and see that it exists
    paths = [args.def_file, args.map] + args.lef + args.gds + ([args.lyt] if args.lyt else [])
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail("missing input: " + " ".join(missing))
    lefs = [os.path.abspath(path) for path in args.lef]
    gds_files = [os.path.abspath(path) for path in args.gds]

    say(f"scanning {args.def_file}")
    facts = read_def_facts(args.def_file)
    metals, pin_layers, label_layers, vias = read_layer_map(args.map)
    say(f"design {facts['design']}, {sum(facts['masters'].values())} components of "
        f"{len(facts['masters'])} cells, {len(facts['pins'])} pins, "
        f"{sum(facts['route_vias'].values())} vias in the routes")

    # Set up the reader
    options = db.LoadLayoutOptions()
    if args.lyt:
        technology = db.Technology()
        technology.load(os.path.abspath(args.lyt))
        options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.map_file = os.path.abspath(args.map)
    config.paths_relative_to_cwd = True
    # Read no LEF from the DEF's own folder, so that only the files named here define cells and vias
    config.read_lef_with_def = False
    # Keep the LEF macros as empty placeholders, because the GDS files provide their layout
    config.macro_resolution_mode = 2
    prefix = config.via_cellname_prefix
    options.lefdef_config = config

    # Read the DEF
    layout = db.Layout()
    say(f"reading DEF with {len(lefs)} LEF files")
    layout.read(os.path.abspath(args.def_file), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]
    if top.name != facts["design"]:
        say(f"renaming top cell {top.name} to {facts['design']}")
        top.name = facts["design"]
    say(f"read {layout.cells()} cells, {top.child_instances()} instances in {top.name}")

    # Drop the map's layer names, so that the cells' GDS layers join the same layers
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layout.set_info(index, db.LayerInfo(info.layer, info.datatype))
    drawn = {name: layout.layer(*pair) for name, pair in {**metals, **vias}.items()}
    via_layers = {name: drawn[name] for name in vias}

    # Count the DEF's own via shapes before any cell is filled. The reader only warns about a via it cannot
    # build, so check both that vias exist and that every via named in the routes has its cell.
    library = {layout.cell(name).cell_index() for name in facts["masters"] if layout.has_cell(name)}
    routing_vias = flat_counts(layout, top, via_layers, skip=library)
    failures = []
    if sum(routing_vias.values()) == 0:
        failures.append("the top cell has no shapes on any via layer; the vias were lost in the DEF read "
                        "(is the technology LEF first in the LEF list?)")
    lost = {via: count for via, count in facts["route_vias"].items() if not layout.has_cell(prefix + via)}
    if lost:
        listed = ", ".join(f"{via} ({count})" for via, count in sorted(lost.items())[:8])
        failures.append(f"{sum(lost.values())} route vias of {len(lost)} kinds were not built: {listed}")

    # Fill each placeholder from the first GDS file that has the cell
    sources = {}
    for path in gds_files:
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-9:
            fail(f"{path} has database unit {source.dbu}, the DEF read has {layout.dbu}")
        found = [name for name in facts["masters"] if name not in sources and source.has_cell(name)]
        for name in found:
            sources[name] = source
        say(f"loaded {os.path.basename(path)}: {source.cells()} cells, {len(found)} used here")

    # Copy each tree whole. A subcell whose name an earlier file already took gets a $ suffix rather than
    # being shared, because two macro files need not agree on a common cell.
    for name, source in sources.items():
        if not layout.has_cell(name):
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source.cell(name))
        target.ghost_cell = False
    say(f"filled {len(sources)} of {len(facts['masters'])} cells from GDS")

    # Check the cells
    absent = sorted(name for name in facts["masters"] if name not in sources)
    if absent:
        listed = ", ".join(f"{name} ({facts['masters'][name]})" for name in absent[:8])
        failures.append(f"{len(absent)} of {len(facts['masters'])} cells used in the DEF have no layout "
                        f"in the GDS files: {listed}")
    ghosts = sorted(cell.name for cell in layout.each_cell()
                    if cell.is_ghost_cell() and cell.is_empty() and cell.name not in absent)
    if ghosts:
        failures.append(f"{len(ghosts)} cells are still empty placeholders: {', '.join(ghosts[:8])}")

    # Compare the die area with the top cell's extent
    scale = 1.0 / (facts["units"] * layout.dbu)
    die = db.Box(*(round(value * scale) for value in facts["die"]))
    extent = top.bbox()
    if extent != die:
        outside = [instance for instance in top.each_inst() if not instance.bbox().inside(die)]
        listed = ", ".join(f"{instance.cell.name} at {instance.bbox()}" for instance in outside[:5])
        failures.append(f"die area {die} differs from the top cell's extent {extent}"
                        + (f"; outside the die: {listed}" if listed else ""))

    # Check that every DEF pin has a label on a metal's label layer
    labels = set()
    label_count = Counter()
    for name, pair in label_layers.items():
        for shape in top.shapes(layout.layer(*pair)).each(db.Shapes.STexts):
            labels.add(shape.text_string)
            label_count[name] += 1
    unlabelled = sorted(facts["pins"] - labels)
    if unlabelled:
        failures.append(f"{len(unlabelled)} pins have no label: {', '.join(unlabelled[:8])}")

    if failures:
        if os.path.exists(args.out):
            os.remove(args.out)
        for message in failures:
            print(f"def2gds: error: {message}", file=sys.stderr, flush=True)
        sys.exit(f"def2gds: failed checks: {len(failures)}, no GDS written")
    say(f"checks passed: every cell laid out, die {die.to_dtype(layout.dbu)} um, {len(facts['pins'])} pins labelled")

    # Write the GDS
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # Leave the timestamps zero, so that a rerun on the same inputs writes the same bytes
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    say(f"wrote {args.out} ({os.path.getsize(args.out) / 1e6:.1f} MB)")

    # Summarize
    routing = flat_counts(layout, top, drawn, skip=library)
    total = flat_counts(layout, top, drawn)
    pins = {name: layout.layer(*pair) for name, pair in pin_layers.items()}
    pin_shapes = flat_counts(layout, top, pins, skip=library)
    via_instances = sum(1 for instance in top.each_inst() if instance.cell.name.startswith(prefix))
    print(f"\n{top.name}: {layout.cells()} cells, {sum(facts['masters'].values())} cell instances, "
          f"{via_instances} via instances in the top cell")
    for name, count in facts["masters"].most_common():
        if not name.startswith("sg13g2_"):
            print(f"  {name}: {count}")
    print(f"\n{'layer':<10} {'gds':>7} {'from DEF':>10} {'flattened':>11} {'pins':>6} {'labels':>7}")
    for name in list(metals) + list(vias):
        layer, datatype = (metals | vias)[name]
        pin_text = f"{pin_shapes[name]:>6} {label_count[name]:>7}" if name in metals else ""
        print(f"{name:<10} {layer:>4}/{datatype:<2} {routing[name]:>10} {total[name]:>11} {pin_text}")
    say("done")


if __name__ == "__main__":
    main()
