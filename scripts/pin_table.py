#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

SECTIONS = ("outline", "edges", "order", "supply")
EDGE_NAMES = {"W": "west", "N": "north", "S": "south", "E": "east"}
RECT = re.compile(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path):
    layout = {"rows": [], "tracks": [], "pins": []}
    units = None
    in_pins = False
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[0] == "END" and words[1:2] == ["PINS"]:
                    break
                text.append(line)
            elif words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                if len(words) < 12:
                    sys.exit(f"{path}: cannot read {line.strip()}")
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                layout["rows"].append((words[2], x, y, count, step))
            elif words[0] == "TRACKS":
                layout["tracks"].append((words[1], int(words[2]), int(words[6]), words[8]))
            elif words[0] == "PINS":
                in_pins = True
    if units is None or "die" not in layout:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    if not in_pins:
        sys.exit(f"{path}: no PINS section")
    if not layout["rows"]:
        sys.exit(f"{path}: no ROW statements")
    layout["units"] = units

    # PINS
    for entry in ("\n" + "".join(text)).split("\n    - ")[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\S+)", entry)
        ports = []
        for port in entry.split("+ PORT")[1:]:
            place = PLACEMENT.search(port)
            if place is None:
                sys.exit(f"{path}: pin {name} is not placed")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation != "N":
                sys.exit(f"{path}: pin {name} has orientation {orientation}, only N is read")
            for match in RECT.finditer(port):
                x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
                ports.append((match.group(1), origin_x + x1, origin_y + y1, origin_x + x2, origin_y + y2))
        if not ports:
            sys.exit(f"{path}: pin {name} has no shape")
        layout["pins"].append({"name": name, "use": use.group(1) if use else "SIGNAL", "shapes": ports})
    return layout


