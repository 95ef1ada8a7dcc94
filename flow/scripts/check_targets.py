#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure, read from the
flow's reports and netlists of the bank and the top."""
import argparse
import collections
import functools
import json
import os
import re
import sys

import check_spares
from check_reports import route_overflow
from defread import read_def_text
from flowlib import is_hold_buffer, read_settings

SLVT_LIMIT = 0.25
SRAM_SLACK_PS = 40.0
BALANCE = 0.10
CHAINS = 4
BANK_UTILIZATION = 54.0
BANK_UTILIZATION_TOLERANCE = 1.0
TOP_UTILIZATION = 46.0
TOP_UTILIZATION_TOLERANCE = 5.0
BAND_TRACKS_PER_UM = 35.35
CHANNEL_UM = 12.0
IR_DROP_PCT = 3.0
REGION_COLUMNS = ["region", "cells_um2", "free_um2", "utilization"]
BANKS = 4
CELLS = {"bank": 23500, "top": 40000}
CELLS_BLOCK = 134000
# the block with its four banks at the workload, as the top's sign-off gives it
POWER_MW = 182.0
HOLD_BUFFERS = {"bank": 1500, "top": 3000}
SPARE_LEVELS = {"bank": "ddu_bank", "top": "ddu_top"}

SRAM_READ_PINS = {"fakeram_256x128": "rd_out", "fakeram7_64x256": "rd_out", "fakeregfile_128x64": "rdata_out"}
BANK_SRAMS = {"fakeram_256x128"}
TOP_SRAMS = {"u_slot_ram.u_macro": "fakeram7_64x256", "u_patch_ram.u_macro": "fakeregfile_128x64"}
MACRO_MASTERS = set(SRAM_READ_PINS) | {"ddu_bank"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TAP_MASTERS = re.compile(r"^TAPCELL")
FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")
FLOP_MASTERS = re.compile(r"^(SDFH|DFFHQN)")
# hold buffers count as buffers
BUFFER_MASTERS = re.compile(r"^(BUF|HB)")
# output pins of the kit's cells and the macro, since no views are read
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"} | set(SRAM_READ_PINS.values())


class NotMeasured(Exception):
    pass


class Result:
    def __init__(self, listed=None):
        self.passed = 0
        self.failed = 0
        self.skipped = 0
        self.open = 0
        self.listed = listed or {}
        self.reported = set()

    def report(self, name, good, text, path):
        self.reported.add(name)
        path = path or "-"
        if name in self.listed and good:
            print(f"FAIL {name} {text} ({path}), but signoff/pending still lists it: remove the row")
            self.failed += 1
        elif name in self.listed and not text.startswith("not measured"):
            print(f"OPEN {name} {text} ({path}), listed in signoff/pending")
            self.open += 1
        else:
            print(f"{'PASS' if good else 'FAIL'} {name} {text} ({path})")
            if good:
                self.passed += 1
            else:
                self.failed += 1

    def info(self, name, text, path):
        print(f"INFO {name} {text} ({path})")

    def skip(self, name, level, reason=None):
        print(f"SKIP {name} not checked: {reason or f'the {level} is left out'}")
        self.skipped += 1


def read_pending(path):
    """The project's own rows of a pending list, those whose key has no colon."""
    listed = {}
    for line in read(path).splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key:
            listed[key] = reason.strip()
    return listed


def read(path):
    if not path or not os.path.isfile(path):
        raise NotMeasured(f"not measured: no {path or 'file given'}")
    with open(path, errors="replace") as handle:
        return handle.read()


def given(options, option):
    """The file of an option, or NotMeasured with the make variable that names it; nothing is looked for."""
    path = getattr(options, option)
    variable = f"TARGETS_{option.upper()}"
    if not path:
        raise NotMeasured(f"not measured: no file given ({variable})")
    if not os.path.isfile(path):
        raise NotMeasured(f"not measured: no {path} ({variable})")
    return path


def bank_summary(path):
    figures = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "cells_slvt") and words[1].isdigit():
            figures[words[0]] = int(words[1])
    if "cells" not in figures or "cells_slvt" not in figures:
        raise NotMeasured(f"not measured: no cells and cells_slvt in {path}")
    return figures["cells_slvt"], figures["cells"], path


