#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math

from flowlib import number, read_lef_macros, read_netlist, read_settings, snap_down, snap_up


def expanded_area(box, halo, core):
    x0, y0, x1, y1 = box
    cx0, cy0, cx1, cy1 = core
    width = min(x1 + halo, cx1) - max(x0 - halo, cx0)
    height = min(y1 + halo, cy1) - max(y0 - halo, cy0)
    return max(width, 0.0) * max(height, 0.0)


def row_places(names, width, x0, x1, y, site):
    # one logic column west of each macro, on the side of its pins
    column = (x1 - x0 - len(names) * width) / len(names)
    places = []
    for index, name in enumerate(names):
        x = snap_down(x0 + column * (index + 1) + width * index, site)
        places.append((name, x, y))
    return places, column


def tap_count(places, width, height, halo, core, row, distance):
    # an endcap at both ends of every row piece that the halos leave, and a tap
    # every second distance along it, alternating between rows
    x0, y0, x1, y1 = core
    count = 0
    y = y0
    while y + row <= y1 + 1e-6:
        cuts = sorted((x - halo, x + width + halo) for _, x, macro_y in places
                      if macro_y - halo < y + row and y < macro_y + height + halo)
        start = x0
        for left, right in cuts + [(x1, x1)]:
            if left - start > 0.5:
                count += 2 + int((left - start) / (2 * distance))
            start = max(start, right)
        y += row
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef_macros(args.lef)
    instances, _ = read_netlist(args.netlist, masters)

    site = number(settings, "site_width")
    row = number(settings, "row_height")
    margin = number(settings, "core_margin")
    halo = number(settings, "macro_halo")
    macro_grid = number(settings, "macro_y_grid")
    utilization = number(settings, "target_utilization")
    north_strip = number(settings, "north_strip")
    tap_distance = number(settings, "tap_distance")
    macro_width, macro_height, _ = masters[settings["macro_master"]]

    # cell area after scan substitution
    scan_map = dict(zip(settings["scan_flop_map"][0::2], settings["scan_flop_map"][1::2]))
    cell_area = 0.0
    scan_growth = 0.0
    cells = 0
    flops = 0
    macros = []
    for name, master in instances.items():
        width, height, kind = masters[master]
        if kind.startswith("BLOCK"):
            macros.append(name)
            continue
        cells += 1
        cell_area += width * height
        if master in scan_map:
            flops += 1
            scan_width, scan_height, _ = masters[scan_map[master]]
            scan_growth += scan_width * scan_height - width * height

    # each planned place takes the one macro whose name fits its pattern
    def find(pattern):
        found = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
        if len(found) != 1:
            raise SystemExit(f"floorplan: {len(found)} macros fit {pattern} among {sorted(macros)}")
        return found[0]

    upper_names = [find(pattern) for pattern in settings["upper_row"]]
    lower_names = [find(pattern) for pattern in settings["lower_row"]]
    if sorted(upper_names + lower_names) != sorted(macros):
        raise SystemExit(f"floorplan: the netlist's macros {sorted(macros)} are not all planned")

    die_width = snap_down(number(settings, "die_width"), site)
    core_x0 = margin
    core_x1 = snap_down(die_width - margin, site)
    core_width = core_x1 - core_x0

    tap_width, tap_height, _ = masters[settings["tap_cell"]]

    # placement area and core height at the target utilization
    blocked = 0.0
    core_height = 2 * macro_height + north_strip + 4 * halo
    for _ in range(4):
        core = (core_x0, margin, core_x1, margin + core_height)
        upper_y = snap_down(core[3] - north_strip - macro_height, macro_grid)
        upper, upper_column = row_places(upper_names, macro_width, core_x0, core_x1, upper_y, site)
        lower, lower_column = row_places(lower_names, macro_width, core_x0, core_x1, snap_up(margin, macro_grid), site)
        places = upper + lower
        blocked = sum(expanded_area((x, y, x + macro_width, y + macro_height), halo, core) for _, x, y in places)
        tap_area = tap_count(places, macro_width, macro_height, halo, core, row, tap_distance) * tap_width * tap_height
        needed = (cell_area + scan_growth + tap_area) / utilization
        core_height = snap_up((needed + blocked) / core_width, row)

    core = (core_x0, margin, core_x1, margin + core_height)
    die_height = round(core_height + 2 * margin, 6)
    placement_area = core_width * core_height - blocked
    centre = core_height - 2 * macro_height - north_strip
    if centre < 2 * halo + 4 * row:
        raise SystemExit(f"floorplan: the centre strip of {centre:.2f} um leaves no rows between the macro rows")

    result = {
        "design": settings["design"],
        "die": [0.0, 0.0, die_width, die_height],
        "core": [round(value, 6) for value in core],
        "macros": [{"name": name, "x": x, "y": y, "orientation": settings["macro_orientation"],
                    "width": macro_width, "height": macro_height} for name, x, y in places],
        "halo": halo,
        "cells": cells,
        "flops": flops,
        "cell_area": round(cell_area, 3),
        "scan_growth": round(scan_growth, 3),
        "tap_area": round(tap_area, 3),
        "blocked_area": round(blocked, 3),
        "placement_area": round(placement_area, 3),
        "target_utilization": utilization,
        "utilization": round((cell_area + scan_growth + tap_area) / placement_area, 4),
        "upper_column": round(upper_column, 3),
        "lower_column": round(lower_column, 3),
        "centre_strip": round(centre, 3),
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=2)

    with open(args.tcl, "w") as handle:
        handle.write(f"set die_area {{{' '.join(str(value) for value in result['die'])}}}\n")
        handle.write(f"set core_area {{{' '.join(str(value) for value in result['core'])}}}\n")
        handle.write("set macro_places {\n")
        for macro in result["macros"]:
            handle.write(f"  {{{macro['name']} {macro['x']} {macro['y']} {macro['orientation']}}}\n")
        handle.write("}\n")

    lines = [
        f"netlist cells (macros apart)      {cells}",
        f"flops swapped to scan flops       {flops}",
        f"cell area                         {cell_area:10.1f} um2",
        f"growth by scan substitution       {scan_growth:10.1f} um2",
        f"taps (estimate)                   {tap_area:10.1f} um2",
        f"area to place                     {cell_area + scan_growth + tap_area:10.1f} um2",
        f"placement area at {utilization:.0%}             {(cell_area + scan_growth + tap_area) / utilization:10.1f} um2",
        f"macros with {halo} um halos (in core)  {blocked:10.1f} um2",
        f"core width (die {die_width} less margins) {core_width:10.3f} um",
        f"core height (placement area plus macros, over the core width, in whole rows) {core_height:.3f} um",
        f"die                               {die_width:.3f} x {die_height:.3f} um",
        f"logic column beside each macro    upper {upper_column:.2f} um, lower {lower_column:.2f} um",
        f"centre strip between macro rows   {centre:.2f} um",
        f"start utilization                 {result['utilization']:.1%}",
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
