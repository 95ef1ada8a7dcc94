#!/usr/bin/env python3
"""Cells that each layout stage adds to a level, by kind, as reStructuredText tables."""

import argparse
import collections
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flowlib  # noqa: E402
from flowlib import fail, read_lef_macros, read_pin_directions, read_text  # noqa: E402

flowlib.failure_title = "CELL GROWTH FAILED"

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

# routed wires of a DEF net: points, each coordinate a number or * for the one before; patches are left out
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT = re.compile(r"RECT\s*\([^)]*\)")

BUFFER = re.compile(r"^(BUF|HB)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
REST = "the rest"
# the reason that a design repair buffer's name gives
REASONS = [("load_slew[0-9]*", "slew"), ("max_cap[0-9]*", "capacitance"), ("fanout[0-9]*", "fanout"),
           ("max_length[0-9]*", "wire length"), ("wire[0-9]*", "wire length"), ("rebuffer[0-9]*", "rebuffer, split"),
           ("split[0-9]*", "rebuffer, split")]
REASON_ORDER = ["slew", "capacitance", "fanout", "wire length", "rebuffer, split", "not named"]
END_KINDS = ["scan link", "register data", "clock gate enable", "macro input", "port"]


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


def add_wiring(wiring, net, text, units):
    """Adds one routing statement's wire length and extent to its net."""
    entry = wiring.setdefault(net, [0.0, None, None, None, None])
    text = RECT.sub(" ", text)
    for piece in text.split("VIRTUAL"):
        last = None
        for x, y in POINT.findall(piece):
            x = last[0] if x == "*" else float(x) / units
            y = last[1] if y == "*" else float(y) / units
            if last:
                entry[0] += abs(x - last[0]) + abs(y - last[1])
            if entry[1] is None:
                entry[1:] = [x, y, x, y]
            else:
                entry[1:] = [min(entry[1], x), min(entry[2], y), max(entry[3], x), max(entry[4], y)]
            last = (x, y)


def read_nets(path, wiring=None):
    """Net name -> [(instance or PIN, pin)] of a DEF file; with a dict as wiring, also net name -> [routed length,
    x0, y0, x1, y1] of its wires in microns."""
    nets = {}
    units = None
    inside = False
    name = None
    routed = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}", [str(error)])
    with handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                words = text.split()
                name = routed = words[1].replace("\\", "")
                nets[name] = []
                text = " ".join(words[2:])
            elif name is None or text.startswith(("+", "NEW")):
                if wiring is not None and routed and text.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "NEW", "(")):
                    add_wiring(wiring, routed, text, units)
                continue
            head = text.split("+")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                nets[name].append((instance.replace("\\", ""), pin.replace("\\", "")))
            if "+" in text or text.endswith(";"):
                name = None
    if not inside:
        fail(f"{path} has no NETS section")
    if wiring is not None and units is None:
        fail(f"{path} has no units")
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


def connect(nets, components, directions):
    """Each net's driver and loads, and each cell's input and output nets. A port is (PIN, name): it loads a net
    that a cell drives and drives any other."""
    driver = {}
    loads = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    port_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                port_net[pin] = net
            elif directions.get((components[instance][0], pin)) == "OUTPUT":
                driver[net] = (instance, pin)
        if net not in driver:
            ports = [(instance, pin) for instance, pin in pins if instance == "PIN"]
            if ports:
                driver[net] = ports[0]
        loads[net] = [entry for entry in pins if entry != driver.get(net)]
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if (instance, pin) == driver.get(net):
                outputs[instance].append(net)
            else:
                inputs[instance].append(net)
    return driver, loads, inputs, outputs, port_net


def pin_label(entry):
    instance, pin = entry
    return pin if instance == "PIN" else f"{instance}/{pin}"


def root_above(cell, circuit, through):
    """The net at the head of the chain of `through` cells that ends in this cell."""
    driver, _, inputs, _, _ = circuit
    net = inputs[cell][0] if inputs[cell] else None
    seen = set()
    while net in driver and driver[net][0] != "PIN" and through(driver[net][0]) and net not in seen:
        seen.add(net)
        cell = driver[net][0]
        net = inputs[cell][0] if inputs[cell] else None
    return net