def top_summary(path):
    text = read(path)
    match = re.search(r"^cells: (\d+), taps: \d+, slvt: (\d+)", text, re.M)
    if not match:
        raise NotMeasured(f"not measured: no cells and slvt line in {path}")
    return int(match.group(2)), int(match.group(1)), path


def share_text(slvt, cells):
    return f"{100.0 * slvt / cells:.2f}% SLVT, {slvt} of {cells} cells (limit {100 * SLVT_LIMIT:.0f}%)"


def check_slvt(result, options, levels):
    counts = {}
    for level, reader in (("bank", bank_summary), ("top", top_summary)):
        if level not in levels:
            result.skip(f"slvt_{level}", level)
            continue
        try:
            slvt, cells, path = reader(given(options, f"{level}_summary"))
        except NotMeasured as error:
            result.report(f"slvt_{level}", False, str(error), getattr(options, f"{level}_summary"))
            continue
        counts[level] = (slvt, cells, path)
        result.report(f"slvt_{level}", cells > 0 and slvt <= SLVT_LIMIT * cells, share_text(slvt, cells), path)
    if len(levels) < 2:
        result.skip("slvt_overall", "bank" if "bank" not in levels else "top")
    elif len(counts) < 2:
        result.report("slvt_overall", False, "not measured: a level has no cell figures", "-")
    else:
        slvt = BANKS * counts["bank"][0] + counts["top"][0]
        cells = BANKS * counts["bank"][1] + counts["top"][1]
        result.report("slvt_overall", slvt <= SLVT_LIMIT * cells, f"{share_text(slvt, cells)}, bank counted {BANKS} times",
                      f"{counts['bank'][2]}, {counts['top'][2]}")


def is_sram(point):
    """Every SRAM of both levels stands in its wrapper as u_macro; the top's report also lists the bank partitions,
    which are hardened blocks and no SRAMs."""
    return point.split("/")[0].split(".")[-1] == "u_macro"


def macro_report_sram_slack(path):
    """Worst slack into and out of the SRAMs from a stage's macro report, lines 'sram_in|sram_out NAME SCENE SLACK'."""
    worst = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if len(words) == 4 and words[0] in ("sram_in", "sram_out") and is_sram(words[1]):
            side = words[0][5:]
            try:
                slack = float(words[3])
            except ValueError:
                raise NotMeasured(f"not measured: line {number} of {path} gives no slack: {line.strip()!r}")
            if side not in worst or slack < worst[side][0]:
                worst[side] = (slack, words[1], words[2])
    if set(worst) != {"in", "out"}:
        raise NotMeasured(f"not measured: no sram_in and sram_out lines of an SRAM in {path}")
    return [worst["in"], worst["out"]]


def check_sram_slack(result, options, levels):
    for level in ("bank", "top"):
        name = f"sram_slack_{level}"
        if level not in levels:
            result.skip(name, level)
            continue
        # the stage's macro report, since the top's path reports hold the banks' ports among its macros
        path = getattr(options, f"{level}_sram")
        try:
            worst = macro_report_sram_slack(given(options, f"{level}_sram"))
        except NotMeasured as error:
            result.report(name, False, str(error), path)
            continue
        text = ", ".join(f"{side} {slack:.1f} ps at {macro} ({scene})"
                         for side, (slack, macro, scene) in zip(("in", "out"), worst))
        good = all(slack >= SRAM_SLACK_PS for slack, *_ in worst)
        result.report(name, good, f"worst setup slack {text} (limit {SRAM_SLACK_PS:.0f} ps)", path)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_netlist(path):
    """Instances of each module as (master, name, {pin: [bit nets]}), and the
    ranges of the buses and the assigns that alias nets."""
    words = tokens(read(path))
    modules = {}
    position = 0

    def name_at(index):
        word = words[index]
        return word[1:] if word.startswith("\\") else word

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = {"instances": [], "ranges": {}, "assigns": [], "ports": set()}
        modules[name_at(position + 1)] = module
        position += 2
        while position < len(words) and words[position] != "endmodule":
            statement = []
            while position < len(words) and words[position] != ";":
                statement.append(words[position])
                position += 1
            position += 1
            read_statement(module, statement)
    return modules


