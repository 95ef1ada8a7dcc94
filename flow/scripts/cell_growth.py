#!/usr/bin/env python3
"""Cells that each layout stage adds to a level, by kind, as reStructuredText tables."""

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flowlib import read_lef_macros, read_pin_directions  # noqa: E402

KINDS = ["taps", "design", "clock", "setup", "hold", "eco", "other"]
HEADINGS = {"taps": "Taps", "design": "Design repair", "clock": "Clock tree", "setup": "Setup repair",
            "hold": "Hold buffers", "eco": "ECO", "other": "Ports, ties, scan"}

# the names that the layout steps give the cells they add; the first match wins
NAMED = [
    ("clkbuf_*", "clock"), ("*_clock_buffer*", "clock"), ("*clk_buffer*", "clock"),
    ("hold[0-9]*", "hold"),
    ("input[0-9]*", "other"), ("output[0-9]*", "other"), ("*_port_buffer*", "other"), ("scan_out_buffer_*", "other"),
    ("load_slew[0-9]*", "design"), ("max_cap[0-9]*", "design"), ("max_length[0-9]*", "design"),
    ("fanout[0-9]*", "design"), ("wire[0-9]*", "design"), ("split[0-9]*", "design"),
]
# buffers and rebuilt logic of the timing repairs, and gates of the netlist that they remove, whose kind
# follows the stage's role
UNNAMED = re.compile(r"^(rebuffer\d+|remap\d+|_\d+_)$")
ROLES = {"design", "setup", "scan", "eco"}
FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")

# repair figures of the logs; a line of these steps that none of them reads fails the run
LOG_FIGURES = [
    ("clock", re.compile(r"\[INFO CTS-0018\]\s+Created (\d+) clock buffers")),
    ("design", re.compile(r"\[INFO RSZ-0038\] Inserted (\d+) buffers in \d+ nets")),
    ("setup", re.compile(r"\[INFO RSZ-0040\] Inserted (\d+) buffers\.")),
    ("removed", re.compile(r"\[INFO RSZ-0059\] Removed (\d+) buffers\.")),
    ("resized", re.compile(r"\[INFO RSZ-0051\] Resized (\d+) instances: \d+ up, \d+ up match, \d+ down, \d+ VT")),
    ("vt", re.compile(r"\[INFO RSZ-0051\] Resized \d+ instances: \d+ up, \d+ up match, \d+ down, (\d+) VT")),
    ("hold", re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")),
    ("ports", re.compile(r"\[INFO RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers")),
    ("ties", re.compile(r"\[INFO RSZ-0042\] Inserted (\d+) tie \S+ instances")),
]
LOG_STEPS = re.compile(r"\[INFO (CTS-0018|RSZ-00(27|28|32|38|40|42|51|59))\]")


def fail(what, lines=()):
    print(f"CELL GROWTH FAILED: {what}", file=sys.stderr)
    lines = list(lines)
    for line in lines[:20]:
        print(f"  {line}", file=sys.stderr)
    if len(lines) > 20:
        print(f"  ... and {len(lines) - 20} more", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}", [str(error)])


def read_components(path):
    """Instance name -> (master, x, y) of a DEF file, in microns."""
    components = {}
    units = None
    count = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}", [str(error)])
    with handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    count = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if not words or words[0] != "-":
                fail(f"{path}: a component line that cannot be read", [line.strip()])
            x = y = None
            if "(" in words:
                at = words.index("(")
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
            components[words[1].replace("\\", "")] = (words[2], x, y)
    if count is None or units is None:
        fail(f"{path} has no units or no COMPONENTS section")
    if len(components) != count:
        fail(f"{path} declares {count} components and lists {len(components)}")
    return components


def read_nets(path):
    """Net name -> [(instance or PIN, pin)] of a DEF file, wiring left out."""
    nets = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                words = text.split()
                name = words[1].replace("\\", "")
                nets[name] = []
                text = " ".join(words[2:])
            elif name is None or text.startswith(("+", "NEW")):
                continue
            head = text.split("+")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                nets[name].append((instance.replace("\\", ""), pin.replace("\\", "")))
            if "+" in text or text.endswith(";"):
                name = None
    if not inside:
        fail(f"{path} has no NETS section")
    return nets


