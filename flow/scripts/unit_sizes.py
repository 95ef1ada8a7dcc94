#!/usr/bin/env python3
"""Cells and flip-flops of each unit of a synthesized flat netlist, as a reStructuredText table."""

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flowlib  # noqa: E402
from flowlib import fail, read_lef_macros, read_pin_directions, read_text  # noqa: E402

flowlib.failure_title = "UNIT SIZES FAILED"

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^_\d+_$")


def read_netlist(path, top):
    """Instances of the top module as {name: (master, {pin: [nets]})}, constants left out."""
    text = read_text(path)
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        fail(f"no module {top} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", connections):
            value = pin.group(2).strip().strip("{}")
            nets = [net.strip().lstrip("\\") for net in value.split(",")]
            pins[pin.group(1)] = [net for net in nets if net and not re.match(r"\d+'", net)]
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"{path} holds no instance in {top}")
    return instances


def glob_escape(pattern):
    """Brackets in instance names are indexes, not character classes."""
    return pattern.replace("[", "\0").replace("]", "[]]").replace("\0", "[[]")


def read_units(path):
    """Units in table order, each as (label, patterns), from lines 'label: pattern pattern ...'; a pattern
    port:NAME takes the gates that drive the port."""
    units = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        label, colon, patterns = line.partition(":")
        if not colon or not patterns.split():
            fail(f"{path}:{number}: not 'label: patterns'", [line])
        units.append((label.strip(), patterns.split()))
    if not units:
        fail(f"{path} names no unit")
    return units


def label_named(instances, units):
    """Named instances by the most specific pattern that matches them."""
    label = {}
    unmatched = []
    for name in instances:
        if GATE.match(name):
            continue
        matches = [(len(pattern), -index) for index, (_, patterns) in enumerate(units) for pattern in patterns
                   if not pattern.startswith("port:") and fnmatch.fnmatchcase(name, glob_escape(pattern))]
        if matches:
            label[name] = -max(matches)[1]
        else:
            unmatched.append(f"{name} ({instances[name][0]})")
    if unmatched:
        fail("named instances that no unit pattern matches", sorted(unmatched))
    return label


def spread(label, instances, directions, units):
    """Gates join the unit of the nearest labelled cells that they feed, else of those that feed them."""
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                fail(f"{name}: the cell {master} has no pin {pin} in the LEF files")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net].append(name)
                    outputs[name].append(net)
                else:
                    loads[net].append(name)
                    inputs[name].append(net)

    # a gate that drives a port named by a unit belongs to it
    for index, (_, patterns) in enumerate(units):
        for pattern in patterns:
            if not pattern.startswith("port:"):
                continue
            for net in drivers:
                if fnmatch.fnmatchcase(net, glob_escape(pattern[len("port:"):])):
                    for name in drivers[net]:
                        if GATE.match(name):
                            label.setdefault(name, index)

    def feeding(name):
        return [driver for net in inputs[name] for driver in drivers[net]]

    def fed(name):
        return [load for net in outputs[name] for load in loads[net]]

    # nearer cells vote first; a tie goes to the unit listed first
    for neighbours in (feeding, fed):
        frontier = sorted(label)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in neighbours(name):
                    if other not in label and GATE.match(other):
                        votes[other][label[name]] += 1
            frontier = []
            for other in sorted(votes):
                best = max(votes[other].items(), key=lambda item: (item[1], -item[0]))[0]
                label[other] = best
                frontier.append(other)
    return label


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", required=True, help="file of lines 'label: instance patterns', in table order")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and block abstracts")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    masters = read_lef_macros(args.lef)
    try:
        directions = read_pin_directions(args.lef)
    except OSError as error:
        fail("cannot read a LEF file", [str(error)])
    units = read_units(args.units)
    instances = read_netlist(args.netlist, args.top)
    missing = sorted({master for master, _ in instances.values() if master not in masters})
    if missing:
        fail("cells in none of the LEF files", missing)
    blocks = {name for name, (master, _) in instances.items() if masters[master][2].startswith("BLOCK")}
    cells = {name: item for name, item in instances.items() if name not in blocks}

    # macros join their wrapper's unit, so that they pull in the gates around them; the banks stay out
    seeds = dict(cells)
    for name in blocks:
        if any(fnmatch.fnmatchcase(name, glob_escape(pattern)) for _, patterns in units for pattern in patterns):
            seeds[name] = instances[name]
    label = spread(label_named(seeds, units), instances, directions, units)
    lost = sorted(f"{name} ({cells[name][0]})" for name in cells if name not in label)
    if lost:
        fail("gates that no labelled cell feeds or is fed by", lost)

    count = collections.Counter()
    flops = collections.Counter()
    for name, (master, _) in cells.items():
        count[label[name]] += 1
        if FLOP.match(master):
            flops[label[name]] += 1
    total = sum(count.values())
    lines = [f".. list-table:: {args.title}", "   :header-rows: 1", "",
             "   * - Unit", "     - Instances", "     - Cells", "     - Flip-flops", "     - Share of cells"]
    for index, (name, patterns) in enumerate(units):
        lines.append(f"   * - {name}")
        lines.append(f"     - {', '.join(f'``{pattern}``' for pattern in patterns)}")
        lines.append(f"     - {count[index]:,}")
        lines.append(f"     - {flops[index]:,}")
        lines.append(f"     - {100.0 * count[index] / total:.1f}%")
    lines += ["   * - all units", "     -", f"     - {total:,}", f"     - {sum(flops.values()):,}", "     - 100%"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