def expression(statement, index, module):
    """Bit nets of an expression from index, most significant first, and the index after it."""
    word = statement[index]
    if word == "{":
        bits = []
        index += 1
        while statement[index] != "}":
            if statement[index] == ",":
                index += 1
                continue
            more, index = expression(statement, index, module)
            bits.extend(more)
        return bits, index + 1
    if re.match(r"\d", word):
        match = re.match(r"(\d+)'", word)
        return [f"constant {word}"] * (int(match.group(1)) if match else 1), index + 1
    name = word[1:] if word.startswith("\\") else word
    index += 1
    if index < len(statement) and statement[index] == "[":
        high = int(statement[index + 1])
        if statement[index + 2] == ":":
            low = int(statement[index + 3])
            index += 5
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [f"{name}[{high}]"], index + 3
    if name in module["ranges"]:
        high, low = module["ranges"][name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
    return [name], index


def read_statement(module, statement):
    if not statement:
        return
    head = statement[0]
    if head in ("input", "output", "inout", "wire"):
        index = 1
        bounds = None
        if statement[index] == "[":
            bounds = (int(statement[index + 1]), int(statement[index + 3]))
            index += 5
        for word in statement[index:]:
            if word == ",":
                continue
            name = word[1:] if word.startswith("\\") else word
            if bounds:
                module["ranges"][name] = bounds
            if head != "wire":
                module["ports"].add(name)
        return
    if head == "assign":
        equal = statement.index("=")
        left, _ = expression(statement, 1, module)
        right, _ = expression(statement, equal + 1, module)
        module["assigns"].extend(zip(left, right))
        return
    if len(statement) < 3 or statement[2] != "(":
        return
    master = statement[0]
    name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
    pins = {}
    index = 3
    while index < len(statement):
        if statement[index] == "." and index + 2 < len(statement) and statement[index + 2] == "(":
            pin = statement[index + 1]
            if statement[index + 3] == ")":
                pins[pin] = []
                index += 4
                continue
            bits, index = expression(statement, index + 3, module)
            pins[pin] = bits
        index += 1
    module["instances"].append((master, name, pins))


def sram_loads(module):
    """Loads of every net of a module by its root net, the buffers' outputs, and the port nets."""
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in module["assigns"]:
        if root(left) != root(right):
            alias[root(left)] = root(right)
    loads = {}
    for master, instance, pins in module["instances"]:
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(root(net), []).append((master, instance, pin))
    buffered = {instance: [root(net) for net in pins.get("Y", [])]
                for master, instance, pins in module["instances"] if BUFFER_MASTERS.match(master)}
    ports = {root(net) for net in module["ports"]} | {root(f"{port}[{bit}]") for port in module["ports"]
                                                      if port in module["ranges"]
                                                      for bit in range(min(module["ranges"][port]),
                                                                       max(module["ranges"][port]) + 1)}
    return root, loads, buffered, ports


def check_sram_read(result, options, levels):
    for level, masters, required in (("bank", BANK_SRAMS, {}), ("top", set(TOP_SRAMS.values()), TOP_SRAMS)):
        name = f"sram_read_{level}"
        if level not in levels:
            result.skip(name, level)
            continue
        path = getattr(options, f"{level}_netlist")
        try:
            modules = parse_netlist(given(options, f"{level}_netlist"))
        except NotMeasured as error:
            result.report(name, False, str(error), path)
            continue
        problems = []
        bits = flops = 0
        found_macros = {}
        for module in modules.values():
            root, loads, buffered, ports = sram_loads(module)
            for master, instance, pins in module["instances"]:
                if master not in masters:
                    continue
                found_macros[instance] = master
                read_pin = SRAM_READ_PINS[master]
                for position, net in enumerate(pins.get(read_pin, [])):
                    pin = f"{instance}/{read_pin}[{len(pins[read_pin]) - 1 - position}]"
                    bits += 1
                    found, odd = walk(root(net), loads, ports, buffered, (instance, read_pin))
                    flops += found
                    problems.extend(f"{pin}: {text}" for text in odd)
                    if not found and not odd:
                        problems.append(f"{pin}: reaches no flop")
        missing = [f"{instance} ({master})" for instance, master in required.items()
                   if found_macros.get(instance) != master]
        if missing or not found_macros:
            absent = ", ".join(missing) if missing else " or ".join(sorted(masters))
            result.report(name, False, f"not measured: no {absent} in the netlist", path)
            continue
        kinds = ", ".join(f"{list(found_macros.values()).count(master)} {master}"
                          for master in sorted(set(found_macros.values())))
        text = f"{bits} read data bits of {kinds} reach {flops} flop D pins"
        if problems:
            shown = "; ".join(problems[:6]) + (f"; and {len(problems) - 6} more" if len(problems) > 6 else "")
            text += f", {len(problems)} faults: {shown}"
        result.report(name, not problems, text + " (limit: flop D pins through buffers only)", path)


def walk(net, loads, ports, buffered, driver):
    """Flop D pins that a read data net reaches through buffers, and every other load."""
    found = 0
    odd = []
    pending = [(net, driver)]
    seen = set()
    while pending:
        current, source = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports:
            odd.append(f"port {current}")
        for master, instance, pin in loads.get(current, []):
            if (instance, pin) == source:
                continue
            if pin in OUTPUT_PINS:
                odd.append(f"second driver {instance}/{pin} ({master})")
            elif FLOP_MASTERS.match(master) and pin == "D":
                found += 1
            elif BUFFER_MASTERS.match(master) and pin == "A":
                pending.extend((out, (instance, "Y")) for out in buffered.get(instance, []))
            else:
                odd.append(f"{instance}/{pin} ({master})")
    return found, odd


def check_scan(result, options, levels):
    for level, option, pattern in (("bank", "bank_chains", r"^chain \d+ (\d+) \S+ \S+"),
                                   ("top", "top_stitch_log", r"^scan_stitch: chain \d+, (\d+) flops")):
        name = f"scan_balance_{level}"
        if level not in levels:
            result.skip(name, level)
            continue
        path = getattr(options, option)
        try:
            lengths = [int(match.group(1)) for match in re.finditer(pattern, read(given(options, option)), re.M)]
            if not lengths:
                raise NotMeasured(f"not measured: no chains in {path}")
        except NotMeasured as error:
            result.report(name, False, str(error), path)
            continue
        longest = max(lengths)
        shortest = min(lengths)
        good = len(lengths) == CHAINS and shortest >= (1 - BALANCE) * longest
        result.report(name, good, f"{len(lengths)} chains of {shortest} to {longest} flops, shortest "
                      f"{100.0 * shortest / longest:.1f}% of the longest (limit {CHAINS} chains, "
                      f"within {100 * BALANCE:.0f}%)", path)


def check_utilization(result, options, levels):
    if "bank" in levels:
        path = options.bank_floorplan
        try:
            match = re.search(r"^start utilization\s+([\d.]+)%", read(given(options, "bank_floorplan")), re.M)
            if not match:
                raise NotMeasured(f"not measured: no start utilization in {path}")
            value = float(match.group(1))
            result.report("utilization_bank", abs(value - BANK_UTILIZATION) <= BANK_UTILIZATION_TOLERANCE,
                          f"start utilization {value:.1f}% (limit {BANK_UTILIZATION - BANK_UTILIZATION_TOLERANCE:g}% "
                          f"to {BANK_UTILIZATION + BANK_UTILIZATION_TOLERANCE:g}%)", path)
        except NotMeasured as error:
            result.report("utilization_bank", False, str(error), path)
    else:
        result.skip("utilization_bank", "bank")
    if "top" not in levels:
        result.skip("utilization_top", "top")
        result.skip("band_height", "top")
        return
    path = options.top_regions
    try:
        regions = start_regions(given(options, "top_regions"))
        match = re.search(r"^logic regions at ([\d.]+)%", read(given(options, "top_derivation")), re.M)
        sized = float(match.group(1)) if match else None
        outside = [f"{region} {value:.1f}%" for region, value in regions
                   if abs(value - TOP_UTILIZATION) > TOP_UTILIZATION_TOLERANCE]
        if sized is not None and abs(sized - TOP_UTILIZATION) > 1e-6:
            outside.append(f"regions sized at {sized:g}% in {options.top_derivation}")
        values = [value for _, value in regions]
        text = f"{len(regions)} logic regions at a start utilization of {min(values):.1f}% to {max(values):.1f}%"
        if outside:
            text += ", outside: " + ", ".join(outside)
        result.report("utilization_top", not outside, f"{text} (limit {TOP_UTILIZATION - TOP_UTILIZATION_TOLERANCE:g}% "
                      f"to {TOP_UTILIZATION + TOP_UTILIZATION_TOLERANCE:g}% each)", path)
    except NotMeasured as error:
        result.report("utilization_top", False, str(error), path)

    # placement adds repair buffers to the regions, so the figure after placement is shown and not judged
    path = options.top_summary
    try:
        text = read(given(options, "top_summary")).split("utilization of the logic regions:", 1)
        placed = re.findall(r"^\s+(\S+)\s+([\d.]+)%", text[1], re.M) if len(text) == 2 else []
        if not placed:
            raise NotMeasured(f"not measured: no utilization of the logic regions in {path}")
        result.info("utilization_top_placed", "after placement " + ", ".join(f"{region} {value}%"
                                                                             for region, value in placed), path)
    except NotMeasured as error:
        result.info("utilization_top_placed", str(error), path)
    check_band(result, options)


def start_regions(path):
    """Start utilization of each logic region from the region report, checked against its own areas."""
    lines = read(path).splitlines()
    if not lines or lines[0].split() != REGION_COLUMNS:
        raise NotMeasured(f"not measured: no header {' '.join(REGION_COLUMNS)} in {path}")
    regions = []
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"(\S+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)%", line.strip())
        if not match:
            raise NotMeasured(f"not measured: line {number} of {path} is not a region: {line.strip()!r}")
        name = match.group(1)
        cells, free, value = (float(word) for word in match.groups()[1:])
        if free <= 0 or abs(100 * cells / free - value) > 0.1:
            raise NotMeasured(f"not measured: {name} at {value}% is not {cells} of {free} um2 in {path}")
        regions.append((name, value))
    if not regions:
        raise NotMeasured(f"not measured: no regions in {path}")
    return regions


