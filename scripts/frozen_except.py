#!/usr/bin/env python3

import argparse
import re
import sys

BEGIN = "  # BASE CELLS THAT THE ECO REMOVED OR MOVED"
END = "  # END OF BASE CELLS"
NOTE = "  # Written by make eco-frozen-list from the ECO stage's eco_changed_cells.txt."
REPAIR_CELL = re.compile(r"^(rebuffer|hold|split|wire|max_cap|max_length)\d+$")


def reason(kind, name, fields):
    if kind == "removed" and REPAIR_CELL.match(name):
        return "removed, a repair buffer on a net that the edits rewire"
    if kind == "removed":
        return "removed, its function replaced by the edits from the changed RTL"
    if fields and fields[-1] == "resized":
        return "resized by the ECO's second timing repair round and placed again legally"
    return "moved by legal placement beside a cell that the ECO resized"


def entries(list_path):
    lines = []
    with open(list_path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if words[0] not in ("removed", "moved") or len(words) < 2:
                raise ValueError(f"{list_path}:{number}: cannot read '{line.strip()}'")
            lines.append((words[1], reason(words[0], words[1], words[2:])))
    if not lines:
        raise ValueError(f"{list_path} names no cell")
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    try:
        cells = entries(args.list)
    except (OSError, ValueError) as error:
        print(f"FAIL eco-frozen-list: {error}")
        return 1
    with open(args.config) as config:
        text = config.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        print(f"FAIL eco-frozen-list: {args.config} lacks its marker lines")
        return 1
    head, rest = text.split(BEGIN + "\n")
    _, tail = rest.split(END + "\n")
    block = [BEGIN, NOTE] + [f'  "{name}",  # {why}' for name, why in cells] + [END]
    with open(args.config, "w") as config:
        config.write(head + "\n".join(block) + "\n" + tail)
    print(f"eco-frozen-list: {len(cells)} cells written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
