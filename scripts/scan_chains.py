#!/usr/bin/env python3
# Scan chain trace

import argparse
import os
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
# Antenna diodes hang on nets without taking part in the logic
DIODE = re.compile(r"sg13g2_antennanp")
FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl[lh]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
SCAN_OUT_GATE = re.compile(r"sg13g2_and2_")

# First-stage registers of sync_2ff and reset_sync
FIRST_STAGES = {"meta", "stage1"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,=:;]")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def fail_usage(message):
    sys.exit(f"scan_chains: {message}")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.parse(tokens, top)
        self.index_pins()

    # Walk the statements of the top module
    def parse(self, tokens, top):
        position = 0
        while position < len(tokens) and not (tokens[position] == "module" and tokens[position + 1] == top):
            position += 1
        if position == len(tokens):
            fail_usage(f"no module {top}")
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            end = position
            while tokens[end] != ";":
                end += 1
            self.statement(tokens[position:end])
            position = end + 1

    def statement(self, words):
        kind = words[0]
        if kind in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            width = None
            rest = words[1:]
            if rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name != ",":
                    self.widths[self.name(name)] = width
        elif kind == "assign":
            split = words.index("=")
            left = self.bits(words[1:split])
            right = self.bits(words[split + 1:])
            for target, source in zip(left, right):
                if target and source:
                    self.join(target, source)
        else:
            self.instance(words)

    def instance(self, words):
        master, name = words[0], self.name(words[1])
        pins = {}
        position = 3
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            pin = words[position + 1]
            depth = 0
            start = position + 3
            end = start
            while depth or words[end] != ")":
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            for bit, net in enumerate(reversed(self.bits(words[start:end]))):
                if net:
                    pins[pin if bit == 0 else f"{pin}[{bit}]"] = net
            position = end + 1
        self.instances[name] = (master, pins)

    # Split an expression into nets, most significant first, constants as None
    def bits(self, words):
        if not words:
            return []
        if words[0] == "{":
            nets = []
            group = []
            for word in words[1:-1] + [","]:
                if word == "," and group:
                    nets += self.bits(group)
                    group = []
                elif word != ",":
                    group.append(word)
            return nets
        if "'" in words[0]:
            return [None]
        name = self.name(words[0])
        if len(words) == 4:
            return [f"{name}[{words[2]}]"]
        if len(words) == 6:
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        width = self.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    @staticmethod
    def name(word):
        if word.startswith("\\"):
            word = word[1:]
            return word if SIMPLE.match(word) else "\\" + word
        return word

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    # Index drivers and loads by net
    def index_pins(self):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            diode = bool(DIODE.match(master))
            for pin, net in list(pins.items()):
                net = self.find(net)
                pins[pin] = net
                if diode:
                    continue
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def port_bits(self, name):
        width = self.widths.get(name)
        if not width:
            return [name]
        high, low = width
        return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]

    # Follow a net back through buffers and inverters to the port or cell output that drives it
    def source(self, net):
        inverted = False
        for _ in range(1000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("port" if not drivers else "multiple", net, inverted)
            name, _pin = drivers[0]
            master = self.master(name)
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return ("cell", name, inverted)
            inverted ^= bool(INVERTER.match(master))
            net = self.pin(name, "A")
        return ("deep", net, inverted)


def short(name):
    return name[1:] if name.startswith("\\") else name


def register(name):
    base = short(name).split("$")[0]
    base = re.sub(r"\[\d+\]$", "", base)
    return base.rsplit(".", 1)[-1]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="stroker")
    parser.add_argument("--out", required=True, help="chain lengths and order")
    parser.add_argument("--include", help="chain lengths as a SystemVerilog include")
    args = parser.parse_args()

    errors = []

    def error(message):
        errors.append(message)
        print(f"scan_chains: error: {message}", flush=True)

    # Read the netlist
    print(f"scan_chains: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist, args.top)
    flops = sorted(name for name, (master, _pins) in netlist.instances.items() if FLOP.match(master))
    print(f"scan_chains: {len(netlist.instances)} instances, {len(flops)} scan flops", flush=True)
    scan_en = netlist.find("scan_en")
    inputs = netlist.port_bits("scan_in")
    outputs = netlist.port_bits("scan_out")
    if len(inputs) != len(outputs):
        fail_usage(f"{len(inputs)} scan inputs but {len(outputs)} scan outputs")

    # Check that shift reaches every flop
    unshifted = [name for name in flops if netlist.source(netlist.pin(name, "SCE")) != ("port", scan_en, False)]
    if unshifted:
        names = ", ".join(short(name) for name in unshifted[:5])
        error(f"{len(unshifted)} flops have SCE not driven from scan_en: {names}")

    # Find the AND gate in front of each scan output
    gates = {}
    for index, port in enumerate(outputs):
        kind, gate, inverted = netlist.source(netlist.find(port))
        if kind != "cell" or inverted or not SCAN_OUT_GATE.match(netlist.master(gate)):
            error(f"{port} is not driven by an AND gate ({kind} {short(gate)})")
            continue
        enables = [pin for pin in ("A", "B") if netlist.source(netlist.pin(gate, pin)) == ("port", scan_en, False)]
        if len(enables) != 1:
            error(f"{port}: gate {short(gate)} has {len(enables)} inputs from scan_en")
            continue
        gates[gate] = (index, "B" if enables[0] == "A" else "A")

    # List the scan pins on a net and behind its buffers and inverters, with their polarity, and every other load
    def scan_loads(net):
        found, others = [], []
        pending, seen = [(net, False)], set()
        while pending:
            net, inverted = pending.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for name, pin in netlist.loads.get(net, []):
                master = netlist.master(name)
                if BUFFER.match(master) and pin == "A":
                    pending.append((netlist.pin(name, "X"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((netlist.pin(name, "Y"), not inverted))
                elif (FLOP.match(master) and pin == "SCD") or (LATCH.match(master) and pin == "D"):
                    found.append((name, pin, inverted))
                elif name in gates and gates[name][1] == pin:
                    found.append((name, pin, inverted))
                else:
                    others.append((name, pin))
        return found, others

    # Trace each chain from its scan input
    owner = {}
    chains = []
    for index, port in enumerate(inputs):
        chain = []
        net = netlist.find(port)
        where = port
        strict = True
        while True:
            found, others = scan_loads(net)
            if strict and others:
                names = ", ".join(f"{short(name)}/{pin}" for name, pin in others[:3])
                error(f"chain {index}: {where} reaches non-scan pins: {names}")
            if not found:
                error(f"chain {index}: break after {where}, position {len(chain)}, no scan pin beyond it")
                break
            if len(found) > 1:
                names = ", ".join(f"{short(name)}/{pin}" for name, pin, _inverted in found[:3])
                error(f"chain {index}: {where} forks to {names}")
                break
            name, pin, inverted = found[0]
            if inverted:
                error(f"chain {index}: {where} reaches {short(name)}/{pin} inverted")
            if name in gates:
                if gates[name][0] != index:
                    error(f"chain {index}: ends at scan_out[{gates[name][0]}]")
                break
            if name in owner:
                if owner[name] == index:
                    error(f"chain {index}: loop back to {short(name)}")
                else:
                    error(f"chain {index}: joins chain {owner[name]} at {short(name)}")
                break
            owner[name] = index
            chain.append(name)
            where = short(name)
            net = netlist.pin(name, "Q")
            strict = bool(LATCH.match(netlist.master(name)))
            if net is None:
                error(f"chain {index}: {where} has no Q")
                break
        length = sum(1 for name in chain if FLOP.match(netlist.master(name)))
        print(f"scan_chains: chain {index} of {length} flops", flush=True)
        chains.append(chain)

    # Account for every flop
    stray = [name for name in flops if name not in owner]
    if stray:
        names = ", ".join(short(name) for name in stray[:5])
        error(f"{len(stray)} flops are on no chain: {names}{' ...' if len(stray) > 5 else ''}")

    # Find closed loops among the flops left over
    successor = {}
    for name in stray:
        found, _others = scan_loads(netlist.pin(name, "Q"))
        if found and found[0][0] not in gates:
            successor[name] = found[0][0]
    state = {}
    for start in stray:
        path = []
        name = start
        while name in successor and name not in state:
            state[name] = start
            path.append(name)
            name = successor[name]
        if name in state and state[name] == start:
            loop = path[path.index(name):]
            error(f"loop of {len(loop)} flops, not reached from a scan input: {short(loop[0])}")

    # Keep synchronizer first stages off the chain ends
    for index, chain in enumerate(chains):
        last = [name for name in chain if FLOP.match(netlist.master(name))][-1:]
        if last and register(last[0]) in FIRST_STAGES:
            error(f"chain {index}: ends on the synchronizer first stage {short(last[0])}")

    # Write the lengths and the order
    lengths = [sum(1 for name in chain if FLOP.match(netlist.master(name))) for chain in chains]
    balance = max(lengths) - min(lengths)
    print(f"scan_chains: lengths {min(lengths)} to {max(lengths)}, balance {balance}", flush=True)
    with open(args.out, "w") as handle:
        handle.write(f"# {args.netlist}\n")
        for index, length in enumerate(lengths):
            handle.write(f"chain {index} {length}\n")
        handle.write(f"balance {balance}\n")
        for index, chain in enumerate(chains):
            position = 0
            for name in chain:
                master = netlist.master(name)
                if FLOP.match(master):
                    position += 1
                    handle.write(f"{index} {position} {short(name)} {master}\n")
                else:
                    handle.write(f"{index} - {short(name)} {master}\n")

    # Give the simulation lengths only from a clean trace
    if args.include and os.path.exists(args.include):
        os.remove(args.include)
    if errors:
        sys.exit(f"scan_chains: FAIL, {len(errors)} errors")
    if args.include:
        with open(args.include, "w") as handle:
            handle.write(f"localparam int CHAINS = {len(lengths)};\n")
            handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
    print(f"scan_chains: PASS, {len(chains)} chains, {sum(lengths)} flops", flush=True)


if __name__ == "__main__":
    main()