def track_share(path):
    """The floorplan's own share of the band's tracks for the long nets."""
    value = read_settings(path).get("fp_track_share")
    try:
        share = float(value)
    except (TypeError, ValueError):
        raise NotMeasured(f"not measured: no fp_track_share in {path}")
    if not 0 < share <= 1:
        raise NotMeasured(f"not measured: fp_track_share {value} in {path} is not a share")
    return share


def check_band(result, options):
    path = options.top_derivation
    paths = f"{path}, {options.top_settings}"
    try:
        share = track_share(given(options, "top_settings"))
        text = read(given(options, "top_derivation"))
        crossings = [int(value) for value in re.findall(r"^\s+across the channel .*: (\d+)$", text, re.M)]
        band = re.search(r"^\s+\d+ nets / .* band ([\d.]+) um", text, re.M)
        if not crossings or not band:
            raise NotMeasured(f"not measured: no channel nets or band in {path}")
    except NotMeasured as error:
        result.report("band_height", False, str(error), paths)
        return
    nets = max(crossings)
    needed = nets / (share * BAND_TRACKS_PER_UM)
    height = float(band.group(1))
    die = re.search(r"^die [\d.]+ x ([\d.]+) um", text, re.M)
    bank = re.search(r"^bank abstract \S+ [\d.]+ x ([\d.]+) um", text, re.M)
    built = float(die.group(1)) - float(bank.group(1)) if die and bank else height
    used = nets / (min(height, built) * BAND_TRACKS_PER_UM) if min(height, built) > 0 else float("inf")
    good = min(height, built) >= needed - 0.005
    result.report("band_height", good, f"band {height:.2f} um, die less bank {built:.2f} um, {nets} nets on "
                  f"{100 * used:.1f}% of its {BAND_TRACKS_PER_UM} tracks per um, needs {needed:.2f} um "
                  f"(limit {100 * share:g}%, fp_track_share)", paths)


