#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def write_technology(template, lefs, path):
    """A run-time copy of the kit's technology file that names the LEFs by absolute paths.

    The reader takes relative LEF paths from neither the copy's folder nor
    the DEF's, and a DEF read without its LEFs loses the cells' abstracts and
    the signal vias with warnings only.
    """
    with open(template) as handle:
        text = handle.read()
    names = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
    text, count = re.subn(r"(<lef-files>.*?</lef-files>\s*)+", names, text, flags=re.S)
    if count != 1:
        sys.exit(f"stream: {template} has no single list of LEF files")
    with open(path, "w") as handle:
        handle.write(text)


def def_vias(path):
    """Names of the vias that the DEF defines itself, in its VIAS section."""
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["VIAS"]:
                inside = True
            elif words[:2] == ["END", "VIAS"]:
                break
            elif inside and words[:1] == ["-"]:
                names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology_file = os.path.splitext(args.out)[0] + ".lyt"
    write_technology(args.tech, args.lef, technology_file)
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: {args.def_file} has no cell {args.top}")

    # the cells' abstracts give way to their layouts; the vias that the DEF
    # reader made from the LEF stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = []
    empty = []
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                errors.append(f"cell {cell.name} has no layout")
        if cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")
    own_vias = def_vias(args.def_file)
    lef_vias = [cell.name for cell in result.each_cell() if cell.name.startswith("VIA_") and cell.name[4:] not in own_vias]
    if not lef_vias:
        errors.append("no via of the technology LEF is in the layout, so the LEFs were not read")
    if errors:
        for error in errors:
            print(f"stream: {error}", file=sys.stderr)
        sys.exit(1)

    # no date in the header, so that a stream of the same layout is the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    instances = sum(1 for _ in result.cell(args.top).each_inst())
    print(f"stream: {args.out}: {instances} instances in {args.top}, {result.cells()} cells, "
          f"vias of the LEF {' '.join(sorted(name[4:] for name in lef_vias))}")
    if empty:
        print(f"stream: without layout, as allowed: {' '.join(sorted(empty))}")


if __name__ == "__main__":
    main()
