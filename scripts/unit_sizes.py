#!/usr/bin/env python3

import argparse
import re
import sys

from layout_reader import kit_lefs, read_lef
from netlist_reader import read_netlist

MADE_UP = re.compile(r"^_\d+_$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1", "tri", "reg"}
SHARED = "shared"


class Unreadable(Exception):
    pass


# CONNECTIVITY
# Each bit of the level is a net. Pins of hardened blocks take their
# direction from the block's module, every other pin from its LEF.
class Level:
    def __init__(self, netlist, module, masters):
        self.module = module
        self.sources = dict(netlist.assigns.get(module.name, {}))
        self.driver = {}
        self.readers = {}
        self.inputs = {}
        self.outputs = {}
        self.blocks = set()
        for instance in module.instances.values():
            block = netlist.modules.get(instance.master)
            if block is not None:
                self.blocks.add(instance.name)
            elif instance.master not in masters:
                raise Unreadable(f"no LEF or module for {instance.master} ({instance.name})")
            self.inputs[instance.name] = []
            self.outputs[instance.name] = []
            for pin, bits in instance.pins.items():
                if block is not None:
                    output = block.ports.get(pin) == "output"
                else:
                    output = masters[instance.master].pins.get(pin) == "OUTPUT"
                for net in bits:
                    if output:
                        self.driver[net] = instance.name
                        self.outputs[instance.name].append(net)
                    else:
                        self.readers.setdefault(net, []).append(instance.name)
                        self.inputs[instance.name].append(net)
        self.aliases = {}
        for target, source in self.sources.items():
            self.aliases.setdefault(source, []).append(target)

    def source(self, net):
        seen = set()
        while net in self.sources and net not in seen:
            seen.add(net)
            net = self.sources[net]
        return net

    def reached_nets(self, net):
        nets = [net]
        index = 0
        while index < len(nets):
            nets.extend(self.aliases.get(nets[index], []))
            index += 1
        return nets


# UNITS
# Registers, macros and clock gates keep their hierarchical names, so each is
# in the unit of its first path component. A hardened block is a unit of its
# own. A named cell without a path is the level's own. Gates that synthesis
# made up are counted with the one unit whose named cells they feed. Where
# they feed several or none, the one unit that feeds them is taken, and
# otherwise they are shared logic of the level. Ports and block pins belong
# to no unit.
def named_unit(level, name):
    if name in level.blocks:
        return name
    if "." in name:
        return name.split(".")[0]
    return level.module.name


def cone(level, start, neighbours):
    found = {}
    for name in start:
        if name in found:
            continue
        stack = [(name, iter(neighbours(name)))]
        found[name] = set()
        while stack:
            current, pending = stack[-1]
            for other in pending:
                if not MADE_UP.match(other):
                    if other not in level.blocks:
                        found[current].add(named_unit(level, other))
                elif other in found:
                    found[current] |= found[other]
                else:
                    found[other] = set()
                    stack.append((other, iter(neighbours(other))))
                    break
            else:
                stack.pop()
                if stack:
                    found[stack[-1][0]] |= found[current]
    return found


def attribute(level):
    made_up = [name for name in level.module.instances if MADE_UP.match(name)]

    def readers_of(name):
        for net in level.outputs[name]:
            for alias in level.reached_nets(net):
                yield from level.readers.get(alias, [])

    def drivers_of(name):
        for net in level.inputs[name]:
            driver = level.driver.get(level.source(net))
            if driver is not None:
                yield driver

    forward = cone(level, made_up, readers_of)
    backward = None
    units = {}
    for name, instance in level.module.instances.items():
        if not MADE_UP.match(name):
            units[name] = named_unit(level, name)
            continue
        if len(forward[name]) == 1:
            units[name] = next(iter(forward[name]))
            continue
        if backward is None:
            backward = cone(level, made_up, drivers_of)
        if len(backward[name]) == 1:
            units[name] = next(iter(backward[name]))
        elif forward[name] or backward[name]:
            units[name] = SHARED
        else:
            units[name] = level.module.name
    return units