def check_channel(result, options, levels):
    """Plain channels between the banks, from the banks' places in the top's DEF and their abstract's width."""
    if "top" not in levels:
        result.skip("channel_top", "top")
        return
    paths = f"{options.top_def}, {options.top_derivation}"
    try:
        text = read(given(options, "top_derivation"))
        match = re.search(r"^bank abstract \S+ ([\d.]+) x [\d.]+ um", text, re.M)
        if not match:
            raise NotMeasured(f"not measured: no bank abstract in {options.top_derivation}")
        width = float(match.group(1))
        definition = read(given(options, "top_def"))
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", definition, re.M)
        places = [int(x) / int(units.group(1)) for x in
                  re.findall(r"^\s*- \S+ ddu_bank\b.*?\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", definition, re.M)] \
            if units else []
        if len(places) != BANKS:
            raise NotMeasured(f"not measured: {len(places)} banks placed in {options.top_def}, not {BANKS}")
    except NotMeasured as error:
        result.report("channel_top", False, str(error), paths)
        return
    places.sort()
    channels = [right - left - width for left, right in zip(places, places[1:])]
    result.report("channel_top", max(channels) <= CHANNEL_UM + 1e-6,
                  "channels between banks " + ", ".join(f"{channel:.3f}" for channel in channels)
                  + f" um (limit {CHANNEL_UM:g} um)", paths)


