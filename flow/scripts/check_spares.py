#!/usr/bin/env python3
"""Spare cells of a routed level against the spare-cell plan: the clusters, their count, their tie nets and the
distance of every standard cell from the nearest spare of each kind."""
import argparse
import bisect
import functools
import json
import math
import re
import sys

from flowlib import read_lef_macros, read_pin_directions

SHARE = (0.01, 0.02)
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACROS = re.compile(r"^(fakeram|fakeregfile|ddu_bank$)")
ROTATED = {"E", "W", "FE", "FW"}
TIE_PINS = {"hi": "H", "lo": "L"}

HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "HISTORY"}
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
           "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}

# line forms of the two sections read, on a line whose blanks are made single
ORIENT = r"F?[NSEW]"
COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ (?:SOURCE \w+|WEIGHT \d+|UNPLACED|(?:PLACED|FIXED|COVER) "
                       rf"\( -?\d+ -?\d+ \) {ORIENT}))*) ;")
PLACE = re.compile(rf"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) ({ORIENT})")
CONNECTION = r"\( \S+ \S+(?: \+ SYNTHESIZED)? \)"
OPTION = r"\+ (?:USE|SOURCE|NONDEFAULTRULE|PATTERN|SHIELDNET) \S+|\+ (?:WEIGHT|ESTCAP|XTALK|FREQUENCY) [\d.]+"
POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
ITEM = rf"{POINT}|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|VIRTUAL \( -?\d+ -?\d+ \)|MASK \d+|[A-Za-z_][\w.]*"
WIRE = (rf"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) [A-Za-z_]\w*(?: TAPER| TAPERRULE \S+| STYLE \d+)?"
        rf"(?: (?:{ITEM}))+")
NET_HEAD = re.compile(rf"- (\S+)((?: {CONNECTION})*)((?: (?:{OPTION}))*)( ;)?")
NET_PINS = re.compile(rf"({CONNECTION}(?: {CONNECTION})*)((?: (?:{OPTION}))*)( ;)?")
NET_OPTIONS = re.compile(rf"(?:{OPTION})(?: (?:{OPTION}))*( ;)?")
NET_WIRE = re.compile(rf"(?:(?:{OPTION}) )*{WIRE}(?: (?:{OPTION}))*( ;)?")
PIN = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


class NotMeasured(Exception):
    pass


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.nets = {}


def unescape(name):
    return name.replace("\\", "")