def microns(value, units):
    return f"{value / units:.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def outline(layout):
    units = layout["units"]
    x1, y1, x2, y2 = layout["die"]
    rows = layout["rows"]
    row_x1 = min(row[1] for row in rows)
    row_x2 = max(row[1] + row[3] * row[4] for row in rows)
    heights = sorted({row[2] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    row_y1 = heights[0]
    row_y2 = heights[-1] + row_height

    # Common step of the rows, sites and every track, per axis
    steps_x = {track[2] for track in layout["tracks"] if track[0] == "X"} | {row[4] for row in rows}
    steps_y = {track[2] for track in layout["tracks"] if track[0] == "Y"} | {row_height}
    grid_x = math.lcm(*steps_x)
    grid_y = math.lcm(*steps_y)

    body = [
        ["Die", f"{microns(x2 - x1, units)} x {microns(y2 - y1, units)} um",
         f"({microns(x1, units)}, {microns(y1, units)}) to ({microns(x2, units)}, {microns(y2, units)})"],
        ["Core (rows)", f"{microns(row_x2 - row_x1, units)} x {microns(row_y2 - row_y1, units)} um",
         f"({microns(row_x1, units)}, {microns(row_y1, units)}) to ({microns(row_x2, units)}, {microns(row_y2, units)})"],
        ["Rows", f"{len(heights)} rows of {microns(row_height, units)} um",
         f"site step {microns(rows[0][4], units)} um"],
        ["Track and row grid", f"{microns(grid_x, units)} x {microns(grid_y, units)} um",
         "common step of every track, site and row"],
    ]
    return table(f"Outline of {layout['design']}", ["Item", "Size", "Coordinates (um)"], body)


def signal_pins(layout):
    x1, y1, x2, y2 = layout["die"]
    pins = collections.defaultdict(list)
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, a, b, c, d = pin["shapes"][0]
        if a <= x1:
            edge, position = "W", (b + d) // 2
        elif c >= x2:
            edge, position = "E", (b + d) // 2
        elif b <= y1:
            edge, position = "S", (a + c) // 2
        elif d >= y2:
            edge, position = "N", (a + c) // 2
        else:
            sys.exit(f"pin {pin['name']} touches no edge of the die")
        pins[edge].append((position, pin["name"], layer))

    # West and east from the north end, north and south from the west end
    for edge in pins:
        pins[edge].sort(reverse=edge in "WE")
    return pins


def pitch(edge_pins):
    gaps = [abs(b[0] - a[0]) for a, b in zip(edge_pins, edge_pins[1:])]
    if not gaps:
        return None, None
    return min(gaps), collections.Counter(gaps).most_common(1)[0][0]


def edges(layout, pins):
    units = layout["units"]
    body = []
    for edge in "WNSE":
        if edge not in pins:
            continue
        edge_pins = pins[edge]
        smallest, usual = pitch(edge_pins)
        layers = ", ".join(sorted({pin[2] for pin in edge_pins}))
        axis = "y" if edge in "WE" else "x"
        first, last = edge_pins[0], edge_pins[-1]
        body.append([
            EDGE_NAMES[edge], layers, len(edge_pins),
            "" if smallest is None else f"{microns(usual, units)} (at least {microns(smallest, units)})",
            f"``{first[1]}`` at {axis} = {microns(first[0], units)}",
            f"``{last[1]}`` at {axis} = {microns(last[0], units)}",
        ])
    return table("Signal pins by edge", ["Edge", "Layer", "Pins", "Pitch (um)", "First pin", "Last pin"], body)


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def groups(edge_pins):
    usual = pitch(edge_pins)[1]
    runs = []
    previous = None
    for position, name, layer in edge_pins:
        base, bit = split_name(name)
        near = previous is not None and abs(position - previous) <= 10 * usual
        previous = position
        if runs and runs[-1]["bases"] == [base] and near:
            runs[-1]["pins"].append((position, bit))
        else:
            runs.append({"bases": [base], "pins": [(position, bit)], "near": near})

    # Two one-bit buses that alternate bit by bit (scan_in and scan_out) make one group
    merged = []
    index = 0
    while index < len(runs):
        run = runs[index]
        pair = runs[index + 1] if index + 1 < len(runs) else None
        if (pair and pair["near"] and len(run["pins"]) == 1 and len(pair["pins"]) == 1
                and run["pins"][0][1] is not None and run["pins"][0][1] == pair["pins"][0][1]):
            group = {"bases": run["bases"] + pair["bases"], "pins": run["pins"] + pair["pins"]}
            index += 2
            while (index + 1 < len(runs) and runs[index]["near"] and runs[index + 1]["near"]
                   and runs[index]["bases"] == run["bases"]
                   and runs[index + 1]["bases"] == pair["bases"]
                   and len(runs[index]["pins"]) == 1 and len(runs[index + 1]["pins"]) == 1
                   and runs[index]["pins"][0][1] == runs[index + 1]["pins"][0][1]):
                group["pins"] += runs[index]["pins"] + runs[index + 1]["pins"]
                index += 2
            merged.append(group)
        else:
            merged.append(run)
            index += 1
    return merged


def order(layout, pins):
    units = layout["units"]
    body = []
    for edge in "WNSE":
        if edge not in pins:
            continue
        for group in groups(pins[edge]):
            bits = [bit for position, bit in group["pins"]]
            if len(group["bases"]) == 2:
                name = f"``{group['bases'][0]}`` and ``{group['bases'][1]}`` in pairs"
            else:
                name = f"``{group['bases'][0]}``"
            if bits[0] is None:
                span = ""
            elif len(set(bits)) > 1:
                span = f"{bits[0]} to {bits[-1]}"
            else:
                span = str(bits[0])
            body.append([EDGE_NAMES[edge], name, len(bits), span,
                         microns(group["pins"][0][0], units), microns(group["pins"][-1][0], units)])
    return table("Pin order along each edge", ["Edge", "Pins", "Count", "Bits", "From (um)", "To (um)"], body)


def layer_number(key):
    return int(re.sub(r"\D", "", key[0]) or 0)


def supply(layout):
    units = layout["units"]
    x1, y1, x2, y2 = layout["die"]
    body = []
    for pin in layout["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue

        # Straps across the die, and strap ends cut at an edge
        kinds = collections.defaultdict(list)
        for layer, a, b, c, d in pin["shapes"]:
            if b <= y1 and d >= y2:
                kinds[(layer, "across the die, south to north", "x")].append(((a + c) // 2, a, b, c, d))
            elif a <= x1 and c >= x2:
                kinds[(layer, "across the die, west to east", "y")].append(((b + d) // 2, a, b, c, d))
            elif a <= x1 or c >= x2:
                kinds[(layer, "ends on the west and east edges", "y")].append(((b + d) // 2, a, b, c, d))
            elif b <= y1 or d >= y2:
                kinds[(layer, "ends on the south and north edges", "x")].append(((a + c) // 2, a, b, c, d))
            elif d - b > c - a:
                kinds[(layer, "inside the die, south to north", "x")].append(((a + c) // 2, a, b, c, d))
            else:
                kinds[(layer, "inside the die, west to east", "y")].append(((b + d) // 2, a, b, c, d))

        for key in sorted(kinds, key=layer_number, reverse=True):
            layer, where, axis = key
            shapes = kinds[key]
            centres = sorted({shape[0] for shape in shapes})
            gaps = collections.Counter(b - a for a, b in zip(centres, centres[1:]))
            sizes = collections.Counter((c - a, d - b) for centre, a, b, c, d in shapes)
            width, height = sizes.most_common(1)[0][0]
            if where.startswith("across"):
                low = min(shape[2 if axis == "x" else 1] for shape in shapes)
                high = max(shape[4 if axis == "x" else 3] for shape in shapes)
                other = "y" if axis == "x" else "x"
                where = f"{where}, {other} = {microns(low, units)} to {microns(high, units)}"
            body.append([
                pin["name"], layer, len(shapes), f"{microns(width, units)} x {microns(height, units)}", where,
                f"{axis} = {microns(centres[0], units)}", f"{axis} = {microns(centres[-1], units)}",
                microns(gaps.most_common(1)[0][0], units) if gaps else "",
            ])
    return table("Supply pin shapes", ["Net", "Layer", "Shapes", "Shape (um)", "Where", "First centre",
                                       "Last centre", "Pitch (um)"], body)


def main():
    parser = argparse.ArgumentParser(description="Print a layout's outline and pins as reStructuredText tables.")
    parser.add_argument("def_file")
    parser.add_argument("--sections", default=",".join(SECTIONS),
                        help="comma-separated, from " + ", ".join(SECTIONS))
    arguments = parser.parse_args()
    sections = arguments.sections.split(",")
    unknown = [name for name in sections if name not in SECTIONS]
    if unknown:
        parser.error(f"unknown section {unknown[0]}")

    layout = read_def(arguments.def_file)
    pins = signal_pins(layout)
    if not pins:
        sys.exit(f"{arguments.def_file}: no signal pins")

    parts = []
    if "outline" in sections:
        parts.append(outline(layout))
    if "edges" in sections:
        parts.append(edges(layout, pins))
    if "order" in sections:
        parts.append(order(layout, pins))
    if "supply" in sections:
        parts.append(supply(layout))
    print("\n".join(parts), end="")


if __name__ == "__main__":
    main()