def ir_drop(path):
    try:
        figures = json.loads(read(path)).get("figures", {})
    except ValueError:
        raise NotMeasured(f"not measured: {path} is not json")
    value = figures.get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise NotMeasured(f"not measured: no ir_drop_pct in {path}")
    return float(value)


def check_ir(result, options, levels):
    if len(levels) < 2:
        result.skip("ir_drop", "bank" if "bank" not in levels else "top")
        return
    drops = {}
    missing = []
    for level in ("bank", "top"):
        try:
            drops[level] = ir_drop(given(options, f"{level}_ir"))
        except NotMeasured as error:
            missing.append(f"{level} {error}")
    paths = f"{options.bank_ir}, {options.top_ir}"
    known = ", ".join(f"{level} {value:.3f}%" for level, value in drops.items())
    if missing:
        result.report("ir_drop", False, "; ".join(missing) + (f" ({known})" if known else ""), paths)
        return
    total = sum(drops.values())
    result.report("ir_drop", total <= IR_DROP_PCT, f"{known}, {total:.3f}% in all (limit {IR_DROP_PCT:.0f}% per rail)",
                  paths)


def check_power(result, options, levels):
    if "top" not in levels:
        result.skip("power_block", "top")
        return
    try:
        figures = json.loads(read(given(options, "top_ir"))).get("figures", {})
    except ValueError:
        result.report("power_block", False, f"not measured: {options.top_ir} is not json", options.top_ir)
        return
    except NotMeasured as error:
        result.report("power_block", False, str(error), options.top_ir)
        return
    value = figures.get("power_mw")
    if not isinstance(value, (int, float)):
        result.report("power_block", False, f"not measured: no power_mw in {options.top_ir}", options.top_ir)
        return
    result.report("power_block", value <= POWER_MW, f"{value:.1f} mW at the workload, the banks' included, "
                  f"by the top's sign-off (limit {POWER_MW:.0f} mW)", options.top_ir)


