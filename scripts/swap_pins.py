#!/usr/bin/env python3

import argparse
import re
import sys

# Pins of one group commute, so a swap between groups is needed to change the
# function.
STATEMENT = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with two inputs of one cell swapped")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--prefix", required=True, help="start of the names of the cells that may be changed")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if not name.startswith(arguments.prefix) or not re.match(r"^(AO|OA)\d+x", master):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body) if pin != "Y"}
        groups = {}
        for pin, net in sorted(pins.items()):
            groups.setdefault(pin[0], []).append((pin, net))
        letters = sorted(groups)
        first, second = groups[letters[0]][0], groups[letters[-1]][0]
        if len(letters) < 2 or first[1] == second[1]:
            continue
        swapped = body.replace(f".{first[0]}({first[1]})", f".{first[0]}(@SWAP@)")
        swapped = swapped.replace(f".{second[0]}({second[1]})", f".{second[0]}({first[1]})")
        swapped = swapped.replace("@SWAP@", second[1])
        text = text[:match.start(3)] + swapped + text[match.end(3):]
        with open(arguments.output, "w") as out:
            out.write(text)
        print(f"{name} ({master}): {first[0]} and {second[0]} swapped, {first[1]} and {second[1]}")
        return 0
    print(f"no cell named {arguments.prefix}* with inputs in two groups on different nets")
    return 1


if __name__ == "__main__":
    sys.exit(main())