def read_layout(path):
    """Components with their places and the pins of every net; a line that fits none of the forms stops the read."""
    layout = Layout()
    declared = {}
    section = None
    net = None
    state = None
    ended = False
    try:
        handle = open(path, errors="replace")
    except OSError:
        raise NotMeasured(f"not measured: no {path}")

    def unread(number, line):
        text = line.strip()
        shown = text if len(text) <= 90 else text[:87] + "..."
        return NotMeasured(f"not measured: line {number} of {path} cannot be read: {shown!r}")

    with handle:
        for number, raw in enumerate(handle, 1):
            line = " ".join(raw.split())
            if not line or line.startswith("#"):
                continue
            if ended:
                raise unread(number, raw)
            words = line.split(" ", 2)

            if section in SKIPPED:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                continue

            if section is None:
                if line == "END DESIGN":
                    ended = True
                elif words[0] in HEADER and line.endswith(";"):
                    if words[0] == "UNITS":
                        match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                        if not match:
                            raise unread(number, raw)
                        layout.units = float(match.group(1))
                elif words[0] in SKIPPED:
                    section = words[0]
                elif words[0] in ("COMPONENTS", "NETS"):
                    match = re.fullmatch(r"(COMPONENTS|NETS) (\d+) ;", line)
                    if not match or words[0] in declared:
                        raise unread(number, raw)
                    section = words[0]
                    declared[section] = int(match.group(2))
                else:
                    raise unread(number, raw)
                continue

            if section == "COMPONENTS":
                if line == "END COMPONENTS":
                    section = None
                    continue
                match = COMPONENT.fullmatch(line)
                if not match or layout.units is None:
                    raise unread(number, raw)
                name = unescape(match.group(1))
                if name in layout.components:
                    raise NotMeasured(f"not measured: {name} is placed twice in {path}, line {number}")
                place = PLACE.search(match.group(3))
                if place:
                    x, y = int(place.group(1)) / layout.units, int(place.group(2)) / layout.units
                    layout.components[name] = (match.group(2), x, y, place.group(3))
                else:
                    layout.components[name] = (match.group(2), None, None, None)
                continue

            # nets: a head with its first pins, more pins, options, then wires, until the semicolon
            if state is None:
                if line == "END NETS":
                    section = None
                    continue
                match = NET_HEAD.fullmatch(line)
                if not match:
                    raise unread(number, raw)
                net = unescape(match.group(1))
                if net in layout.nets:
                    raise NotMeasured(f"not measured: net {net} is listed twice in {path}, line {number}")
                layout.nets[net] = [(unescape(instance), pin) for instance, pin in PIN.findall(match.group(2))]
                state = "options" if match.group(3) else "pins"
                ended_here = match.group(4)
            elif state == "pins" and (match := NET_PINS.fullmatch(line)):
                layout.nets[net].extend((unescape(instance), pin) for instance, pin in PIN.findall(match.group(1)))
                state = "options" if match.group(2) else "pins"
                ended_here = match.group(3)
            elif match := NET_OPTIONS.fullmatch(line):
                state = "options"
                ended_here = match.group(1)
            elif match := NET_WIRE.fullmatch(line):
                state = "wires"
                ended_here = match.group(1)
            else:
                raise unread(number, raw)
            if ended_here:
                state = None

    if not ended:
        raise NotMeasured(f"not measured: {path} ends before END DESIGN")
    for name, found in (("COMPONENTS", layout.components), ("NETS", layout.nets)):
        if name not in declared:
            raise NotMeasured(f"not measured: no {name} section in {path}")
        if declared[name] != len(found):
            raise NotMeasured(f"not measured: {path} declares {declared[name]} {name.lower()} and lists {len(found)}")
    return layout


def read_plan(path, level):
    try:
        with open(path) as handle:
            plan = json.load(handle)
        kinds = [(kind["kind"], kind["master"], int(kind["count"]), kind["tie"]) for kind in plan["kinds"]]
        ties = {"hi": plan["tie"]["hi"], "lo": plan["tie"]["lo"]}
        limit = float(plan["levels"][level]["distance_um"])
        prefix = plan["prefix"]
    except OSError:
        raise NotMeasured(f"not measured: no {path}")
    except (ValueError, KeyError, TypeError) as error:
        raise NotMeasured(f"not measured: {path} has no entry {error} for the level {level}")
    if any(tie not in TIE_PINS for *_, tie in kinds):
        raise NotMeasured(f"not measured: a kind in {path} is tied to neither hi nor lo")
    return prefix, kinds, ties, limit


@functools.lru_cache(maxsize=None)
def read_cells(lefs):
    try:
        return read_lef_macros(lefs), read_pin_directions(lefs)
    except OSError as error:
        raise NotMeasured(f"not measured: {error}")


