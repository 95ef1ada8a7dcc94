#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defread import read_def_text  # noqa: E402
from flowlib import port_bits, read_netlist  # noqa: E402

METAL = re.compile(r"^M\d+$")
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


class Refused(Exception):
    pass


def read_lef(path, cell):
    """Size, pins {name: (direction, use, [(layer, box)])} and blockages [(layer, box)] of one macro."""
    if not Path(path).is_file():
        raise Refused(f"no abstract at {path}")
    size = None
    pins = {}
    blockages = []
    inside = False
    pin = None
    block = False
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[:2] == ["MACRO", cell]:
            inside = True
            continue
        if not inside:
            continue
        key = words[0]
        if key == "END" and len(words) > 1 and words[1] == cell:
            break
        if pin is not None:
            if key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "DIRECTION":
                pins[pin][0] = words[1]
            elif key == "USE":
                pins[pin][1] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                pins[pin][2].append((layer, box(words, path, number)))
            elif key not in ("PORT", "END", "SHAPE", "CLASS"):
                raise Refused(f"{path}:{number}: unparsed line in pin {pin}: '{line.strip()}'")
            continue
        if block:
            if key == "END":
                block = False
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                blockages.append((layer, box(words, path, number)))
            else:
                raise Refused(f"{path}:{number}: unparsed line in the blockages: '{line.strip()}'")
            continue
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = [None, "SIGNAL", []]
        elif key == "OBS":
            block = True
        elif key not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            raise Refused(f"{path}:{number}: unparsed line: '{line.strip()}'")
    if not inside:
        raise Refused(f"{path} has no macro {cell}")
    if size is None:
        raise Refused(f"{path}: {cell} has no size")
    return size, pins, blockages


def box(words, path, number):
    try:
        values = [float(value) for value in words[1:5]]
    except ValueError:
        raise Refused(f"{path}:{number}: unparsed rectangle '{' '.join(words)}'")
    return tuple(values)


def read_def_pins(path):
    """Die and pins of a DEF, read from its header and pin section alone."""
    if not Path(path).is_file():
        raise Refused(f"no layout at {path}")
    kept = []
    section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["UNITS"], ["DIEAREA"]):
                kept.append(line)
            elif words[:1] == ["PINS"]:
                section = True
                kept.append(line)
            elif section:
                kept.append(line)
                if words[:2] == ["END", "PINS"]:
                    break
    if not section:
        raise Refused(f"{path} has no pin section")
    design = read_def_text("".join(kept))
    if design.die is None:
        raise Refused(f"{path} has no die area")
    return design


def absolute(pin, origin):
    """Each shape of a DEF pin on the die, from the die's lower left corner."""
    if pin["place"] is None:
        raise Refused(f"pin on net {pin['net']} is not placed")
    if pin["orientation"] != "N":
        raise Refused(f"pin on net {pin['net']} stands {pin['orientation']}, which this check does not turn")
    x, y = pin["place"]
    return [(layer, (x + x0 - origin[0], y + y0 - origin[1], x + x1 - origin[0], y + y1 - origin[1]))
            for layer, (x0, y0, x1, y1) in pin["layers"]]


def same_shapes(one, other, tolerance):
    def key(shapes):
        return sorted((layer, tuple(round(value / tolerance) for value in rect)) for layer, rect in shapes)
    return key(one) == key(other)


