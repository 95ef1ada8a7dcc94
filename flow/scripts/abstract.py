#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def fail(message):
    sys.exit(f"abstract: {message}")


def split_layers(lines):
    """The LAYER groups of a PORT or OBS body: [(layer, lines)]; any other line is refused."""
    groups = []
    for line in lines:
        match = LAYER.match(line)
        if match:
            groups.append((match.group(1), [line]))
        elif line.strip().startswith(("RECT", "POLYGON")) and groups:
            groups[-1][1].append(line)
        elif line.strip():
            fail(f"unparsed line in a layer group: '{line.strip()}'")
    return groups


def rewrite(lines, supply_layer, open_layers):
    out = []
    index = 0
    supply_pins = 0
    dropped = {}
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            end = next((at for at in range(index, len(lines)) if lines[at].split() == ["END", name]), None)
            if end is None:
                fail(f"pin {name} has no end")
            body = lines[index:end + 1]
            uses = [part.split()[1] for part in body if part.split()[:1] == ["USE"]]
            if uses and uses[0].rstrip(";") in ("POWER", "GROUND"):
                out.extend(supply_pin(name, body, supply_layer, dropped))
                supply_pins += 1
            else:
                out.extend(body)
            index = end + 1
            continue
        if words == ["OBS"]:
            end = next((at for at in range(index, len(lines)) if lines[at].split() == ["END"]), None)
            if end is None:
                fail("the blockages have no end")
            out.append(line)
            for layer, group in split_layers(lines[index + 1:end]):
                if layer in open_layers:
                    dropped[f"blockage {layer}"] = dropped.get(f"blockage {layer}", 0) + 1
                else:
                    out.extend(group)
            out.append(lines[end])
            index = end + 1
            continue
        out.append(line)
        index += 1
    if not supply_pins:
        fail("no supply pin")
    return out, supply_pins, dropped


def supply_pin(name, body, supply_layer, dropped):
    out = []
    index = 0
    kept = 0
    while index < len(body):
        line = body[index]
        if line.split() == ["PORT"]:
            end = next((at for at in range(index, len(body)) if body[at].split() == ["END"]), None)
            if end is None:
                fail(f"a port of {name} has no end")
            groups = split_layers(body[index + 1:end])
            shapes = [group for layer, group in groups if layer == supply_layer]
            for layer, group in groups:
                if layer != supply_layer:
                    dropped[f"{name} {layer}"] = dropped.get(f"{name} {layer}", 0) + len(group) - 1
            if shapes:
                out.append(line)
                for group in shapes:
                    out.extend(group)
                    kept += len(group) - 1
                out.append(body[end])
            index = end + 1
            continue
        out.append(line)
        index += 1
    if not kept:
        fail(f"{name} has no shape on {supply_layer}")
    return out


def main():
    parser = argparse.ArgumentParser(description="the block's abstract for the chip: supply pins on one layer, "
                                     "the layers above the block's own grid open")
    parser.add_argument("lef")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--open", nargs="*", default=[], help="layers left without blockage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines()
    out, supply_pins, dropped = rewrite(lines, args.supply_layer, set(args.open))
    Path(args.out).write_text("\n".join(out) + "\n")
    left = ", ".join(f"{key} ({count})" for key, count in sorted(dropped.items())) or "nothing"
    print(f"abstract: {supply_pins} supply pins on {args.supply_layer}; left out: {left}")


if __name__ == "__main__":
    main()