class Spares:
    """What one level holds: clusters, faults, counts and the distance."""

    def __init__(self, limit, per_cluster):
        self.limit = limit
        self.per_cluster = per_cluster
        self.clusters = {}
        self.faults = []
        self.used = []
        self.used_mode = False
        self.extra_loads = 0
        self.spares = 0
        self.placed = 0
        self.distance = None
        self.missing_kinds = None

    @property
    def planned(self):
        return (max(self.clusters) + 1) * self.per_cluster if self.clusters else 0

    @property
    def share(self):
        return self.spares / self.placed if self.placed else 0.0

    @property
    def complete(self):
        return [cluster for cluster, state in sorted(self.clusters.items()) if state["whole"] and not state["used"]]

    def count_good(self):
        return (not self.faults and bool(self.clusters) and self.spares == self.planned
                and SHARE[0] <= self.share <= SHARE[1])

    def count_text(self):
        whole = sum(state["whole"] for state in self.clusters.values())
        text = (f"{len(self.clusters)} clusters of {self.per_cluster} cells, {whole} whole, {self.spares} spare cells "
                f"with ties (planned {self.planned}), {100 * self.share:.2f}% of {self.placed} placed cells")
        if self.used_mode:
            shown = ", ".join(self.used[:6]) + (f" and {len(self.used) - 6} more" if len(self.used) > 6 else "")
            text += f", {len(self.used)} in use{': ' + shown if self.used else ''}"
            if self.extra_loads:
                text += f", {self.extra_loads} pins of other cells on tie nets"
        if self.faults:
            shown = "; ".join(self.faults[:6]) + (f"; and {len(self.faults) - 6} more" if len(self.faults) > 6 else "")
            text += f", {len(self.faults)} fault{'s' if len(self.faults) > 1 else ''}: {shown}"
        elif self.used:
            text += ", every other spare's input on its cluster's tie net and its output open"
        else:
            text += ", every input on its cluster's tie net and every output open"
        return text + f" (limit {100 * SHARE[0]:g}% to {100 * SHARE[1]:g}%, every cluster whole and tied)"

    def distance_good(self):
        return self.distance is not None and self.distance[0] <= self.limit

    def distance_text(self):
        if self.distance is None:
            return self.missing_kinds
        value, cell, (x, y), kind, spare = self.distance
        clusters = len(self.complete)
        return (f"{value:.1f} um from {cell} at ({x:.2f}, {y:.2f}) to the nearest {kind}, {spare}, over "
                f"{clusters} complete cluster{'s' if clusters > 1 else ''} and {self.placed} placed cells "
                f"(limit {self.limit:g} um)")


def centre(master, x, y, orientation, sizes):
    width, height = sizes[master][:2]
    if orientation in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2


def nearest(points, x, y):
    """The nearest of the points, sorted by x, by a search outward from x."""
    best = (math.inf, None)
    start = bisect.bisect_left(points, (x,))
    for step in (-1, 1):
        index = start if step == 1 else start - 1
        while 0 <= index < len(points):
            px, py, name = points[index]
            if abs(px - x) >= best[0]:
                break
            distance = math.hypot(px - x, py - y)
            if distance < best[0]:
                best = (distance, name)
            index += step
    return best