@functools.lru_cache(maxsize=None)
def final_cells(path):
    """Cells, taps, fill, macros and hold buffers among the components of a final DEF, and the stage summary that
    agrees with them, if there is one."""
    lines = []
    with open(path, errors="replace") as handle:
        for line in handle:
            lines.append(line)
            if line.startswith("END COMPONENTS"):
                break
        else:
            raise NotMeasured(f"not measured: no complete COMPONENTS section in {path}")
    text = "".join(lines)
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    try:
        components = read_def_text(text).components
    except (IndexError, ValueError):
        raise NotMeasured(f"not measured: a line of {path} cannot be read")
    if not declared or int(declared.group(1)) != len(components):
        raise NotMeasured(f"not measured: {path} declares {declared.group(1) if declared else 'no'} components "
                          f"and lists {len(components)}")

    counts = collections.Counter()
    unknown = set()
    for name, (master, _, _) in components.items():
        if master in MACRO_MASTERS:
            counts["macros"] += 1
        elif not KIT_CELL.search(master):
            unknown.add(master)
        elif TAP_MASTERS.match(master):
            counts["taps"] += 1
        elif FILL_MASTERS.match(master):
            counts["fill"] += 1
        else:
            counts["cells"] += 1
            counts["hold"] += is_hold_buffer(name)
    if unknown:
        raise NotMeasured(f"not measured: {', '.join(sorted(unknown))} in {path} is neither a cell of the kit "
                          f"nor a known macro")
    if not counts["cells"]:
        raise NotMeasured(f"not measured: no cells in {path}")

    # the stage summary counts the same cells from the database, so a difference means a rule here is wrong
    stem = os.path.splitext(os.path.basename(path))[0]
    summary = os.path.join(os.path.dirname(path), "reports", f"{stem}_summary.rpt")
    if not os.path.isfile(summary):
        return counts, None
    reported = {}
    for line in read(summary).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "taps", "macros", "fill") and words[1].isdigit():
            reported[words[0]] = int(words[1])
    if "cells" not in reported:
        raise NotMeasured(f"not measured: no cells in {summary}")
    different = [f"{key} {counts[key]} against {value}" for key, value in reported.items() if counts[key] != value]
    if different:
        raise NotMeasured(f"not measured: {path} does not agree with {summary}: {', '.join(different)}")
    return counts, summary


def check_cells(result, options, levels):
    counts = {}
    for level in ("bank", "top"):
        name = f"cells_{level}"
        if level not in levels:
            result.skip(name, level)
            continue
        path = getattr(options, f"{level}_def")
        try:
            figures, summary = final_cells(given(options, f"{level}_def"))
        except NotMeasured as error:
            result.report(name, False, str(error), path)
            continue
        counts[level] = figures["cells"]
        agreed = f"as {os.path.basename(summary)} counts them" if summary else "no stage summary to compare"
        result.report(name, figures["cells"] <= CELLS[level], f"{figures['cells']} cells without taps, fill and "
                      f"{figures['macros']} macros, {agreed} (limit {CELLS[level]})", path)
    if len(levels) < 2:
        result.skip("cells_block", "bank" if "bank" not in levels else "top")
    elif len(counts) < 2:
        result.report("cells_block", False, "not measured: a level has no cell count", "-")
    else:
        cells = BANKS * counts["bank"] + counts["top"]
        result.report("cells_block", cells <= CELLS_BLOCK, f"{cells} cells, {BANKS} banks of {counts['bank']} and "
                      f"the top's {counts['top']} (limit {CELLS_BLOCK})", f"{options.bank_def}, {options.top_def}")


def check_hold_buffers(result, options, levels):
    for level in ("bank", "top"):
        name = f"hold_buffers_{level}"
        if level not in levels:
            result.skip(name, level)
            continue
        path = getattr(options, f"{level}_def")
        try:
            figures, _ = final_cells(given(options, f"{level}_def"))
        except NotMeasured as error:
            result.report(name, False, str(error), path)
            continue
        result.report(name, figures["hold"] <= HOLD_BUFFERS[level], f"{figures['hold']} hold buffers (hold*, patch_hold*, port_hold*) of "
                      f"{figures['cells']} cells (limit {HOLD_BUFFERS[level]})", path)


def check_overflow(result, options, levels):
    for level in ("bank", "top"):
        name = f"overflow_{level}"
        if level not in levels:
            result.skip(name, level)
            continue
        path = getattr(options, f"{level}_route")
        try:
            totals, overflow = route_overflow(read(given(options, f"{level}_route")).splitlines())
            if not totals:
                raise NotMeasured(f"not measured: no congestion report of a global route in {path}")
        except (IndexError, ValueError):
            result.report(name, False, f"not measured: the last Total row of {path} ends in no number", path)
            continue
        except NotMeasured as error:
            result.report(name, False, str(error), path)
            continue
        result.report(name, overflow == 0, f"the last of {len(totals)} global routes ends with an overflow of "
                      f"{overflow} (limit 0)", path)