def read_netlist_instances(path):
    """Instance name -> master of a flat Verilog netlist."""
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def master_class(masters, master, where):
    if master not in masters:
        fail(f"{where}: the cell {master} is in none of the LEF files")
    kind = masters[master][2]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE WELLTAP":
        return "tap"
    if kind == "CORE SPACER":
        return "fill"
    if kind in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    return "cell"


def kind_of(name, master, masters, role, where):
    """The kind of an added or removed instance, or None where nothing names it."""
    cls = master_class(masters, master, where)
    if cls == "tap":
        return "taps"
    if cls == "fill":
        return "fill"
    if role == "eco":
        return "eco"
    if cls == "tie":
        return "other"
    for pattern, kind in NAMED:
        if fnmatch.fnmatchcase(name, pattern):
            return kind
    if UNNAMED.match(name) and role:
        return "other" if role == "scan" else role
    return None


def swap_kind(before, after):
    if after.startswith("SDF") and not before.startswith("SDF"):
        return "scan"
    first, second = FLAVOUR.match(before), FLAVOUR.match(after)
    if first and second and first.group(1) == second.group(1):
        return "vt"
    return "size"


def read_summary(path):
    values = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "taps", "macros", "fill"):
            values[words[0]] = int(words[1])
    for key in ("cells", "taps", "macros", "fill"):
        if key not in values:
            fail(f"{path} gives no {key}")
    return values


def read_log(path):
    figures = collections.Counter()
    problems = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not LOG_STEPS.search(line):
            continue
        matched = False
        for key, pattern in LOG_FIGURES:
            found = pattern.search(line)
            if found:
                figures[key] += int(found.group(1))
                matched = True
        if not matched:
            problems.append(f"{path}:{number}: {line.strip()}")
    if problems:
        fail("repair lines that cannot be read", problems)
    return figures


def read_regions(path):
    """Logic regions and the band of a floorplan geometry file, each as name -> (x0, y0, x1, y1)."""
    text = read_text(path)
    regions = {}
    block = re.search(r"set fp_regions \{(.*?)\n\}", text, re.S)
    band = re.search(r"set fp_band \{([\d.\s]+)\}", text)
    channels = re.search(r"set fp_channels \{(.*?)\n\}", text, re.S)
    if not block or not band or not channels:
        fail(f"{path} gives no regions, band or channels")
    for name, box in re.findall(r"\{(\w+) \{([\d.\s]+)\}\}", block.group(1)):
        regions[name] = tuple(float(value) for value in box.split())
    others = {"band outside the regions": tuple(float(value) for value in band.group(1).split())}
    for index, box in enumerate(re.findall(r"\{([\d.\s]+)\}", channels.group(1))):
        others[f"channel {index}"] = tuple(float(value) for value in box.split())
    return regions, others


def area_of(x, y, regions, others):
    for group in (regions, others):
        for name, (x0, y0, x1, y1) in group.items():
            if x0 <= x < x1 and y0 <= y < y1:
                return name
    return "elsewhere"


def figure(value):
    return f"{value:,}" if value else "0"