def examine(layout, plan, lefs, used_names=None, find_used=False):
    prefix, kinds, ties, limit = plan
    sizes, directions = read_cells(tuple(lefs))
    per_cluster = sum(count for _, _, count, _ in kinds) + len(ties)
    spares = Spares(limit, per_cluster)
    spares.used_mode = used_names is not None or find_used
    by_kind = {kind: (master, count, tie) for kind, master, count, tie in kinds}
    name_pattern = re.compile(rf"{re.escape(prefix)}c(\d+)_(?:({'|'.join(map(re.escape, by_kind))})_(\d+)|tie(hi|lo))")
    tie_net = re.compile(rf"{re.escape(prefix)}c(\d+)_(hi|lo)")

    # cells of the kit, the spares by cluster, the placed cells with their centres
    members = {}
    logic = []
    unknown = set()
    unsized = set()
    for name, (master, x, y, orientation) in layout.components.items():
        if MACROS.match(master):
            continue
        if "ASAP7" not in master:
            unknown.add(master)
            continue
        if master not in sizes:
            unsized.add(master)
            continue
        if NOT_LOGIC.match(master):
            continue
        if not name.startswith(prefix):
            if x is None:
                raise NotMeasured(f"not measured: {name} is not placed")
            logic.append((name, centre(master, x, y, orientation, sizes)))
            continue
        match = name_pattern.fullmatch(name)
        if not match:
            spares.faults.append(f"{name} is named as no spare of the plan")
            continue
        cluster = int(match.group(1))
        kind, index, polarity = match.group(2), match.group(3), match.group(4)
        planned = ties[polarity] if polarity else by_kind[kind][0]
        if master != planned:
            spares.faults.append(f"{name} is a {master}, not {planned}")
            continue
        if kind and int(index) >= by_kind[kind][1]:
            spares.faults.append(f"{name} is one {kind} more than the plan's {by_kind[kind][1]}")
            continue
        if x is None:
            spares.faults.append(f"{name} is not placed")
            continue
        members.setdefault(cluster, {})[name] = (kind or f"tie{polarity}", centre(master, x, y, orientation, sizes))
    if unknown:
        raise NotMeasured(f"not measured: {', '.join(sorted(unknown))} is neither a cell of the kit nor a known macro")
    if unsized:
        raise NotMeasured(f"not measured: no size for {', '.join(sorted(unsized))} in the LEF files")
    spares.placed = len(logic)
    spares.spares = sum(len(cells) for cells in members.values())
    if not members:
        spares.faults.append(f"no cell is named as a spare ({prefix}c<cluster>_<kind>_<index>)")
    if not logic:
        raise NotMeasured("not measured: no placed cells")

    # whole clusters: every kind's cells and both ties
    expected = {f"{prefix}c{{}}_{kind}_{index}" for kind, (_, count, _) in by_kind.items() for index in range(count)}
    expected |= {f"{prefix}c{{}}_tie{polarity}" for polarity in ties}
    for cluster in range(max(members) + 1 if members else 0):
        found = members.get(cluster, {})
        missing = sorted(name.format(cluster)[len(f"{prefix}c{cluster}_"):] for name in expected
                         if name.format(cluster) not in found)
        spares.clusters[cluster] = {"whole": not missing, "used": False, "cells": found}
        if missing:
            shown = ", ".join(missing[:5]) + (f" and {len(missing) - 5} more" if len(missing) > 5 else "")
            spares.faults.append(f"cluster {cluster} lacks {shown}")

    # the net of each spare pin
    pin_net = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance.startswith(prefix):
                pin_net[(instance, pin)] = net

    def describe(net, cluster, polarity):
        match = tie_net.fullmatch(net) if net else None
        if net is None:
            return "is open"
        if match and int(match.group(1)) != cluster:
            return f"is on {net}, cluster {match.group(1)}'s tie net"
        if match and match.group(2) != polarity:
            return f"is on {net}, the {match.group(2)} tie net of its own cluster"
        return f"is on {net}"

    # inputs on the own cluster's tie net, outputs open; a cell that breaks either is in use when that is allowed
    signal_pins = {}
    for (master, pin), direction in directions.items():
        if direction in ("INPUT", "OUTPUT") and "[" not in pin:
            signal_pins.setdefault(master, []).append((pin, direction))
    given = set(used_names or ())
    for name in sorted(given):
        if name.endswith(("_tiehi", "_tielo")) and name in layout.components:
            spares.faults.append(f"{name} is listed as used but is a tie cell")
        elif name not in layout.components or not name_pattern.fullmatch(name):
            spares.faults.append(f"{name} is listed as used but is no spare cell of the layout")
    for cluster, state in sorted(spares.clusters.items()):
        for name, (kind, _) in sorted(state["cells"].items()):
            if kind.startswith("tie"):
                continue
            master, _, polarity = by_kind[kind]
            own = f"{prefix}c{cluster}_{polarity}"
            faults = []
            for pin, direction in sorted(signal_pins.get(master, [])):
                net = pin_net.get((name, pin))
                if direction == "INPUT" and net != own:
                    faults.append(f"{name}/{pin} {describe(net, cluster, polarity)}")
                elif direction == "OUTPUT" and net and len(layout.nets[net]) > 1:
                    faults.append(f"{name}/{pin} drives {net} with {len(layout.nets[net]) - 1} more pins")
            if name in given or (find_used and faults):
                spares.used.append(name)
                state["used"] = True
            else:
                spares.faults.extend(faults)

    # each tie net driven by its own cluster's tie cell alone; its spare loads are judged by their own pins above
    for cluster, state in sorted(spares.clusters.items()):
        for polarity, pin in TIE_PINS.items():
            tie = f"{prefix}c{cluster}_tie{polarity}"
            net = pin_net.get((tie, pin))
            if tie in state["cells"] and net != f"{prefix}c{cluster}_{polarity}":
                spares.faults.append(f"{tie}/{pin} {describe(net, cluster, polarity)}, not {prefix}c{cluster}_{polarity}")
    for net, pins in sorted(layout.nets.items()):
        match = tie_net.fullmatch(net)
        if not match:
            continue
        cluster, polarity = int(match.group(1)), match.group(2)
        own = f"{prefix}c{cluster}_tie{polarity}"
        drivers = []
        for instance, pin in pins:
            master = layout.components.get(instance, ("PIN",))[0]
            if instance == "PIN" or directions.get((master, pin)) != "INPUT":
                drivers.append(f"{instance}/{pin}")
                continue
            if name_pattern.fullmatch(instance):
                continue
            if spares.used_mode:
                spares.extra_loads += 1
            else:
                spares.faults.append(f"{net} feeds {instance}/{pin}, which is no spare cell")
        if drivers != [f"{own}/{TIE_PINS[polarity]}"]:
            spares.faults.append(f"{net} is driven by {', '.join(drivers) or 'nothing'}, not by {own} alone")

    # the largest over the placed cells of the farthest kind's nearest spare, in the complete clusters only
    points = {kind: [] for kind in by_kind}
    for cluster in spares.complete:
        for name, (kind, (x, y)) in spares.clusters[cluster]["cells"].items():
            if kind in points:
                points[kind].append((x, y, name))
    empty = [kind for kind, found in points.items() if not found]
    if empty:
        spares.missing_kinds = (f"not measured: no complete cluster holds {', '.join(empty)} "
                                f"({len(spares.complete)} complete clusters)")
        return spares
    for found in points.values():
        found.sort()
    worst = None
    for name, (x, y) in logic:
        for kind, found in points.items():
            distance, spare = nearest(found, x, y)
            if worst is None or distance > worst[0]:
                worst = (distance, name, (x, y), kind, spare)
    spares.distance = worst
    return spares