def tree_below(net, circuit, through):
    """Nets, `through` cells and other loads of the tree that a net heads."""
    _, loads, _, outputs, _ = circuit
    nets, cells, ends = [], [], []
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        nets.append(net)
        for instance, pin in loads.get(net, []):
            if instance != "PIN" and through(instance):
                cells.append(instance)
                frontier.extend(outputs[instance])
            else:
                ends.append((instance, pin))
    return nets, cells, ends


def read_net_classes(entries):
    """Classes in table order from entries 'name=pattern pattern ...'."""
    classes = []
    for entry in entries:
        name, equals, patterns = entry.partition("=")
        if not equals or not name.strip() or not patterns.split():
            fail(f"net class '{entry}' is not 'name=patterns'")
        classes.append((name.strip(), [glob_escape(pattern) for pattern in patterns.split()]))
    return classes


def glob_escape(pattern):
    """Brackets in names are indexes, not character classes."""
    return pattern.replace("[", "\0").replace("]", "[]]").replace("\0", "[[]")


def net_class(root, leaves, classes):
    """The class that names the root driver, else the one that names most of the leaf loads, else the rest."""
    for name, patterns in classes:
        if any(fnmatch.fnmatchcase(root, pattern) for pattern in patterns):
            return name
    votes = collections.Counter()
    for name, patterns in classes:
        votes[name] = sum(1 for leaf in leaves if any(fnmatch.fnmatchcase(leaf, pattern) for pattern in patterns))
    best = max(classes, key=lambda item: votes[item[0]])[0] if classes else None
    return best if best and votes[best] else REST


def placer(regions, others, components, masters):
    """The place of a cell: a logic region, the band or a channel, over a macro, else elsewhere."""
    boxes = []
    for instance, (master, x, y) in components.items():
        if x is not None and master_class(masters, master, instance) == "macro":
            width, height = masters[master][0], masters[master][1]
            boxes.append((f"over {instance}", (x, y, x + width, y + height)))

    def place(instance):
        _, x, y = components[instance]
        if x is None:
            fail(f"{instance} is not placed")
        name = area_of(x, y, regions, others)
        if name == "elsewhere":
            for label, (x0, y0, x1, y1) in boxes:
                if x0 <= x < x1 and y0 <= y < y1:
                    return label
        return name if regions or others else "core"
    return place


def design_trees(circuit, components, kinds, classes, wiring, place):
    """Design repair buffers by the class of the tree that holds them, with the trees' wires and the buffers' places."""
    driver = circuit[0]
    outputs = circuit[3]

    # repair builds its trees of buffers and of inverter pairs; inverters of the netlist are logic
    def is_buffer(instance):
        master = components[instance][0]
        return BUFFER.match(master) is not None or (master.startswith("INV") and kinds.get(instance) != "synthesis")

    trees = collections.defaultdict(list)
    for instance in sorted(kinds):
        if kinds[instance] != "design" or instance not in components:
            continue
        net = root_above(instance, circuit, is_buffer) if is_buffer(instance) else (outputs[instance] or [None])[0]
        trees[net].append(instance)
    if not trees:
        fail("the last stage holds no design repair buffer to count")

    names = [name for name, _ in classes] + [REST]
    table = {name: {"trees": 0, "buffers": 0, "reasons": collections.Counter(), "loads": 0, "nets": 0,
                    "routed": 0.0, "span": 0.0, "longest": 0.0, "places": collections.Counter()} for name in names}
    unrouted = []
    for root, buffers in trees.items():
        nets, _, ends = tree_below(root, circuit, is_buffer)
        leaves = [pin_label(end) for end in ends]
        label = pin_label(driver[root]) if root in driver else "undriven"
        entry = table[net_class(label, leaves, classes)]
        entry["trees"] += 1
        entry["buffers"] += len(buffers)
        entry["loads"] += len(ends)
        entry["nets"] += len(nets)
        box = None
        for net in nets:
            if net not in wiring or wiring[net][1] is None:
                unrouted.append(f"{net} (tree of {label})")
                continue
            length, x0, y0, x1, y1 = wiring[net]
            entry["routed"] += length
            box = [x0, y0, x1, y1] if box is None else [min(box[0], x0), min(box[1], y0), max(box[2], x1),
                                                       max(box[3], y1)]
        span = (box[2] - box[0]) + (box[3] - box[1]) if box else 0.0
        entry["span"] += span
        entry["longest"] = max(entry["longest"], span)
        for buffer in buffers:
            reason = next((reason for pattern, reason in REASONS if fnmatch.fnmatchcase(buffer, pattern)), "not named")
            entry["reasons"][reason] += 1
            entry["places"][place(buffer)] += 1
    if unrouted:
        fail("nets of design repair trees without routed wires", sorted(unrouted))
    return names, table


