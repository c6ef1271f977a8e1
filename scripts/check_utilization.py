#!/usr/bin/env python3

import argparse
import sys

from layout_reader import FILL_OR_DECAP, footprint, kit_lefs, read_def, read_lef

TARGET_PCT = 52.0
LOW_PCT = 51.0
HIGH_PCT = 53.0


def core_box(layout, masters):
    if not layout.rows:
        return [v / layout.units for v in layout.die]
    row_height = min(m.height for m in masters.values() if m.kind == "CORE" and m.height > 0)
    x_min = min(r[1] for r in layout.rows) / layout.units
    y_min = min(r[2] for r in layout.rows) / layout.units
    x_max = max(r[1] + r[3] * r[5] for r in layout.rows) / layout.units
    y_max = max(r[2] for r in layout.rows) / layout.units + row_height
    return [x_min, y_min, x_max, y_max]


def overlap_area(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(0.0, width) * max(0.0, height)


def main():
    parser = argparse.ArgumentParser(description="Slice utilization from a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", default="final", help="placed or final, printed with the result")
    arguments = parser.parse_args()

    try:
        masters = read_lef(kit_lefs(arguments.platform) + arguments.lef)
        layout = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL slice utilization: cannot read the layout ({error})")
        return 1

    # AREAS
    core = core_box(layout, masters)
    x_min, y_min, x_max, y_max = core
    core_area = (x_max - x_min) * (y_max - y_min)
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    cells = 0
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            unknown.add(component.master)
            continue
        if master.kind == "BLOCK":
            macro_area += overlap_area(footprint(component, master, layout.units), core)
        elif not FILL_OR_DECAP.match(component.master):
            cell_area += master.width * master.height
            cells += 1
    if unknown:
        print(f"FAIL slice utilization: no LEF for {', '.join(sorted(unknown)[:5])}")
        return 1
    if core_area - macro_area <= 0:
        print("FAIL slice utilization: no core area outside the macros")
        return 1

    utilization = 100.0 * cell_area / (core_area - macro_area)
    print(f"cells {cells} with taps, {cell_area:.1f} um2; core {x_max - x_min:.3f} x {y_max - y_min:.3f} um "
          f"= {core_area:.1f} um2; macros {macro_area:.1f} um2")
    verdict = "PASS" if LOW_PCT <= utilization <= HIGH_PCT else "FAIL"
    print(f"{verdict} slice utilization {utilization:.2f}% on the {arguments.stage} layout "
          f"(target {TARGET_PCT:.0f}%, window {LOW_PCT:.0f}% to {HIGH_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
