#!/usr/bin/env python3
"""Small spared layouts for the spare-cell checks: a good one and one for each fault that the checks must find."""
import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow", "scripts"))
from flowlib import read_lef_macros, read_pin_directions  # noqa: E402

ROW = 0.27
ROWS = 60
CORE_WIDTH = 70.0
CENTRES = [(17.5, 8.1), (52.5, 8.1)]
UNITS = 1000


def dbu(value):
    return int(round(value * UNITS))


class Layout:
    def __init__(self, plan, sizes, directions, logic_cells):
        self.components = []
        self.nets = {}
        self.plan = plan

        # logic on a grid over the core, then taps, fill and a macro that the checks must leave out
        columns = math.ceil(logic_cells / ROWS)
        for index in range(logic_cells):
            row, column = divmod(index, columns)
            self.place(f"_{index}_", "INVx1_ASAP7_75t_R", column * CORE_WIDTH / columns, row * ROW,
                       "N" if row % 2 else "FS")
        for index in range(4):
            self.place(f"TAP_{index}", "TAPCELL_ASAP7_75t_R", 0.0, index * 4 * ROW, "N", fixed=True)
            self.place(f"FILLER_{index}", "FILLERxp5_ASAP7_75t_R", 69.9, index * ROW, "N")
        self.place("DECAP_0", "DECAPx1_ASAP7_75t_R", 69.5, 0.0, "N")
        self.place("u_meta_ram.u_macro", "fakeram_256x128", 80.0, 0.0, "N", fixed=True)

        # two logic nets, one with a port, routed in the forms that the router writes
        self.nets["_n1_"] = [("_1_", "Y"), ("_2_", "A")]
        self.nets["_n2_"] = [("PIN", "scan_en"), ("_3_", "A"), ("_4_", "A")]

        for cluster, (x_centre, y_centre) in enumerate(CENTRES):
            names = [(f"spare_c{cluster}_{kind['kind']}_{index}", kind["master"], kind["tie"])
                     for kind in plan["kinds"] for index in range(kind["count"])]
            names += [(f"spare_c{cluster}_tie{polarity}", master, None) for polarity, master in plan["tie"].items()]
            x, row = x_centre - 3.5, 0
            for name, master, tie in names:
                if x + sizes[master][0] > x_centre + 3.5:
                    x, row = x_centre - 3.5, row + 1
                self.place(name, master, x, y_centre + row * ROW, "N" if row % 2 else "FS")
                x += sizes[master][0]
                if tie:
                    for (cell, pin), direction in sorted(directions.items()):
                        if cell == master and direction == "INPUT":
                            self.nets.setdefault(f"spare_c{cluster}_{tie}", []).append((name, pin))
            for polarity, pin in (("hi", "H"), ("lo", "L")):
                self.nets.setdefault(f"spare_c{cluster}_{polarity}", []).insert(0, (f"spare_c{cluster}_tie{polarity}", pin))

    def place(self, name, master, x, y, orientation, fixed=False):
        self.components.append([name, master, x, y, orientation, fixed])

    def move(self, name, dx):
        for component in self.components:
            if component[0] == name:
                component[2] += dx

    def remove(self, name):
        self.components = [component for component in self.components if component[0] != name]
        for net, pins in self.nets.items():
            self.nets[net] = [(cell, pin) for cell, pin in pins if cell != name]

    def connect(self, net, cell, pin):
        for pins in self.nets.values():
            if (cell, pin) in pins:
                pins.remove((cell, pin))
        self.nets.setdefault(net, []).append((cell, pin))

    def write(self, path, broken=None):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(200)} {dbu(30)} ) ;",
                 "PINS 1 ;", "    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;", "END PINS",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, master, x, y, orientation, fixed in self.components:
            lines.append(f"    - {name} {master} + SOURCE {'DIST' if fixed else 'NETLIST'} + "
                         f"{'FIXED' if fixed else 'PLACED'} ( {dbu(x)} {dbu(y)} ) {orientation} ;")
            if name == broken:
                lines[-1] = lines[-1].replace(f"( {dbu(x)} {dbu(y)} )", f"( {dbu(x)} )")
        lines += ["END COMPONENTS", f"NETS {len(self.nets)} ;"]
        for net, pins in self.nets.items():
            connections = " ".join(f"( {cell} {pin} )" for cell, pin in pins)
            lines.append(f"    - {net} {connections} + USE SIGNAL")
            lines.append("      + ROUTED M2 ( 1000 2000 ) ( 3000 * )")
            lines.append("      NEW M3 TAPER ( 3000 2000 ) RECT ( -9 -9 9 9 ) ")
            lines.append("      NEW M1 ( 1000 2000 ) VIA12 ;")
        lines += ["END NETS", "END DESIGN"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    options = parser.parse_args()
    with open(options.plan) as handle:
        plan = json.load(handle)
    sizes = read_lef_macros(options.lef)
    directions = read_pin_directions(options.lef)
    os.makedirs(options.out, exist_ok=True)

    def layout(cells=2400):
        return Layout(plan, sizes, directions, cells)

    layout().write(os.path.join(options.out, "good.def"))

    short = layout()
    short.remove("spare_c1_nor2_1")
    short.write(os.path.join(options.out, "short_kind.def"))

    moved = layout()
    moved.move("spare_c0_and2_0", 100.0)
    moved.write(os.path.join(options.out, "moved.def"))

    crossed = layout()
    crossed.connect("spare_c0_hi", "spare_c1_nand2_0", "B")
    crossed.write(os.path.join(options.out, "cross_tie.def"))

    driving = layout()
    driving.connect("_out_", "spare_c0_inv_0", "Y")
    driving.connect("_out_", "_5_", "A")
    driving.write(os.path.join(options.out, "output.def"))

    layout(4000).write(os.path.join(options.out, "share_low.def"))
    layout(1500).write(os.path.join(options.out, "share_high.def"))
    layout().write(os.path.join(options.out, "unparsed.def"), broken="_7_")

    # a metal-only change takes one NAND2 of cluster 0 for logic, its B input left on the tie net
    used = layout()
    used.connect("_n1_", "spare_c0_nand2_1", "A")
    used.connect("_eco_0_", "spare_c0_nand2_1", "Y")
    used.connect("_eco_0_", "_6_", "A")
    used.write(os.path.join(options.out, "used.def"))


if __name__ == "__main__":
    main()