def register_pin_kind(master, pin):
    if master.startswith("ICG"):
        return "clock gate enable" if pin in ("ENA", "SE") else None
    if pin == "SI" and master.startswith("SDF"):
        return "scan link"
    if pin == "D":
        return "register data"
    return None


def read_hold_table(path):
    """Endpoint -> {scene: hold slack in ps} from the layout's hold timing table."""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["endpoint", "scene", "slack"]:
        fail(f"{path} does not begin with the header endpoint, scene, slack")
    table = collections.defaultdict(dict)
    problems = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 3 or "_" not in fields[1]:
                raise ValueError
            table[fields[0]][fields[1]] = float(fields[2])
        except ValueError:
            problems.append(f"{path}:{number}: {line}")
    if problems:
        fail("hold timing lines that cannot be read", problems)
    if not table:
        fail(f"{path} times no endpoint")
    return table


def scene_label(scenes, modes):
    """Binding scenes as 'corner, modes', every mode named as such."""
    by_corner = collections.defaultdict(list)
    for scene in scenes:
        mode, corner = scene.rsplit("_", 1)
        by_corner[corner].append(mode)
    parts = []
    for corner in sorted(by_corner, key=lambda corner: corner != "fast"):
        chosen = [mode for mode in modes if mode in by_corner[corner]]
        parts.append(f"{corner}, " + ("every mode" if chosen == modes else " and ".join(chosen)))
    return "; ".join(parts)


def hold_endpoints(circuit, components, masters, kinds, timing):
    """Hold buffers by the kind of the endpoint behind them that has the least hold slack, and the scenes where
    that slack is least."""
    driver, loads, _, outputs, _ = circuit
    is_hold = {instance for instance, kind in kinds.items() if instance in components
               and (kind == "hold" or (kind == "eco" and fnmatch.fnmatchcase(instance, "hold[0-9]*")))}

    def through(instance):
        return instance in is_hold

    def reach(start):
        """Timing endpoints that a load leads to through logic, each as (name, kind or None)."""
        found = []
        frontier = [start]
        seen = set()
        while frontier:
            instance, pin = frontier.pop()
            if instance == "PIN":
                found.append((pin, "port"))
                continue
            master = components[instance][0]
            if master_class(masters, master, instance) == "macro":
                found.append((f"{instance}/{pin}", "macro input"))
                continue
            if SEQUENTIAL.match(master):
                found.append((f"{instance}/{pin}", register_pin_kind(master, pin)))
                continue
            if instance in seen:
                continue
            seen.add(instance)
            for net in outputs[instance]:
                frontier.extend(loads[net])
        return found

    modes = []
    for slacks in timing.values():
        for scene in slacks:
            mode = scene.rsplit("_", 1)[0]
            if mode not in modes:
                modes.append(mode)
    rows = collections.defaultdict(lambda: {"buffers": 0, "chains": set(), "endpoints": set(), "least": None,
                                            "scenes": collections.Counter()})
    unexplained = []
    for buffer in sorted(is_hold):
        root = root_above(buffer, circuit, through)
        from_port = root not in driver or driver[root][0] == "PIN"
        ends = []
        for net in outputs[buffer]:
            _, _, loads_below = tree_below(net, circuit, through)
            for end in loads_below:
                ends.extend(reach(end))
        bad = [name for name, kind in ends if kind is None]
        if bad or not ends:
            unexplained.append(f"{buffer}: " + (", ".join(sorted(set(bad))[:3]) if bad else "no endpoint"))
            continue
        timed = [(min(timing[name].values()), name, kind) for name, kind in ends if name in timing]
        if timed:
            least, name, kind = min(timed)
            label = scene_label([scene for scene, slack in timing[name].items() if slack <= least + 0.005], modes)
        else:
            least = None
            name, kind = min(ends, key=lambda end: END_KINDS.index(end[1]))
            label = "not timed"
        row = rows["port" if from_port else kind]
        row["buffers"] += 1
        row["chains"].add(root)
        row["endpoints"].add(name)
        row["scenes"][label] += 1
        if least is not None and (row["least"] is None or least < row["least"]):
            row["least"] = least
    if unexplained:
        fail("hold chains whose ends no endpoint kind explains", unexplained)
    return rows


