#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

from defread import read_def
from flowlib import read_lef_macros, read_settings

DEF_ORIENTATION = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def clipped_area(box, core):
    width = min(box[2], core[2]) - max(box[0], core[0])
    height = min(box[3], core[3]) - max(box[1], core[1])
    return max(width, 0.0) * max(height, 0.0)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


class Result:
    def __init__(self):
        self.failures = []

    def check(self, name, good, figure, details=()):
        print(f"{'PASS' if good else 'FAIL'}  {name:<22} {figure}")
        for line in list(details)[:10]:
            print(f"        {line}")
        if not good:
            self.failures.append(name)


def macro_boxes(design, masters):
    boxes = {}
    for name, (master, place, orientation) in design.components.items():
        width, height, kind = masters.get(master, (0, 0, ""))
        if kind.startswith("BLOCK") and place:
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = ((place[0], place[1], place[0] + width, place[1] + height), orientation, master)
    return boxes


def utilization(design, masters, core, halo):
    boxes = macro_boxes(design, masters)
    blocked = sum(clipped_area((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), core)
                  for box, _, _ in boxes.values())
    area = 0.0
    for name, (master, _, _) in design.components.items():
        width, height, kind = masters[master]
        if not kind.startswith("BLOCK"):
            area += width * height
    placement = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    return area / placement, area, placement


