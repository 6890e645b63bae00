#!/usr/bin/env python3
# Frozen macros and power grid

import argparse
import os
import re
import sys
import time
from collections import Counter

START = time.time()
TOKEN = re.compile(r"[()]|[^\s()]+")
WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}


def say(message):
    print(f"check_frozen: [{time.time() - START:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"check_frozen: FAIL: {message}", flush=True)
    sys.exit(1)


# Walk a DEF section's statements, each as its list of words
def statements(handle, section):
    words = []
    for line in handle:
        if line.startswith("END " + section):
            return
        words.extend(TOKEN.findall(line))
        if words and words[-1] == ";":
            yield words
            words = []


def point(words, position, last):
    x = last[0] if words[position + 1] == "*" else int(words[position + 1])
    y = last[1] if words[position + 2] == "*" else int(words[position + 2])
    end = words.index(")", position)
    text = " ".join([str(x), str(y)] + words[position + 3:end])
    return (x, y), f"( {text} )", end + 1


# Split a special net's wiring into shapes: segments with their ends in order, vias at their points, rectangles
def special_shapes(words):
    shapes = []
    position = 0
    while position < len(words):
        word = words[position]
        if word == "+" and words[position + 1] == "RECT":
            layer = words[position + 2]
            first, first_text, position = point(words, position + 3, (0, 0))
            _, second_text, position = point(words, position, first)
            shapes.append(("rect", layer, first_text, second_text))
            continue
        if word == "+" and words[position + 1] in ("POLYGON", "VIA"):
            end = position + 3
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            shapes.append((words[position + 1].lower(), words[position + 2], " ".join(words[position + 3:end])))
            position = end
            continue
        if word not in WIRE_STARTS or (word != "NEW" and words[position - 1] != "+"):
            position += 1
            continue
        # Take a shield's net as part of its kind
        shield = words[position + 1] if word == "SHIELD" else ""
        position += 2 if shield else 1
        layer, width = words[position], words[position + 1]
        position += 2
        options = []
        while words[position] == "+" and words[position + 1] in ("SHAPE", "STYLE"):
            options.append(f"{words[position + 1]} {words[position + 2]}")
            position += 3
        kind = " ".join(([f"SHIELD {shield}"] if shield else []) + options)
        last = None
        drawn = False
        while position < len(words) and words[position] not in ("NEW", "+", ";"):
            if words[position] == "(":
                here, here_text, position = point(words, position, last or (0, 0))
                if last is not None:
                    ends = sorted([here_text, last_text])
                    shapes.append(("wire", layer, width, kind, ends[0], ends[1]))
                    drawn = True
                last, last_text = here, here_text
            elif words[position] == "MASK":
                position += 2
            else:
                via = [words[position]]
                position += 1
                while position < len(words) and words[position] not in ("(", "NEW", "+", ";"):
                    via.append(words[position])
                    position += 1
                shapes.append(("via", layer, width, kind, last_text if last is not None else "", " ".join(via)))
                drawn = True
        if last is not None and not drawn:
            shapes.append(("point", layer, width, kind, last_text))
    return shapes


class Floorplan:
    def __init__(self, path, macros, nets):
        say(f"reading {path}")
        self.units = None
        self.die = None
        self.macros = {}
        self.vias = {}
        self.shapes = {net: Counter() for net in nets}
        self.seen = set()
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = line.split()[3]
                elif line.startswith("DIEAREA"):
                    self.die = " ".join(TOKEN.findall(line)[1:-1])
                elif line.startswith("VIAS "):
                    for words in statements(handle, "VIAS"):
                        self.vias[words[1]] = " ".join(words[2:-1])
                elif line.startswith("COMPONENTS "):
                    for words in statements(handle, "COMPONENTS"):
                        if words[2] in macros:
                            self.macros[words[1].replace("\\", "")] = self.placement(words)
                elif line.startswith("SPECIALNETS "):
                    for words in statements(handle, "SPECIALNETS"):
                        if words[1] in nets:
                            self.seen.add(words[1])
                            self.shapes[words[1]].update(special_shapes(words))
        if self.units is None or self.die is None:
            fail(f"{path} lacks UNITS or DIEAREA")

    @staticmethod
    def placement(words):
        master = words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
                return f"{master} ( {words[index + 2]} {words[index + 3]} ) {words[index + 5]}"
        return f"{master} unplaced"

    def vias_used(self, net):
        return {shape[5].split()[0] for shape in self.shapes[net] if shape[0] == "via"}


def describe(shape):
    return " ".join(part for part in shape if part)


def main():
    parser = argparse.ArgumentParser(description="Compare a stepping's macros and power grid with the reference DEF")
    parser.add_argument("--reference", required=True, help="DEF of the reference stepping")
    parser.add_argument("--def", dest="stepping", required=True, help="DEF of the stepping to check")
    parser.add_argument("--macro", action="append", required=True, help="master name of a macro")
    parser.add_argument("--net", action="append", help="supply net of the grid (default VDD and VSS)")
    args = parser.parse_args()
    nets = args.net or ["VDD", "VSS"]
    for path in (args.reference, args.stepping):
        if not os.path.isfile(path):
            fail(f"no DEF at {path}")

    reference = Floorplan(args.reference, set(args.macro), nets)
    stepping = Floorplan(args.stepping, set(args.macro), nets)

    # Compare units and die
    if reference.units != stepping.units:
        fail(f"DEF units {stepping.units}, reference {reference.units}")
    if reference.die != stepping.die:
        fail(f"die area {stepping.die}, reference {reference.die}")
    say(f"units {reference.units} and die {reference.die} alike")

    # Compare the macros by name
    say(f"macros: {len(reference.macros)} in the reference, {len(stepping.macros)} in the stepping")
    if not reference.macros:
        fail("the reference has no macros of the given masters")
    for name in sorted(set(reference.macros) | set(stepping.macros)):
        if name not in stepping.macros:
            fail(f"macro {name} is missing from the stepping")
        if name not in reference.macros:
            fail(f"macro {name} is not in the reference")
        if reference.macros[name] != stepping.macros[name]:
            fail(f"macro {name} is {stepping.macros[name]}, reference {reference.macros[name]}")
    say(f"macros: {len(reference.macros)} of {len(reference.macros)} keep master, place and orientation")

    # Compare the grid's shapes of each supply net, and the vias they use
    for net in nets:
        if net not in reference.seen:
            fail(f"the reference has no special net {net}")
        if net not in stepping.seen:
            fail(f"the stepping has no special net {net}")
        ours, theirs = reference.shapes[net], stepping.shapes[net]
        say(f"{net}: {sum(ours.values())} shapes in the reference, {sum(theirs.values())} in the stepping")
        missing = sorted((ours - theirs).elements(), key=describe)
        extra = sorted((theirs - ours).elements(), key=describe)
        if missing or extra:
            firsts = [f"first missing: {describe(missing[0])}"] if missing else []
            firsts += [f"first added: {describe(extra[0])}"] if extra else []
            fail(f"{net}: the stepping misses {len(missing)} of the reference's shapes and adds {len(extra)}, "
                 + ", ".join(firsts))
        used = reference.vias_used(net)
        for via in sorted(used):
            if reference.vias.get(via) != stepping.vias.get(via):
                fail(f"{net}: via {via} is defined as '{stepping.vias.get(via)}', reference '{reference.vias.get(via)}'")
        say(f"{net}: shapes alike, {len(used)} via definitions alike")

    say("PASS")


if __name__ == "__main__":
    main()
