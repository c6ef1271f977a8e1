#!/usr/bin/env python3

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from itertools import permutations

from layout_reader import kit_lefs, read_lef

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01]+|\d+|\S")
CELL_CLASS = re.compile(r"^(.*?)x(p?\d+)f?_ASAP7_75t_(R|L|SL)$")
AND_OR_GROUPS = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
ALL_SYMMETRIC = re.compile(r"^(N?AND\d|N?OR\d|XN?OR2|MAJI?|FA)$")
BUFFER_CLASS = re.compile(r"^(BUF|HB\d)$")
REGISTER_CLASS = re.compile(r"^(DFFHQN|SDFH)$")
SCAN_PORTS = re.compile(r"^scan_(in|out)\[")
SCAN_TWINS = {"DFFHQN": "SDFH"}
LIBRARY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF")
NEW_CELL_PREFIX = "eco_gate_"
NEW_NET_PREFIX = "eco_net_"


class Unmapped(Exception):
    pass


def cell_class(master):
    match = CELL_CLASS.match(master)
    return match.group(1) if match else master


# CELL FUNCTIONS
# Sums of products from the slow corner's Liberty, as lists of terms, each a
# list of (pin, true) literals.
def read_functions(platform):
    functions = {}
    lib_dir = os.path.join(platform, "lib", "NLDM")
    for name in sorted(os.listdir(lib_dir)):
        if not any(name.startswith(f"asap7sc7p5t_{group}_") for group in LIBRARY_GROUPS) or "_SS_" not in name:
            continue
        opener = gzip.open if name.endswith(".gz") else open
        cell = None
        pin = None
        with opener(os.path.join(lib_dir, name), "rt") as library:
            for line in library:
                match = re.match(r'\s*(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    if match.group(1) == "cell":
                        cell = match.group(2)
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = sum_of_products(match.group(1))
    return functions


def sum_of_products(text):
    text = text.strip()
    if text == "0":
        return []
    if text == "1":
        return [[]]
    terms = []
    for product in text.split("+"):
        literals = []
        for literal in product.replace("(", " ").replace(")", " ").split("*"):
            literal = literal.strip()
            if literal.startswith("!"):
                literals.append((literal[1:].strip(), False))
            elif literal:
                literals.append((literal, True))
        terms.append(literals)
    return terms


# NETLIST
# Flat gate netlists only. Names are kept as the layout database spells them:
# an escaped identifier has its brackets escaped, a bus bit does not.
class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.kind = cell_class(master)
        self.inputs = {}
        self.outputs = {}


class Netlist:
    def __init__(self, path, masters, tag):
        self.path = path
        self.tag = tag
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.read(path, masters)
        self.input_set = set(self.inputs)
        self.output_set = set(self.outputs)

    def read(self, path, masters):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        buses = {}
        directions = {}

        def name_at(index):
            token = tokens[index]
            if token.startswith("\\"):
                return token[1:].replace("[", "\\[").replace("]", "\\]"), index + 1
            if index + 1 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                return f"{token}[{tokens[index + 2]}]", index + 4
            return token, index + 1

        def expression(index):
            if tokens[index] == "{":
                bits = []
                index += 1
                while tokens[index] != "}":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    more, index = expression(index)
                    bits.extend(more)
                return bits, index + 1
            if "'" in tokens[index]:
                value = tokens[index].split("'")[1][1:]
                return [f"1'b{bit}" for bit in value], index + 1
            name, after = name_at(index)
            if name in buses and not name.endswith("]"):
                high, low = buses[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], after
            return [name], after

        position = tokens.index("module")
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                bus = None
                if tokens[position] == "[":
                    bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name, position = name_at(position)
                    if bus:
                        buses[name] = bus
                    if token != "wire":
                        directions[name] = token
                    separator = tokens[position]
                    position += 1
                    if separator == ";":
                        break
                continue
            if token == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            master = token
            name, position = name_at(position + 1)
            instance = Instance(name, master)
            lef = masters.get(master)
            if lef is None:
                raise ValueError(f"{path}: no LEF for {master} ({name})")
            position += 1
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                bits = []
                if tokens[position] != ")":
                    bits, position = expression(position)
                position += 1
                pin_bits = [pin] if len(bits) == 1 and pin in lef.pins else \
                    [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(pin_bits, bits):
                    direction = lef.pins.get(pin_bit)
                    if direction is None:
                        raise ValueError(f"{path}: {master} has no pin {pin_bit}")
                    if direction == "OUTPUT":
                        instance.outputs[pin_bit] = net
                        self.driver[net] = (instance, pin_bit)
                    else:
                        instance.inputs[pin_bit] = net
                        self.loads.setdefault(net, []).append((instance, pin_bit))
            position += 2
            self.instances[name] = instance
        for name, direction in directions.items():
            bits = [name] if name not in buses else \
                [f"{name}[{bit}]" for bit in range(min(buses[name]), max(buses[name]) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)

    # Driver of a net behind its buffers, as the net at the driver's output
    # and the driver, or None for a port or a constant.
    def source(self, net):
        for _ in range(256):
            if net in self.input_set or net not in self.driver:
                return net, None
            instance, pin = self.driver[net]
            if not BUFFER_CLASS.match(instance.kind):
                return net, (instance, pin)
            net = instance.inputs["A"]
        raise ValueError(f"{self.path}: a loop of buffers at {net}")

    # Loads of a net beyond its buffers, an output port as ("port", name).
    def sinks(self, net):
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.output_set:
                found.append(("port", current))
            for instance, pin in self.loads.get(current, []):
                if BUFFER_CLASS.match(instance.kind):
                    stack.extend(instance.outputs.values())
                else:
                    found.append((instance, pin))
        return found


def is_register(instance):
    return REGISTER_CLASS.match(instance.kind) is not None


def is_leaf(instance, macros):
    return is_register(instance) or instance.kind == "ICG" or instance.master in macros


def pin_is_clock(instance, pin, macros):
    if is_register(instance) or instance.kind == "ICG":
        return pin == "CLK"
    return instance.master in macros and pin == "clk"


def input_groups(instance):
    pins = sorted(instance.inputs)
    if ALL_SYMMETRIC.match(instance.kind):
        return [pins]
    if AND_OR_GROUPS.match(instance.kind):
        groups = {}
        for pin in pins:
            groups.setdefault(pin[0], []).append(pin)
        return [groups[letter] for letter in sorted(groups)]
    return [[pin] for pin in pins]


# ENDPOINTS
# Register and clock gate inputs, macro inputs and output ports, each by a
# name that all three netlists share. Scan pins are left out.
def endpoints(netlist, macros):
    found = {}
    for instance in netlist.instances.values():
        if is_leaf(instance, macros):
            for pin, net in instance.inputs.items():
                if pin not in ("SE", "SI") or instance.kind == "ICG":
                    found[(instance.name, pin)] = net
    for port in netlist.outputs:
        if not SCAN_PORTS.match(port):
            found[("port", port)] = port
    return found


# EQUIVALENCE CLASSES
# The netlists are written as logic between shared leaves (ports, register
# and clock gate outputs, macro outputs, by name), and ABC proves which nets
# of them are equal or complementary.
class Classes:
    def __init__(self, netlists, functions, macros, work, conflicts=2000):
        self.functions = functions
        self.macros = macros
        self.names = {}
        self.leaves = {}
        self.parent = {}
        self.ties = {}
        self.written = set()
        files = {}
        for netlist in netlists:
            files[netlist.tag] = os.path.join(work, f"{netlist.tag}.blif")
            self.write_blif(files[netlist.tag], netlist)
        # Structurally equal nodes of one file keep one name between them, so
        # each netlist is a file of its own and every pair is compared.
        tags = [netlist.tag for netlist in netlists]
        for index, first in enumerate(tags):
            for second in tags[index + 1:]:
                listing = os.path.join(work, f"{first}_{second}.txt")
                log = os.path.join(work, f"{first}_{second}.log")
                with open(log, "w") as out:
                    status = subprocess.call(
                        ["yosys-abc", "-c", f"dump_equiv -C {conflicts} {files[first]} {files[second]} {listing}"],
                        stdout=out, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
                if status != 0 or not os.path.exists(listing):
                    raise Unmapped(f"the equivalence classes could not be computed (see {log})")
                self.read_listing(listing)
        self.join_duplicates(netlists)

    # Gates with the same function of the same classes are equal too. These
    # are the names that the listings can leave out.
    def join_duplicates(self, netlists):
        while True:
            seen = {}
            joined = 0
            for netlist, instance in [(n, i) for n in netlists for i in n.instances.values()]:
                if is_leaf(instance, self.macros) or not instance.outputs:
                    continue
                function = self.functions[instance.master]
                inputs = {pin: self.key(netlist, net) for pin, net in instance.inputs.items()}
                for pin, net in instance.outputs.items():
                    terms = []
                    for term in function[pin]:
                        literals = sorted((inputs[p][0], inputs[p][1] ^ (not value)) for p, value in term)
                        terms.append(tuple(literals))
                    signature = tuple(sorted(terms))
                    name = self.blif_name(netlist, net)
                    if signature in seen and self.find(seen[signature]) != self.find(name):
                        self.join(seen[signature], name, False)
                        joined += 1
                    seen.setdefault(signature, name)
            if not joined:
                return

    def blif_name(self, netlist, net):
        key = (netlist.tag, net)
        if key not in self.names:
            leaf = self.leaf_key(netlist, net)
            if leaf is not None:
                self.names[key] = self.leaves.setdefault(leaf, f"leaf{len(self.leaves)}")
            else:
                self.names[key] = f"{netlist.tag}{len(self.names)}"
        return self.names[key]

    def leaf_key(self, netlist, net):
        if net in netlist.input_set:
            return ("port", net)
        if net not in netlist.driver:
            return ("undriven", netlist.tag, net)
        instance, pin = netlist.driver[net]
        if is_leaf(instance, self.macros):
            return (instance.name, pin)
        return None

    def write_blif(self, path, netlist, cuts=None, extra=(), old_names=None, named_outputs=None, more_inputs=()):
        cuts = cuts or {}
        old_names = old_names or {}

        def name(net):
            return cuts.get(net) or self.blif_name(netlist, net)

        inputs = set()
        outputs = set()
        gates = []
        for instance in netlist.instances.values():
            if is_leaf(instance, self.macros) or not instance.outputs:
                continue
            function = self.functions.get(instance.master)
            if function is None:
                raise Unmapped(f"no function for {instance.master} ({instance.name})")
            for pin, net in instance.outputs.items():
                if net in cuts and net not in old_names:
                    continue
                output = old_names.get(net) or name(net)
                nets = {p: name(n) for p, n in instance.inputs.items()}
                gates.append((output, nets, function[pin]))
                if function[pin] in ([], [[]]):
                    self.ties[output] = ("constant", bool(function[pin]))
        for instance, pin, renamed, *terms in extra:
            if instance is None:
                gates.append((pin, dict(renamed), terms[0]))
                inputs.update(n for _, n in renamed if n.startswith("leaf"))
                continue
            nets = {p: renamed[n] for p, n in instance.inputs.items()}
            gates.append((renamed[instance.outputs[pin]], nets, self.functions[instance.master][pin]))
            inputs.update(n for n in nets.values() if n.startswith("leaf"))
        inputs -= set(cuts.values())
        for net in list(netlist.loads) + netlist.outputs:
            if name(net).startswith("leaf"):
                inputs.add(name(net))
        if named_outputs is None:
            for net in endpoints(netlist, self.macros).values():
                outputs.add(name(net))
        else:
            for output, net in named_outputs.items():
                outputs.add(output)
                gates.append((output, {"A": name(net)}, [[("A", True)]]))
                if name(net).startswith("leaf"):
                    inputs.add(name(net))
        inputs |= set(more_inputs)
        with open(path, "w") as out:
            out.write(f".model {netlist.tag}\n")
            out.write(".inputs " + " ".join(sorted(inputs)) + "\n")
            out.write(".outputs " + " ".join(sorted(outputs)) + "\n")
            for output, nets, terms in gates:
                columns = sorted(set(nets.values()))
                rows = []
                for term in terms:
                    row = {}
                    consistent = True
                    for pin, value in term:
                        column = nets[pin]
                        if row.get(column, value) != value:
                            consistent = False
                        row[column] = value
                    if consistent:
                        rows.append("".join("-" if c not in row else "1" if row[c] else "0" for c in columns))
                out.write(".names " + " ".join(columns + [output]) + "\n")
                for row in rows:
                    out.write(f"{row} 1\n" if columns else "1\n")
            out.write(".end\n")

    # Endpoints that are equal once each cut net of the layout is driven by
    # a copy of the logic behind its net of the changed RTL, proved like the
    # classes above.
    def equal_with_cuts(self, layout, eco, cuts, keys, work):
        layout_file = os.path.join(work, "layout_cut.blif")
        extra = []
        copied = set()
        for cut in cuts:
            stack = [cut.target]
            while stack:
                net = stack.pop()
                if net in copied or net not in eco.driver or is_leaf(eco.driver[net][0], self.macros):
                    continue
                copied.add(net)
                instance, pin = eco.driver[net]
                extra.append((instance, pin))
                stack.extend(instance.inputs.values())
        renamed = {}
        for instance, pin in extra:
            for net in list(instance.inputs.values()) + [instance.outputs[pin]]:
                name = self.blif_name(eco, net)
                renamed[net] = name if name.startswith("leaf") else "copy_" + name
        gates = [(instance, pin, renamed) for instance, pin in extra]
        names = {}
        old_names = {}
        for index, cut in enumerate(cuts):
            names[cut.net] = f"cut{index}"
            target = renamed.get(cut.target) or self.blif_name(eco, cut.target)
            if cut.operation is None:
                gates.append((None, f"cut{index}", [("A", target)], [[("A", True)]]))
            else:
                old_names[cut.net] = f"old{index}"
                terms = [[("A", True), ("B", not cut.inverted)]] if cut.operation == "and" else \
                    [[("A", True)], [("B", not cut.inverted)]]
                gates.append((None, f"cut{index}", [("A", f"old{index}"), ("B", target)], terms))
        self.write_blif(layout_file, layout, names, gates, old_names)
        eco_file = os.path.join(work, "eco_cut.blif")
        if not os.path.exists(eco_file) or eco_file not in self.written:
            self.write_blif(eco_file, eco)
            self.written.add(eco_file)
        listing = os.path.join(work, "cut.txt")
        with open(os.path.join(work, "cut.log"), "w") as out:
            subprocess.call(["yosys-abc", "-c", f"dump_equiv -C 5000 {layout_file} {eco_file} {listing}"],
                            stdout=out, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
        if not os.path.exists(listing):
            return set()
        classes = {}
        with open(listing) as text:
            for line in text:
                parts = line.strip().split(":")
                if len(parts) >= 3 and parts[0].isdigit():
                    classes[(parts[1], parts[-1])] = (parts[0], parts[2] == "NOT")
        layout_ends = endpoints(layout, self.macros)
        eco_ends = endpoints(eco, self.macros)
        names = {cut.net: f"cut{i}" for i, cut in enumerate(cuts)}
        proved = set()
        for key in keys:
            first = names.get(layout_ends[key]) or self.blif_name(layout, layout_ends[key])
            second = self.blif_name(eco, eco_ends[key])
            found = classes.get((layout.tag, first))
            if first == second or (found is not None and found == classes.get((eco.tag, second))):
                proved.add(key)
        return proved

    # Equivalence of two netlists at the given endpoints, by ABC's complete
    # combinational check.
    def prove(self, first, second, keys, work):
        files = []
        leaves = set()
        for netlist in (first, second):
            for net in list(netlist.loads) + netlist.outputs:
                if self.blif_name(netlist, net).startswith("leaf"):
                    leaves.add(self.blif_name(netlist, net))
        for netlist in (first, second):
            ends = endpoints(netlist, self.macros)
            path = os.path.join(work, f"proof_{netlist.tag}.blif")
            self.write_blif(path, netlist, named_outputs={f"end{i}": ends[key] for i, key in enumerate(keys)},
                            more_inputs=leaves)
            files.append(path)
        log = os.path.join(work, "proof.log")
        with open(log, "w") as out:
            subprocess.call(["yosys-abc", "-c", f"cec -T 1200 -C 1000000 {files[0]} {files[1]}"],
                            stdout=out, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
        with open(log) as text:
            result = text.read()
        return "Networks are equivalent" in result, log

    # Classes of all listings are joined, each name with its polarity to the
    # class's first name.
    def find(self, name):
        inverted = False
        while name in self.parent:
            name, flip = self.parent[name]
            inverted ^= flip
        return name, inverted

    def join(self, first, second, inverted):
        root_first, flip_first = self.find(first)
        root_second, flip_second = self.find(second)
        if root_first != root_second:
            self.parent[root_second] = (root_first, flip_first ^ flip_second ^ inverted)

    def read_listing(self, path):
        classes = {}
        with open(path) as listing:
            for line in listing:
                parts = line.strip().split(":")
                if len(parts) < 3 or not parts[0].isdigit():
                    continue
                classes.setdefault(parts[0], []).append((parts[-1], parts[2] == "NOT"))
        for members in classes.values():
            first, first_inverted = members[0]
            for name, inverted in members[1:]:
                self.join(first, name, first_inverted ^ inverted)

    # Class and polarity of a net: equal nets share both, complements differ
    # in polarity only.
    def key(self, netlist, net):
        name = self.blif_name(netlist, net)
        if name in self.ties:
            return self.ties[name]
        return self.find(name)

    def same(self, first, second):
        return self.key(*first) == self.key(*second)



# SIMULATION
# Random words on the leaves, the same for every netlist, and each gate's
# sum of products on them, all patterns at once.
# A quarter of the patterns give the same value to every register bit of one
# index, and another quarter the same value to every bit of one register
# word, so that compares of one register's bits with another's, which random
# words almost never make equal, come out true there too.
BIT_INDEX = re.compile(r"\\\[(\d+)\\\]\$")


class Simulator:
    def __init__(self, functions, macros, width=2048, seed=1, aligned=True):
        self.functions = functions
        self.macros = macros
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.random = random.Random(seed)
        self.leaf_values = {}
        self.index_values = {}
        self.aligned = self.mask ^ (self.mask >> (width // 4)) if aligned else 0
        self.uniform_words = (self.mask >> (width // 4)) ^ (self.mask >> (width // 2)) if aligned else 0
        self.word_values = {}
        self.orders = {}

    def order(self, netlist):
        if netlist.tag in self.orders:
            return self.orders[netlist.tag]
        gates = [i for i in netlist.instances.values() if not is_leaf(i, self.macros) and i.outputs]
        waiting = {}
        ready = []
        for gate in gates:
            count = sum(1 for net in gate.inputs.values()
                        if net in netlist.driver and not is_leaf(netlist.driver[net][0], self.macros))
            waiting[gate.name] = count
            if count == 0:
                ready.append(gate)
        order = []
        while ready:
            gate = ready.pop()
            order.append(gate)
            for net in gate.outputs.values():
                for load, _ in netlist.loads.get(net, []):
                    if load.name in waiting:
                        waiting[load.name] -= 1
                        if waiting[load.name] == 0:
                            ready.append(load)
        if len(order) != len(gates):
            raise Unmapped(f"{netlist.path} has a combinational loop")
        self.orders[netlist.tag] = order
        return order

    def leaf(self, netlist, net):
        if net.startswith("1'b"):
            return self.mask if net.endswith("1") else 0
        if net in netlist.input_set:
            key = ("port", net)
        elif net not in netlist.driver:
            key = ("undriven", netlist.tag, net)
        else:
            instance, pin = netlist.driver[net]
            key = (instance.name, pin)
        if key not in self.leaf_values:
            bits = self.random.getrandbits(self.width)
            match = BIT_INDEX.search(key[0]) if key[0] not in ("port", "undriven") else None
            if match and is_register(netlist.driver[net][0]):
                index = int(match.group(1))
                if index not in self.index_values:
                    self.index_values[index] = random.Random(self.seed * 1000003 + index).getrandbits(self.width)
                word = key[0][:match.start()] + key[0][match.end() - 1:]
                if word not in self.word_values:
                    self.word_values[word] = self.random.getrandbits(self.width)
                bits = (bits & ~(self.aligned | self.uniform_words) | self.index_values[index] & self.aligned
                        | self.word_values[word] & self.uniform_words)
            self.leaf_values[key] = bits
        return self.leaf_values[key]

    def gate(self, instance, pin, value):
        result = 0
        for term in self.functions[instance.master][pin]:
            product = self.mask
            for input_pin, positive in term:
                bits = value(instance.inputs[input_pin])
                product &= bits if positive else self.mask ^ bits
            result |= product
        return result

    def evaluate(self, netlist):
        values = {}

        def value(net):
            found = values.get(net)
            return found if found is not None else self.leaf(netlist, net)

        for instance in self.order(netlist):
            for pin, net in instance.outputs.items():
                values[net] = self.gate(instance, pin, value)
        return values


# A layout net that takes the function of a net of the changed RTL, or of
# a gate of its own old value and such a net.
class Cut:
    def __init__(self, net, target, operation=None, inverted=False):
        self.net = net
        self.target = target
        self.operation = operation
        self.inverted = inverted

    def describe(self):
        if self.operation is None:
            return f"the function of {self.target}"
        other = ("not " if self.inverted else "") + self.target
        return f"its old value {self.operation.upper()} {other}"


# LAYOUT PATCH
class Patch:
    def __init__(self, base, eco, routed, classes, simulator, macros, work):
        self.simulator = simulator
        self.work = work
        self.cuts = []
        self.base = base
        self.eco = eco
        self.routed = routed
        self.classes = classes
        self.macros = macros
        self.routed_by_class = {}
        for net in sorted(set(routed.driver) | routed.input_set):
            self.routed_by_class.setdefault(classes.key(routed, net), []).append(net)
        self.alignments = {}
        self.carried = {}
        self.modified = set()
        self.resolved = {}
        self.new_cells = {}
        self.new_nets = []
        self.connections = []
        self.reconnections = []
        self.unhooked = []
        self.redirected = []
        self.building = set()
        self.new_flops = []
        self.pending_inputs = []

    def eco_key(self, net):
        return self.classes.key(self.eco, net)

    def routed_key(self, net):
        return self.classes.key(self.routed, net)

    # CUTS
    # Where one net of the layout, or two, given a new function, mend a group
    # of changed endpoints, those nets are driven again and the logic behind
    # the endpoints stays. The random patterns say, for each candidate, which
    # values of it mend the endpoints behind it and what they must be where
    # it matters. Nets of the changed RTL with those values become the
    # candidates' targets, and the cuts are then proved.
    def find_cuts(self, changed, tries=300, pair_tries=60, pair_limit=150, composed_tries=50, max_targets=3,
                  max_proofs=160):
        simulator = self.simulator
        mask = simulator.mask
        layout_values = simulator.evaluate(self.routed)
        eco_values = simulator.evaluate(self.eco)
        order = simulator.order(self.routed)
        position = {gate.name: index for index, gate in enumerate(order)}
        routed_ends = endpoints(self.routed, self.macros)
        eco_ends = endpoints(self.eco, self.macros)
        end_pins = {}
        for key, net in routed_ends.items():
            end_pins.setdefault(net, []).append(key)
        changed_keys = [key for key, _, _ in changed]
        changed_set = set(changed_keys)
        bit = {key: 1 << index for index, key in enumerate(changed_keys)}

        def value(net):
            found = layout_values.get(net)
            return found if found is not None else simulator.leaf(self.routed, net)

        def eco_value(net):
            found = eco_values.get(net)
            return found if found is not None else simulator.leaf(self.eco, net)

        # Endpoints behind each net, as bits, the changed ones first. Nets
        # behind many changed endpoints and few others come first.
        unchanged = [key for key in routed_ends if key not in changed_set]
        bit.update({key: 1 << (len(changed_keys) + index) for index, key in enumerate(unchanged)})
        changed_bits = (1 << len(changed_keys)) - 1
        reach = {}
        for gate in reversed(order):
            for net in gate.outputs.values():
                bits = sum(bit.get(key, 0) for key in end_pins.get(net, []))
                for load, _ in self.routed.loads.get(net, []):
                    if load.name in position:
                        for output in load.outputs.values():
                            bits |= reach.get(output, 0)
                reach[net] = bits
        count = {net: bin(bits & changed_bits).count("1") for net, bits in reach.items()}
        others = {net: bin(bits >> len(changed_keys)).count("1") for net, bits in reach.items()}
        # Nets behind the most changed endpoints join them, however many
        # others they reach, since a select of a whole stage reaches many.
        eligible = [net for net in reach if count[net] > 1
                    and not BUFFER_CLASS.match(self.routed.driver[net][0].kind)]
        candidates = sorted(eligible, key=lambda n: (others[n] - count[n], -count[n], n))[:tries]
        chosen_candidates = set(candidates)
        candidates += [net for net in sorted(eligible, key=lambda n: (-count[n], others[n], n))[:tries // 3]
                       if net not in chosen_candidates]
        reach = {net: bits & changed_bits for net, bits in reach.items()}

        # Nets of the changed RTL behind its changed endpoints.
        eco_nets = set()
        stack = [eco_ends[key] for key in changed_keys]
        while stack:
            net = stack.pop()
            if net in eco_nets or net not in self.eco.driver:
                continue
            eco_nets.add(net)
            instance, _ = self.eco.driver[net]
            if not is_leaf(instance, self.macros):
                stack.extend(instance.inputs.values())
        eco_nets = sorted(eco_nets)

        def matching(care, wanted):
            found = [f for f in eco_nets if (eco_value(f) ^ wanted) & care == 0]
            return sorted(found, key=lambda f: (self.new_logic(f), f))

        def cone_of(nets):
            gates = []
            seen = set()
            stack = list(nets)
            while stack:
                for load, _ in self.routed.loads.get(stack.pop(), []):
                    if load.name in position and load.name not in seen:
                        seen.add(load.name)
                        gates.append(load)
                        stack.extend(load.outputs.values())
            gates.sort(key=lambda g: position[g.name])
            cone_nets = set(nets) | {out for gate in gates for out in gate.outputs.values()}
            keys = {key for n in cone_nets for key in end_pins.get(n, [])}
            return gates, cone_nets, keys

        # Endpoints right, pattern by pattern, for each choice of the forced
        # values, the first net the lowest bit of the choice.
        def outcomes(nets, gates, keys):
            results = {key: [] for key in keys}
            for choice in range(1 << len(nets)):
                overlay = {net: mask if choice >> index & 1 else 0 for index, net in enumerate(nets)}

                def forced_value(name):
                    return overlay[name] if name in overlay else value(name)

                for gate in gates:
                    for pin, out in gate.outputs.items():
                        if out not in overlay or out not in nets:
                            overlay[out] = simulator.gate(gate, pin, forced_value)
                for key in keys:
                    results[key].append(mask ^ (overlay[routed_ends[key]] ^ eco_value(eco_ends[key])))
            return results

        def claims(results, selections):
            return {key for key, oks in results.items()
                    if all(ok | ~selection & mask == mask for ok, selection in zip(oks, selections))}

        # What the given nets must be, pattern by pattern, for the changed
        # endpoints that some choice mends on every pattern. Endpoints that
        # want the nets differently fall into groups, each with its own care
        # set and wanted values.
        def wanted_groups(nets, results, limit=3):
            needs = []
            for key, oks in results.items():
                if key not in changed_set:
                    continue
                anywhere = 0
                for ok in oks:
                    anywhere |= ok
                if anywhere != mask:
                    continue
                need = []
                for index in range(len(nets)):
                    high = low = 0
                    for choice, ok in enumerate(oks):
                        if choice >> index & 1:
                            high |= ok
                        else:
                            low |= ok
                    need.append((high ^ low, high & ~low & mask))
                needs.append(need)
            needs.sort(key=lambda need: -sum(bin(care).count("1") for care, _ in need))
            groups = []
            for need in needs:
                for group in groups:
                    if all((wanted ^ bits) & care & group_care == 0
                           for (care, bits), (group_care, wanted) in zip(need, group)):
                        for index, (care, bits) in enumerate(need):
                            group_care, wanted = group[index]
                            group[index] = (group_care | care, wanted | bits)
                        break
                else:
                    if len(groups) < limit:
                        groups.append(list(need))
            return [group for group in groups if all(care for care, _ in group)]

        found = []
        touched = {}
        for rank, net in enumerate(candidates):
            gates, cone_nets, keys = cone_of([net])
            results = outcomes([net], gates, keys)
            touched[net] = {key for key, (low, high) in results.items()
                            if key in changed_set and (low ^ high) & ~(low & high) & mask}
            targets = []
            old = value(net)
            for (care, wanted), in wanted_groups([net], results):
                direct = matching(care, wanted)[:max_targets]
                for f in direct:
                    bits = eco_value(f)
                    targets.append(([Cut(net, f)], claims(results, [mask ^ bits, bits]), self.new_logic(f)))
                # The old value and one more net of the changed RTL into a new
                # gate: AND where the old value is 0 wherever 0 is wanted, OR
                # where it is 1 wherever 1 is wanted.
                if direct or rank >= composed_tries:
                    continue
                for operation, fixed, free in (("and", care & ~old, care & old), ("or", care & old, care & ~old)):
                    if wanted & fixed != (fixed if operation == "or" else 0):
                        continue
                    for f in eco_nets:
                        bits = eco_value(f)
                        for inverted in (False, True):
                            other = mask ^ bits if inverted else bits
                            if (other ^ wanted) & free == 0:
                                combined = old & other if operation == "and" else old | other
                                targets.append(([Cut(net, f, operation, inverted)],
                                                claims(results, [mask ^ combined, combined]),
                                                self.new_logic(f) + 1 + inverted))
            for cuts, claimed, cost in sorted(targets, key=lambda c: (-len(c[1] & changed_set), c[2]))[:max_targets]:
                if len(claimed & changed_set) > 1:
                    found.append((cuts, claimed, keys, cone_nets, cost))

        # Pairs of nets that matter at mostly the same changed endpoints, such
        # as the two bits of a select, which neither mends alone.
        ranked = sorted(touched, key=lambda n: (-len(touched[n]), n))[:pair_tries]
        pairs = []
        for first_index, first in enumerate(ranked):
            for second in ranked[first_index + 1:]:
                shared = len(touched[first] & touched[second])
                if shared > 1 and shared * 2 >= max(len(touched[first]), len(touched[second])):
                    pairs.append((-shared, first, second))
        for _, first, second in sorted(pairs)[:pair_limit]:
            nets = [first, second]
            gates, cone_nets, keys = cone_of(nets)
            results = outcomes(nets, gates, keys)
            for wanted in wanted_groups(nets, results):
                options = [matching(care, bits)[:max_targets] for care, bits in wanted]
                for first_target in options[0]:
                    for second_target in options[1]:
                        low, high = eco_value(first_target), eco_value(second_target)
                        selections = [(mask ^ low) & (mask ^ high), low & (mask ^ high), (mask ^ low) & high,
                                      low & high]
                        claimed = claims(results, selections)
                        if len(claimed & changed_set) > 1:
                            found.append(([Cut(first, first_target), Cut(second, second_target)], claimed, keys,
                                          cone_nets, self.new_logic(first_target) + self.new_logic(second_target)))

        # A second set of patterns, with each cut net driven by its target,
        # keeps only the endpoints that still come out right.
        # Plain random words here, so that a cut that only the aligned
        # patterns let through is dropped before its proof.
        second = Simulator(simulator.functions, self.macros, simulator.width, seed=2, aligned=False)
        second_layout = second.evaluate(self.routed)
        second_eco = second.evaluate(self.eco)

        def second_value(values, netlist, net):
            found = values.get(net)
            return found if found is not None else second.leaf(netlist, net)

        def confirmed(cuts, claimed, gates):
            overlay = {}
            for cut in cuts:
                bits = second_value(second_eco, self.eco, cut.target)
                if cut.inverted:
                    bits ^= second.mask
                old = second_value(second_layout, self.routed, cut.net)
                overlay[cut.net] = bits if cut.operation is None else old & bits if cut.operation == "and" else old | bits

            def forced_value(name):
                return overlay[name] if name in overlay else second_value(second_layout, self.routed, name)

            for gate in gates:
                for pin, out in gate.outputs.items():
                    if out not in {cut.net for cut in cuts}:
                        overlay[out] = second.gate(gate, pin, forced_value)
            return {key for key in claimed if overlay.get(routed_ends[key], forced_value(routed_ends[key]))
                    == second_value(second_eco, self.eco, eco_ends[key])}

        checked = []
        for cuts, claimed, keys, cone_nets, cost in found:
            gates, _, _ = cone_of([cut.net for cut in cuts])
            claimed = confirmed(cuts, claimed, gates)
            if len(claimed & changed_set) > 1:
                checked.append((cuts, claimed, keys, cone_nets, cost))
        found = checked

        # Greedy choice by endpoints mended, cones apart. Each cut is proved
        # with the others already taken, and where the proof fails the next
        # candidate is tried.
        chosen = []
        used = set()
        left = set(changed_keys)
        trials = 0
        for cuts, claimed, keys, cone_nets, cost in sorted(found, key=lambda c: (-len(c[1] & changed_set), c[4],
                                                                                   c[0][0].net)):
            if cone_nets & used or len(claimed & left) < 2 or trials >= max_proofs:
                continue
            trials += 1
            trial = chosen + [(cuts, claimed, keys, cone_nets)]
            wanted = set().union(*(c[1] for c in trial))
            proved = self.classes.equal_with_cuts(self.routed, self.eco, [cut for c in trial for cut in c[0]], wanted,
                                                  self.work)
            if wanted <= proved:
                chosen = trial
                used |= cone_nets
                left -= claimed
                print(f"ECO cut: " + ", ".join(f"layout net {cut.net} takes {cut.describe()}" for cut in cuts)
                      + f"; {len(claimed & changed_set)} changed endpoints mended, {len(keys - claimed)} behind left")
        self.cuts = [cut for c in chosen for cut in c[0]]
        claimed = set()
        behind = set()
        for _, cut_claims, keys, cone_nets in chosen:
            self.modified |= cone_nets
            claimed |= cut_claims
            behind |= keys
        rest = [c for c in changed if c[0] not in claimed]
        known = {c[0] for c in rest}
        for key in sorted(behind - claimed - known):
            rest.append((key, eco_ends[key], routed_ends[key]))
        return rest

    # Gates of the changed RTL behind a net that the layout does not have.
    def new_logic(self, eco_net):
        if not hasattr(self, "new_logic_cache"):
            self.new_logic_cache = {}
            self.layout_keys = set(self.routed_by_class)
        if eco_net in self.new_logic_cache:
            return self.new_logic_cache[eco_net]
        count = 0
        stack = [eco_net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.eco_key(net)
            if key in self.layout_keys or (key[0], not key[1]) in self.layout_keys:
                continue
            net, driver = self.eco.source(net)
            if driver is None or is_leaf(driver[0], self.macros):
                continue
            count += 1
            stack.extend(driver[0].inputs.values())
        self.new_logic_cache[eco_net] = count
        return count

    # CHANGED ENDPOINTS
    # An endpoint has changed where the changed RTL's net is not equal to the
    # base's. The layout must agree with the base at every endpoint.
    def changed_endpoints(self):
        base_ends = endpoints(self.base, self.macros)
        eco_ends = endpoints(self.eco, self.macros)
        routed_ends = endpoints(self.routed, self.macros)
        for key in base_ends:
            if key not in eco_ends:
                raise Unmapped(f"{key[0]}/{key[1]} of the base is not in the changed netlist")
        differ = [key for key, net in base_ends.items()
                  if key not in routed_ends or not self.classes.same((self.base, net), (self.routed, routed_ends[key]))]
        if differ:
            raise Unmapped(f"the layout differs from the base at {len(differ)} endpoints, such as "
                           f"{differ[0][0]}/{differ[0][1]}")
        changed = []
        new_ends = []
        for key, net in sorted(eco_ends.items()):
            instance = self.eco.instances.get(key[0])
            if key not in base_ends:
                if instance is None or not is_register(instance) or key[0] in self.base.instances:
                    raise Unmapped(f"{key[0]}/{key[1]} is new, and only new registers can be added")
                if not pin_is_clock(instance, key[1], self.macros):
                    new_ends.append((key, net))
                continue
            if self.classes.same((self.eco, net), (self.base, base_ends[key])):
                continue
            if instance is not None and pin_is_clock(instance, key[1], self.macros):
                raise Unmapped(f"the clock of {key[0]} changes, and the clock tree is frozen")
            changed.append((key, net, routed_ends[key]))
        return changed, new_ends

    # ALIGNMENT
    # From each changed endpoint backward, a gate of the layout is paired with
    # the changed RTL's gate of the same class at the same place. Inputs that
    # differ are paired in turn. A paired gate can keep its place and take
    # new inputs.
    def align(self, pairs):
        seen = set()
        while pairs:
            eco_net, routed_net = pairs.pop()
            if (eco_net, routed_net) in seen or self.eco_key(eco_net) == self.routed_key(routed_net):
                continue
            seen.add((eco_net, routed_net))
            eco_net, eco_driver = self.eco.source(eco_net)
            routed_net, routed_driver = self.routed.source(routed_net)
            if eco_driver is None or routed_driver is None:
                continue
            eco_gate, eco_pin = eco_driver
            gate, pin = routed_driver
            if routed_net in self.modified or is_leaf(eco_gate, self.macros) or is_leaf(gate, self.macros) \
                    or eco_gate.kind != gate.kind \
                    or eco_pin != pin or len(gate.outputs) != 1 or sorted(eco_gate.inputs) != sorted(gate.inputs) \
                    or gate.name in self.alignments:
                continue
            assignment = self.pin_assignment(eco_gate, gate)
            self.alignments[gate.name] = (eco_net, routed_net, assignment)
            for input_pin, wanted in assignment.items():
                pairs.append((wanted, gate.inputs[input_pin]))

    def pin_assignment(self, eco_gate, gate):
        groups = input_groups(gate)
        options = [groups]
        if AND_OR_GROUPS.match(gate.kind) and len(groups) <= 4:
            options = [list(order) for order in permutations(groups)
                       if [len(g) for g in order] == [len(g) for g in groups]]
        best = None
        for eco_groups in options:
            assignment = {}
            matched = 0
            for group, eco_group in zip(groups, eco_groups):
                left = [eco_gate.inputs[p] for p in eco_group]
                open_pins = []
                for pin in group:
                    wanted = self.routed_key(gate.inputs[pin])
                    for index, net in enumerate(left):
                        if net is not None and self.eco_key(net) == wanted:
                            assignment[pin] = net
                            left[index] = None
                            matched += 1
                            break
                    else:
                        open_pins.append(pin)
                open_pins.sort(key=lambda p: gate.inputs[p])
                for pin, net in zip(open_pins, sorted(n for n in left if n is not None)):
                    assignment[pin] = net
            if best is None or matched > best[0]:
                best = (matched, assignment)
        return best[1]

    # REQUIREMENTS
    # What each load of a layout net needs: the changed RTL's net at a
    # changed endpoint or at an input of a paired gate, else the net as it is.
    def requirements(self, active, changed):
        needs = {}
        for key, eco_net, routed_net in changed:
            root, _ = self.routed.source(routed_net)
            needs.setdefault(root, {})[key] = eco_net
        for name in active:
            _, _, assignment = self.alignments[name]
            gate = self.routed.instances[name]
            for pin, wanted in assignment.items():
                net = gate.inputs[pin]
                if self.eco_key(wanted) != self.routed_key(net):
                    root, _ = self.routed.source(net)
                    needs.setdefault(root, {})[(name, pin)] = wanted
        return needs

    def uniform(self, root, needs):
        wanted = needs.get(root, {})
        targets = set()
        first = None
        for load in self.routed.sinks(root):
            net = wanted.get(load_key(load))
            if net is None:
                return None
            targets.add(self.eco_key(net))
            first = net
        return first if len(targets) == 1 else None

    # A paired gate stays paired only while every load of its output wants
    # its new function. Unpairing a gate can unpair those that feed it, so
    # this runs until nothing changes.
    def settle(self, changed):
        active = set(self.alignments)
        while True:
            needs = self.requirements(active, changed)
            dropped = False
            for name in sorted(active):
                eco_net, routed_net, _ = self.alignments[name]
                target = self.uniform(routed_net, needs)
                if target is None or self.eco_key(target) != self.eco_key(eco_net):
                    active.discard(name)
                    dropped = True
            if not dropped:
                return active, needs

    def run(self):
        changed, new_ends = self.changed_endpoints()
        print(f"ECO endpoints changed: {len(changed)}, on new registers: {len(new_ends)}")
        for key, _, _ in changed:
            print(f"ECO changed endpoint {key[0]}/{key[1]}")
        changed = self.find_cuts(changed)
        print(f"ECO endpoints changed beyond the cuts: {len(changed)}")
        for cut in self.cuts:
            self.make_cut(cut)

        self.align([(net, routed_net) for _, net, routed_net in changed])
        active, needs = self.settle(changed)
        print(f"ECO gates paired: {len(self.alignments)}, kept in place: {len(active)}")

        # Layout nets that take a new function as a whole: outputs of gates
        # kept in place, and nets driven again by new logic.
        plans = {}
        for root in sorted(needs):
            _, driver = self.routed.source(root)
            if driver is not None and driver[0].name in active:
                eco_net = self.alignments[driver[0].name][0]
                plans[root] = ("in place", eco_net)
                self.carried.setdefault(self.eco_key(eco_net), root)
        for root in sorted(needs):
            if root in plans:
                continue
            target = self.uniform(root, needs)
            _, driver = self.routed.source(root)
            plans[root] = ("loads", None)
            if root in self.modified or target is None or driver is None or is_leaf(driver[0], self.macros) or len(driver[0].outputs) != 1:
                continue
            key = self.eco_key(target)
            _, eco_driver = self.eco.source(target)
            if key in self.carried or key in self.routed_by_class or eco_driver is None \
                    or is_leaf(eco_driver[0], self.macros):
                continue
            plans[root] = ("driven again", target)
            self.carried[key] = root
        for root, (how, _) in plans.items():
            if how != "loads":
                self.modified.add(root)
        for kind in ("in place", "driven again", "loads"):
            print(f"ECO layout nets {kind}: {sum(1 for how, _ in plans.values() if how == kind)}")

        for root, (how, target) in sorted(plans.items()):
            if how == "driven again":
                self.drive_again(root, target)
        for root, (how, _) in sorted(plans.items()):
            if how != "loads":
                continue
            for load in self.routed.sinks(root):
                wanted = needs[root].get(load_key(load))
                if wanted is not None:
                    self.move_load(load, self.resolve(wanted))
        for key, _ in new_ends:
            self.new_cell(self.eco.instances[key[0]])
        self.connect_new_inputs()

    def make_cut(self, cut):
        _, (gate, pin) = self.routed.source(cut.net)
        if cut.operation is None:
            found = self.existing(self.eco_key(cut.target))
            if found is None:
                self.drive_again(cut.net, cut.target)
                return
            for load, load_pin in self.routed.loads.get(cut.net, []):
                self.reconnections.append((load.name, load_pin, found))
            for port in [cut.net] if cut.net in self.routed.output_set else []:
                raise Unmapped(f"cut net {port} is an output port")
            return
        old = self.new_net("old_" + cut.net)
        self.redirected.append((gate.name, pin, old))
        other = self.resolve(cut.target)
        if cut.inverted:
            other = self.new_inverter(cut.target + "_cut", other)
        name = NEW_CELL_PREFIX + "cut_" + cut.net.strip("_\\").replace("\\", "")
        master = "AND2x2_ASAP7_75t_R" if cut.operation == "and" else "OR2x2_ASAP7_75t_R"
        self.new_cells[name] = {"name": name, "master": master, "outputs": {"Y": cut.net}, "instance": None}
        self.connections.append((name, "A", old))
        self.connections.append((name, "B", other))

    # A layout net that every load wants changed is driven by a copy of the
    # changed RTL's gate, and its old driver is cut off.
    # The new driver's inputs are found at once, while the net's own new
    # value is not yet to be had, so that no loop can close through it.
    def drive_again(self, root, target):
        _, (eco_gate, eco_pin) = self.eco.source(target)
        _, (gate, pin) = self.routed.source(root)
        self.unhooked.append((gate.name, pin, root))
        if eco_gate.name in self.new_cells:
            if root in self.routed.output_set:
                raise Unmapped(f"output port {root} would need a second driver")
            copy = self.new_cells[eco_gate.name]["outputs"][eco_pin]
            for load, load_pin in self.routed.loads.get(root, []):
                self.reconnections.append((load.name, load_pin, copy))
            return
        self.building.add(root)
        self.new_cell(eco_gate, {eco_pin: root})
        self.pending_inputs.remove(eco_gate.name)
        name = self.new_cells[eco_gate.name]["name"]
        for input_pin, eco_net in sorted(eco_gate.inputs.items()):
            self.connections.append((name, input_pin, self.resolve(eco_net)))
        self.building.discard(root)

    def move_load(self, load, target):
        instance, pin = load
        if instance == "port":
            port_buffer, _ = self.routed.driver.get(pin, (None, None))
            if port_buffer is None or not BUFFER_CLASS.match(port_buffer.kind):
                raise Unmapped(f"output port {pin} has no port buffer in the layout")
            self.reconnections.append((port_buffer.name, "A", target))
        else:
            self.reconnections.append((instance.name, pin, target))

    # NET OF THE CHANGED RTL IN THE LAYOUT
    # A net whose function the layout has, unchanged, is taken from there,
    # and its complement through a new inverter. Otherwise its driver is
    # copied and its inputs are found in turn.
    def resolve(self, eco_net):
        stack = [eco_net]
        while stack:
            net = stack[-1]
            if net in self.resolved:
                stack.pop()
                continue
            result, pending = self.resolve_one(net)
            if pending:
                stack.extend(pending)
                continue
            self.resolved[net] = result
            stack.pop()
        return self.resolved[eco_net]

    def existing(self, key):
        if key in self.carried:
            return self.carried[key] if self.carried[key] not in self.building else None
        candidates = [net for net in self.routed_by_class.get(key, [])
                      if self.routed.source(net)[0] not in self.modified and not self.is_clock_net(net)]
        ports = [net for net in candidates if net in self.routed.input_set]
        if ports:
            return self.port_net(ports[0])
        return candidates[0] if candidates else None

    def is_clock_net(self, net):
        return any(pin_is_clock(instance, pin, self.macros) for instance, pin in self.routed.sinks(net)
                   if instance != "port")

    def port_net(self, port):
        loads = self.routed.loads.get(port, [])
        if len(loads) == 1 and BUFFER_CLASS.match(loads[0][0].kind):
            return loads[0][0].outputs["Y"]
        return port

    def resolve_one(self, net):
        key = self.eco_key(net)
        found = self.existing(key)
        if found is not None:
            return found, []
        complement = self.existing((key[0], not key[1]))
        if complement is not None:
            return self.new_inverter(net, complement), []
        net, driver = self.eco.source(net)
        if driver is None:
            raise Unmapped(f"changed RTL's net {net} is neither driven nor in the layout")
        instance, pin = driver
        if is_leaf(instance, self.macros):
            if is_register(instance) and instance.name not in self.base.instances:
                return self.new_cell(instance)[pin], []
            placed = self.routed.instances.get(instance.name)
            if placed is not None and placed.outputs.get(pin) is not None:
                return placed.outputs[pin], []
            raise Unmapped(f"{instance.name}/{pin} ({instance.master}) drives no net of the layout")
        pending = [source for source in instance.inputs.values() if source not in self.resolved]
        if pending:
            return None, pending
        return self.new_cell(instance)[pin], []

    def new_cell(self, instance, outputs=None):
        if instance.name in self.new_cells:
            return self.new_cells[instance.name]["outputs"]
        if is_register(instance):
            name = instance.name
            twin = SCAN_TWINS.get(instance.kind)
            if twin is None:
                raise Unmapped(f"new register {name} is a {instance.master}, which has no scan twin")
            master = instance.master.replace(instance.kind, twin, 1)
            self.new_flops.append(instance)
        else:
            name = NEW_CELL_PREFIX + instance.name.strip("_\\").replace("\\", "")
            master = instance.master
        if name in self.routed.instances:
            raise Unmapped(f"new cell {name} is already in the layout")
        outputs = dict(outputs or {})
        for pin, eco_net in instance.outputs.items():
            if pin not in outputs:
                outputs[pin] = self.new_net(eco_net)
        self.new_cells[instance.name] = {"name": name, "master": master, "outputs": outputs, "instance": instance}
        self.pending_inputs.append(instance.name)
        return outputs

    def new_inverter(self, eco_net, source):
        key = f"inverter_{eco_net.strip('_')}"
        net = self.new_net(key)
        self.new_cells[key] = {"name": NEW_CELL_PREFIX + key, "master": "INVx1_ASAP7_75t_R",
                               "outputs": {"Y": net}, "instance": None}
        self.connections.append((NEW_CELL_PREFIX + key, "A", source))
        return net

    def connect_new_inputs(self):
        while self.pending_inputs:
            cell = self.new_cells[self.pending_inputs.pop()]
            instance = cell["instance"]
            for pin, eco_net in sorted(instance.inputs.items()):
                if not pin_is_clock(instance, pin, self.macros):
                    self.connections.append((cell["name"], pin, self.resolve(eco_net)))

    def new_net(self, eco_net):
        name = NEW_NET_PREFIX + eco_net.strip("_\\").replace("\\", "")
        if name in self.routed.driver or name in self.routed.loads or name in self.new_nets:
            raise Unmapped(f"new net {name} is already in the layout")
        self.new_nets.append(name)
        return name

    # SWEEP
    # Cells of the layout whose outputs lose their last load to the change are
    # removed, and so on back through their inputs.
    def sweep(self):
        loads = {net: len(pins) for net, pins in self.routed.loads.items()}
        for port in self.routed.outputs:
            loads[port] = loads.get(port, 0) + 1
        for _, _, net in self.connections + self.reconnections:
            loads[net] = loads.get(net, 0) + 1
        lost = []
        for name, pin, _ in self.reconnections:
            old = self.routed.instances[name].inputs.get(pin)
            if old is not None:
                loads[old] -= 1
                lost.append(self.routed.driver.get(old, (None, None))[0])
        cut = {(name, pin) for name, pin, _ in self.unhooked}
        lost.extend(self.routed.instances[name] for name, _, _ in self.unhooked)
        removed = []
        gone = set()
        while lost:
            instance = lost.pop()
            if instance is None or instance.name in gone or is_leaf(instance, self.macros):
                continue
            if any(loads.get(net, 0) > 0 for pin, net in instance.outputs.items() if (instance.name, pin) not in cut):
                continue
            gone.add(instance.name)
            removed.append(instance.name)
            for source in instance.inputs.values():
                loads[source] -= 1
                lost.append(self.routed.driver.get(source, (None, None))[0])
        return removed

    # CLOCK TWINS
    # A new register takes the clock of a base register whose clock net is
    # equal, so that the layout can hang it on a leaf of that tree.
    def clock_twin(self, flop):
        wanted = self.eco_key(flop.inputs["CLK"])
        for instance in sorted(self.routed.instances.values(), key=lambda i: i.name):
            if is_register(instance) and self.routed_key(instance.inputs["CLK"]) == wanted:
                return instance.name
        raise Unmapped(f"new register {flop.name} has a clock that no register of the layout has")


def load_key(load):
    instance, pin = load
    return ("port", pin) if instance == "port" else (instance.name, pin)


def brace(*fields):
    return " ".join("{" + str(field) + "}" for field in fields)


def main():
    parser = argparse.ArgumentParser(description="Patch of a routed layout from two synthesized netlists")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed base layout")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--edits", required=True, help="edit list for the layout script")
    parser.add_argument("--work", required=True, help="folder for the equivalence run")
    parser.add_argument("--max-cells", type=int, default=150)
    parser.add_argument("--leave-out-edit", type=int, help="bad case: the proof is run without this connection edit")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        masters = read_lef(kit_lefs(arguments.platform))
        functions = read_functions(arguments.platform)
        base = Netlist(arguments.base, masters, "base")
        eco = Netlist(arguments.eco, masters, "eco")
        routed = Netlist(arguments.layout, masters, "layout")
    except (OSError, ValueError, IndexError) as error:
        print(f"ECO FAIL: cannot read the netlists ({error})")
        return 1
    macros = {name for name, master in masters.items() if master.kind == "BLOCK"}
    print(f"ECO cells: base {len(base.instances)}, changed RTL {len(eco.instances)}, layout {len(routed.instances)}")

    try:
        classes = Classes([base, routed, eco], functions, macros, arguments.work)
        patch = Patch(base, eco, routed, classes, Simulator(functions, macros), macros, arguments.work)
        patch.run()
        removed = patch.sweep()
        twins = {flop.name: patch.clock_twin(flop) for flop in patch.new_flops}
    except Unmapped as error:
        print(f"ECO FAIL: {error}")
        return 1

    added = len(patch.new_cells)
    print(f"ECO {added} cells added ({len(patch.new_flops)} registers), {len(removed)} removed, "
          f"{len(patch.reconnections)} pins moved, {len(patch.unhooked)} nets driven again")
    for flop in patch.new_flops:
        print(f"ECO new register {flop.name}, clocked like {twins[flop.name]}")
    if added > arguments.max_cells:
        print(f"ECO FAIL: {added} cells added, more than {arguments.max_cells}")
        return 1

    edits = []
    for cell in patch.new_cells.values():
        instance = cell["instance"]
        if instance is not None and is_register(instance):
            edits.append(("flop", cell["name"], cell["master"], twins[instance.name]))
        else:
            edits.append(("cell", cell["name"], cell["master"]))
    edits += [("net", net) for net in patch.new_nets]
    edits += [("unhook",) + edit for edit in patch.unhooked]
    edits += [("redirect",) + edit for edit in patch.redirected]
    edits += [("connect", cell["name"], pin, net) for cell in patch.new_cells.values()
              for pin, net in cell["outputs"].items()]
    edits += [("connect",) + edit for edit in patch.connections]
    edits += [("reconnect",) + edit for edit in patch.reconnections]
    edits += [("remove", name) for name in removed]

    # PROOF
    # The layout's netlist with the edits must equal the changed RTL's at
    # every endpoint, the new registers' too.
    proved_edits = edits
    if arguments.leave_out_edit is not None:
        wiring = [index for index, edit in enumerate(edits) if edit[0] in ("connect", "reconnect")]
        left_out = edits[wiring[arguments.leave_out_edit]]
        proved_edits = [edit for edit in edits if edit is not left_out]
        print(f"ECO bad case: edit {' '.join(left_out)} left out")
    try:
        patched = apply_edits(routed, proved_edits, masters)
        Simulator(functions, macros).order(patched)
    except (Unmapped, ValueError, KeyError) as error:
        print(f"ECO FAIL: the edits cannot be applied to the layout's netlist ({error})")
        return 1
    new_clocks = {(flop.name, "CLK") for flop in patch.new_flops}
    keys = sorted(key for key in endpoints(eco, macros) if key not in new_clocks)
    patched_ends = endpoints(patched, macros)
    missing = [key for key in keys if key not in patched_ends]
    if missing:
        print(f"ECO FAIL: the edited netlist lacks {len(missing)} endpoints, such as {missing[0][0]}/{missing[0][1]}")
        return 1
    equal, log = classes.prove(patched, eco, keys, arguments.work)
    if not equal:
        print(f"ECO FAIL: the edited netlist is not proved equal to the changed RTL's (see {log})")
        return 1
    print(f"ECO edited netlist proved equal to the changed RTL's at all {len(keys)} endpoints")

    with open(arguments.edits, "w") as out:
        for edit in edits:
            out.write(brace(*edit) + "\n")
    print(f"ECO wrote {arguments.edits}, {len(edits)} edits")
    return 0


# The edits applied to a copy of the layout's netlist. Clock and scan pins
# of new registers are left to the layout.
def apply_edits(routed, edits, masters):
    patched = Netlist.__new__(Netlist)
    patched.path = routed.path + " (edited)"
    patched.tag = "edited"
    patched.inputs = list(routed.inputs)
    patched.outputs = list(routed.outputs)
    patched.input_set = set(routed.inputs)
    patched.output_set = set(routed.outputs)
    patched.instances = {}
    for name, instance in routed.instances.items():
        copy = Instance(name, instance.master)
        copy.inputs = dict(instance.inputs)
        copy.outputs = dict(instance.outputs)
        patched.instances[name] = copy
    for edit in edits:
        kind = edit[0]
        if kind in ("cell", "flop"):
            if edit[1] in patched.instances:
                raise ValueError(f"{edit[1]} exists")
            patched.instances[edit[1]] = Instance(edit[1], edit[2])
        elif kind in ("unhook", "redirect"):
            instance = patched.instances[edit[1]]
            del instance.outputs[edit[2]]
            if kind == "redirect":
                instance.outputs[edit[2]] = edit[3]
        elif kind in ("connect", "reconnect"):
            instance = patched.instances[edit[1]]
            direction = masters[instance.master].pins.get(edit[2])
            if direction is None:
                raise ValueError(f"{instance.master} has no pin {edit[2]}")
            if kind == "reconnect" and edit[2] not in instance.inputs:
                raise ValueError(f"{edit[1]}/{edit[2]} is not connected")
            (instance.outputs if direction == "OUTPUT" else instance.inputs)[edit[2]] = edit[3]
        elif kind == "remove":
            del patched.instances[edit[1]]
    patched.driver = {}
    patched.loads = {}
    for instance in patched.instances.values():
        for pin, net in instance.outputs.items():
            if net in patched.driver:
                raise ValueError(f"net {net} has two drivers")
            patched.driver[net] = (instance, pin)
        for pin, net in instance.inputs.items():
            patched.loads.setdefault(net, []).append((instance, pin))
    return patched


if __name__ == "__main__":
    sys.exit(main())
