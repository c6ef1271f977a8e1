#!/usr/bin/env python3

import argparse
import collections
import re
import sys

SECTION = re.compile(r"^(SPECIALNETS|VIAS) \d+ ;$")


# SUPPLY WIRING OF A DEF
# The special nets' statements and the via definitions that they use, each
# net's wiring taken apart into its segments and vias, so that only a change
# of shape, layer, width or place counts and not the order of writing.
def supply_wiring(path):
    sections = {}
    current = None
    with open(path) as layout:
        for line in layout:
            line = line.strip()
            match = SECTION.match(line)
            if match:
                current = match.group(1)
                sections[current] = []
                continue
            if current and line == f"END {current}":
                current = None
                continue
            if current:
                sections[current].append(line)
    for name in ("SPECIALNETS", "VIAS"):
        if name not in sections:
            raise ValueError(f"{path} has no {name} section")
    nets = collections.OrderedDict()
    for statement in " ".join(sections["SPECIALNETS"]).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"{path}: cannot read the special net statement '{statement.strip()[:80]}'")
        head, *wirings = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)\b", statement)
        pieces = [piece for wiring in wirings for piece in re.split(r"\bNEW\b", wiring)]
        nets[words[1]] = (" ".join(head.split()), collections.Counter(" ".join(piece.split()) for piece in pieces))
    return nets, sections["VIAS"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    try:
        base_nets, base_vias = supply_wiring(args.base)
        eco_nets, eco_vias = supply_wiring(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL check-grid-eco: {error}")
        return 1
    differences = []
    if base_vias != eco_vias:
        differences.append("the via definitions differ")
    for name in sorted(set(base_nets) | set(eco_nets)):
        if name not in eco_nets or name not in base_nets:
            differences.append(f"net {name} is only in the {'base' if name in base_nets else 'ECO'} layout")
            continue
        base_head, base_pieces = base_nets[name]
        eco_head, eco_pieces = eco_nets[name]
        if base_head != eco_head:
            differences.append(f"net {name} connects otherwise")
        gone = base_pieces - eco_pieces
        new = eco_pieces - base_pieces
        for piece in list(gone)[:3]:
            differences.append(f"net {name} lost '{piece}'")
        for piece in list(new)[:3]:
            differences.append(f"net {name} gained '{piece}'")
        if len(gone) + len(new) > 6:
            differences.append(f"net {name}: {sum(gone.values())} pieces lost and {sum(new.values())} gained in all")
    pieces = sum(sum(wiring.values()) for _, wiring in base_nets.values())
    if pieces == 0:
        differences.append("the base layout has no supply wiring")
    for line in differences:
        print(f"DIFFERENCE {line}")
    if differences:
        print(f"FAIL check-grid-eco: the ECO slice's supply wiring differs from the base slice's in "
              f"{len(differences)} places")
        return 1
    print(f"PASS check-grid-eco: {len(base_nets)} supply nets, {pieces} wires and vias and "
          f"{len(base_vias)} via definition lines equal to the base slice's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