def check_spare(result, options, levels):
    for level, path, used in (("bank", options.bank_spares_def, options.bank_spares_used),
                              ("top", options.top_spares_def, options.top_spares_used)):
        count, distance = f"spare_count_{level}", f"spare_distance_{level}"
        if level not in levels:
            result.skip(count, level)
            result.skip(distance, level)
            continue
        if not path:
            reason = f"no spared layout given (TARGETS_{level.upper()}_SPARES_DEF)"
            result.skip(count, level, reason)
            result.skip(distance, level, reason)
            continue
        try:
            spares = check_spares.measure(given(options, f"{level}_spares_def"), SPARE_LEVELS[level],
                                          given(options, "spares_plan"), tuple(options.spares_lef),
                                          None if used in (None, "", "find") else used, used == "find")
        except (NotMeasured, check_spares.NotMeasured) as error:
            result.report(count, False, str(error), path)
            result.report(distance, False, str(error), path)
            continue
        result.report(count, spares.count_good(), spares.count_text(), path)
        # a metal-only change cannot move a spare, so the distance after one is shown and not judged
        if spares.used_mode:
            result.info(distance, f"{spares.distance_text()}, not judged with spares in use", path)
        else:
            result.report(distance, spares.distance_good(), spares.distance_text(), path)


CHECKS = {
    "slvt": check_slvt,
    "sram_slack": check_sram_slack,
    "sram_read": check_sram_read,
    "scan_balance": check_scan,
    "utilization": check_utilization,
    "channel": check_channel,
    "ir_drop": check_ir,
    "cells": check_cells,
    "hold_buffers": check_hold_buffers,
    "overflow": check_overflow,
    "power": check_power,
    "spare": check_spare,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    # every file is named by its option, as TARGETS_<OPTION> of the make file; a check whose file is not given fails
    parser.add_argument("--bank-summary", help="the bank's final summary, with cells and cells_slvt")
    parser.add_argument("--top-summary", help="the top's summary line of cells and slvt, and its placed regions")
    parser.add_argument("--top-regions", help="the region report of the floorplan after scan substitution")
    parser.add_argument("--bank-sram", help="the bank's final macro report, lines sram_in and sram_out")
    parser.add_argument("--top-sram")
    parser.add_argument("--bank-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--bank-chains")
    parser.add_argument("--top-stitch-log")
    parser.add_argument("--bank-floorplan")
    parser.add_argument("--top-derivation")
    parser.add_argument("--top-settings", help="the settings with fp_track_share")
    parser.add_argument("--bank-def", help="the final DEF")
    parser.add_argument("--top-def")
    parser.add_argument("--bank-route", help="the report of the layout's last global route")
    parser.add_argument("--top-route")
    parser.add_argument("--bank-ir", help="the sign-off report")
    parser.add_argument("--top-ir")
    parser.add_argument("--bank-spares-def", help="the bank's layout with spare cells; none leaves its spare items out")
    parser.add_argument("--top-spares-def")
    parser.add_argument("--bank-spares-used", help="a list of the spares in use after a metal-only change, or find")
    parser.add_argument("--top-spares-used")
    parser.add_argument("--spares-plan")
    parser.add_argument("--spares-lef", action="append", default=[], help="the kit's cell LEFs, for the cells' centres")
    parser.add_argument("--skip", action="append", default=[], choices=["bank", "top"], help="a level left out")
    parser.add_argument("--only", action="append", default=[], choices=sorted(CHECKS))
    parser.add_argument("--pending", help="a pending list whose rows without a colon name target items that stay open")
    options = parser.parse_args()
    levels = [level for level in ("bank", "top") if level not in options.skip]
    try:
        listed = read_pending(options.pending) if options.pending else {}
    except NotMeasured as error:
        print(f"FAIL pending {error}")
        return 1
    result = Result(listed)
    for name, check in CHECKS.items():
        if not options.only or name in options.only:
            check(result, options, levels)
    run = [name for name in CHECKS if not options.only or name in options.only]
    for name in sorted(set(listed) - result.reported):
        if any(name.startswith(check) for check in run) and not any(name.endswith(f"_{level}") for level in options.skip):
            print(f"FAIL {name} is listed in {options.pending}, but no target of that name was checked")
            result.failed += 1
    skipped = f", {result.skipped} not checked" if result.skipped else ""
    listed_open = f", {result.open} open and listed" if result.open else ""
    print(f"targets: {result.passed} passed, {result.failed} failed{listed_open}{skipped}")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