# COUNTS
# The statements of the level's module are counted again from its text, apart
# from the parser, so that an instance the reader lost or merged shows up.
def text_counts(paths, top):
    for path in paths:
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
        start = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\b", text, re.M)
        if start is None:
            continue
        end = text.find("endmodule", start.end())
        if end < 0:
            raise Unreadable(f"module {top} in {path} has no end")
        body = text[text.index(";", start.end()) + 1:end]
        cells = 0
        registers = 0
        for master, _ in STATEMENT.findall(body):
            if master in KEYWORDS:
                continue
            cells += 1
            registers += bool(REGISTER.match(master))
        return cells, registers
    raise Unreadable(f"no module {top}")


def table(rows, title, planned):
    header = ["Unit", "Cells", "Registers", "Macros"] + (["Share of the plan"] if planned else [])
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {value}".rstrip() for value in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Cells and registers of each unit of a synthesized level")
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--planned", type=int, help="the level's planned standard cells")
    parser.add_argument("--output", help="file for the table, else it is printed")
    arguments = parser.parse_args()

    try:
        masters = read_lef(kit_lefs(arguments.platform))
        netlist = read_netlist(arguments.netlist)
        if arguments.top not in netlist.modules:
            raise Unreadable(f"no module {arguments.top}")
        level = Level(netlist, netlist.modules[arguments.top], masters)
        units = attribute(level)
        total_cells, total_registers = text_counts(arguments.netlist, arguments.top)
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        print(f"FAIL unit sizes {arguments.top}: cannot read the netlist ({error})")
        return 1

    # ROWS
    # A level's planned cells are shared out in proportion to registers, the
    # part of each unit that its widths and depths fix.
    cells = {}
    registers = {}
    macros = {}
    for name, unit in units.items():
        instance = level.module.instances[name]
        master = masters.get(instance.master)
        big = name in level.blocks or (master is not None and master.kind == "BLOCK")
        cells[unit] = cells.get(unit, 0) + (not big)
        macros[unit] = macros.get(unit, 0) + big
        registers[unit] = registers.get(unit, 0) + bool(REGISTER.match(instance.master))
    cell_sum = sum(cells.values())
    register_sum = sum(registers.values())
    macro_sum = sum(macros.values())

    def row(label, unit):
        values = [label, f"{cells[unit]:,}", f"{registers[unit]:,}", f"{macros[unit]:,}"]
        if arguments.planned:
            share = round(arguments.planned * registers[unit] / register_sum) if register_sum else 0
            values.append(f"{share:,}" if unit != SHARED else "")
        return values

    own = [arguments.top, SHARED]
    order = sorted((u for u in cells if u not in own), key=lambda u: (-cells[u] - macros[u], u))
    rows = [row(u, u) for u in order]
    rows += [row(f"{u} (level's own)" if u == arguments.top else "shared", u) for u in own if u in cells]
    total = ["total", f"{cell_sum:,}", f"{register_sum:,}", f"{macro_sum:,}"]
    rows.append(total + ([f"{arguments.planned:,}"] if arguments.planned else []))

    text = table(rows, arguments.title or f"Cells of {arguments.top} by unit", arguments.planned)
    if arguments.output:
        with open(arguments.output, "w") as out:
            out.write(text)
    else:
        print(text)
    if (cell_sum + macro_sum, register_sum) != (total_cells, total_registers):
        print(f"FAIL unit sizes {arguments.top}: the units add up to {cell_sum + macro_sum} cells and "
              f"{register_sum} registers, the netlist holds {total_cells} and {total_registers}")
        return 1
    print(f"PASS unit sizes {arguments.top}: {cell_sum} cells, {register_sum} registers and {macro_sum} macros "
          f"in {len(rows) - 1} rows, {cells.get(SHARED, 0)} cells shared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