@functools.lru_cache(maxsize=None)
def measure(path, level, plan_path, lefs, used_path=None, find_used=False):
    """The spares of a level's layout; used_path names the spares in use, one a line."""
    plan = read_plan(plan_path, level)
    used_names = None
    if used_path:
        try:
            with open(used_path) as handle:
                used_names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        except OSError:
            raise NotMeasured(f"not measured: no {used_path}")
    if not lefs:
        raise NotMeasured("not measured: no LEF files given for the cell sizes")
    return examine(read_layout(path), plan, lefs, used_names, find_used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the level's routed layout with its spares")
    parser.add_argument("--level", required=True, help="a level of the plan, ddu_bank or ddu_top")
    parser.add_argument("--plan", default="flow/spares/plan.json")
    parser.add_argument("--lef", action="append", default=[], help="the kit's cell LEFs")
    parser.add_argument("--used", help="spares in use after a metal-only change, one name a line")
    parser.add_argument("--find-used", action="store_true",
                        help="a spare whose inputs have left their tie net or whose output drives a net is in use")
    options = parser.parse_args()
    try:
        spares = measure(options.layout, options.level, options.plan, tuple(options.lef), options.used,
                         options.find_used)
    except NotMeasured as error:
        print(f"FAIL spares {error}")
        return 1

    for cluster, state in sorted(spares.clusters.items()):
        cells = state["cells"].values()
        x = sum(point[0] for _, point in cells) / len(cells) if cells else 0.0
        y = sum(point[1] for _, point in cells) / len(cells) if cells else 0.0
        status = "in use" if state["used"] else "complete" if state["whole"] else "short"
        print(f"cluster {cluster} {len(cells)} cells at ({x:.2f}, {y:.2f}) {status}")
    for name in spares.used:
        print(f"used {name}")
    good = spares.count_good()
    print(f"{'PASS' if good else 'FAIL'} spare_count {spares.count_text()} ({options.layout})")
    if spares.used_mode:
        print(f"INFO spare_distance {spares.distance_text()}, not judged with spares in use ({options.layout})")
    else:
        good = spares.distance_good() and good
        print(f"{'PASS' if spares.distance_good() else 'FAIL'} spare_distance {spares.distance_text()} "
              f"({options.layout})")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