def read_power(path, components):
    """Instance -> (cell, internal, switching, leakage, total) in mW from the sign-off's power table."""
    lines = read_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not begin with the header {', '.join(header)}")
    power = {}
    problems = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = (fields[1],) + tuple(1e3 * float(value) for value in fields[2:])
        except ValueError:
            problems.append(f"{path}:{number}: {line}")
    if problems:
        fail("power lines that cannot be read", problems)
    missing = sorted(components.keys() - power.keys())
    extra = sorted(power.keys() - components.keys())
    if missing or extra:
        fail(f"{path} and the last stage's instances differ",
             [f"not in the power table: {name}" for name in missing] + [f"not in the layout: {name}" for name in extra])
    changed = sorted(name for name in power if power[name][0] != components[name][0])
    if changed:
        fail(f"{path} gives other cells than the last stage", [f"{name}: {power[name][0]}, layout {components[name][0]}"
                                                               for name in changed])
    return power


def read_figures(path):
    try:
        return json.loads(read_text(path))["figures"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} holds no figures", [str(error)])


def clock_network(circuit, components, masters, ports):
    """Cells that carry a clock from its port to the registers' clock pins: tree buffers, clock gates, muxes."""
    _, loads, _, outputs, port_net = circuit
    cells = set()
    frontier = []
    for port in ports:
        if port not in port_net:
            fail(f"the clock port {port} is on no net of the last stage")
        frontier.append(port_net[port])
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads[net]:
            if instance == "PIN" or master_class(masters, components[instance][0], instance) == "macro":
                continue
            master = components[instance][0]
            if SEQUENTIAL.match(master) and not (master.startswith("ICG") and pin == "CLK"):
                continue
            cells.add(instance)
            frontier.extend(outputs[instance])
    return cells


def power_groups(power, components, masters, kinds, clock_cells, blocks, stated):
    """Rows of the power table: label, cells, internal, switching, leakage, total."""
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

    def add(group, values, count=1):
        entry = groups[group]
        entry[0] += count
        for index in range(4):
            entry[index + 1] += values[index]

    macro_counts = collections.Counter()
    for instance, (master, *values) in power.items():
        cls = master_class(masters, master, instance)
        if cls == "macro":
            macro_counts[master] += 1
            add(f"block {master}" if master in blocks else f"macro {master}", values)
        elif cls in ("tap", "fill"):
            add("physical", values)
        elif instance in clock_cells:
            add("clock", values)
        elif SEQUENTIAL.match(master):
            add("registers", values)
        else:
            kind = kinds.get(instance, "synthesis")
            if kind == "eco" and fnmatch.fnmatchcase(instance, "hold[0-9]*"):
                kind = "hold"
            add(f"logic {kind}", values)
    for master, figure_mw in blocks.items():
        if macro_counts[master]:
            add(f"block {master} own", (0.0, 0.0, 0.0, macro_counts[master] * figure_mw), 0)
    for master, figure_mw in stated.items():
        if macro_counts[master]:
            add(f"macro {master} stated", (0.0, 0.0, 0.0, macro_counts[master] * figure_mw), 0)
    return groups, macro_counts


