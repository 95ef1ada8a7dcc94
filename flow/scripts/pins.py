#!/usr/bin/env python3
import argparse
import fnmatch
import json

from flowlib import number, port_bits, read_netlist, read_settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    _, ports = read_netlist(args.netlist, {})
    bits = port_bits(ports)

    # order by interface, west to east
    ordered = []
    for pattern in settings["pin_order"]:
        for name, direction in bits:
            base = name.split("[")[0]
            if (fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern)) and name not in ordered:
                ordered.append(name)
    missing = [name for name, _ in bits if name not in ordered]
    if missing:
        raise SystemExit(f"pins: no place in pin_order for {', '.join(missing[:8])}")

    # tracks of the pin layer clear of the grid's straps
    track_pitch = 0.048
    track_offset = 0.012
    width = number(settings, "strap_m5_width")
    spacing = number(settings, "strap_m5_spacing")
    pitch = number(settings, "strap_m5_pitch")
    offset = number(settings, "strap_m5_offset")
    clearance = number(settings, "pin_strap_clearance") + number(settings, "pin_width") / 2
    core_x0, _, core_x1, _ = floorplan["core"]
    die_x1, die_y1 = floorplan["die"][2], floorplan["die"][3]

    def clear(x):
        phase = (x - core_x0 - offset) % pitch
        return not (-clearance <= phase <= 2 * width + spacing + clearance) and \
            not (pitch - clearance <= phase)

    tracks = []
    x = track_offset
    while x < die_x1:
        if core_x0 + 0.5 <= x <= core_x1 - 0.5 and clear(x):
            tracks.append(round(x, 3))
        x += track_pitch
    if len(tracks) < len(ordered):
        raise SystemExit(f"pins: {len(ordered)} pins but only {len(tracks)} free tracks on the north edge")

    # spread evenly over the free tracks
    step = len(tracks) / len(ordered)
    length = number(settings, "pin_length")
    layer = settings["pin_layer"]
    with open(args.tcl, "w") as handle:
        for index, name in enumerate(ordered):
            x = tracks[int((index + 0.5) * step)]
            y = round(die_y1 - length / 2, 4)
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} "
                         f"-pin_size {{{settings['pin_width']} {length}}} -placed_status\n")


if __name__ == "__main__":
    main()
