#!/usr/bin/env python3
"""Floorplan geometry of ddu_top, from the abstracts, the synthesized netlist and the settings of the top."""

import argparse
import collections
import fnmatch
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def tcl_words(text):
    """Split a Tcl list into its words, braces nesting."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    """The 'set name value' lines of a settings file, with braced values over several lines."""
    settings = {}
    text = re.sub(r"#[^\n]*", "", open(path).read())
    for match in re.finditer(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{(?:[^{}]|\{[^{}]*\})*\})*\}|\S+)", text, re.M):
        name, value = match.groups()
        settings[name] = value[1:-1] if value.startswith("{") else value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pitches(path):
    pitches = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words and words[0] == "PITCH":
            pitches[layer] = float(words[1])
            layer = None
    return pitches


def read_netlist(path, top):
    """Ports with widths, and instances with their cell and pin-to-net map, of the top module."""
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"top_floorplan: no module {top} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([\\\w\[\]\.$]+)\s*;", body, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports[match.group(5)] = (match.group(1), width)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            net = pin.group(2).strip()
            pins[pin.group(1)] = net[1:] if net.startswith("\\") else net
        instances[name] = (cell, pins)
    return ports, instances


def snap(value, step, up=False):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 4)


def glob_escape(pattern):
    """Brackets in instance names are indexes, not character classes."""
    return pattern.replace("[", "\0").replace("]", "[]]").replace("\0", "[[]")


def label_groups(instances, groups, sizes, fanout_limit, depth_limit):
    """Registers by name; the logic between them joins the group of its nearest registers."""
    label = {}
    for name, (cell, _) in instances.items():
        if cell not in sizes or sizes[cell][1] > ROW_HEIGHT + 1e-6:
            continue
        # the most specific pattern wins, so a bank's share of a unit can leave the unit's region
        matches = [(len(pattern), group) for group, patterns, _ in groups for pattern in patterns
                   if fnmatch.fnmatchcase(name, glob_escape(pattern))]
        if matches:
            label[name] = max(matches)[1]
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell in sizes and sizes[cell][1] <= ROW_HEIGHT + 1e-6:
            for net in pins.values():
                loads[net].append(name)
    neighbours = collections.defaultdict(set)
    for net, members in loads.items():
        if len(members) <= fanout_limit:
            for member in members:
                neighbours[member].update(members)
    frontier = [name for name in label]
    for _ in range(depth_limit):
        votes = collections.defaultdict(collections.Counter)
        # in name order, so that the groups do not follow the interpreter's hash seed (two runs of equal netlists
        # once put a gate in different regions); a tie goes to the group whose vote came first, which keeps the
        # payload stages as before (ties by group name moved 528 cells to payload stage 1 and 320 nets into the band)
        for name in frontier:
            for other in sorted(neighbours[name]):
                if other not in label:
                    votes[other][label[name]] += 1
        if not votes:
            break
        frontier = []
        for other in sorted(votes):
            label[other] = votes[other].most_common(1)[0][0]
            frontier.append(other)

    # a gate whose nets all fan out too far to vote joins the group that holds most of their cells; left in no
    # group, the placer pushes such a gate out of the fenced regions around it, up to 200 um from its loads
    placed = [name for name, (cell, _) in instances.items() if cell in sizes and sizes[cell][1] <= ROW_HEIGHT + 1e-6]
    for name in sorted(set(placed) - set(label)):
        votes = collections.Counter()
        for net in sorted(instances[name][1].values()):
            for other in loads[net]:
                if other in label:
                    votes[label[other]] += 1
        if votes:
            label[name] = votes.most_common(1)[0][0]
    return label


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ddu_top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro abstracts")
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--out-groups", required=True)
    parser.add_argument("--out-report", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    number = lambda key: float(settings[key])
    sizes = read_lef_sizes([args.tech_lef] + args.lef + [args.bank_lef])
    pitches = read_lef_pitches(args.tech_lef)
    ports, instances = read_netlist(args.netlist, args.top)
    report = []

    # bank row
    bank_names = tcl_words(settings["fp_bank_instances"])
    bank_cell = instances[bank_names[0]][0]
    bank_width, bank_height = sizes[bank_cell]
    # x on the lowest common step of sites and M5 tracks, so that the bank's pins stay on the top's tracks, each
    # bank at the last such step that keeps its channel within the limit
    step = 0.432
    channel_limit = number("fp_channel_um")
    west = snap(number("fp_west_margin_um"), step, up=True)
    bank_x = [west]
    for _ in bank_names[1:]:
        bank_x.append(snap(bank_x[-1] + bank_width + channel_limit, step))
    row_end = bank_x[-1] + bank_width
    channel_widths = [round(bank_x[i + 1] - bank_x[i] - bank_width, 4) for i in range(len(bank_x) - 1)]
    report.append(f"bank abstract {bank_cell}: {bank_width:.3f} x {bank_height:.3f} um, {len(bank_names)} in a row, R0")
    report.append(f"channels between banks: {max(channel_widths):.3f} um (at most {channel_limit})")
    if max(channel_widths) > channel_limit:
        raise SystemExit(f"top_floorplan: a channel between banks is {max(channel_widths):.3f} um, over the limit of {channel_limit} um")

    # macro column at the east end of the bank row
    column = tcl_words(settings["fp_column_macros"])
    column_cells = [instances[name][0] for name in column]
    macro_width = max(sizes[cell][0] for cell in column_cells)
    halo = number("fp_macro_halo_um")
    die_width = snap(row_end + number("fp_bank_halo_um") + number("fp_column_strip_um") + halo + macro_width
                     + number("fp_east_margin_um"), SITE_WIDTH, up=True)
    macro_x = snap(die_width - number("fp_east_margin_um") - macro_width, 0.054)
    report.append(f"macro column: {' and '.join(column_cells)}, {macro_width:.2f} um wide, "
                  f"beside a logic strip of {number('fp_column_strip_um')} um; die width {die_width:.3f} um")

    # long nets: each spans the places of its pins, taken at the anchor of the region that holds its cell, the
    # bank or macro that it enters, or the edge of its port; they are counted across each channel between banks
    groups = []
    for entry in tcl_words(settings["fp_groups"]):
        name, patterns, anchor = tcl_words(entry)
        groups.append((name, tcl_words(patterns), anchor))
    label = label_groups(instances, groups, sizes, int(settings["fp_group_fanout_limit"]),
                         int(settings["fp_group_depth"]))
    banks = len(bank_names)
    channel_x = [bank_x[i] + bank_width + channel_widths[i] / 2 for i in range(banks - 1)]
    column_x = (row_end + die_width) / 2
    place = {}
    for name, _, anchor in groups:
        if anchor in bank_names:
            place[name] = bank_x[bank_names.index(anchor)] + bank_width / 2
        elif anchor == "column":
            place[name] = column_x
        elif anchor == "west":
            place[name] = west
        else:
            place[name] = float(anchor) * die_width
    port_place = {"west": 0.0, "east": die_width, "patch": die_width, "north": die_width / 2,
                  "clock": die_width / 2, "apb": channel_x[len(channel_x) // 2],
                  "test": channel_x[len(channel_x) // 2], "scan_west": channel_x[0], "scan_east": channel_x[-1]}
    port_x = {}
    for entry in tcl_words(settings["pin_groups"]):
        group, patterns = tcl_words(entry)
        for pattern in tcl_words(patterns):
            for port, (_, width) in ports.items():
                for bit in range(width):
                    bit_name = f"{port}[{bit}]" if width > 1 else port
                    if fnmatch.fnmatchcase(bit_name, glob_escape(pattern)):
                        port_x.setdefault(bit_name, port_place[group])
    spans = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if name in label:
            x = place[label[name]]
        elif name in bank_names:
            x = bank_x[bank_names.index(name)] + bank_width / 2
        elif name in column:
            x = column_x
        else:
            continue
        for net in pins.values():
            spans[net].append(x)
    for net, x in port_x.items():
        if net in spans:
            spans[net].append(x)
    clocks = {"clk", "pclk"}
    cuts = [0] * len(channel_x)
    for net, xs in spans.items():
        if net in clocks or len(xs) < 2:
            continue
        for index, cut in enumerate(channel_x):
            if min(xs) < cut < max(xs):
                cuts[index] += 1
    long_nets = max(cuts)
    report.append("long horizontal nets, from the netlist with each cell at the anchor of its region:")
    for index, count in enumerate(cuts):
        report.append(f"  across the channel between bank {index} and bank {index + 1} (x {channel_x[index]:.1f}): {count}")
    pdn = {layer: dict(zip(tcl_words(settings[f"pdn_{layer.lower()}"])[0::2],
                           map(float, tcl_words(settings[f"pdn_{layer.lower()}"])[1::2])))
           for layer in ("M5", "M6")}
    tracks_per_um = 0.0
    for layer in tcl_words(settings["fp_long_net_layers"]):
        share = 1.0
        if layer in pdn:
            strap = pdn[layer]
            share -= (2 * strap["width"] + 2 * strap["spacing"]) / strap["pitch"]
        tracks_per_um += share / pitches[layer]
        report.append(f"  {layer}: pitch {pitches[layer]} um, {share * 100:.1f}% free of straps")
    usable = float(settings["fp_track_share"]) * tracks_per_um
    band_wires = long_nets / usable
    band = snap(band_wires + number("fp_band_margin_um"), ROW_HEIGHT, up=True)
    report.append(f"  {long_nets} nets / ({settings['fp_track_share']} x {tracks_per_um:.2f} tracks per um) = "
                  f"{band_wires:.2f} um, with {number('fp_band_margin_um')} um of margin: band {band:.2f} um")
    die_height = snap(bank_height, ROW_HEIGHT, up=True) + band
    report.append(f"die {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.2f}:1)")

    # macros: slot fifo under the band, patch queue below it
    macros = []
    y = snap(bank_height - halo - sizes[column_cells[0]][1], 0.048)
    macros.append((column[0], macro_x, y))
    y = snap(y - number("fp_macro_gap_um") - sizes[column_cells[1]][1], 0.048)
    macros.append((column[1], macro_x, y))
    column_low = y

    # logic regions
    plain, scan = tcl_words(settings["scan_swap_prefixes"])
    swap = {cell: scan + cell[len(plain):] for cell in sizes
            if cell.startswith(plain) and scan + cell[len(plain):] in sizes}
    area = collections.Counter()
    count = collections.Counter()
    free_area = 0.0
    for name, (cell, _) in instances.items():
        if cell not in sizes or sizes[cell][1] > ROW_HEIGHT + 1e-6:
            continue
        width, height = sizes[swap.get(cell, cell)]
        if name in label:
            area[label[name]] += width * height
            count[label[name]] += 1
        else:
            free_area += width * height
    utilization = number("fp_utilization")
    band_low = snap(bank_height, ROW_HEIGHT, up=True)
    # rows start above the keep-out that the taps leave over the banks
    strip_low = snap(bank_height + number("tap_halo_um"), ROW_HEIGHT, up=True)
    margin = number("fp_band_margin_um") / 2
    regions = {}
    report.append(f"logic regions at {utilization * 100:.0f}% (cell area after scan substitution):")

    # a strip over each bank, just above its pins
    edge_height = 0.0
    for name, _, anchor in groups:
        if anchor in bank_names:
            edge_height = max(edge_height, area[name] / utilization / (bank_width - 2 * number("fp_bank_halo_um")))
    edge_height = snap(edge_height, ROW_HEIGHT, up=True)
    main_low = strip_low + edge_height + snap(margin, ROW_HEIGHT, up=True)
    main_high = snap(band_low + band - margin, ROW_HEIGHT)
    main_height = main_high - main_low
    for name, _, anchor in groups:
        needed = area[name] / utilization
        if anchor in bank_names:
            x0 = bank_x[bank_names.index(anchor)]
            width = snap(needed / edge_height, SITE_WIDTH, up=True)
            centre = x0 + bank_width / 2
            box = (snap(centre - width / 2, SITE_WIDTH), strip_low, snap(centre + width / 2, SITE_WIDTH, up=True),
                   strip_low + edge_height)
        elif anchor == "column":
            x0 = snap(row_end + number("fp_bank_halo_um"), SITE_WIDTH, up=True)
            x1 = snap(die_width, SITE_WIDTH)
            blocked = sum((sizes[cell][0] + 2 * halo) * (sizes[cell][1] + 2 * halo) for cell in column_cells)
            height = (needed + blocked) / (x1 - x0)
            y1 = snap(bank_height, ROW_HEIGHT)
            y0 = min(snap(y1 - height, ROW_HEIGHT), snap(column_low - halo - 2.0, ROW_HEIGHT))
            box = (x0, y0, x1, y1)
            needed = (x1 - x0) * (y1 - y0) - blocked
        else:
            width = snap(needed / main_height, SITE_WIDTH, up=True)
            if anchor == "west":
                x0 = snap(west, SITE_WIDTH, up=True)
            else:
                x0 = snap(float(anchor) * die_width - width / 2, SITE_WIDTH)
            box = (x0, main_low, x0 + width, main_high)
        regions[name] = box

    # in the main row of the band a smaller region gives way to a larger one that it overlaps, on its own side
    main = [name for name, _, anchor in groups if anchor not in bank_names and anchor not in ("column", "west")]
    gap = 2 * SITE_WIDTH
    for _ in range(len(main) * len(main)):
        moved = False
        for first in main:
            for second in main + ["ingest"] * ("ingest" in regions):
                if first == second:
                    continue
                a, b = regions[first], regions[second]
                if not (a[0] < b[2] and b[0] < a[2]):
                    continue
                small, large = (first, second) if area[first] <= area[second] or second == "ingest" else (second, first)
                if small == "ingest":
                    continue
                s_box, l_box = regions[small], regions[large]
                width = s_box[2] - s_box[0]
                if (s_box[0] + s_box[2]) < (l_box[0] + l_box[2]):
                    x0 = snap(l_box[0] - gap - width, SITE_WIDTH)
                else:
                    x0 = snap(l_box[2] + gap, SITE_WIDTH, up=True)
                regions[small] = (x0, s_box[1], x0 + width, s_box[3])
                report.append(f"  {small} moved to x {x0:.2f} to clear {large}")
                moved = True
        if not moved:
            break

    for name, _, _ in groups:
        box = regions[name]
        box_area = (box[2] - box[0]) * (box[3] - box[1])
        report.append(f"  {name:9s} {count[name]:6d} cells {area[name]:9.1f} um2 in "
                      f"({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f}), {box_area:.0f} um2")
    report.append(f"  outside the regions: {free_area:.1f} um2 of cells that no register pulls in")
    names = list(regions)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = regions[first], regions[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                print("\n".join(report), file=sys.stderr)
                sys.exit(f"top_floorplan: regions {first} and {second} overlap")
        if regions[first][2] > die_width or regions[first][0] < 0:
            print("\n".join(report), file=sys.stderr)
            sys.exit(f"top_floorplan: region {first} leaves the die")

    # pins
    top = die_height
    channels = [(bank_x[i] + bank_width + number("fp_bank_halo_um"), bank_x[i + 1] - number("fp_bank_halo_um"))
                for i in range(banks - 1)]
    centre = die_width / 2
    pin_regions = {
        "west": f"left:{band_low + margin:.3f}-{top - margin:.3f}",
        "east": f"right:{band_low + margin:.3f}-{top - margin:.3f}",
        "patch": f"right:{regions['column'][1] + 1.0:.3f}-{column_low - halo:.3f}",
        "north": f"top:{centre - 40:.3f}-{centre + 40:.3f}",
        "clock": f"top:{centre - 1.5:.3f}-{centre + 1.5:.3f}",
        "apb": f"bottom:{channels[1][0]:.3f}-{channels[1][1]:.3f}",
        "test": f"bottom:{channels[1][0]:.3f}-{channels[1][1]:.3f}",
        "scan_west": f"bottom:{channels[0][0]:.3f}-{channels[0][1]:.3f}",
        "scan_east": f"bottom:{channels[-1][0]:.3f}-{channels[-1][1]:.3f}",
    }

    tcl = [f"set fp_die {{0 0 {die_width:.3f} {die_height:.3f}}}",
           f"set fp_core {{0 0 {die_width:.3f} {die_height:.3f}}}",
           "set fp_macros {"]
    for name, x in zip(bank_names, bank_x):
        tcl.append(f"  {{{name} {x:.3f} 0.000 R0}}")
    for name, x, y in macros:
        tcl.append(f"  {{{name} {x:.3f} {y:.3f} R0}}")
    tcl.append("}")
    tcl.append("set fp_regions {")
    for name, box in regions.items():
        tcl.append(f"  {{{name} {{{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}}}}}")
    tcl.append("}")
    tcl.append("set fp_channels {")
    for x0, x1 in channels:
        tcl.append(f"  {{{x0:.3f} 0.000 {x1:.3f} {band_low:.3f}}}")
    tcl.append("}")
    tcl.append(f"set fp_band {{0.000 {band_low:.3f} {die_width:.3f} {die_height:.3f}}}")
    tcl.append("set fp_pin_regions {")
    for name, region in pin_regions.items():
        tcl.append(f"  {{{name} {region}}}")
    tcl.append("}")
    open(args.out_tcl, "w").write("\n".join(tcl) + "\n")

    members = collections.defaultdict(list)
    for name, group in label.items():
        members[group].append(name)
    with open(args.out_groups, "w") as out:
        for group in regions:
            out.write(f"set fp_members({group}) {{\n")
            for name in sorted(members[group]):
                out.write(f"  {{{name}}}\n")
            out.write("}\n")
    open(args.out_report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
