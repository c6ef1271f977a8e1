#!/usr/bin/env python3
"""Revision B's top is the base top taken with the ECO slice's views: its
layout and netlist must be the base top's, byte for byte. This stands in for
sign-off's frozen table of the top, which refuses a start that equals the
final layout (signoff/pending, row fpi_top_eco:frozen)."""

import argparse
import hashlib
import re
import sys


def digest(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()


def components(path):
    with open(path) as data:
        text = data.read()
    section = re.search(r"\nCOMPONENTS.*?\nEND COMPONENTS", text, re.DOTALL)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    return {match.group(1): match.group(2).strip()
            for match in re.finditer(r"-\s+(\S+)\s+([^;]*);", section.group(0))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", nargs=2, metavar=("DEF", "NETLIST"), required=True)
    parser.add_argument("--revision", nargs=2, metavar=("DEF", "NETLIST"), required=True)
    arguments = parser.parse_args()
    try:
        differ = [kind for kind, first, second in zip(("layout", "netlist"), arguments.base, arguments.revision)
                  if digest(first) != digest(second)]
        if not differ:
            print(f"PASS frozen top: layout and netlist equal the base top's byte for byte "
                  f"(sha256 {digest(arguments.base[0])[:12]}), 0 cells added, removed or moved")
            return 0
        base = components(arguments.base[0])
        revision = components(arguments.revision[0])
    except (OSError, ValueError) as error:
        print(f"FAIL frozen top: {error}")
        return 1
    added = sorted(set(revision) - set(base))
    removed = sorted(set(base) - set(revision))
    changed = sorted(name for name in set(base) & set(revision) if base[name] != revision[name])
    print(f"FAIL frozen top: {' and '.join(differ)} not equal to the base top's: "
          f"{len(added)} cells added, {len(removed)} removed, {len(changed)} moved or changed"
          + (f", such as {(changed or added or removed)[0]}" if changed or added or removed else ""))
    return 1


if __name__ == "__main__":
    sys.exit(main())