def check(args):
    faults = []
    notes = []
    size, pins, blockages = read_lef(args.lef, args.cell)
    design = read_def_pins(args.def_path)
    _, ports = read_netlist(args.netlist, set())
    if not ports:
        raise Refused(f"{args.netlist} declares no port")
    netlist = dict(port_bits(ports))

    # outline
    x0, y0, x1, y1 = design.die
    die = (x1 - x0, y1 - y0)
    if any(abs(a - b) > args.tolerance for a, b in zip(size, die)):
        faults.append(f"outline {size[0]} x {size[1]} um, the layout's die {die[0]:.3f} x {die[1]:.3f} um")

    # signal pins by name and direction in all three
    signal = {name: value for name, value in pins.items() if value[1] not in ("POWER", "GROUND")}
    layout = {}
    for name, entries in design.pins.items():
        for entry in entries:
            if entry["use"] not in ("POWER", "GROUND"):
                layout[name] = entry
    for label, names in (("netlist", set(netlist)), ("layout", set(layout))):
        missing = sorted(names - set(signal))
        extra = sorted(set(signal) - names)
        if missing:
            faults.append(f"{len(missing)} ports of the {label} have no pin in the abstract, such as {missing[0]}")
        if extra:
            faults.append(f"{len(extra)} pins of the abstract are no port of the {label}, such as {extra[0]}")
    if not (len(signal) == len(netlist) == len(layout)):
        faults.append(f"{len(signal)} signal pins in the abstract, {len(netlist)} ports in the netlist, "
                      f"{len(layout)} in the layout")
    wrong = []
    moved = []
    for name in sorted(set(signal) & set(netlist) & set(layout)):
        direction = signal[name][0]
        if direction != DIRECTIONS[netlist[name]] or direction != layout[name]["direction"]:
            wrong.append(f"{name} {direction} in the abstract, {netlist[name]} in the netlist, "
                         f"{layout[name]['direction']} in the layout")
        if not signal[name][2]:
            moved.append(f"{name} has no shape in the abstract")
        elif not same_shapes(signal[name][2], absolute(layout[name], design.die[:2]), args.tolerance):
            moved.append(f"{name} {signal[name][2]} in the abstract, "
                         f"{absolute(layout[name], design.die[:2])} in the layout")
    if wrong:
        faults.append(f"{len(wrong)} pins of another direction, such as {wrong[0]}")
    if moved:
        faults.append(f"{len(moved)} pins of another layer or place, such as {moved[0]}")

    # supply pins on their layer, as in the layout
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins or pins[net][1] != use:
            faults.append(f"no {use.lower()} pin {net} in the abstract")
            continue
        layers = sorted({layer for layer, _ in pins[net][2]})
        if layers != [args.supply_layer]:
            faults.append(f"{net} has shapes on {', '.join(layers) or 'no layer'}, not on {args.supply_layer} alone")
        drawn = [shape for entry in design.pins.get(net, []) for shape in absolute(entry, design.die[:2])
                 if shape[0] == args.supply_layer]
        if not same_shapes(pins[net][2], drawn, args.tolerance):
            faults.append(f"{net}: {len(pins[net][2])} shapes in the abstract, {len(drawn)} on {args.supply_layer} in the layout")
        beyond = [rect for _, rect in pins[net][2]
                  if rect[0] < -args.tolerance or rect[1] < -args.tolerance
                  or rect[2] > size[0] + args.tolerance or rect[3] > size[1] + args.tolerance]
        if beyond:
            worst = max(max(-rect[0], -rect[1], rect[2] - size[0], rect[3] - size[1]) for rect in beyond)
            notes.append(f"{len(beyond)} shapes of {net} reach up to {worst * 1000:.0f} nm past the outline, as in the layout")

    # blockages: each routing layer of the block over the whole outline, none above
    blocked = {layer for layer, _ in blockages if METAL.match(layer)}
    for layer in args.blocked:
        whole = any(rect[0] <= args.tolerance and rect[1] <= args.tolerance and rect[2] >= size[0] - args.tolerance
                    and rect[3] >= size[1] - args.tolerance for name, rect in blockages if name == layer)
        if not whole:
            faults.append(f"{layer} is not blocked over the whole outline")
    reach = max((max(-rect[0], -rect[1], rect[2] - size[0], rect[3] - size[1]) for _, rect in blockages), default=0)
    if reach > args.tolerance:
        notes.append(f"blockages reach up to {reach * 1000:.0f} nm past the outline")
    extra = sorted(blocked - set(args.blocked), key=lambda name: int(name[1:]))
    if extra:
        faults.append(f"blockages on {', '.join(extra)}, where the block leaves the layers open")
    return faults, notes, len(signal), size


def main():
    parser = argparse.ArgumentParser(description="a block's abstract against its netlist and final layout")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--blocked", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    args = parser.parse_args()

    try:
        faults, notes, count, size = check(args)
    except Refused as error:
        print(f"lef check FAILED: {error}", file=sys.stderr)
        sys.exit(1)
    for note in notes:
        print(f"note: {note}")
    if faults:
        print(f"lef check FAILED: {args.lef}", file=sys.stderr)
        for fault in faults:
            print(f"  {fault}", file=sys.stderr)
        sys.exit(1)
    print(f"lef check: {args.cell} {size[0]} x {size[1]} um, {count} signal pins as in the netlist and the layout, "
          f"supply pins on {args.supply_layer}, blockages on {' '.join(args.blocked)}")


if __name__ == "__main__":
    main()