def power_table(args, groups, macro_counts, blocks, stated, figures):
    """The power rows by group, checked to add up to the sign-off report's power_mw."""
    if "power_mw" not in figures:
        fail(f"{args.power_report} gives no power_mw")
    reported = float(figures["power_mw"])
    total = sum(entry[4] for entry in groups.values())
    if abs(total - reported) > 0.001:
        fail(f"the power table and the macros' figures add up to {total:.3f} mW, which does not agree with "
             f"power_mw {reported:.3f} mW of {args.power_report}")

    def summed(keys):
        entry = [0, 0.0, 0.0, 0.0, 0.0]
        for key in keys:
            for index, value in enumerate(groups.get(key, [0, 0.0, 0.0, 0.0, 0.0])):
                entry[index] += value
        return entry

    def milliwatts(value):
        return f"{value:.3f}" if value else ""

    def row(label, entry, signoff=""):
        cells, internal, switching, leakage, value = entry
        return [label, figure(cells) if cells else "", milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                f"{value:.3f}", f"{100.0 * value / total:.1f}%" if total else "", signoff]

    def reported_figure(key):
        return f"{float(figures[key]):.3f}" if key in figures else "not given"

    logic = sorted((key for key in groups if key.startswith("logic ")),
                   key=lambda key: (["synthesis"] + KINDS).index(key[6:]) if key[6:] in ["synthesis"] + KINDS else 99)
    macros = [key for key in groups if key.startswith(("macro ", "block "))]
    known = {"clock", "registers", "physical"} | set(logic) | set(macros)
    if set(groups) - known:
        fail("power groups that no row takes", sorted(set(groups) - known))
    rows = [row("clock network: tree buffers, clock gates and muxes, with the clock nets", summed(["clock"]),
                reported_figure("clock_power_mw")),
            row("registers", summed(["registers"]), reported_figure("sequential_power_mw")),
            row("combinational logic", summed(logic), reported_figure("combinational_power_mw"))]
    for key in logic:
        kind = key[6:]
        heading = "from synthesis" if kind == "synthesis" else HEADINGS.get(kind, kind).lower()
        rows.append(row(f"combinational: {heading}", summed([key])))
    rows.append(row("macros", summed(macros), reported_figure("macro_power_mw")))
    for master in sorted(macro_counts):
        count = macro_counts[master]
        if master in blocks:
            rows.append(row(f"macros: {master} x {count}, in the power table", summed([f"block {master}"])))
            rows.append(row(f"macros: {master} x {count}, {blocks[master]:.3f} mW each from its own sign-off",
                            summed([f"block {master} own"])))
        else:
            rows.append(row(f"macros: {master} x {count}, Liberty", summed([f"macro {master}"])))
            if master in stated:
                rows.append(row(f"macros: {master} x {count}, {stated[master]:.3f} mW each as the limits state",
                                summed([f"macro {master} stated"])))
    rows.append(row("taps, fill and decaps", summed(["physical"])))
    rows.append(row("total", summed(list(groups)), f"{reported:.3f} (power_mw)"))
    return list_table(f"{args.level}, power at the workload's activity by group, from the sign-off's power table "
                      f"({args.run})",
                      ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share",
                       "Sign-off's figure (mW)"], rows)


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
    parser.add_argument("--hold-table", help="hold slack of every endpoint in every scene, from the final layout")
    parser.add_argument("--net-class", action="append", default=[],
                        help="a class of design repair trees in table order, as 'name=patterns'; the patterns match "
                             "the root driver (instance/pin or port) first, else the leaf loads")
    parser.add_argument("--power", help="the sign-off's power table of the last stage's instances")
    parser.add_argument("--power-report", help="the sign-off report whose power_mw the power table must add up to")
    parser.add_argument("--power-limits", help="the limits file whose power.macro_mw the sign-off adds for macros")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=REPORT: a hardened block that counts with the power_mw of its own sign-off report")
    parser.add_argument("--clock-port", action="append", default=[], help="a clock port, for the clock network")
    args = parser.parse_args()
    if args.power and not (args.power_report and args.clock_port):
        fail("--power needs --power-report and --clock-port")
    classes = read_net_classes(args.net_class)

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
    regions, others = read_regions(args.regions) if args.regions else ({}, {})
    if args.regions:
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

    if args.hold_classes or classes or args.power:
        wiring = {} if classes else None
        nets = read_nets(build / f"{final}.def", wiring)
        unknown = sorted({instance for pins in nets.values() for instance, _ in pins
                          if instance != "PIN" and instance not in final_components})
        if unknown:
            fail(f"{final}.def: nets join instances that are no components", unknown)
        directions = read_pin_directions(args.lef)
        circuit = connect(nets, final_components, directions)

    if classes:
        names, table = design_trees(circuit, final_components, kinds, classes, wiring,
                                    placer(regions, others, final_components, masters))
        reason_rows = []
        wire_rows = []
        every = {"trees": 0, "buffers": 0, "reasons": collections.Counter(), "loads": 0, "nets": 0, "routed": 0.0,
                 "span": 0.0, "longest": 0.0, "places": collections.Counter()}
        for name in names + ["all classes"]:
            entry = every if name == "all classes" else table[name]
            if entry is not every:
                for key in ("trees", "buffers", "loads", "nets", "routed", "span"):
                    every[key] += entry[key]
                every["reasons"].update(entry["reasons"])
                every["places"].update(entry["places"])
                every["longest"] = max(every["longest"], entry["longest"])
            reason_rows.append([name, figure(entry["trees"]), figure(entry["buffers"])]
                               + [figure(entry["reasons"][reason]) for reason in REASON_ORDER])
            where = ", ".join(f"{place} {count:,}" for place, count in entry["places"].most_common())
            wire_rows.append([name, figure(entry["loads"]), figure(entry["nets"]), f"{entry['routed'] / 1e3:.1f}",
                              f"{entry['span'] / 1e3:.1f}", f"{entry['longest']:.0f}", where])
        lines.append("")
        lines += list_table(f"{args.level}, design repair buffers of the last stage by net class and by the reason "
                            f"that their names give ({args.run})",
                            ["Net class", "Trees", "Buffers"] + [reason.capitalize() for reason in REASON_ORDER],
                            reason_rows)
        lines.append("")
        lines += list_table(f"{args.level}, design repair trees of the last stage by net class: loads, wires and "
                            f"the buffers' places ({args.run})",
                            ["Net class", "Loads", "Nets", "Routed (mm)", "Half-perimeter (mm)", "Widest tree (µm)",
                             "Buffers by place"], wire_rows)

    if args.hold_classes:
        counts = hold_classes(nets, final_components, masters, directions, kinds)
        if not counts:
            fail(f"{final}.def holds no hold buffer to count")
        hold_rows = [[source, end, figure(count)] for (source, end), count in
                     sorted(counts.items(), key=lambda item: (-item[1], item[0]))]
        lines.append("")
        lines += list_table(f"{args.level}, hold buffers of the last stage by the ends of their chains ({args.run})",
                            ["From", "To", "Hold buffers"], hold_rows)

    if args.hold_classes and args.hold_table:
        rows = hold_endpoints(circuit, final_components, masters, kinds, read_hold_table(args.hold_table))
        totals = collections.Counter()
        for row in rows.values():
            totals.update(row["scenes"])
        labels = sorted(totals, key=lambda label: (label == "not timed", -totals[label], label))
        endpoint_rows = []
        for kind in END_KINDS:
            if kind not in rows:
                continue
            row = rows[kind]
            least = "" if row["least"] is None else f"{row['least']:.1f}"
            endpoint_rows.append([kind, figure(row["buffers"]), figure(len(row["chains"])), figure(len(row["endpoints"])),
                                  least] + [figure(row["scenes"][label]) for label in labels])
        leasts = [row["least"] for row in rows.values() if row["least"] is not None]
        endpoint_rows.append(["all", figure(sum(row["buffers"] for row in rows.values())),
                              figure(len(set().union(*(row["chains"] for row in rows.values())))),
                              figure(len(set().union(*(row["endpoints"] for row in rows.values())))),
                              f"{min(leasts):.1f}" if leasts else ""] + [figure(totals[label]) for label in labels])
        lines.append("")
        lines += list_table(f"{args.level}, hold buffers of the last stage by the endpoint behind them and the scenes "
                            f"where its hold slack is least ({args.run})",
                            ["Endpoint", "Hold buffers", "Chains", "Endpoints", "Least slack (ps)"]
                            + [f"Least at {label}" for label in labels], endpoint_rows)

    if args.power:
        power = read_power(args.power, final_components)
        figures = read_figures(args.power_report)
        blocks = {}
        for entry in args.block:
            master, equals, report = entry.partition("=")
            if not equals:
                fail(f"block '{entry}' is not MASTER=REPORT")
            block_figures = read_figures(report)
            if "power_mw" not in block_figures:
                fail(f"{report} gives no power_mw")
            blocks[master] = float(block_figures["power_mw"])
        stated = {}
        if args.power_limits:
            try:
                limits = tomllib.loads(read_text(args.power_limits))
            except tomllib.TOMLDecodeError as error:
                fail(f"{args.power_limits} cannot be read", [str(error)])
            stated = {master: float(value) for master, value in limits.get("power", {}).get("macro_mw", {}).items()}
        clock_cells = clock_network(circuit, final_components, masters, args.clock_port)
        groups, macro_counts = power_groups(power, final_components, masters, kinds, clock_cells, blocks, stated)
        lines.append("")
        lines += power_table(args, groups, macro_counts, blocks, stated, figures)

    print("\n".join(lines))


if __name__ == "__main__":
    main()