def signed(value):
    return f"{value:+,}" if value else ""


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def hold_classes(nets, components, masters, directions, kinds):
    """Hold buffers counted by what the chain that holds them joins: its first driver and its last loads."""
    driver_of = {}
    loads_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = components.get(instance, ("",))[0]
            if directions.get((master, pin)) == "OUTPUT":
                driver_of[net] = (instance, pin)
        for instance, pin in pins:
            if (instance, pin) != driver_of.get(net):
                loads_of[net].append((instance, pin))
    # the hold buffers of an eco count with the others
    is_hold = {instance for instance, kind in kinds.items()
               if kind == "hold" or (kind == "eco" and fnmatch.fnmatchcase(instance, "hold[0-9]*"))}
    output_net = {}
    input_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in is_hold:
                if (instance, pin) == driver_of.get(net):
                    output_net[instance] = net
                else:
                    input_net[instance] = net

    def describe(instance, pin, side):
        if instance == "PIN":
            return "port"
        master = components[instance][0]
        cls = master_class(masters, master, instance)
        if cls == "macro":
            return master
        if pin == "SI":
            return "scan input"
        if side == "load" and re.match(r"(SDF|DFF|ICG)", master):
            return "clock gate enable" if master.startswith("ICG") else "register data"
        if side == "driver" and re.match(r"(SDF|DFF)", master):
            return "register"
        return "logic"

    counts = collections.Counter()
    for buffer in sorted(output_net):
        net = input_net.get(buffer)
        seen = set()
        while net in driver_of and driver_of[net][0] in is_hold and net not in seen:
            seen.add(net)
            net = input_net.get(driver_of[net][0])
        source = describe(*driver_of[net], "driver") if net in driver_of else "port"
        ends = []
        frontier = [output_net[buffer]]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads_of[net]:
                if instance in output_net:
                    frontier.append(output_net[instance])
                else:
                    ends.append(describe(instance, pin, "load"))
        order = ["port", "scan input", "register data", "clock gate enable", "logic"]
        end = min(ends, key=lambda end: order.index(end) if end in order else -1) if ends else "nothing"
        counts[(source, end)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the level's module, for the titles")
    parser.add_argument("--run", required=True, help="the run whose layouts are read, for the titles")
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and block abstracts")
    parser.add_argument("--stage", action="append", required=True,
                        help="a layout stage in flow order, as NAME or NAME:ROLE; ROLE (design, setup, scan or eco) "
                             "is the kind of the stage's repair buffers and of the netlist gates it removes")
    parser.add_argument("--logs", default="logs", help="folder of the stage logs, in the build folder")
    parser.add_argument("--reports", default="reports", help="folder of the stage reports, in the build folder")
    parser.add_argument("--regions", help="floorplan geometry whose regions count the final cells by place")
    parser.add_argument("--hold-classes", action="store_true", help="count the final hold buffers by what they join")
    args = parser.parse_args()

    masters = read_lef_macros(args.lef)
    build = Path(args.build)
    stages = []
    for entry in args.stage:
        name, _, role = entry.partition(":")
        if role and role not in ROLES:
            fail(f"stage {name}: role {role} is none of {', '.join(sorted(ROLES))}")
        stages.append((name, role))
    final = stages[-1][0]
    if not (build / args.reports / f"{final}_summary.rpt").exists():
        fail(f"the last stage {final} has no summary report in {build / args.reports}")

    netlist = read_netlist_instances(args.netlist)
    synthesized = {name: master for name, master in netlist.items()
                   if master_class(masters, master, args.netlist) != "macro"}
    flops = sum(1 for master in synthesized.values() if re.match(r"(SDF|DFF)", master))

    kinds = {name: "synthesis" for name in synthesized}
    previous = {name: (master, None, None) for name, master in netlist.items()}
    rows = []
    log_rows = []
    totals = collections.Counter()
    swaps_total = collections.Counter()
    rows.append([f"synthesis ({figure(flops)} flip-flops)", figure(len(synthesized))] + [""] * (len(KINDS) + 1))
    for name, role in stages:
        components = read_components(build / f"{name}.def")
        figures = read_log(build / args.logs / f"{name}.log")
        counts = collections.Counter()
        for instance, (master, _, _) in components.items():
            counts[master_class(masters, master, f"{name}.def")] += 1
        summary = build / args.reports / f"{name}_summary.rpt"
        if summary.exists():
            values = read_summary(summary)
            measured = {"cells": counts["cell"] + counts["tie"], "taps": counts["tap"], "macros": counts["macro"],
                        "fill": counts["fill"]}
            if measured != values:
                fail(f"{name}.def does not agree with {summary}", [f"def {measured}", f"report {values}"])
        added = collections.Counter()
        unknown = []
        for instance in components.keys() - previous.keys():
            kind = kind_of(instance, components[instance][0], masters, role, name)
            if kind is None:
                unknown.append(f"added {instance} ({components[instance][0]})")
                continue
            kinds[instance] = kind
            added[kind] += 1
        for instance in previous.keys() - components.keys():
            kind = kind_of(instance, previous[instance][0], masters, role, name)
            if kind is None:
                unknown.append(f"removed {instance} ({previous[instance][0]})")
                continue
            added[kind] -= 1
            kinds.pop(instance, None)
        if unknown:
            fail(f"stage {name}: changes that no name rule or stage role explains", sorted(unknown))
        swaps = collections.Counter()
        for instance in components.keys() & previous.keys():
            before, after = previous[instance][0], components[instance][0]
            if before != after:
                swaps[swap_kind(before, after)] += 1
        cells = counts["cell"] + counts["tie"]
        if any(added[kind] for kind in KINDS) or sum(swaps.values()) or not rows[1:]:
            swapped = ", ".join(f"{figure(swaps[key])} {label}" for key, label in
                                (("scan", "scan"), ("vt", "Vt"), ("size", "size")) if swaps[key])
            rows.append([name, figure(cells)] + [signed(added[kind]) for kind in KINDS] + [swapped])
        totals.update({kind: added[kind] for kind in KINDS})
        swaps_total.update(swaps)
        if figures:
            log_rows.append([name, figure(figures["clock"]), figure(figures["design"]),
                             f"{figure(figures['setup'])} / {figure(figures['removed'])}",
                             f"{figure(figures['resized'])} ({figure(figures['vt'])} Vt)", figure(figures["hold"]),
                             f"{figure(figures['ports'])} / {figure(figures['ties'])}"])
        previous = components

    growth = sum(totals[kind] for kind in KINDS if kind != "taps")
    rows.append(["growth by kind", signed(growth)] + [signed(totals[kind]) for kind in KINDS]
                + [", ".join(f"{figure(swaps_total[key])} {label}" for key, label in
                             (("scan", "scan"), ("vt", "Vt"), ("size", "size")) if swaps_total[key])])
    def share(value):
        return f"{100.0 * value / len(synthesized):.1f}%" if value else ""

    rows.append(["of the synthesized cells", share(growth)] + [share(totals[kind]) for kind in KINDS] + [""])

    lines = list_table(f"{args.level}, cells after each stage and the change by kind ({args.run})",
                       ["Stage", "Cells"] + [HEADINGS[kind] for kind in KINDS] + ["Cells swapped"], rows)
    lines.append("")
    lines += list_table(f"{args.level}, repairs as the stage logs count them ({args.run})",
                        ["Stage", "Clock buffers", "Design repair buffers", "Setup buffers in / out",
                         "Resized", "Hold buffers", "Port buffers / ties"], log_rows)

    final_components = previous
    if args.regions:
        regions, others = read_regions(args.regions)
        places = collections.defaultdict(collections.Counter)
        for instance, (master, x, y) in final_components.items():
            cls = master_class(masters, master, final)
            if cls not in ("cell", "tie"):
                continue
            if x is None:
                fail(f"{final}.def: {instance} is not placed")
            places[area_of(x, y, regions, others)][kinds.get(instance, "synthesis")] += 1
        columns = ["synthesis", "design", "clock", "setup", "hold", "eco", "other"]
        order = list(regions) + list(others) + ["elsewhere"]
        area_rows = []
        for area in order:
            if not places[area]:
                continue
            area_rows.append([area, figure(sum(places[area].values()))] + [figure(places[area][kind]) for kind in columns])
        lines.append("")
        lines += list_table(f"{args.level}, cells of the last stage by place and kind ({args.run})",
                            ["Place", "Cells", "From synthesis"] + [HEADINGS[kind] for kind in columns[1:]], area_rows)

    if args.hold_classes:
        nets = read_nets(build / f"{final}.def")
        counts = hold_classes(nets, final_components, masters, read_pin_directions(args.lef), kinds)
        if not counts:
            fail(f"{final}.def holds no hold buffer to count")
        hold_rows = [[source, end, figure(count)] for (source, end), count in
                     sorted(counts.items(), key=lambda item: (-item[1], item[0]))]
        lines.append("")
        lines += list_table(f"{args.level}, hold buffers of the last stage by the ends of their chains ({args.run})",
                            ["From", "To", "Hold buffers"], hold_rows)

    print("\n".join(lines))


if __name__ == "__main__":
    main()