def trace_chains(design, masters, scan_masters, chains):
    # net -> loads and drivers by instance pin; buffers and inverters are followed
    pin_net = {}
    loads = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    port_net = {}
    for name, pins in design.pins.items():
        for pin in pins:
            if pin["net"]:
                port_net[name] = pin["net"]

    def follow(net, end_port, seen):
        frontier = [net]
        found = []
        reached_end = False
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == port_net.get(end_port):
                reached_end = True
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    continue
                master = design.components.get(inst, ("", None, None))[0]
                if master in scan_masters and pin == "SI":
                    found.append(inst)
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    output = pin_net.get((inst, "Y"))
                    if output:
                        frontier.append(output)
        return found, reached_end

    lengths = []
    problems = []
    chained = set()
    for chain in range(chains):
        start = port_net.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None:
            problems.append(f"scan_in[{chain}] drives nothing")
            lengths.append(0)
            continue
        net = start
        length = 0
        seen = set()
        while True:
            found, reached_end = follow(net, end, seen)
            if len(found) > 1:
                problems.append(f"chain {chain} forks after {length} flops into {found[:3]}")
                break
            if not found:
                if not reached_end:
                    problems.append(f"chain {chain} ends after {length} flops without reaching {end}")
                break
            flop = found[0]
            if flop in chained:
                problems.append(f"chain {chain} loops back to {flop}")
                break
            chained.add(flop)
            length += 1
            net = pin_net.get((flop, "QN"))
            if net is None:
                problems.append(f"chain {chain}: {flop} drives nothing")
                break
        lengths.append(length)
    flops = [name for name, (master, _, _) in design.components.items() if master in scan_masters]
    unchained = [name for name in flops if name not in chained]
    return lengths, problems, unchained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True, help="the locked limits, for the top routing layer")
    parser.add_argument("--floorplan", required=True, help="the floorplan script's places and core")
    parser.add_argument("--start", required=True, help="the layout before placement, for the start utilization")
    parser.add_argument("--def", dest="placed", required=True, help="the placed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, default=0.01)
    parser.add_argument("--pin-edge", choices=["north", "south", "east", "west"], required=True)
    parser.add_argument("--orientation", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--balance", type=float, required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef_macros(args.lef)
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    with open(args.limits, "rb") as handle:
        top_layer = tomllib.load(handle)["routing"]["top_layer"]
    start = read_def(args.start)
    placed = read_def(args.placed)
    core = floorplan["core"]
    halo = float(settings["macro_halo"])
    scan_masters = set(settings["scan_flop_map"][1::2])
    result = Result()

    # utilization at the start, taps included, over the core less the macros and halos
    start_share, area, placement = utilization(start, masters, core, halo)
    result.check("start utilization", abs(start_share - args.utilization) <= args.utilization_tolerance,
                 f"{start_share:.1%} ({area:.0f} of {placement:.0f} um2; target {args.utilization:.0%}"
                 f" +- {args.utilization_tolerance:.0%})")
    placed_share, area, placement = utilization(placed, masters, core, halo)
    print(f"INFO  placed utilization     {placed_share:.1%} ({area:.0f} of {placement:.0f} um2)")

    # macros: planned place and orientation
    boxes = macro_boxes(placed, masters)
    wanted = DEF_ORIENTATION[args.orientation]
    problems = []
    for macro in floorplan["macros"]:
        if macro["name"] not in boxes:
            problems.append(f"{macro['name']} is missing")
            continue
        box, orientation, _ = boxes[macro["name"]]
        if abs(box[0] - macro["x"]) > 1e-3 or abs(box[1] - macro["y"]) > 1e-3:
            problems.append(f"{macro['name']} at ({box[0]}, {box[1]}), planned ({macro['x']}, {macro['y']})")
        if orientation != wanted or settings["macro_orientation"] != args.orientation:
            problems.append(f"{macro['name']} is {orientation}, planned {args.orientation}"
                            f" (settings {settings['macro_orientation']})")
    for name in boxes:
        if name not in [macro["name"] for macro in floorplan["macros"]]:
            problems.append(f"{name} is not in the floorplan")
    result.check("macro places", not problems, f"{len(boxes)} macros, {args.orientation}", problems)

    # keep-outs: no row and no cell within the halo of a macro
    problems = []
    keepouts = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, (box, _, _) in boxes.items()}
    for name, site, x, y, width, _, _ in placed.rows:
        row_box = (x, y, x + width, y + float(settings["row_height"]))
        for macro, keepout in keepouts.items():
            if overlap(row_box, keepout):
                problems.append(f"row {name} enters the keep-out of {macro}")
    for name, (master, place, orientation) in placed.components.items():
        width, height, kind = masters[master]
        if kind.startswith("BLOCK") or not place:
            continue
        cell = (place[0], place[1], place[0] + width, place[1] + height)
        for macro, keepout in keepouts.items():
            if overlap(cell, keepout):
                problems.append(f"{name} ({master}) lies in the keep-out of {macro}")
    result.check("macro keep-outs", not problems, f"{halo} um round each macro, {len(problems)} intrusions", problems)

    # pins: signal pins on the planned edge, grid pins on the grid's layer
    die = placed.die
    problems = []
    signal = 0
    for name, pins in placed.pins.items():
        for pin in pins:
            if pin["use"] in ("POWER", "GROUND"):
                bad = [layer for layer, _ in pin["layers"] if layer != settings["grid_pin_layer"]]
                if bad:
                    problems.append(f"supply pin {name} on {bad[0]}, planned {settings['grid_pin_layer']}")
                continue
            signal += 1
            if not pin["place"] or not pin["layers"]:
                problems.append(f"{name} is not placed")
                continue
            x, y = pin["place"]
            layer, box = pin["layers"][0]
            x0, y0, x1, y1 = x + box[0], y + box[1], x + box[2], y + box[3]
            edge = {"north": abs(y1 - die[3]) < 1e-3, "south": abs(y0 - die[1]) < 1e-3,
                    "east": abs(x1 - die[2]) < 1e-3, "west": abs(x0 - die[0]) < 1e-3}[args.pin_edge]
            if not edge:
                problems.append(f"{name} at ({x:.3f}, {y:.3f}) is not on the {args.pin_edge} edge")
            if layer_number(layer) > layer_number(top_layer):
                problems.append(f"{name} is on {layer}, above {top_layer}")
    result.check("pin edge", not problems, f"{signal} signal pins on the {args.pin_edge} edge", problems)

    # routing layers: the flow's settings and the layout's wiring
    problems = []
    if layer_number(settings["max_routing_layer"]) > layer_number(top_layer):
        problems.append(f"settings route to {settings['max_routing_layer']}, the limit is {top_layer}")
    for layer in sorted(placed.special_layers | placed.net_layers):
        if layer_number(layer) > layer_number(top_layer):
            problems.append(f"wiring on {layer}, above {top_layer}")
    result.check("routing layers", not problems, f"up to {settings['max_routing_layer']} (limit {top_layer})", problems)

    # scan chains, traced from scan_in to scan_out
    if int(settings["scan_chains"]) != args.chains:
        problems = [f"settings stitch {settings['scan_chains']} chains"]
    else:
        problems = []
    lengths, trace_problems, unchained = trace_chains(placed, masters, scan_masters, args.chains)
    problems += trace_problems
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    longest = max(lengths) if lengths else 0
    spread = (longest - min(lengths)) / longest if longest else 1.0
    good = not problems and longest > 0 and spread <= args.balance
    result.check("scan chains", good, f"{len(lengths)} chains of {lengths}, spread {spread:.1%}"
                 f" (at most {args.balance:.0%})", problems)

    if result.failures:
        print(f"floorplan check FAILED: {', '.join(result.failures)}")
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
